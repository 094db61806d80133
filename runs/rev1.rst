Revision 1 on the spare cells
=============================

Runs QC1, Q1 and QF1 make ``CTRL.depth_invert`` (revision 1) on the spare
database of run N1 in metal and via layers only, and sign it off as
``dme-rev1`` with ``signoff/dme_rev1.toml`` at the locked limits of dme.
The procedure is in the specification (section Revision 1), and the
commands are ``make rev1``, ``make rev1-checks`` and ``make
signoff-rev1``.

Function (run QC1)
------------------

``signoff run signoff/dme_rev1.toml --only
lock,design,bench,coverage,mutants`` on the patched copies under
build/rev1 passed every item. The patched bench's twelve runs passed, the
new cases among them (``invert_prior`` in ``vertical``, ``invert_fresh``
in ``letterbox``, ``invert_frame_end`` in ``scene_cut``). Coverage of the
revision 1 RTL is 99.62% of lines (1,566 of 1,572) and 99.28% of branches
(550 of 554). Mutants: 28 of 30 caught (93.3%), every control mutant
caught. The two survivors are the release's, at the same places in the
RTL, and the proofs that neither changes an output pass on the revision
1 copies as well (run M10, ``make mutant-proofs-rev1``, ``runs/formal.rst``).

Before the RTL patch existed, the patched bench failed on the released
RTL where it should: the ``ID`` and ``CTRL`` reads in ``registers`` and
``resets``, and the first inverted depth beat in ``vertical``,
``letterbox`` and ``scene_cut``. Copies of the revision 1 RTL that invert
at ``dp_data``, or as a beat enters the output register, failed
``scene_cut`` on beats 13 to 15 of frames 6 and 8, which left after the
next frame's transfer, and passed the runs without a hold on ``dp_ready``
(R27 in the design review).

The patch (run Q1)
------------------

Revision 1 synthesized has three flip-flops more than the release
(``u_regs.written_ctrl_depth_invert``, ``u_regs.ctrl_depth_invert``,
``u_regs.cfg_depth_invert``), and builds the inversion from AO32 pairs.
We read the changed cones there and in the spare database, and wrote the
patch ``eco/rev1/layout.tcl`` on 17 spares of seven clusters:

.. list-table::
   :header-rows: 1

   * - spare
     - job
   * - ``spare_53_ff0`` (SDFHx1, LVT)
     - written copy; clock pin moved to the gated ``pclk`` of ``CTRL``
       writes (``_011696_``), D on the written data bit 3 (``_014798_``)
   * - ``spare_53_ff1``, ``spare_53_nor``
     - committed copy on a leaf of the gated ``pclk`` of ``COMMIT``; D =
       written & !file_reset
   * - ``spare_29_ff0``, ``spare_29_ao``, ``spare_29_nor`` (RVT)
     - core copy on its own ``clk`` leaf; D = !reset & (load ? committed :
       core)
   * - ``spare_35_inv``
     - ``depth_invert`` from the core copy's inverted output
   * - ``spare_35``, ``spare_58``, ``spare_59``, ``spare_56``: XOR2 and
       XNOR2
     - the eight bits of the depth byte; each moves seven pins (four queue
       entries and three packing bytes) off the record's net
   * - ``spare_55_ao``
     - ``CTRL`` read, bit 3
   * - ``spare_53_ao``, the tie-high of cluster 53
     - ``ID`` bits 1 and 0

The patch stage changed the pins of 57 nets: 14 new nets, the 8 nets of
the depth byte and the 11 buffered nets behind them, the 9 tie nets that
lost pins, 3 clock nets (the two gated ``pclk`` nets that gained a
flip-flop and the ``pclk`` leaf that lost two), and 12 nets that gained a
load, the outputs of the three flip-flops among them. It added, removed, moved and resized no cell. With the other 72,741
routed nets held as special wiring, the router routed the 54 changed nets
that have two or more pins in 9 s, 2,088 um of wire, and ended with no
violation. The splice changed exactly those 57 net entries of the DEF.

.. list-table:: Flow timer, extracted wires, updated kit
   :header-rows: 1

   * - database
     - setup WNS at SS
     - hold WNS at FF, func and shift
     - ``clk`` at SS: mean, earliest, latest, skew
     - ``clk`` at FF: mean, earliest, latest, skew
   * - spare (run N1)
     - +38.5 ps
     - +9.9 ps
     - 269.2, 259.1, 285.7, 26.5 ps
     - 169.9, 161.2, 182.4, 21.3 ps
   * - revision 1 (run Q1)
     - +38.5 ps
     - +9.9 ps
     - 269.2, 259.1, 285.7, 26.5 ps
     - 169.9, 161.2, 182.4, 21.2 ps

The paths through the patch have wide margins: the core copy's D meets
setup with 620.6 ps at SS, the inverted depths reach the packing with
380.6 ps, and the worst hold into the patch is the committed copy's scan
input with 24.8 ps at FF. ``pclk`` skew rose from 9.0 to 13.5 ps at SS,
since two spare flip-flops now hang on gated ``pclk`` nets.

``make rev1-checks`` passed: the chain check (sixteen chains, every
flip-flop on one, the ``clk`` chains within one flip-flop), the cell
check (no banned cell) and the scan shift simulation of all sixteen
chains through the patched netlist. The equivalence checker found no
partner for the spare flip-flops and gave no answer in either of its
modes (``tools/README.rst``, section Revision 1). Sign-off's equiv check
proves the patched netlist against revision 1 synthesized, and its rtl
check compares it with the revision 1 RTL, resting some compare points on
random cycles rather than a proof, as it does for the base. So the
patched netlist is proven against the synthesized revision, and against
its RTL only up to those points.

Sign-off (run QF1)
------------------

Run QF1 (``make signoff-rev1``, ``signoff run signoff/dme_rev1.toml
--record``, 1,961 s on 10 threads) gave ``SIGNOFF PASS
dme-rev1: 29 passed``; antenna, rebuilt, levels and faults had nothing to
judge. Its figures are recorded in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``spare`` (NF1)
     - ``rev1`` (QF1)
   * - cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0
   * - nets rerouted (goal: at most the patch's 57)
     - 
     - 57
   * - frozen against ``spare``: base layers, ports, pins, pin order,
       outline, M8, M9
     - 
     - 0 changes each
   * - ``clk`` latency (mean arrival at SS) and skew
     - 272.040 ps, 27.248 ps
     - 272.081 ps, 27.246 ps
   * - setup WNS, func, SS
     - +45.6 ps
     - +45.2 ps (``pr_valid`` to ``u_rec.odd_data[51]``)
   * - hold WNS, func and shift, SS / TT / FF
     - +22.9 / +15.9 / +9.8 ps
     - +22.9 / +15.9 / +10.1 ps
   * - power at TT (estimate)
     - 85.28 mW
     - 85.28 mW
   * - static IR drop, VDD / VSS
     - 1.99% / 2.09%
     - 1.99% / 2.09%
   * - DRC beyond the stock markers
     - 0 (46,159)
     - 0 (46,161)
   * - coverage, lines / branches; mutants
     - release RTL: 99.6% / 99.3%; 93% and 100%
     - revision 1 RTL: 99.6% / 99.3%; 93% and 100%

From the report of run QF1 (``build/signoff/dme-rev1/report.json``)::

    frozen/base_layers: 0 changes
    frozen/ports: 0 changes
    frozen/pins: 0 changes
    frozen/pin_order: 0 changes
    frozen/outline: 0 changes
    frozen/layer/M8: 0 changes
    frozen/layer/M9: 0 changes
    goals/cells_added: 0 (at most 0)
    goals/cells_removed: 0 (at most 0)
    goals/cells_moved: 0 (at most 0)
    goals/cells_resized: 0 (at most 0)
    goals/nets_rerouted: 57 (at most 57)
    slack/setup/func/SS: 0.045235 ns (at least 0), pr_valid to u_rec.odd_data[51]$_DFFE_PP_/D
    slack/hold/func/FF: 0.010136 ns (at least 0), spare_54_ff0/QN to u_regs.written_size_width[6]$_DFF_P_/SI
    crossings/unlisted/func: 0 crossings with no [[crossing]] entry
    crossings/qualified/spare_53_ff1: 1 crossings

The frozen check against the spare database's DEF found no change of
any cell or its place, the fill included, nor of ports, pins, outline,
M8 or M9. The 57 rerouted nets are exactly the patch's list. The ``clk``
tree's cells and wires are those of ``spare`` to the last point, yet its
latency and skew are not exactly equal: they differ by 0.04 ps and
0.002 ps, through the coupling capacitance between the new wires and the
tree's. A metal change next to the tree cannot avoid that, and we take
the difference as meeting the aim of R30, which is that no clock wire
moves. Sign-off's equiv check proved the patched
netlist against revision 1 synthesized, its rtl check compared it with
the revision 1 RTL, and its gate-level bench ran the revision's twelve
runs on it, ``invert_frame_end`` among them (R27). The new crossing is
the one listed for ``spare_53_ff1``.

Not checked: as for the release, the SRAMs' timing and power are
estimates, DRC ran on 90 of 450 windows and does not judge the stock
markers, and LVS extracts no device. The equivalence checker gave no
answer on the patched netlist (above).
