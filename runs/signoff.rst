Whole sign-off runs
===================

Both runs are ``signoff run signoff/dme.toml`` on all checks, both modes
(func and shift) and the three corners SS, TT and FF, on 10 cores.

Run F1: the first whole run
---------------------------

Run F1 (commit a058411, layout of run R1) ended SIGNOFF FAIL after
27 minutes: 18 checks passed and 11 failed. By class:

Timing
  ``parasitics`` failed at every corner: "19 of 55825 loaded nets have
  no or partial parasitics (unrouted or open?): clock_trunk_delay_0,
  sram_clock_0_0, ...". The nets of the SRAM clock chains were named
  like the buffers that drive them, and the timer did not match the
  extracted nets to them. ``slack``, ``clocks``, ``electrical``, ``sdc``,
  ``constrained``, ``exceptions`` and ``corners`` passed (setup slack
  22.5 ps, hold slack 5.8 ps).

Logic
  ``rtl``, ``structure``, ``crossings`` and ``equiv`` could not start:
  "Cannot add cell ``\clock_trunk_delay_0`` because a signal with the same
  name was already created", from the same naming.

Layout
  ``power`` and ``ir`` could not start, for the same reason.
  ``placement``, ``grid``, ``macros`` and ``routing`` passed.

Decks
  ``drc`` (no marker beyond the 43,592 that stock blocks also have) and
  ``lvs`` passed.

Function
  ``gatesim`` failed all runs on the synthesized netlist from seeds 1
  and 3 and from all ones, for example "nr beat 0 of frame 0 ... got
  1405d0a01007b080, expected 140310a01005e080": right vector and depth,
  wrong cost. The testbench offered the first beats of the frame while
  the core was still coming out of its power-on reset, and from a random
  start a ready flip-flop can be 1 for the two or three cycles before the
  synchronized reset reaches it. The bench counted a beat that the core
  never took. The RTL showed the same from random starts (6 of 16 seeds
  of the workload run), so the design and the netlist agreed. ``bench``
  and ``mutants`` failed on a testbench case that was being extended
  while the run read it.

Project
  ``record`` failed: no ``runs/signoff.csv`` yet.

Fixes before run F2: the chains' nets take a suffix of their own
(``flow/dme/clock.tcl``); the streams of the testbench offer nothing
before the power-on reset is released, and the interface document now
says that outputs are undefined until the internal reset starts; and one
RTL change that the extended reset runs of the testbench called for (the
status of an initial transfer, see the specification's RTL freeze). A
run of only the checks that had not started (F1b, same layout with the
renamed nets) then passed all seven: parasitics, rtl, structure,
crossings, equiv, power (83.1 mW) and ir (2.09%).

Run F2: signed off
------------------

Run F2 (commit 1dbbcbb, layout of run R2) ended SIGNOFF PASS after
32 minutes, with ``--record``, which wrote ``runs/signoff.csv``. All 28
checks that apply passed; frozen, antenna (the kit has no antenna rules),
rebuilt, levels and faults had nothing to judge, and record was written
rather than compared.

=========================== ==========================================
figure                      value
=========================== ==========================================
setup slack                 +53.8 ps (worst of func and shift, SS, TT, FF)
hold slack                  +4.8 ps (FF)
clock latency / skew        255.5 ps / 19.8 ps
port skew                   10.7 ps
clock slew at registers     27.3 ps (typical; limit 60)
logic cells synthesized     41,802 (limit 150,000)
placed cells                49,538, 8,067 um2; 54.8% with taps and macros
power on the workload       83.0 mW at TT (SRAMs 60.7 mW, of which
                            32.0 mW the specification's estimate)
static IR drop              2.06% (14.4 mV; limit 3%)
router violations, DRC      0, 0 (43,313 stock markers)
coverage                    99.6% of lines, 99.2% of branches
mutants caught              97% of 30, 100% of 20 in control logic
gate-level runs             24 of 24 (synthesized and final netlists)
=========================== ==========================================

Sample lines of the report::

    PASS  slack        36 of 36 items passed, 388 s
            pass hold/func/FF: 0.004811 ns (at least 0), cw_data[107] to
            u_cwin.entry_0[107]$_DFFE_PP_/D
    PASS  ir           2 of 2 items passed, 1278 s
    PASS  gatesim      24 of 24 items passed, 1347 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS dme-base: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The SRAMs are fakeram macros with typical-only timing views, so paths
through them carry a 10% derate and are estimates. Their power is an
estimate too: sign-off's power check adds the specification's estimate of
3 mW (256 x 128) and 2 mW (256 x 64) for each SRAM, 32.0 mW in all, to
the power that their Liberty views give on the workload, and the IR check
runs at that total.

Run F3: the new RTL
-------------------

Run F3 (commit f9b0bc3 with the RTL frozen at c9513ee, layout of run R5)
ended SIGNOFF PASS after 30 minutes, with ``--record``, which renewed
``runs/signoff.csv``. All 28 checks that apply passed, with the same
five checks having nothing to judge as in F2. A run of the layout, logic
and timing checks alone on the same layout had passed them all first.

=========================== ==========================================
figure                      value
=========================== ==========================================
setup slack                 +34.2 ps (SS, ``wf_valid`` into a fill skid
                            entry)
hold slack                  +12.7 ps (FF, a scan input in the pan unit)
clock latency / skew        264.8 ps / 18.9 ps
port skew                   10.0 ps
clock slew at registers     28.8 ps (typical; limit 60)
logic cells synthesized     42,512 (limit 150,000)
placed cells                51,374, 8,302 um2; 55.0% with taps and macros
power on the workload       83.2 mW at TT: standard cells 22.5 mW,
                            SRAMs 28.7 mW from their Liberty views
                            (leakage 1.4 mW of it) and 32.0 mW of the
                            specification's estimate
static IR drop              1.89% (13.3 mV; limit 3%)
router violations, DRC      0, 0 (42,487 stock markers)
coverage                    99.6% of lines, 99.3% of branches
mutants caught              93% of 30 (28), 100% of 20 in control logic
gate-level runs             24 of 24 (synthesized and final netlists)
bench                       12 runs, ``FIGURE block_cycles 12``
=========================== ==========================================

Sample lines of the report::

    PASS  slack        36 of 36 items passed, 302 s
            pass setup/func/SS: 0.034233 ns (at least 0), wf_valid to
            u_wcache.entry_0[11]$_DFFE_PP_/D
    PASS  mutants      2 of 2 items passed, 1817 s
            note: survivor 18 (all): rtl/dme_rec.sv:388: u_rec.fetch_row[7]
            stuck at 1
            note: survivor 20 (all): rtl/dme_regs.sv:693: bit 7 of a constant
            inverted in 'if (rst) begin', in the logic of u_regs.core_width
    SIGNOFF PASS dme-base: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Setup slack fell from +53.8 ps because the fill skid buffer's load enables
now also depend on the held ``sof`` beat. Hold rose from +4.8 ps with the
repair after detailed routing.

The two surviving mutants cannot be caught by any test, as far as we can
see by reading the RTL, and we list them as weaknesses rather than as
misses of the testbench:

- Survivor 18 forces bit 7 of ``fetch_row`` in ``dme_rec`` to 1, which
  only changes ``new_block``, the test that the block named by
  ``next_*`` differs from the one last fetched. The fetch state machine
  is idle only after ``blk_start`` or ``frame_go``, and by then
  ``next_col`` (or, at a row end, ``next_row``) has already moved, except
  after the frame's last block, when ``next_valid`` is low. So
  ``new_block`` is always true where it is read, and the term is
  redundant. A run of the workload, stalls, letterbox and bursty cases on
  the mutated RTL gave the same outputs and 12.00 cycles per block.
- Survivor 20 changes the reset value of the core's copy of the frame
  width. The core takes every value from the initial transfer before its
  first frame and reads the width only in a frame, so no reset value of
  it is ever used.

After release 1.1, runs M3 and M4 of the record Formal proofs of the
surviving mutants turned both readings into proofs by induction: neither
mutant can change an output of the block (``make mutant-proofs``).

``make signoff`` on commit e89587d then ran both variants in one command,
with the project's own checks and the hand-off views of both databases.
It gave SIGNOFF PASS for the base and for the ECO again, with the same
figures as F3 and EF1, so ``runs/signoff.csv`` did not change.
