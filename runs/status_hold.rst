Status hold and the SRAM check derate
=====================================

Two faults of the delivered block were mended together in every database
that a chip takes: the status crossing could be disturbed by a core
reset, and the SRAMs' 10% derate did not reach their setup and hold
checks. Runs SH1 and SH2 check the RTL, Q2, QF2 and QF3 make and sign off
revision 1, K5, K6, KF2 and KF3 the grade, and C8 and CF3 the compact.
The design is in the specification, section Status hold.

Status crossing under a core reset (runs SH1, SH2)
--------------------------------------------------

The core's reset branch in ``dme_regs`` cleared the six status registers
(count, pan, errors, enable) and set ``status_initial`` at the same
``clk`` edge that dropped ``core_request``. The APB side's
``take_status`` is qualified only by ``core_request_sync``, which still
shows the request high for two ``pclk`` edges after the drop. A capture
in that window can take some bits old and some new, or go metastable. A
frame count that goes back (5 to 4, bit 0 already reset and bit 2 not)
sets ``IRQ_STATUS.frame`` with no frame completed. An RTL simulation
captures cleanly on one side of the edge, so no earlier run showed it.

The mend leaves the status registers without a reset. The core loads
them as it raises its request, and they hold until the next one. The
check is an assertion beside the crossing. At every ``pclk`` edge with
``take_status`` high, the 37-bit status must equal its value at the
``pclk`` edge before. Both are patches on copies of the released RTL
(``eco/status/check.patch`` and ``rtl.patch``).

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - testbench runs in four states
     - result
   * - SH1 (``make status-check-selftest``)
     - released, with the assertion alone
     - resets
     - fails as it should: 37 assertion errors, each "status changed
       from 0000000000 to 0000000001", the reset setting
       ``status_initial`` in the pclk cycle before a take. The run still
       prints BENCH PASS, and only its exit code shows the fault.
   * - SH2 (``make status-check``)
     - grade (``build/status``)
     - resets, narrow
     - pass, no assertion error

All 37 errors show the same change: a status of all zeros, from an idle
core whose count restarted at its last reset, and ``status_initial`` set
by the new reset. The RTL with
the mend also passed the realign, registers, workload and sof_errors
runs with the assertion in. Revision 1's RTL runs the same assertion in
the compact's checks (resets and narrow) and in every sign-off bench.
The proofs of the two surviving mutants pass on the grade's RTL too
(``make mutant-proofs-status``, 32 s).

Not checked: the assertion holds the status to one ``pclk`` cycle before
each take. It cannot show a capture that goes metastable, which is what
the mend removes by construction.

SRAM check derate
-----------------

``constraints/dme_common.sdc`` derated the two SRAM cells with
``-cell_delay`` only. That scales the clock-to-output arcs and leaves the
setup and hold checks at the typical view's 50 ps. Two ``-cell_check``
derates (early and late, 1.10) now sit beside the delay derates. The
figures report of revision 1 at FF (``make rev1-figures``) shows it on
the worst hold path into an SRAM input:

::

   2.5  121.0 ^ u_wcache.u_bank_l1_c0.u_ram/clk (fakeram_256x128)
   8.0  129.0   clock uncertainty
  -2.0  127.0   clock reconvergence pessimism
  55.0  182.0   library hold time
       182.0   data required time

With the check derate in place the base's placement came out different
(52,988 cells against 52,989). The base, eco and spare databases must
rebuild as released, because revision 1 is made in metal on the spare
database. The constraints therefore skip the check derate when
``SRAM_CHECK_DERATE`` is 0, which make sets for those three databases'
stages and views only. Their final DEFs are then byte-equal to a build of
commit 20edcfa on the same machine, and so is the base's floorplan after
the scan change below. Every sign-off run takes the derate.

Revision 1 (runs Q2, QF2, QF3)
------------------------------

Revision 1 synthesized with the status hold has 42,480 cells (42,445
before). In the spare database the status registers load on
``_042771_``, the enable start | reset. ``error_collect`` and the core's
state machine also use that enable, so the patch builds a new one rather
than changing the old one:

.. list-table::
   :header-rows: 1

   * - spare
     - job
   * - ``spare_53_nand``, ``spare_53_inv``, ``spare_53_buf4``
     - the new load enable, start & !reset (``rev1_status_load_n``,
       ``rev1_status_load``, ``rev1_status_load_buf``)
   * - ``spare_54_inv``
     - the old enable's inverse for the five ``error_collect`` gates
       (``rev1_collect_keep``)

The old enable's INVx5 (``_075060_``) takes ``rev1_status_load``, so
``_042772_`` and its copy ``net2763`` carry the new enable's inverse
and the new enable. The 17 other status pins on ``_042771_`` move to
``rev1_status_load_buf``. The reset term of ``status_initial``, whose
reset value was 1, goes to cluster 53's tie-high. The patch (run Q2)
uses 21 spares and changes 66 nets, with no cell added, moved or
resized. Sign-off's equiv, rtl and crossings checks passed on it first
(4 minutes).

Run QF2 then failed only on the configuration's own goal
``nets_rerouted`` (66, at most 57). That goal bounds the patch to the
nets it lists, and it now allows the depth inversion's 57 and the status
hold's 9. Run QF3 gave SIGNOFF PASS.

Grade (runs K5, KF2, K6, KF3)
-----------------------------

The grade is a new layout of the released RTL with the status hold.
Run K5 built it to GDS, and its sign-off KF2 passed every check but
electrical:

::

  FAIL  electrical   11 of 13 items passed, 107 s
        fail slew/func/SS: 6 pins over; worst scan_en_buf_l1_4/A 0.3421 ns (at most 0.32),
          scan_en_buf_l1_5/A 0.3385 ns (at most 0.32)

A single BUFx4 (``scan_en_buf_l2_0``) drove all 16 second-level buffers of
the scan_en tree across half the die. Case analysis holds ``scan_en`` in
both modes, so the flow's repair leaves that net alone. From the third
level up, the tree's buffers may now take a cell of their own
(``scan_en_trunk_buffer``), and the grade gives them
BUFx12f_ASAP7_75t_R. Run K6 rebuilt the grade from placement with it,
and its sign-off KF3 passed.

Compact (runs C8, CF3)
----------------------

The compact is revision 1 from synthesis, so it takes the status hold
through revision 1's sources. Run C8 rebuilt it to GDS, and its sign-off
CF3 passed at the first try. The utilization at the floorplan is 70.09%.
Its worst setup path at SS runs from ``dp_ready`` to the depth output
register (``u_depth.dp_data[9]``), as the grade's does in KF3
(``u_depth.dp_data[28]``).

Figures
-------

Each sign-off figure is from the record run named in the column head.

.. list-table::
   :header-rows: 1

   * - figure
     - ``rev1`` QF1
     - ``rev1`` QF3
     - ``dme_950`` KF1
     - ``dme_950`` KF3
     - ``dme_compact`` CF2
     - ``dme_compact`` CF3
   * - setup at SS, func
     - +45.2 ps
     - +44.7 ps
     - +33.5 ps
     - +24.3 ps
     - +38.1 ps
     - +18.8 ps
   * - hold at FF
     - +10.1 ps
     - +10.2 ps
     - +12.0 ps
     - +12.3 ps
     - +11.7 ps
     - +11.9 ps
   * - power at TT (estimate)
     - 85.28 mW
     - 85.28 mW
     - 89.85 mW
     - 89.18 mW
     - 83.85 mW
     - 83.98 mW
   * - IR drop, VDD / VSS
     - 1.99% / 2.09%
     - 1.99% / 2.09%
     - 1.67% / 1.64%
     - 1.63% / 1.72%
     - 1.06% / 1.27%
     - 1.14% / 1.23%
   * - cells, synthesized
     - 42,445
     - 42,480
     - 44,866
     - 44,912
     - 44,895
     - 45,000
   * - SRAM clock ahead of the registers at FF (flow's timer)
     - 56 to 74 ps (VE1)
     - 56.5 to 74.6 ps
     - 56.7 to 72.2 ps
     - 64.2 to 79.5 ps
     - 60.7 to 79.1 ps
     - 51.8 to 74.8 ps
   * - nets rerouted by the patch
     - 57
     - 66
     -
     -
     -
     -

Every other check of the three passed in each record run: bench,
coverage (99.62% of lines, 99.28% of branches), mutants (28 of 30, the
release's two survivors), gatesim, equiv, rtl, crossings, frozen, DRC (0
beyond the stock markers), LVS, and the project's own checks. Revision
1's SRAM clocks are the ECO's tree, so its advance differs from VE1's
only through the flow's timer session.
