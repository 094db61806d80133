Second review: the new RTL through routing
==========================================

The six cases of the second review (R16 to R21 in the design review)
changed the RTL, which was frozen again at commit c9513ee. Runs S2 to R5
take the new RTL from synthesis to GDS with the unchanged floorplan
scripts, so the outline follows the new cell area.

Synthesis and placement (S2, P3)
--------------------------------

The frame numbers, the drain of prior records and the committed register
set add 710 logic cells (41,802 to 42,512 as sign-off counts them), most
of them in ``dme_regs`` (+281 cells, +147 flip-flops for the committed
set). The floorplan grew from 176.85 x 247.59 um to 177.336 x 248.400 um
at 52.96% utilization. Placement met setup with +21.7 ps at SS. The kit
update would ban 10,121 placed cells (all AND-OR and OR-AND cells of five
or more inputs, 5,949 of them AO32x1_ASAP7_75t_R), against 10,020 before.

Hold after routing (R3 to R5)
-----------------------------

The tree (C3) left +27.9 ps of setup at SS and +6.7 ps of hold at FF with
1,899 hold buffers, none on an SRAM input. Global routing (G3) repaired
hold to its 16 ps margin. After detailed routing, extraction read FF hold
at -3.9 ps on ten current-window skid entries behind ``cw_data``::

  u_cwin.entry_0[32]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  202.80  198.91   -3.89 (VIOLATED)
  u_cwin.entry_1[32]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)  202.73  199.10   -3.63 (VIOLATED)

These endpoints had at least 16 ps at global route, so they lost about
20 ps to the detailed wires. In the path the port's input delay follows
the clock's mean arrival (151.6 ps at FF) while these flops' clock arrives
at 188.2 ps, so a later clock on the detailed routes costs hold one for
one. Run R4 raised the global-route hold margin to 24 ps: global routing
then inserted 6,646 hold buffers, and the same endpoints still read
-6.1 ps after routing, so the margin was set back to 16 ps.

Run R5 added a stage after detailed routing (``flow/dme/route_repair.tcl``)
that extracts the routed wires, reads them into every scene, repairs hold
with every placed cell locked, places the new buffers in the gaps, routes
the nets again and then fills the rows. Its first try read the parasitics
per corner only, which left the scan-shift scenes without wires (shift
hold -49.5 ps at SS, and 292 buffers inserted); reading them into each of
the four scenes gave the func and shift modes the same hold, as before.

.. list-table::
   :header-rows: 1

   * - figure
     - R3 (route)
     - R5 (route and repair)
   * - setup WNS at SS, extracted (ps)
     - +32.6
     - +32.6
   * - hold WNS at FF, extracted (ps)
     - -3.9 (TNS -22.3)
     - +13.2
   * - buffers added after routing
     - 
     - 103
   * - detailed-route violations
     - 0
     - 0 (0 with the fill)

Global routing needed nine extra iterations to clear its overflow (one
track on one gcell edge in the last five) and ended without any. The
whole run from
synthesis to GDS took about 7 minutes on 8 threads (``build/flow/logs``).
