dme runs
========

Each row is one run of the flow that decided something. Timing is setup at
SS (0.63 V, 100 C) in the func mode with 5% OCV and 34 ps of uncertainty;
before the clock tree the clocks are ideal. Hold is at FF once the tree
exists. Overflow is the global router's; a dash means the stage was not
reached. Each run's record, where it has one, is linked in the last column.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - S1
     - 060a5e1
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 6,623 (43,216 cells by unit)
     - `trial_placement`_
   * - P1
     - bd3b7b4
     - placement, padded pclk chain
     - +18.5
     - 0
     - 
     - 0 (estimate)
     - 
     - 22,542 with taps and macros, 53.7%
     - `trial_placement`_
   * - P2
     - 8951bfa
     - placement
     - +19.9
     - 0
     - 
     - 0 (estimate)
     - 
     - 22,542 with taps and macros, 53.7%
     - `trial_placement`_

   * - C1
     - a058411
     - clock tree
     - +34.0
     - 0
     - +5.9 (FF)
     - 
     - 
     - 
     - `route`_
   * - G1
     - a058411
     - global route
     - +12.5
     - 0
     - +16.0 (FF)
     - 0
     - 
     - 
     - `route`_
   * - R1
     - a058411
     - detailed route, fill, GDS
     - +21.7 (extracted)
     - 0
     - +4.0 (FF)
     - 0
     - 0
     - 
     - `route`_

   * - F1
     - a058411
     - whole sign-off: FAIL (11 checks)
     - +22.5
     - 
     - +5.8
     - 
     - 0
     - 
     - `signoff`_
   * - C2
     - 1dbbcbb
     - clock tree
     - +44.9
     - 0
     - +6.3 (FF)
     - 
     - 
     - 
     - `route`_
   * - G2
     - 1dbbcbb
     - global route
     - +44.1
     - 0
     - +16.0 (FF)
     - 0
     - 
     - 
     - `route`_
   * - R2
     - 1dbbcbb
     - detailed route, fill, GDS
     - +46.2 (extracted)
     - 0
     - +4.4 (FF)
     - 0
     - 0
     - 
     - `route`_
   * - F2
     - 1dbbcbb
     - whole sign-off: PASS
     - +53.8 (extracted)
     - 0
     - +4.8 (FF)
     - 
     - 0
     - 8,067 (54.8% with taps and macros)
     - `signoff`_

   * - S2
     - c9513ee
     - synthesis of the RTL after the second review
     - 
     - 
     - 
     - 
     - 
     - 6,737 (43,953 cells by unit)
     - `review2`_
   * - P3
     - c9513ee
     - placement
     - +21.7
     - 0
     - 
     - 
     - 
     - 22,673 with taps and macros, 53.7%
     - `review2`_
   * - C3
     - c9513ee
     - clock tree
     - +27.9
     - 0
     - +6.7 (FF)
     - 
     - 
     - 
     - `review2`_
   * - G3
     - c9513ee
     - global route
     - +31.6
     - 0
     - +16.0 (FF)
     - 0
     - 
     - 
     - `review2`_
   * - R3
     - c9513ee
     - detailed route, fill, GDS
     - +32.6 (extracted)
     - 0
     - -3.9 (FF)
     - 0
     - 0
     - 
     - `review2`_
   * - R4
     - c9513ee, hold margin 24 ps at global route (not kept)
     - detailed route, fill, GDS
     - +24.7 (extracted)
     - 0
     - -6.1 (FF)
     - 0
     - 0
     - 
     - `review2`_
   * - R5
     - f9b0bc3
     - detailed route, hold repair, fill, GDS
     - +32.6 (extracted)
     - 0
     - +13.2 (FF)
     - 0
     - 0
     - 
     - `review2`_
   * - F3
     - f9b0bc3
     - whole sign-off: PASS
     - +34.2 (extracted)
     - 0
     - +12.7 (FF)
     - 
     - 0
     - 8,302 (55.0% with taps and macros)
     - `signoff`_
   * - E1
     - a47b94c, on R5
     - kit-update ECO: replace, repair, route, fill, GDS
     - +38.5 (extracted, updated rules)
     - 0
     - +13.3 (FF)
     - 
     - 0
     - 57.2% with taps and macros, 0 banned cells
     - `eco`_
   * - EF1
     - a47b94c, on R5
     - whole sign-off of the ECO: PASS
     - +46.8 (extracted, updated rules)
     - 0
     - +12.9 (FF)
     - 
     - 0
     - 9,215 (57.2% with taps and macros)
     - `eco`_
   * - V1
     - 389de08, fresh clone
     - release sign-off of the base: PASS
     - +34.2 (extracted)
     - 0
     - +12.7 (FF)
     - 
     - 0
     - 8,302 (55.0% with taps and macros)
     - `release`_
   * - VE1
     - 389de08, fresh clone
     - release sign-off of the ECO: PASS
     - +46.8 (extracted, updated rules)
     - 0
     - +12.9 (FF)
     - 
     - 0
     - 9,215 (57.2% with taps and macros)
     - `release`_
   * - K1
     - before 6e74115 (working tree)
     - speed grade: synthesis and placement at 1.0521 ns
     - +17.9 (ideal clocks)
     - 0
     - 
     - 1 track (estimate)
     - 
     - 54.37% with taps and macros, SLVT 4.04%, 0 banned cells
     - `dme_950_trial`_
   * - K2
     - before 6e74115 (working tree)
     - speed grade: clock tree and routing; stopped at fill (no SLVT fill)
     - +17.8 (clock tree)
     - 0
     - +4.7 (FF)
     - 
     - 
     - 
     - `dme_950_trial`_
   * - K3
     - before 6e74115 (working tree)
     - speed grade: GDS
     - -16.4 (extracted)
     - -113.0
     - +10.7 (FF)
     - 0
     - 0
     - 
     - `dme_950_trial`_
   * - K4
     - 6e74115
     - speed grade: GDS, port buffers ahead of repair; partial sign-off
     - +28.8 (extracted); +33.5 (sign-off)
     - 0
     - +12.5 (FF); +12.0 (sign-off)
     - 0
     - 0
     - 55.7% with taps and macros, SLVT 7.09%, 0 banned cells
     - `dme_950_trial`_
   * - KC1
     - c600a15
     - full-frame cycle count of the RTL (3840 x 2160, two frames)
     - 
     - 
     - 
     - 
     - 
     - 6,221,031 and 6,221,632 cycles
     - `dme_950`_

   * - KF1
     - c600a15
     - whole sign-off of the speed grade: PASS
     - +33.5 (extracted, updated rules)
     - 0
     - +12.0 (FF)
     - 0
     - 0
     - 8,558 (55.7% with taps and macros), SLVT 7.09%
     - `dme_950`_
   * - V2
     - 4b4fd04, fresh clone
     - release 1.1 sign-off of the base: PASS
     - +34.2 (extracted)
     - 0
     - +12.7 (FF)
     - 
     - 0
     - 8,302 (55.0% with taps and macros)
     - `release`_
   * - VE2
     - 4b4fd04, fresh clone
     - release 1.1 sign-off of the ECO: PASS
     - +46.8 (extracted, updated rules)
     - 0
     - +12.9 (FF)
     - 
     - 0
     - 9,215 (57.2% with taps and macros)
     - `release`_
   * - VK2
     - 4b4fd04, fresh clone
     - release 1.1 sign-off of the speed grade: PASS
     - +33.5 (extracted, updated rules)
     - 0
     - +12.0 (FF)
     - 0
     - 0
     - 8,558 (55.7% with taps and macros), SLVT 7.09%
     - `release`_
   * - H1
     - ea3ba58
     - hand-off views of base, ECO and grade, with TT and shift views
     - 
     - 
     - 
     - 
     - 
     - 
     - `release`_
   * - N1
     - 8479f72
     - spare cells in the ECO database: 840 in 60 clusters, hold round,
       fill, GDS
     - +38.5 (extracted, updated rules)
     - 0
     - +9.9 (FF)
     - 
     - 0
     - 9,337 (57.5% with taps and macros)
     - `spare`_
   * - NF1
     - 8479f72
     - whole sign-off of ``dme-spare``: PASS, recorded
     - +45.6 (extracted, updated rules)
     - 0
     - +9.8 (FF)
     - 0
     - 0
     - 9,337 (57.5%)
     - `spare`_
   * - QC1
     - 8479f72
     - revision 1 RTL: lock, design, bench, coverage, mutants: PASS
     - 
     - 
     - 
     - 
     - 
     - 
     - `rev1`_
   * - Q1
     - 8479f72
     - revision 1 on 17 spares, metal only: 57 nets rerouted, GDS
     - +38.5 (extracted, updated rules)
     - 0
     - +9.9 (FF)
     - 
     - 0
     - 9,337 (57.5%)
     - `rev1`_
   * - QF1
     - 8479f72
     - whole sign-off of ``dme-rev1``: PASS, recorded
     - +45.2 (extracted, updated rules)
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - 9,337 (57.5%)
     - `rev1`_
   * - V3
     - a91d295, fresh clone
     - release sign-off of the base: PASS, record 17 of 17
     - +34.2 (extracted)
     - 0
     - +12.7 (FF)
     - 0
     - 0
     - 8,302 (55.0% with taps and macros)
     - `release`_
   * - VE3
     - a91d295, fresh clone
     - release sign-off of the ECO: PASS, record 17 of 17
     - +46.8 (extracted, updated rules)
     - 0
     - +12.9 (FF)
     - 0
     - 0
     - 9,215 (57.2% with taps and macros)
     - `release`_
   * - VK3
     - a91d295, fresh clone
     - release sign-off of the grade: PASS, record 16 of 16; the run then
       stopped at the spare plan (fixed in 0101890)
     - +33.5 (extracted, updated rules)
     - 0
     - +12.0 (FF)
     - 0
     - 0
     - 8,558 (55.7% with taps and macros)
     - `release`_
   * - QR1
     - 0101890, the same clone
     - revision 1's sign-off under the release bars: PASS, record 17 of 17
     - +45.2 (extracted, updated rules)
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - 9,337 (57.5%)
     - `release`_
   * - V4
     - 88b053a, fresh clone
     - release sign-off of the base: PASS, record 17 of 17, lock passed
     - +34.2 (extracted)
     - 0
     - +12.7 (FF)
     - 0
     - 0
     - 8,302 (55.0% with taps and macros)
     - `release`_
   * - VE4
     - 88b053a, fresh clone
     - release sign-off of the ECO: PASS, record 17 of 17
     - +46.8 (extracted, updated rules)
     - 0
     - +12.9 (FF)
     - 0
     - 0
     - 9,215 (57.2% with taps and macros)
     - `release`_
   * - VK4
     - 88b053a, fresh clone
     - release sign-off of the grade: PASS, record 16 of 16
     - +33.5 (extracted, updated rules)
     - 0
     - +12.0 (FF)
     - 0
     - 0
     - 8,558 (55.7% with taps and macros)
     - `release`_
   * - VN1
     - 88b053a, fresh clone
     - release sign-off of ``dme-spare``: PASS, record 17 of 17
     - +45.6 (extracted, updated rules)
     - 0
     - +9.8 (FF)
     - 0
     - 0
     - 9,337 (57.5%)
     - `release`_
   * - VQ1
     - 88b053a, fresh clone
     - release sign-off of ``dme-rev1``: PASS, record 17 of 17; release 1.2 made (186 min)
     - +45.2 (extracted, updated rules)
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - 9,337 (57.5%)
     - `release`_
   * - C1
     - before 5c16d08
     - compact: first floorplan, cache against the north edge; placed, then the tree step stopped: SRAM clock 8.0 ps ahead at FF
     - +19.3 (placed, ideal clocks)
     - 0
     - 
     - 0 (placement estimate)
     - 
     - 7,688 synthesized (70.08% at the floorplan)
     - `compact`_
   * - C2
     - before 5c16d08
     - compact: cache on the south band; tree step stopped: SRAM clock 23.6 ps ahead at FF
     - 
     - 
     - 
     - 
     - 
     - 7,688
     - `compact`_
   * - C3
     - before 5c16d08
     - compact: SRAM chains from the clk port's net, repeater every 60 um; tree step stopped: 1.4 ps
     - 
     - 
     - 
     - 
     - 
     - 7,688
     - `compact`_
   * - C4
     - before 5c16d08
     - compact: later tap at the root buffer's output, repeater every 100 um: SRAMs 56.6 to 76.7 ps ahead; tree step stopped on a resized spare flip-flop
     - 
     - 
     - 
     - 
     - 
     - 7,688
     - `compact`_
   * - C5
     - before 5c16d08
     - compact: spare flip-flops set back at the tree step; routed, fill, GDS
     - +24.6 (extracted, flow timer)
     - 0
     - +10.4 (FF)
     - 0
     - 0
     - 
     - `compact`_
   * - C6
     - before 5c16d08
     - compact: M7 and M8 straps at 10.8 um; routed; partial sign-off (slack, electrical, clocks): PASS
     - +7.5 (sign-off)
     - 0
     - +12.6 (FF)
     - 0
     - 0
     - 
     - `compact`_
   * - C7
     - 5c16d08
     - compact: spare flip-flops' thresholds set back; routed, fill, GDS
     - +37.1 (extracted, flow timer)
     - 0
     - +13.1 (FF)
     - 0
     - 0
     - 8,670 (72.8% with taps and macros)
     - `compact`_
   * - CF1
     - 5c16d08
     - whole sign-off of ``dme_compact``: FAIL on frozen pin order (60 pins), every other check passed
     - +47.4 (extracted, updated rules)
     - 0
     - +12.4 (FF)
     - 0
     - 0
     - 8,670 (72.8%)
     - `compact`_
   * - CF2
     - de90e6b
     - whole sign-off of ``dme_compact``: PASS, recorded
     - +38.1 (extracted, updated rules)
     - 0
     - +11.7 (FF)
     - 0
     - 0
     - 8,675 (72.8% with taps and macros)
     - `compact`_
   * - V5
     - 015101f, fresh clone
     - release sign-off of the base: PASS, record 17 of 17
     - +34.2 (extracted)
     - 0
     - +12.7 (FF)
     - 0
     - 0
     - 8,302 (55.0% with taps and macros)
     - `release`_
   * - VE5
     - 015101f, fresh clone
     - release sign-off of the ECO: PASS, record 17 of 17
     - +46.8 (extracted, updated rules)
     - 0
     - +12.9 (FF)
     - 0
     - 0
     - 9,215 (57.2%)
     - `release`_
   * - VK5
     - 015101f, fresh clone
     - release sign-off of ``dme_950``: PASS, record 16 of 16
     - +33.5 (extracted, updated rules)
     - 0
     - +12.0 (FF)
     - 0
     - 0
     - 8,558 (55.7%)
     - `release`_
   * - VN2
     - 015101f, fresh clone
     - release sign-off of ``dme-spare``: PASS, record 17 of 17
     - +45.6 (extracted, updated rules)
     - 0
     - +9.8 (FF)
     - 0
     - 0
     - 9,337 (57.5%)
     - `release`_
   * - VQ2
     - 015101f, fresh clone
     - release sign-off of ``dme-rev1``: PASS, record 17 of 17
     - +45.2 (extracted, updated rules)
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - 9,337 (57.5%)
     - `release`_
   * - VC1
     - 015101f, fresh clone
     - release sign-off of ``dme_compact``: PASS, record 17 of 17; release 1.3 made (137 min)
     - +38.1 (extracted, updated rules)
     - 0
     - +11.7 (FF)
     - 0
     - 0
     - 8,675 (72.8%)
     - `release`_
   * - SH1
     - 50b247e
     - status check on the released RTL with the assertion alone: fails as it should (37 assertion errors)
     - 
     - 
     - 
     - 
     - 
     - 
     - `status_hold`_
   * - SH2
     - 50b247e
     - status check on the grade's RTL (resets and narrow, four states): pass
     - 
     - 
     - 
     - 
     - 
     - 
     - `status_hold`_
   * - Q2
     - 32c1cd6
     - revision 1 with the status hold on 21 spares, metal only: 66 nets rerouted, GDS
     - +38.4 (extracted, flow timer)
     - 0
     - +10.0 (FF)
     - 
     - 0
     - 9,337 (57.5%)
     - `status_hold`_
   * - QF2
     - 32c1cd6, goal at 57 nets
     - whole sign-off of ``dme-rev1``: FAIL on the goal nets_rerouted (66), every other check passed
     - +44.7 (extracted, updated rules)
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - 9,337 (57.5%)
     - `status_hold`_
   * - QF3
     - 32c1cd6
     - whole sign-off of ``dme-rev1``: PASS, recorded
     - +44.7 (extracted, updated rules)
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - 9,337 (57.5%)
     - `status_hold`_
   * - K5
     - 32c1cd6
     - grade with the status hold from synthesis: routed, fill, GDS (figures not kept)
     - 
     - 
     - 
     - 
     - 
     - 
     - `status_hold`_
   * - KF2
     - 32c1cd6
     - whole sign-off of ``dme_950``: FAIL on electrical (scan_en slew, 0.342 ns), every other check passed
     - +33.2 (extracted, updated rules)
     - 0
     - +12.4 (FF)
     - 0
     - 0
     - 8,534 (55.6%)
     - `status_hold`_
   * - K6
     - 6ddf0a8
     - grade with a BUFx12f at the top of the scan_en tree: routed, fill, GDS
     - +22.9 (extracted, flow timer)
     - 0
     - +12.7 (FF)
     - 0
     - 0
     - 8,536 (55.6%)
     - `status_hold`_
   * - KF3
     - 6ddf0a8
     - whole sign-off of ``dme_950``: PASS, recorded
     - +24.3 (extracted, updated rules)
     - 0
     - +12.3 (FF)
     - 0
     - 0
     - 8,536 (55.6%), SLVT 4.15%
     - `status_hold`_
   * - C8
     - 32c1cd6
     - compact with the status hold from synthesis: routed, fill, GDS
     - +20.2 (extracted, flow timer)
     - 0
     - +12.6 (FF)
     - 0
     - 0
     - 8,675 (72.8%)
     - `status_hold`_
   * - CF3
     - 32c1cd6
     - whole sign-off of ``dme_compact``: PASS, recorded
     - +18.8 (extracted, updated rules)
     - 0
     - +11.9 (FF)
     - 0
     - 0
     - 8,675 (72.8%)
     - `status_hold`_
   * - VK6
     - 9f92898, fresh clone
     - release sign-off of ``dme_950``: PASS, record 16 of 16
     - +24.3 (extracted, updated rules)
     - 0
     - +12.3 (FF)
     - 0
     - 0
     - 8,536 (55.6%)
     - `release`_
   * - VQ3
     - 9f92898, fresh clone
     - release sign-off of ``dme-rev1``: PASS, record 17 of 17
     - +44.7 (extracted, updated rules)
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - 9,337 (57.5%)
     - `release`_
   * - VC2
     - 9f92898, fresh clone
     - release sign-off of ``dme_compact``: PASS, record 17 of 17; release 1.4 made (55 min)
     - +18.8 (extracted, updated rules)
     - 0
     - +11.9 (FF)
     - 0
     - 0
     - 8,675 (72.8%)
     - `release`_

The formal proofs of the two surviving mutants (runs M1 to M11) are
recorded in `formal`_; they are not runs of the flow.

.. _review2: review2.rst
.. _eco: eco.rst
.. _trial_placement: trial_placement.rst
.. _signoff: signoff.rst
.. _route: route.rst
.. _release: release.rst
.. _dme_950_trial: dme_950_trial.rst
.. _dme_950: dme_950.rst
.. _formal: formal.rst
.. _spare: spare.rst
.. _rev1: rev1.rst
.. _compact: compact.rst
.. _status_hold: status_hold.rst
