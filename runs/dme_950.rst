Speed grade dme_950: sign-off
=============================

Run KF1 was ``make signoff-grade`` on commit c600a15, whose working tree
differed from it in documents only. It built the full-frame count (run
KC1), the release's kit update and ECO views, the grade from synthesis to
GDS with its hand-off views, ran the grade's own checks and then
``signoff run signoff/dme_950.toml -j 10 --record``::

  SIGNOFF PASS dme_950: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The sign-off run took 26 minutes, the whole target 41. The layout is the
one of run K4 (``runs/dme_950_trial.rst``): the rebuild gave the same
databases, and a later rebuild gave the same placement again.

``runs/img/dme_950_route.png`` is ``flow/dme/picture.tcl``'s drawing of
the routed grade of run KF1, 572 pixels high: signal wires on M1 to M7
over the cells, supplies left out.

Before and after
----------------

Run K3 is the first routed grade, with the port buffers inserted after
the last repair as in the release; run KF1 inserts them ahead of the
global route's repair. The K3 column is the flow's own timer, the KF1
column sign-off's unless marked.

================================== ================ ===========================
figure                             run K3           run KF1
================================== ================ ===========================
setup at SS, func                  -16.4 ps         +33.5 ps (``dp_ready`` into
                                                    ``u_depth.skid_valid``)
TNS at SS                          -113.0 ps        0
hold at FF, func and shift         +10.7 ps         +12.0 ps (pan unit's chain)
hold at TT                                          +22.0 ps
hold at SS                                          +34.8 ps
setup at SS, shift                                  +502.9 ps
``dp_ready`` class (flow)          -16.4 ps         +32.0 ps
north inputs (flow)                +2.8 ps          +47.4 ps
west inputs (flow)                                  +74.3 ps
SRAM clock advance at FF (flow)    56.4 ps          56.7 ps
port skew (clk, SS)                                 8.7 ps of 52.6 ps allowed
================================== ================ ===========================

Every class was met at its cause, the port buffer that the repair had
not seen. No RTL change was needed. The report's lines::

  PASS  slack        36 of 36 items passed
    setup/func/SS   0.033514 ns (at least 0), dp_ready to u_depth.skid_valid$_DFFE_PP_/D
    hold/func/FF    0.012011 ns (at least 0), u_pan.g_x_bin[5].count[10]$_DFF_P_/QN to u_pan.g_x_bin[6].count[10]$_DFF_P_/SI
    setup/shift/SS  0.50289 ns (at least 0), u_regs.answer_new$_DFFE_PP_/QN to u_regs.cfg_pan_set_x[4]$_DFFE_PP_/D
  PASS  frozen       5 of 5 items passed
    ports 0 changes; pins 0 changes; pin_order 0 changes; outline 0 changes; layer/M9 0 changes
  PASS  ir           2 of 2 items passed
    VDD 1.67 % (11.7 mV), VSS 1.64 % (11.5 mV), at 89.8 mW
  PASS  drc          3 of 3 items passed
    43061 markers lie in 13 rules that stock blocks break too, and are not judged

Left-predictor loop
-------------------

``make GRADE=dme_950 loop-table`` on the routed database, with the
extracted wires and propagated clocks at SS (``loop_route.txt``):

====== ==================================================== ============
stage  work                                                 slack (ps)
====== ==================================================== ============
0      left vector into the window column and ring line     +156.4
1      bank addresses                                       +263.7
2      SRAM address of rows 0 to 3                          +543.6
3      SRAM read and realignment                            +149.3
4      absolute differences, first adder level, penalties   +58.4
5      adder tree into ``u_sad.group_sum``                  +51.6
6      row group 0 to 3 held                                +752.5
7      sum of the two row groups                            +167.9
8      minimum within groups of three offsets               +198.7
9      minimum over the three groups                        +159.5
10     minimum with the best earlier predictor, the winner  +175.4
====== ==================================================== ============

The loop keeps its eleven stages and its spare cycle, and the workload
run at the grade's period gives ``FIGURE block_cycles 12`` (bench check,
16 of 16 items). Paths through the SRAMs rest on their typical-only
views with a 10% derate, so stages 2 and 3 are estimates.

Figures
-------

=================================== =========================================
figure                              run KF1
=================================== =========================================
cells synthesized                   44,866 (44,834 logic cells)
standard cells, routed              53,889: SLVT 7.09%, LVT 14.04%,
                                    RVT 78.87% (``grade-check-cells``)
banned cells                        0 (the project's own check)
utilization                         53.58% at the floorplan, 55.65% placed
cell area                           8,557.9 um2
wire length                         476,460 um
power at TT on the workload         89.8 mW (estimate): standard cells 25.1,
                                    SRAM views 30.5, SRAM estimate 34.1
leakage at TT                       1.47 mW (standard cells 0.054, against
                                    0.018 in the ECO of run VE1)
static IR drop                      1.67% VDD, 1.64% VSS
DRC                                 0 beyond the stock markers: V4.M5.AUX.2
                                    10,290; V5.M6.AUX.2 7,767; V7.M8.AUX.2
                                    5,999; M1.S.2 4,579; V2.M3.AUX.2 4,540;
                                    LIG.S.4-5 4,366; V6.M7.AUX.2 4,049;
                                    M4.S.5 965; M5.S.5 304; LIG.LISD.S.7 84;
                                    V0.S.1 82; M4.S.3 24; M4.S.4 12
coverage, mutants                   99.6% of lines, 99.3% of branches;
                                    28 of 30 and 20 of 20 mutants caught
=================================== =========================================

The two surviving mutants are the release's: ``u_rec.fetch_row[7]``
stuck at 1 and the reset value of ``u_regs.core_width``, which by our
reading of the RTL no test can catch (``runs/signoff.rst``).

The project's own checks in the same run: the cell check found no banned
cell and 7.09% SLVT, and failed on the release base's routed DEF; the
grade's LEF abstract equals the release ECO's in size, class, 701 pins and
the routing blockages, and differs only in the SLVT implant layers; the
comparison failed on a copy with ``apb_irq`` moved by a track; the scan
shift passed through all sixteen chains of the placed grade; and the
floorplan check passed.

Full-frame count (KC1)
----------------------

``make frame-cycles`` ran two 3840 x 2160 frames of the RTL with
neighbours that never stall, in 228 s::

  FIGURE frame_cycles 6221031 frame 1
  FIGURE frame_cycles 6221632 frame 2
  FIGURE frame_period 6221599 frame 2

Both lie within the 6,600,000 cycles of a 144 Hz frame at 950.4 MHz; the
second, which takes the prior-row preload, leaves 378,368 cycles for the
neighbours' stalls. Its self-test saw a budget of 6,000,000 fail, a
renderer that holds ``dp_ready`` low past the watchdog fail, and a bench
that expects one depth beat more fail.

Not checked
-----------

The SRAMs' timing and power are estimates, as in the release. DRC ran on
90 of the die's 450 windows and does not judge the stock markers; LVS
extracts no device. The grade has no capture mode with ``test_mode`` high
signed off, like the release. When this run was made the grade had no
Liberty view at TT or of the shift mode either. Both were added since
(run H1, ``runs/release.rst``) and checked for corner order against the
SS and FF views.
