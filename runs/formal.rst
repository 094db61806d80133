Formal proofs of the surviving mutants
======================================

The sign-off's mutation check leaves two survivors on the released RTL
(see the record Whole sign-off runs, section Run F3: the new RTL).
Survivor 18 forces bit 7 of ``u_rec.fetch_row`` to 1, and survivor 20
turns the reset value of ``u_regs.core_width`` from 240 into 112. We have
now proved by induction, for runs of any length, that neither can change
any output of ``dme``; one step of the composition for survivor 20 rests
on a written argument (section Survivor 20). Runs M3 and M4 ran on the
RTL frozen at c9513ee with the files of ``tests/formal`` that commit
241eb58 holds, whose make fragment differs only in its title line::

  make -f tests/formal/rules.mk mutant-proofs            # run M3
  make -f tests/formal/rules.mk mutant-proofs-selftest   # run M4

Run M6 repeated the proofs at commit 241eb58 through the project's
Makefile, as CI runs them (``make mutant-proofs``): PASS, PASS and PASS
in 57, 16 and 25 s, 99 s in all.

Each proof is a miter: the original and the mutated RTL side by side,
with shared inputs, and assertions that every output is equal in every
cycle. Both copies start from the same state, including the registers
that have no reset, and ``rst`` is high at the first ``clk`` edge and free
after it, so resets in mid-run are covered. The SRAM macros are cut out.
Their read data is one input for both copies, and the harness asserts
that their pins are equal in every cycle, which makes the shared read
data sound. A register behind a clock gate becomes a register with the
gate's enable (``ENA`` or ``SE``). ``scan_en`` is a free input.

The mutated copy is made at run time under ``build/formal`` by
``tests/formal/mutate.py``, which stops unless the expected text is found
exactly once on the expected line and the copy differs from the RTL on
that line alone. A stuck-at bit of a register is applied where the
register is read, which is what the sign-off's mutant does to every
reader of the flop's output.

Results
-------

All three proofs are k-induction with ``smtbmc yices`` at depth 4. The
assertions of each proof, invariants included, are proved together.

.. list-table::
   :header-rows: 1

   * - proof
     - scope
     - flop bits per copy
     - result
     - time (M3)
   * - rec18
     - ``dme_ctrl`` and ``dme_rec``, every other input free
     - 960
     - PASS
     - 48 s
   * - regs20
     - ``dme_regs``, ``clk`` and ``pclk`` free (multiclock)
     - 587
     - PASS
     - 14 s
   * - core20
     - the units that read ``cfg_width``: ``dme_ctrl``, ``dme_rec``,
       ``dme_wcache``, ``dme_cwin``, ``dme_cand`` and ``dme_sad``
     - 6,728
     - PASS
     - 25 s

Times include elaboration. The scopes ``rec_scope`` and ``core_scope``
wire their units with the top's own instance text, which
``tests/formal/wiring.py`` compares with ``rtl/dme.sv`` before each run.

Survivor 18
-----------

``fetch_row`` is read only by ``new_block``, and ``new_block`` only
through ``new_block_seen`` in the fetch issue. The miter asserts that
the two copies differ in no register but ``new_block_seen``, and that
``new_block_seen`` is equal wherever the fetch is idle with
``next_valid`` high. These invariants of one copy make it inductive:

- ``pred_ready`` implies that the fetch is done.
- ``blk_start`` implies that ``age`` is 0 and that the fetch is done, or
  idle just after ``frame_go`` with ``fetch_row`` at its reset value.
- A fetch that is not idle names the block in ``next_*``.
- An idle fetch with ``next_valid`` high and bit 7 of ``fetch_row`` low
  names a block other than ``next_*``, and other than ``next_*`` with
  bit 7 of the row set.

The last one covers both directions of the mutant. After ``blk_start``
the next block is (r, c + 1) or (r + 1, 0), and r + 1 differs from
r + 128 whenever bit 7 of r is low.

Survivor 20
-----------

Survivor 20 shows at ``cfg_width`` from reset until the first transfer
of values, so we split the claim at that port. Let *settled* be true
when ``cfg_width`` of the two copies was equal in the last ``clk`` cycle
and no reset came since. regs20 asserts that every output of
``dme_regs`` but ``cfg_width`` is always equal, and the two properties
that core20 assumes:

.. list-table::
   :header-rows: 1

   * - property
     - proved as an assertion in
     - assumed in
   * - settled implies equal ``cfg_width``
     - regs20
     - core20
   * - ``frame_go`` implies settled
     - regs20
     - core20

regs20 also proves that ``cfg_width`` is equal once ``take_values`` has
fired since the last reset, with the invariant that ``core_enable``
implies equal ``core_width``. core20 runs the same RTL twice, each copy
with its own ``cfg_width`` and every other input shared. Nine registers
are loaded from the width in every cycle, whatever the state:
``u_rec.last_col``, ``last_word``, ``last_beat`` and
``above_ready_seen``, ``u_wcache.need_final`` and ``strips_ok``,
``u_cand.addr_column`` and ``addr_shift``, and ``u_sad.result_last``
(48 bits). They may differ until the widths have been equal for two
cycles. Every other register is shared by the two copies, and the
harness asserts that its next value is equal in both, so the shared
model stands for the two copies. Nineteen invariants say that without a
``frame_go`` since the reset every unit is idle: no frame is running or
aligning, no stream is taken, and no stage of the search is valid.

``dme_pan`` and ``dme_depth`` are outside core20. They read no
``cfg_width``, and their inputs come from the top's ports, from each
other and from outputs of core20 and ``dme_regs`` that are proved
equal. Every output of ``dme_regs`` is a register, so there is no
combinational loop through the split, and the proofs compose to the
whole top.

Self-tests
----------

Each harness must also fail where a test could see a difference. Run M4
gave:

.. list-table::
   :header-rows: 1

   * - self-test
     - mutant or change
     - result (M4)
   * - rec18_selftest
     - ``fetch_col[0]`` stuck at 1, rec18 harness
     - FAIL in step 9 (86 s): ``new_block_seen`` differs where the
       fetch reads it
   * - rec18_outputs
     - the same mutant, harness without invariants
     - FAIL in step 10 (49 s): the pins of ``u_prior_0`` differ,
       because one copy starts a fetch that the other does not
   * - regs20_selftest
     - bit 7 of ``core_width`` inverted where it takes ``size_width``
     - FAIL in step 141, about 70 ``clk`` cycles (1,098 s): ``cfg_width``
       differs although settled, and after ``take_values``
   * - core20_selftest
     - core20 without the assumption that settled widths are equal
     - FAIL in step 3 (27 s): the registers loaded from the width
       differ although the widths were equal two cycles before

The first difference of rec18_outputs is at the SRAM pins, which the
harness compares like outputs. The counterexample of regs20_selftest
needs the 64-cycle wait after reset and a transfer, about 70 ``clk``
cycles. We found it with ``abc bmc3``, with both clocks toggling in
every step and the APB bus idle, which narrows the search and adds no
behaviour.

A proof that ends in anything but PASS fails its target. In run M5 we
gave rec18 a time limit of 2 s in a copy of the files, and the target
stopped with TIMEOUT and make's error. ``mutate.py`` and ``wiring.py``
were also seen to stop on a wrong line number and on a scope with one
connection changed.

Attempts that did not finish
----------------------------

Run M1 gave the rec18 miter without invariants to ``abc pdr``. Its
15-minute limit stopped it at frame 61, undecided. Run M2 gave core20
to ``smtbmc yices`` with two full copies instead of shared registers.
Step 0 of the base case took 11 minutes, and its 25-minute limit
stopped it in step 1. Sharing the registers took the same proof to
25 s (M3).

The team's equivalence checker was given each survivor at the scope of
the whole block, from reset, in runs M7 and M8 (``make mutant-equiv``,
described in ``tools/README.rst``, section Mutant proofs). It proved the
unmutated RTL equal to its netlist in 25 s and found the difference of
``fetch_col0_stuck1`` at ``wf_ready``, but on both survivors it spent its
1,800 s budget without an answer, having found no relation between the
two designs' registers. That is why the proofs above run on open tools
and at the scope of the units.

Revision 1
----------

Revision 1 adds ``CTRL.depth_invert``: three flops in ``dme_regs``, the
last of which drives the new output ``cfg_depth_invert``, a new input of
``dme_depth``, and their wiring in ``dme``. Its RTL exists as patched
copies, which ``make rev1-sources`` writes to ``build/rev1/rtl`` from
``rtl`` and ``eco/rev1/rtl.patch``. The sign-off's mutation check leaves
the same two survivors in them, at ``dme_rec.sv:388``, in a file that the
patch does not touch, and at ``dme_regs.sv:701``, eight lines below its
place in ``rtl``.

``prove.sh`` takes the RTL folder from ``FORMAL_RTL``, ``rtl`` unless
given. ``make mutant-proofs-rev1`` makes ``rev1-sources`` and runs the
three proofs on ``build/rev1/rtl``, with their output under
``build/formal/rev1``; ``make mutant-proofs-rev1-selftest`` does the same
for the self-tests, and ``make formal-rev1-PROOF`` runs one of them.
``mutate.py`` keeps the line numbers of ``rtl``. In a patched copy it
follows each edited line through the patch by a diff with ``rtl``, and
stops if the patch changed the line or if the expected text is not found
exactly once, on the line it maps to. The edit of survivor 20 lands on
line 705 of the copy (697 in ``rtl``), that of regs20_selftest on line 727
(718). A missing folder, a changed line and a changed connection of
``u_rec`` in ``dme.sv`` were each seen to stop ``prove.sh`` before the
proof.

No harness needed a change. ``miter.py`` takes the ports and flops of each
copy from its netlist, so regs20 compares ``cfg_depth_invert`` with the
other outputs and the new flops with the other state: 25 outputs instead
of 24, and 590 flop bits per copy instead of 587. rec18 and core20 read
only units that the patch does not change, and ``wiring.py`` compares
their scopes with ``build/rev1/rtl/dme.sv``. The composition for survivor
20 holds as before: the new input of ``dme_depth`` is an output of
``dme_regs`` other than ``cfg_width``, a register, and regs20 proves it
equal in every cycle.

Run M9 repeated ``make mutant-proofs`` on the released RTL (c9513ee) with
these files: PASS, PASS and PASS in 39, 12 and 21 s, 72 s in all. Its
miters, harnesses and mutants are the same as those of the files before.
Run M10 gave the proofs the revision 1 copies, and run M11 the self-tests,
with regs20_selftest running at the same time as the three others, which
ran one after the other::

  make mutant-proofs-rev1
  make formal-rev1-regs20_selftest
  make formal-rev1-rec18_selftest formal-rev1-rec18_outputs \
    formal-rev1-core20_selftest

.. list-table::
   :header-rows: 1

   * - proof or self-test
     - run
     - result
     - time
   * - rec18
     - M10
     - PASS
     - 34 s
   * - regs20
     - M10
     - PASS
     - 10 s
   * - core20
     - M10
     - PASS
     - 16 s
   * - rec18_selftest
     - M11
     - FAIL in step 9
     - 64 s
   * - rec18_outputs
     - M11
     - FAIL in step 10
     - 29 s
   * - regs20_selftest
     - M11
     - FAIL in step 141
     - 728 s
   * - core20_selftest
     - M11
     - FAIL in step 3
     - 19 s

M10 took 61 s in all. Each self-test of M11 failed in the same step and
on the same assertions as in run M4.

What is not covered
-------------------

- The proofs start at the first ``clk`` edge with ``rst`` high. The up to
  two edges before the reset synchronizer's output rises, from an
  unknown state, are not covered. SRAM contents at the start are the
  same in both copies.
- A clock gate is modelled as an enable, which assumes that its enable
  is settled before the rising edge, as the gate's timing checks it.
- The split of survivor 20 at the units rests on the argument above for
  ``dme_pan`` and ``dme_depth``. No single proof covers the whole top.
- regs20 lets ``clk`` and ``pclk`` run in any order of edges. core20 and
  rec18 have one clock.
- These proofs do not change the sign-off's own count of caught
  mutants.
