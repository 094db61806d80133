First synthesis and placement
=============================

Runs S1, P1 and P2 took the full RTL, with N_OFFSETS at 9 and all eleven
SRAMs, through synthesis, floorplan, scan swap, global placement, scan
stitch and detailed placement (``make place``, 8 threads, about a minute
from an empty build).

Cells by unit and N_OFFSETS
---------------------------

The count comes from the synthesis run that keeps every module
(``build/flow/reports/cells_by_unit.txt``, run S1). The flat netlist that
the layout uses has 41,872 cells, and the sign-off size check counted
41,799 logic cells in it, buffers and ties aside.

============== ======== ======= ========= =========
unit           cells    flops   um2       plan
============== ======== ======= ========= =========
dme_sad        16,353   2,080   2,359     25,000
dme_wcache     10,841   1,930   1,448     5,000
dme_pan        4,540    2,499   972       5,000
dme_cwin       4,232    1,588   757       2,500
dme_rec        2,721    864     432       2,500
dme_depth      1,786    381     263       1,500
dme_regs       1,433    427     206       2,500
dme_cand       665      138     90        2,500
dme_ctrl       291      52      39        1,500
wrappers       332      10      56
top level      22       0       2
total          43,216   9,969   6,623     about 48,000
============== ======== ======= ========= =========

N_OFFSETS stays at 9. It is the largest value that the specification
accepts, and every smaller one moves the count further from 50,000: the
SAD array shrinks by about 1,800 cells per offset pair here. With the scan
swap, the taps (6,737) and the buffers of placement the placed block holds
45,276 standard cells. The window cache is twice its estimate because of
the realignment (about 5,000 multiplexers for 512 bits) and its 1,930
flops; the SAD array is a third below, because the adder trees map onto
full adders well.

Floorplan
---------

The scan netlist's 7,289 um2 of cells, 197 um2 of taps and 14,747 um2 of
macros at 53% give a core of 172.5 x 243.3 um and a die of 176.8 x
247.6 um, 1.400 times as tall as wide. The macros stand as the
specification's sketch places them (``build/flow/reports/floorplan.txt``).
The picture shows the placed design of run P2.

.. image:: img/place.png
   :width: 400

Timing at placement
-------------------

After global placement and the first repair of slews and loads, setup at
SS was -37.7 ps (TNS -285.5 ps). The worst endpoints were ``scan_out[4]``,
a long wire from its chain's end to the south pins, and
``u_sad.pair_sum`` to ``u_sad.group_sum``: stage 3 of the adder tree,
about 13 full adders in a ripple, then a majority, NOR and XOR. A
``repair_timing -setup`` step before detailed placement took 4 s and
brought run P1 to +18.5 ps, TNS 0. The worst paths are still the adder
tree (``u_sad.group_sum[82]``, 18.5 ps), then the fill's ready
(``u_wcache.wf_ready``, 47 ps) and the depth blend
(``u_depth.fresh_prior``, 61 ps). The target was -56 ps (5% of the
period), so no RTL change was needed.

The left-predictor loop, stage by stage (run P2):

================================================= ===========
stage                                             slack (ps)
================================================= ===========
offset costs to the running minimum and winner    +308
winner to the next left window address            +221
window address to the bank addresses              +395
================================================= ===========

Congestion, from a global route of the placed design, is 11.7% overall
with no overflow. The tightest spot is 120% of what detailed routing can
fill, at (86.6, 33.1) um over the ``u_bank_l3_c1`` macro, whose
obstruction takes the lower layers, and 2.8% of the die is above 100%.

Scan chains
-----------

Run P1 padded the pclk chain with 425 flip-flops that only shift, so that
all sixteen chains had 649 or 650 flops. Those cells serve no function and
do not shorten the shift, which the longest chain sets, so run P2 removed
them: chains 0 to 14 hold the clk flops (649 or 650 each) and chain 15 the
224 pclk flops. Setup moved from +18.5 to +19.9 ps.

Kit update
----------

Run P2's placement holds 10,020 cells that the kit update will ban (22% of
the standard cells). None has a fractional drive, because synthesis and
repair already keep off the ``xp`` cells; all are AND-OR and OR-AND cells
of five inputs or more, mostly AO32x1 (5,884), OA332x1 and AO332x1. The
running minimum, for example, is a chain of OA332 cells. The ECO will
therefore replace about a fifth of the cells.

Not run
-------

No clock tree, routing or extraction was run for these figures, so hold is
not known yet, and the SLVT share (0%) is before any timing repair that
could use SLVT.
