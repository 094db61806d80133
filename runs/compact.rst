Compact derivative dme_compact
==============================

Runs C1 to C7 take revision 1 from synthesis on the updated kit to a
routed database in an outline 22.8% smaller than the release's, and run
CF1 signs it off as ``dme_compact``. The plan and its figures are in the
specification, section Compact derivative dme_compact. The commands are
``make compact-place`` (the trial to placement, with its reports),
``make compact`` (to GDS), ``make GRADE=dme_compact compact-ir-trial``
(the flow's static drop) and ``make signoff-compact``. Each run took
about four minutes from synthesis to GDS on 8 threads.

First floorplan (run C1)
------------------------

The first synthesis of revision 1 gave 46,863 cells and 7,688 um2 after
the scan swap. At 70% the die came to 155.898 x 218.160 um, 34,010.7 um2,
over the limit of 34,000 um2. The floorplan now takes the widest core one
site narrower whose die stays within the limit: 155.790 x 218.160 um,
33,987.1 um2, 70.08% at the floorplan.

This floorplan put the cache against the north edge. Placed, it met
timing with ideal clocks (+19.3 ps at SS) and its global route ended
with no overflow (the tightest area at 120% of what detailed routing can
fill, 1.7% of the die above 100%).

The flow's static drop at TT on this placement, with the release's grid,
was 8.15% on VDD and 8.00% on VSS. The flow's figure runs high: the same
run on the released spare database gives 7.55% and 8.18%, where sign-off
gives 1.99% and 2.09% (run NF1), so we scale the flow's figures by 0.264
(VDD) and 0.255 (VSS). Scaled, the release's grid gave 2.15% and 2.04%
here, and we tried four changes to the grid below M9 on the same
placement:

.. list-table:: Scaled static drop on the first floorplan (run C1)
   :header-rows: 1

   * - grid below M9
     - VDD
     - VSS
   * - release (M5, M6 at 5.4 um; M7, M8 at 21.6 um)
     - 2.15%
     - 2.04%
   * - M7 at 10.8 um
     - 1.86%
     - 1.84%
   * - M5 and M6 at 4.32 um
     - 1.87%
     - 1.68%
   * - M7 and M8 at 10.8 um
     - 1.48%
     - 1.54%
   * - M8 at 10.8 um
     - 1.71%
     - 1.68%

M8 at half the pitch takes no signal track, so the full run C1 took it.
The tree step stopped it before repair:

::

    SRAM clock ahead of the clk registers' mean (ps)
    sram                                       ss      ff
    u_wcache.u_bank_l0_c0.u_ram             46.4     8.0
    u_wcache.u_bank_l1_c0.u_ram             46.9     8.5
    ...
    Error: clock.tcl, 205 clock: an SRAM clock is only 8.0 ps ahead at FF, not 50

The ``clk`` pin is in the south edge, and against the north edge the
upper banks stand 190 um from it. Their chains came out only 8 ps ahead
of the registers' mean at FF, where the release had 56 ps. The cache
went back to the release's south band of 21.6 um.

SRAM clocks (runs C2 to C4)
---------------------------

With the cache on the south band (run C2) the least advance at FF rose
to 23.6 ps, on ``u_bank_l0_c1``. The clock path to that SRAM showed the
cause. The tree builder put the root buffer in the middle of the
registers, at (96.5, 74.1) um, about 70 um from the pin, and the chains
leave the root net at the first buffer towards the SRAMs. That branch of
the root net, with ten loads, put 34.9 ps of wire and a 107 ps slew
ahead of the chain's first buffer, and the wire on to the SRAM's buffer
another 30.9 ps:

::

    31.83 ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_L)           registers' path
    71.08 ^ sram_clock_1_0/A (BUFx12f_ASAP7_75t_L)         slew 106.8, wire 34.94
   123.42 ^ sram_clock_1_u_wcache.u_bank_l0_c1.u_ram/A     wire 30.87
   149.42 ^ u_wcache.u_bank_l0_c1.u_ram/clk

The chains now start on the ``clk`` port's net beside the root buffer,
with their own drive, and get a repeater where the way is long
(``sram_clock_tap port``). With a repeater every 60 um (run C3) the
chain of the upper west banks came to 49.7 ps, and the release's rule
for moving a chain with spare advance behind the registers' extra
buffer took three chains down to 1.4 to 18.5 ps, because from the port's
net that tap lies a root buffer and an extra buffer later. For chains on
the port's net the later tap is now the root buffer's output. With a
repeater every 100 um, which saves a buffer on the longest chain, run C4
had every SRAM 56.6 to 76.7 ps ahead at FF before repair.

Spare flip-flops (runs C4 to C7)
--------------------------------

Run C4 then stopped at the spares' check in the tree step:
``spares: spare_22_ff0 is SDFHx2_ASAP7_75t_R, not SDFHx1``. The spare
flip-flops cannot be dont_touch before the tree builder and the scan
stitch have joined their pins, and the placement's repair had sized one
up for its scan link. The tree step now sets every spare flip-flop back
to its cluster's cell before it makes it dont_touch, and the repair
after the tree buffers the link instead. Run C5 routed with no router
violation, at +24.6 ps of setup at SS and +10.4 ps of hold at FF on the
flow's timer.

The list of spares of run C6 then showed all 102 spare flip-flops in
RVT, while the seven local clusters' gates were LVT: the placement's
repair had changed the threshold of the 14 local flip-flops too. The
tree step now takes each flip-flop's cell from its cluster's NAND2,
which is dont_touch from the start. In run C7 it set 14 flip-flops back.

Grid (runs C5 and C6)
---------------------

On the final floorplan of run C5 the scaled drop with M8 alone at half
the pitch was 2.11% on VDD and 2.17% on VSS, over the aim of 2.09%. The
drop is worst in the dense logic of the south-east corner, at
(144.7, 27.8) um. We ran the grid options again on that placement:

.. list-table:: Scaled static drop on the final floorplan (run C5)
   :header-rows: 1

   * - grid below M9
     - VDD
     - VSS
   * - release
     - 2.62%
     - 2.62%
   * - M8 at 10.8 um
     - 2.11%
     - 2.17%
   * - M8 at 10.8 um, M9 straps centred on the die
     - 2.33%
     - 2.47%
   * - M8 at 10.8 um, M5 and M6 at 4.32 um
     - 1.75%
     - 1.58%
   * - M7 and M8 at 10.8 um
     - 1.37%
     - 1.36%

M7 and M8 at 10.8 um leave the most margin, for 7% of the M7 tracks
(813,086 of 870,220 in the placement's global route), while M7 is 13%
used, and M5 and M6 keep all their tracks. Runs C6 and C7 have that grid.

Run C6 routed at +8.0 ps of setup on the flow's timer. A partial
sign-off of it (``--only slack,electrical,clocks``) passed all three
checks with +7.5 ps of setup at SS, on ``dp_ready`` into
``u_depth.dp_sof``, and +12.6 ps of hold at FF. Run C7, which differs
from C6 only by the spare flip-flops' thresholds from the tree step on,
routed at +37.1 ps of setup at SS and +13.1 ps of hold at FF on the
flow's timer, with no router violation.

Placement of the signed-off database (run CF2)
----------------------------------------------

``make compact-place`` reports at placement, with ideal clocks at SS.
These are the figures of run CF2's placement, which differs from run C7's
only by the pins (below):

::

    Left-predictor loop at SS, 3_2_place.odb, placement estimate, ideal clocks
    stage   slack ps  work
    0           89.9  left vector clamped, window column, shift and edge tests, first ring line
    1          249.2  bank addresses, shared with the fill write
    2          678.7  SRAM address of rows 0 to 3
    3          168.7  SRAM read and realignment
    4           57.2  absolute differences, first adder level, penalties
    5           17.0  adder tree with the penalty operand
    6          835.6  row group 0 to 3 held while rows 4 to 7 pass stage 5
    7          141.8  sum of the two row groups
    8          255.9  minimum within groups of three offsets
    9          299.7  minimum over the three groups
    10         217.0  minimum with the best earlier predictor, the block's winner
    worst stage 17.0 ps

    Path classes at SS
    west inputs (wf, cw)                      169.2
    north inputs (pr, nr_ready)               175.5
    dp_ready                                  166.4
    outputs                                   169.0
    realignment into u_wcache.pre_rows        168.7
    adder tree into u_sad.group_sum            17.0
    SRAM inputs                               422.6
    SRAM outputs                              229.5

    East strip x 96.32 to 153.63 um, y 2.16 to 129.60 um, 6395.2 um2 free of macros and keep-outs
    cell density 59.2% (3785.2 um2 of cells, taps and spares included)

    Realigned-row crossing
    SRAM read into the realigned rows              slack   229.5 ps
                                                   straight 157.8 um, along the pins 179.2 um, detour 21.4 um
    realigned rows into the absolute differences   slack    81.3 ps
                                                   straight 22.9 um, along the pins 35.5 um, detour 12.6 um

The adder tree (stage 5) and the absolute differences (stage 4) are the
tightest stages, as the plan expected of the denser strip. The strip
holds 59.2% of cells, below the 65% at which the current-window buffers
and the record logic would have moved out, so they stayed. The SRAM read
from the upper west bank ``u_bank_l1_c0`` into the realigned rows runs
158 um from end to end with a detour of 21 um and keeps 230 ps. The
placement's global route has no overflow, and its tightest area is 119%
of what detailed routing can fill, with 1.5% of the die above 100%.
Placed utilization is 71.11% with taps and macros, and the spares are
714 cells in 51 clusters with a reach of 20.1 um.

Pin order (runs CF1 and CF2)
----------------------------

The whole sign-off of run C7 (run CF1) passed every check but one:

::

    FAIL  frozen       1 of 2 items passed, 168 s
            fail pin_order: 60 changes: apb_pwdata[17] (was bottom edge after
            apb_pwdata[19], is bottom edge after apb_pwdata[18]), ... and 55 more

The release stacks pins of two layers a few nm apart along an edge, for
example ``apb_pwdata[19]`` on M5 and ``apb_pwdata[17]`` on M7, both from
x = 146.304 um, whose centres differ by 4 nm. The floorplan moved each
pin by whole tracks of its own layer (0.048 um on M5, 0.064 um on M7), so
the two of a stack could round apart by a track and swap. Every pin now
moves by whole steps of 0.192 um, a multiple of both pitches, and a pin
whose step would take it past its predecessor takes the predecessor's
shift. Every pin stays on its layer's tracks, and the order along each
edge is the release's. Run CF2, from synthesis with that floorplan,
passed the frozen check with no change of ports or pin order.

CF1 gave the figures of the database that the other checks judged:
+47.4 ps of setup at SS, +12.4 ps of hold at FF, 84.15 mW at TT with
1.43 mW of leakage, a static drop of 1.13% on VDD and 1.09% on VSS, no
DRC marker beyond the 48,377 stock markers, and LVS passed.

Sign-off (run CF2)
------------------

.. image:: img/compact_route.png
   :width: 240
   :alt: routed compact, run CF2

.. image:: img/compact_spares.png
   :width: 240
   :alt: spare clusters of the compact over its cells, with their 20 um reach

The pictures are the routed database of run CF2 (the flow's
``reports/route_small.png``) and its spare clusters in red over the cells
with each cluster's 20 um circle (``reports/spare_clusters.png`` of
``make GRADE=dme_compact compact-checks``).

Run CF2 built the compact from synthesis with the corrected pins and
signed it off with ``make signoff-compact`` at commit de90e6b:

::

    PASS  frozen       2 of 2 items passed, 145 s
    PASS  drc          3 of 3 items passed, 696 s
            note: the deck ran on 71 of the die's 352 windows; --seed draws others
            note: 48784 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 710 s
    PASS  rtl          7 of 7 items passed, 729 s
            note: not a full proof: 136 of 32333 compare points rest on 20000 random cycles
    SIGNOFF PASS dme_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

    rail     drop %   aim %  chip share %  sign-off item
    VDD       1.062    2.09         1.938  1.0621 % (at most 3), 7.43 mV at _076292_ (68.202, 106.65)
    VSS       1.266    2.09         1.734  1.2661 % (at most 3), 8.86 mV at clkbuf_3_4_0_clk (68.202, 28.62)
    PASS: every rail within the aim

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - CF1 (run C7's database)
     - CF2
   * - setup WNS at SS, func / shift
     - +47.4 / +386.5 ps
     - +38.1 / +412.4 ps
   * - hold WNS at SS, TT, FF
     - +38.9, +23.5, +12.4 ps
     - +25.6, +18.2, +11.7 ps
   * - ``clk`` latency at SS, skew
     - 263.27, 21.147 ps
     - 271.57, 23.740 ps
   * - power at TT (estimate), leakage
     - 84.15, 1.43 mW
     - 83.85, 1.43 mW
   * - static IR drop, VDD / VSS
     - 1.13% / 1.09%
     - 1.06% / 1.27%
   * - cells placed, cell area
     - 54,326, 8,670.4 um2
     - 54,298, 8,674.9 um2
   * - wire length
     - 469,338 um
     - 467,587 um
   * - DRC beyond the stock markers
     - 0 (48,377 markers)
     - 0 (48,784 markers)
   * - frozen ports / pin order
     - 0 / 60 changes
     - 0 / 0 changes

On the routed database (``loop_route.txt``, extracted wires, propagated
clocks) every loop stage and path class keeps its slack:

::

    stage   slack ps  work
    0          215.5  left vector clamped, window column, shift and edge tests, first ring line
    1          405.9  bank addresses, shared with the fill write
    2          644.8  SRAM address of rows 0 to 3
    3          141.8  SRAM read and realignment
    4           52.2  absolute differences, first adder level, penalties
    5           39.2  adder tree with the penalty operand
    6          803.3  row group 0 to 3 held while rows 4 to 7 pass stage 5
    7          153.8  sum of the two row groups
    8          253.0  minimum within groups of three offsets
    9          218.3  minimum over the three groups
    10         253.4  minimum with the best earlier predictor, the block's winner
    worst stage 39.2 ps

    west inputs (wf, cw)                       30.9
    north inputs (pr, nr_ready)                43.1
    dp_ready                                   54.3
    outputs                                   141.5

The flow's own checks in the same run passed: the floorplan and scan
targets at the floorplan, after placement and on the final database (die
aspect 1.4003, 69.80% at the floorplan without the spares, every macro's
orientation, every pin's side, sixteen chains), the cell check (LVT
16.79%, RVT 83.21%, no SLVT, no banned cell) with its self-tests, the
scan shift through all sixteen chains of the routed netlist, the
four-state reset runs ``narrow`` and ``resets`` of revision 1's bench, and
the order of the hand-off Liberty views. The routed loop table keeps
every stage at +39.2 ps or more, and the SRAM clocks stand 60.7 to
79.1 ps ahead of the registers at FF (flow timer). Synthesis to GDS took
under three minutes on 8 threads, and the sign-off 758 s on 10.

Sign-off left no violation, so the compact needed no ECO on its routed
database: the flow's own hold round on the extracted wires
(``route_repair.tcl``) closed it.

Not checked: as for revision 1, the SRAMs' timing and power are
estimates, DRC ran on 71 of 352 windows and does not judge the stock
markers, and LVS extracts no device. The rtl check rests 136 of 32,333
compare points on random cycles rather than a proof.
