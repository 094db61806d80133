Speed grade dme_950: trial
==========================

Runs K1 to K4 took the released RTL (c9513ee, N_OFFSETS 9) through the
grade's own flow configuration, ``make GRADE=dme_950``, at a ``clk``
period of 1.0521 ns on the updated kit copy, with scan flip-flops, clock
gates, 5% OCV and 34 ps of setup uncertainty, and LVT, RVT and SLVT
allowed from synthesis on. Die, core and pins come from the release
base's floorplan. A whole flow run takes about four and a half minutes
on 8 threads.

Synthesis and placement (K1)
----------------------------

Synthesis mapped 44,877 cells against the release's 42,585, since the
updated kit leaves no AND-OR or OR-AND cell of five inputs or more and
builds each of them from two cells. Its own timing, with wires estimated
from fan-out before any buffering, read -143.6 ps on the ``cw_valid``
enables of the current-window buffer, as the release's synthesis read
-172.8 ps on the same kind of path.

In the release's core the scan netlist, the taps and the macros fill
53.58% at the floorplan, below the 54 to 56% that the plan expected:
synthesis for the grade's period mapped fewer and smaller cells than the
two-cell estimate of the banned gates assumed. Placed, with repair and the
scan stitch, the block is 54.37% full. The placement holds 49,044
standard cells, of which 1,980 SLVT (4.04%) and no banned cell.

============================= ============== =========================
figure                        release base   dme_950, run K1
============================= ============== =========================
cells synthesized             42,585         44,877
utilization at the floorplan  52.96%         53.58%
utilization placed            55.0% (V1)     54.37%
setup at placement (SS)       +19.9 ps (P2)  +17.9 ps
SLVT share placed             0%             4.04%
overflow (estimate)           0              1 track on 1 edge
============================= ============== =========================

The first floorplan placed each pin with ``place_pin`` at the centre of
its shape in the release base. The 330 pins whose shapes are 69 nm deep
came out 70 nm deep, because the centre of an odd length is rounded. The
floorplan now copies every pin shape exactly from the outline file that
``flow/dme/outline.tcl`` writes, and the outlines of the grade and of the
release base then compare equal.

Every path class at placement met the period, with ideal clocks. The
loop table (``make GRADE=dme_950 loop-table``, placed database of run K4,
which has the same placement) gives each of the eleven stages of the
left-predictor loop:

====== =============================================================== ============
stage  work                                                            slack (ps)
====== =============================================================== ============
0      left vector clamped into the window column and ring line        +142.4
1      bank addresses                                                  +274.4
2      SRAM address of rows 0 to 3                                     +556.4
3      SRAM read and realignment into ``u_wcache.pre_rows``            +139.2
4      absolute differences, first adder level, penalties              +16.7
5      adder tree into ``u_sad.group_sum``                             +17.4
6      row group 0 to 3 held                                           +759.9
7      sum of the two row groups into ``u_sad.cost``                   +79.0
8      minimum within groups of three offsets                          +217.7
9      minimum over the three groups                                   +180.8
10     minimum with the best earlier predictor, the winner             +214.4
====== =============================================================== ============

The realignment, which the plan expected 100 ps short at this period, has
139 ps to spare: the release met it at 891 MHz only after the ECO's
repair of the banned cells, while the grade maps it with the updated
kit's cells from synthesis on. The adder tree (stages 4 and 5) is the
loop's tightest part, as in the release. No stage needed the retiming
that the specification allows, and the RTL is unchanged.

============================= ============
path class at placement       slack (ps)
============================= ============
west inputs                   +60.9
north inputs                  +148.0
``dp_ready``                  +133.8
outputs                       +122.3
SRAM inputs                   +339.5
SRAM outputs                  +139.2
============================= ============

At placement the clocks are ideal and the ports carry no buffer yet, so
the port classes read high here and lose most of their slack to the clock
tree's offset from the mean and to the port buffers (run K3).

Clock tree and first routes (K2, K3)
------------------------------------

Run K2 reached the clock tree with +17.8 ps of setup at SS and +4.7 ps of
hold at FF after repair, and the SRAM clocks at least 53.0 ps ahead of
the registers at FF. It stopped at fill after routing::

  [ERROR DPL-0050] No fillers found for SLVTN.

The fill list named LVT and RVT cells only. Rows with SLVT cells need
fill of the same implant, so the grade's settings add the SLVT fill and
decap cells. The GDS merge had the same gap, with no SLVT cell layouts,
and since KLayout ends a script that calls ``sys.exit`` with a message
with status 0, the step passed without writing a GDS. The merge now takes
the layouts of the Vts that the design uses and fails with a status.

Run K3 routed with no router violation. On extracted wires it missed
setup by 16.4 ps at SS (TNS -113.0 ps), every miss on ``dp_ready`` into
the load enables of the depth output registers::

  port_buffer13744/Y (BUFx4f_ASAP7_75t_R)   29.2  1048.0
  remap7148/Y (OAI22x1_ASAP7_75t_SL)        13.3  1061.4
  rebuffer3558/Y (INVx1_ASAP7_75t_SL)       13.7  1075.0
  hold9339/Y (BUFx2_ASAP7_75t_R)            32.0  1107.0
  hold9340/Y (BUFx4_ASAP7_75t_R)            40.6  1147.6
  rebuffer6061/Y (INVx2_ASAP7_75t_SL)       48.2  1195.8
  _085069_/Y (AO21x1_ASAP7_75t_R)           48.2  1244.0
  u_depth.dp_sof$_DFFE_PP_/D                           -16.4 slack

The global route showed the cause. Before its repair setup stood at
+21.1 ps, after it at -16.8 ps. The flow buffers every port that switches
after the last repair, as the release does, and the buffer costs 29 ps at
SS on ``dp_ready`` and 36 ps on ``pr_valid``. Hold repair had meanwhile
put two or four buffers on the same ready and valid enables, with the
setup slack that the port buffer was about to take, and no setup repair
came after it. ``u_rec.odd_data`` from ``pr_valid`` kept only +2.8 ps.

Port buffers ahead of the repair (K4)
-------------------------------------

The grade inserts the port buffers ahead of the global route's repair and
keeps them out of its reach (``port_buffers_ahead_of_repair`` in
``flow/dme_950/settings.tcl``), so setup repair and the hold repair's
setup margin both see them. The release keeps its order, and the base
rebuilt with the changed scripts gives the same synthesized netlist,
floorplan, routed DEF and netlist as release 1.0.

============================== =============== ===============
figure                         run K3          run K4
============================== =============== ===============
global route, before repair    +21.1 ps        +21.1 ps
global route, after repair     -16.8 ps        +29.9 ps
routed, extracted (SS)         -16.4 ps        +28.8 ps
TNS (SS)                       -113.0 ps       0
hold (FF)                      +10.7 ps        +12.5 ps
``dp_ready`` class             -16.4 ps        +32.0 ps
north inputs class             +2.8 ps         +47.4 ps
SRAM clock advance (FF)        56.4 ps         56.4 ps
router violations              0               0
============================== =============== ===============

The figures are the flow's own timing (``reports/route_timing.txt``). A
partial sign-off of run K4 (``--only frozen,placement,grid,power,ir,
corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``)
passed every check it ran, with +33.5 ps of setup at SS, +12.0 ps of hold
at FF, 89.8 mW on the workload at TT and a static drop of 1.67% on VDD
and 1.64% on VSS. The routed loop table and the whole sign-off are in the
grade's sign-off record (``runs/dme_950.rst``).
