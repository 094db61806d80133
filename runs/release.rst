Releases
========

``dme`` is released as a commit. The repository carries no tags, and a
fresh clone shows none, so the commit names the release. Each release
keeps everything of the one before as it was. It is signed off from a
fresh clone of its commit into an empty folder, with no ``build`` folder,
as a new user would build it::

  git clone <repository> dme && cd dme
  make signoff RELEASE=1

With ``RELEASE=1`` the sign-off command runs under its release bars, under
which nothing may be open, and compares every recorded figure with the
committed ``runs/signoff.csv`` instead of writing it.

======= ======= ==================================== ====================== ========
release commit  databases                            release runs           run time
======= ======= ==================================== ====================== ========
1.0     389de08 base, eco                            V1, VE1                70 min
1.1     4b4fd04 base, eco, dme_950                   V2, VE2, VK2           102 min
1.2     88b053a base, eco, dme_950, spare, rev1      V4, VE4, VK4, VN1, VQ1 186 min
1.3     015101f base, eco, dme_950, spare, rev1,     V5, VE5, VK5, VN2,     137 min
                dme_compact                          VQ2, VC1
======= ======= ==================================== ====================== ========

The run times are those of the 15-core machine, with 8 threads for the
layout and 10 for each sign-off run.

Release 1.0
-----------

Release 1.0 is commit 389de08. Its RTL is frozen at c9513ee, after the
six cases of a second review of the plan (R16 to R21 in the dme design
review) changed it. The release contains:

- the RTL, the testbench, the model and its cases
- the base database on the installed kit and the kit-update ECO database
  on the updated kit, both rebuilt by ``make signoff`` from the committed
  files
- the hand-off views of each (``make handoff``, ``make eco-handoff``),
  that is GDS, netlist, SPEF, LEF abstract, SDC of the func and shift
  modes, and Liberty at SS and FF
- the specification, the interface, the design review, the integration
  notes, the flow's description and the run records

Figures of the base and the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures come from the release runs V1 and VE1. They equal those of
the earlier runs F3 (commit f9b0bc3) and EF1 (commit a47b94c), and those
of runs V2 and VE2 of release 1.1 and V4 and VE4 of release 1.2.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - base
     - ECO, updated kit
     - runs
   * - throughput
     - at most 12 cycles per block
     - 12 cycles per block
     - 12 cycles per block
     - V1, VE1 (testbench workload)
   * - setup at SS, 5% OCV, 34 ps uncertainty
     - 1.1223 ns (891 MHz), no negative slack
     - +34.2 ps
     - +46.8 ps
     - V1, VE1
   * - hold at SS, TT and FF, 8 ps uncertainty
     - no negative slack
     - +12.7 ps (FF)
     - +12.9 ps (FF)
     - V1, VE1
   * - SRAM clock ahead of the registers at FF
     - at least 50 ps
     - 56 to 73 ps
     - 56 to 74 ps (tree unchanged, wires slower)
     - R5, VE1
   * - size
     - about 50,000 instances, eleven SRAMs
     - 42,512 logic cells synthesized, 51,374 placed
     - 66,319 placed
     - V1, VE1
   * - utilization
     - 53% at the floorplan
     - 52.96% at the floorplan, 55.0% placed
     - 57.2% placed
     - R5, V1, VE1
   * - outline
     - 1.4:1, long edges west and east
     - die 177.336 x 248.400 um (1.4007)
     - unchanged
     - V1, VE1
   * - SLVT share
     - at most 25% of instances
     - 0%
     - 0%
     - P3, E1
   * - static IR drop per rail
     - at most 3%
     - 1.89%
     - 2.09%
     - V1, VE1
   * - power on the workload, TT
     - 
     - 83.2 mW (estimate), of which the SRAMs 60.7 mW, 28.7 from their
       Liberty views and 32.0 of the specification's estimate
     - 85.1 mW (estimate), of which the SRAMs 60.8 mW, 28.8 from their
       Liberty views and 32.0 of the specification's estimate
     - V1, VE1
   * - coverage
     - 90% of lines and branches
     - 99.6% of lines, 99.3% of branches, mutants 93% and 100%
     - the same RTL
     - V1, VE1
   * - cells banned by the kit update
     - none after the ECO
     - 10,068 in the routed base
     - 0 (the project's own check)
     - E1, VE1

``signoff run signoff/dme.toml --release`` gave SIGNOFF PASS on every
check of the base in run V1, and ``signoff run signoff/dme.toml -D
variant=eco --release`` on every check of the ECO, with the updated kit,
in run VE1. Nothing was pending, and every recorded figure equalled
``runs/signoff.csv``. The ECO moved and removed no cell of the base, and
its floorplan, macros, pins, clock tree and grid are the base's.

Timing through the SRAMs rests on their typical-only views with a 10%
derate, so it is an estimate. The power figure is sign-off's, on the
workload at TT in the func mode, and is an estimate too. For each SRAM
sign-off adds the specification's estimate (3 mW for a 256 x 128 and
2 mW for the 256 x 64, 32 mW in all) to the power that the SRAM's
Liberty view gives on the workload (28.7 mW for the eleven in the base).
The 60.7 mW of SRAM power in the base is the sum of the two, which may
overlap. The static IR drop is computed at that total power. Sign-off
computes no count of banned cells, so the project's own cell check
stands in for it.

``make handoff`` and ``make eco-handoff`` write the hand-off views of
each database. The DRC deck is the flow's KLayout deck, the only one for
ASAP7, and its markers (42,487 in the base, 45,890 in the ECO) are of
the kinds that stock blocks also have.

Closed: every check of the sign-off command for both databases under its
release bars, with the locked limits, the outline goal among them, and
every recorded figure, and every case of both design reviews.

Open, and listed with their reasons:

- Two mutants survive, and by our reading of the RTL no test can catch
  either (the record Whole sign-off runs, section Run F3: the new RTL).
  Proofs in release 1.2 confirm it (section Views at TT and of the shift
  mode, and the mutant proofs).
- Sign-off computes no count of the cells that the kit update bans. The
  project's own check stands in and finds none in the ECO.
- The SRAMs' timing rests on typical-only views with a 10% derate, and
  their power on the specification's estimate added to their views'
  power, so both are estimates.
- DRC runs the flow's KLayout deck on 90 of the die's 450 windows, and
  its markers in 13 rules that stock blocks also break are not judged.
  LVS traces metal to pins and extracts no device.
- No capture mode with ``test_mode`` high is signed off (the integration
  notes, section Test). Release 1.0 had no Liberty view at TT or of the
  shift mode. Both were added in release 1.2 (run H1).

Sign-off of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 was signed off from a fresh clone of commit 389de08 with
the two commands above. The command built the base layout to GDS and its hand-off views, ran the
project's own floorplan, cell, scan-shift and four-state checks, ran
``signoff run signoff/dme.toml -j 10 --release`` (run V1), then the kit
update, the ECO, its cell checks and self-tests, its hand-off views and
the integration figures, and ``signoff run signoff/dme.toml -D
variant=eco -j 10 --release`` (run VE1).
The whole command took 70 minutes on the 15-core machine (8 threads for
the layout, 10 for each sign-off run).

A first attempt, on commit d585e12, built the base and then stopped: the
sign-off command refuses ``--record`` beside ``--release`` ("CI and
releases compare figures with the record; write it in a run of your
own"). A release compares its
figures with the committed ``runs/signoff.csv`` instead, so commit 389de08
passes ``--release`` alone when ``RELEASE=1`` is given, and ``--record``
otherwise. The record check then compared every recorded figure of each
variant with ``runs/signoff.csv``.

Run V1: the base
^^^^^^^^^^^^^^^^

``SIGNOFF PASS dme-base: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``, in 30 minutes. The release bars leave nothing
open, and ``record`` passed 17 of 17 items: every recorded figure equals
the record of run F3.

=========================== ============== ==============================
figure                      figures table  run V1
=========================== ============== ==============================
setup slack (SS)            +34.2 ps       +34.2 ps (``wf_valid`` into a
                                           fill skid entry)
hold slack (FF)             +12.7 ps       +12.7 ps (a scan input in the
                                           pan unit)
static IR drop              1.89%          1.893% VDD (13.3 mV), 1.815%
                                           VSS (12.7 mV)
power on the workload, TT   83.2 mW        83.24 mW
placed cells                51,374         51,374 (8,301.6 um2, 55.05%)
die area                    44,050 um2     44,050.3 um2 (goal: at most
                                           44,060)
DRC, stock markers          0, 42,487      0, 42,487
coverage                    99.6%, 99.3%   99.6% of lines, 99.3% of
                                           branches
mutants                     93% and 100%   93.3% of 30, 100% of 20
throughput                  12 cycles      12 cycles per block
=========================== ============== ==============================

Sample lines of the report::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dme-base: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

Run VE1: the ECO on the updated kit
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``SIGNOFF PASS dme-eco: 30 passed; not applicable: antenna, rebuilt,
levels, faults``, in 31 minutes, on the updated kit's Liberty and
extraction rules. Before it, ``make eco-check-cells`` found no banned cell
in the ECO's DEF, its self-test failed on the base's DEF as it should, and
the kit copy's check and its self-test passed.

=========================== ============== ==============================
figure                      figures table  run VE1
=========================== ============== ==============================
setup slack (SS)            +46.8 ps       +46.8 ps (``pr_valid`` into a
                                           record register)
hold slack (FF)             +12.9 ps       +12.9 ps (a scan input in the
                                           pan unit)
static IR drop              2.09%          1.991% VDD (13.9 mV), 2.085%
                                           VSS (14.6 mV)
power on the workload, TT   85.1 mW        85.10 mW
placed cells                66,319         66,319 (9,214.7 um2, 57.21%)
cells moved, removed        0, 0           0, 0 (``frozen`` 8 of 8)
DRC, stock markers          0, 45,890      0, 45,890
banned cells                0              0 (the project's own check)
SRAM clock advance at FF    56 to 74 ps    56.3 to 74.4 ps
                                           (``make eco-figures``)
=========================== ============== ==============================

Sample lines of the report::

    PASS  frozen       8 of 8 items passed, 314 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dme-eco: 30 passed; not applicable: antenna, rebuilt,
    levels, faults

Every figure of both runs agrees with the figures table of release 1.0,
so there is no finding to record. The base's and the ECO's reports list
the same notes as runs F3 and EF1: paths through the SRAMs are estimates, the RTL check rests
133 of 32,232 compare points on random cycles, the deck ran on 90 of the
die's 450 windows, and the two known mutants survive.

The same layout, bit for bit
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The working checkout had built both databases from the same layout
inputs an hour earlier, and the integration notes were first read from
it. The release clone's results equal those of that build: the base and
ECO DEF files are identical, and so are the netlist, SPEF, LEF and both
SDC and Liberty views of both hand-off sets, and the integration figures
of ``make eco-figures``. The two GDS files of each set differ only in the
dates in their library and structure headers (195 records each); with the
dates blanked their SHA-256 digests are equal.

Release 1.1
-----------

Release 1.1 is commit 4b4fd04. It adds the speed grade ``dme_950`` to
release 1.0. It contains, beside all of release 1.0:

- the grade's flow configuration (``flow/dme_950.mk``,
  ``flow/dme_950/settings.tcl``) and sign-off configuration
  (``signoff/dme_950.toml`` with the locked ``signoff/dme_950.limits.toml``)
- the grade's routed database on the updated kit and its hand-off views
  (``make GRADE=dme_950 handoff``), that is GDS, netlist, SPEF, LEF
  abstract, SDC of the func and shift modes, and Liberty at SS and FF,
  pin-compatible with release 1.0
- the full-frame testbench and its count (``make frame-cycles``)
- the grade's sections of the specification, the interface (pacing at
  144 Hz), the design review (R22 to R26) and the integration notes, and
  its run records

Figures of dme_950
~~~~~~~~~~~~~~~~~~

``dme_950`` is the released RTL at 950.4 MHz (``clk`` period 1.0521 ns),
built from synthesis on with the updated kit in a flow configuration of
its own (``make GRADE=dme_950``), with the release base's die, core and
pins. Its figures come from run KF1 (commit c600a15, the record Speed
grade dme_950: sign-off), a whole sign-off of ``signoff/dme_950.toml``
against the grade's locked limits that ended ``SIGNOFF PASS dme_950``.
Run VK2, the release sign-off of release 1.1 from a fresh clone, and run
VK4 of release 1.2 gave the same figures. The trial that led there is in
the record Speed grade dme_950: trial.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - dme_950
     - runs
   * - throughput
     - at most 12 cycles per block
     - 12 cycles per block (79.2 M blocks/s)
     - KF1 (testbench workload at 1.0521 ns)
   * - a 4K frame at 144 Hz
     - within 6,600,000 cycles
     - 6,221,632 cycles with prior records, 6,221,031 without (RTL,
       neighbours that never stall)
     - KC1 (``make frame-cycles``)
   * - setup at SS, 5% OCV, 34 ps uncertainty
     - 1.0521 ns, no negative slack
     - +33.5 ps (``dp_ready``), shift mode +502.9 ps
     - KF1
   * - hold at SS, TT and FF, func and shift
     - no negative slack
     - +34.8, +22.0 and +12.0 ps in both modes
     - KF1
   * - left-predictor loop
     - eleven stages in 12 cycles, at most one retiming
     - eleven stages, worst +51.6 ps (adder tree), no RTL change
     - K4, KF1 (loop table)
   * - port slack at SS by interface (in / out)
     - 450, 560, 730 ps and 5 ns budgets, as released
     - west +74.3 / +293.3, north +47.4 / +188.1, east +32.0 / +88.0,
       APB +4,176.5 / +4,596.2 ps
     - KF1 (flow timer)
   * - SRAM clock ahead of the registers at FF
     - at least 50 ps
     - 56.7 to 72.2 ps
     - KF1
   * - SLVT share
     - at most 25% of instances
     - 7.09% (LVT 14.04%, RVT 78.87%)
     - KF1 (own check)
   * - size
     - about 50,000 instances, eleven SRAMs
     - 44,834 logic cells synthesized, 53,889 routed
     - KF1
   * - outline and pins
     - those of release 1.0
     - identical (frozen check, LEF abstract equal to the release's)
     - KF1
   * - utilization
     - what the netlist gives in the release's core
     - 53.58% at the floorplan, 55.7% placed
     - K1, KF1
   * - static IR drop per rail
     - at most 3%, about 2.0% planned
     - 1.67% VDD, 1.64% VSS, with the release's grid
     - KF1
   * - power on the workload, TT
     - 
     - 89.8 mW (estimate), of which the SRAMs 64.7 mW, 30.5 from their
       Liberty views and 34.1 of the specification's estimate
     - KF1
   * - leakage at TT
     - reported beside the release's
     - standard cells 0.054 mW against 0.018 mW in the ECO (VE1), 1.47 mW
       with the SRAM views against 1.44 mW
     - KF1, VE1
   * - cells banned by the kit update
     - none
     - 0 (the project's own check)
     - KF1
   * - DRC beyond the stock markers
     - none
     - 0 (43,061 stock markers)
     - KF1

What the grade's IR drop leaves to the chip's grid is worked out in the
integration notes (section Speed grade dme_950), and the neighbours'
stall allowances at 144 Hz are in the dme interface document (section
Pacing at 144 Hz). Building the grade takes about five minutes on 8
threads, and ``make signoff-grade`` 41 minutes, of which 26 are the
sign-off run. The open items of release 1.0 apply to the grade as well.

Closed: every check of the sign-off command for all three databases
under its release bars, with the locked limits and every recorded
figure, release 1.0's base and ECO rebuilt with their recorded figures
(R23), and every case of the grade's review (R22 to R26).

Open, and listed with their reasons: the items of release 1.0, which
hold for the grade as well. Its SRAM timing and power are estimates, DRC
samples 90 of 450 windows and does not judge the stock markers, LVS
extracts no device, the same two mutants survive, and no capture mode
with ``test_mode`` high is signed off. Sign-off computes no count of
banned cells, so the project's own check stands in for the grade too.

Sign-off of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 was signed off from a fresh clone of commit 4b4fd04 into an
empty folder beside the working one, with no ``build`` folder::

  git clone <repository> dme && cd dme
  make signoff RELEASE=1

The command built the base, the ECO and the speed grade ``dme_950`` to
GDS with their hand-off views, ran the project's own checks of each, and
ran ``signoff run ... -j 10 --release`` on each: runs V2 (base), VE2
(ECO) and VK2 (grade). It ended with exit 0 after 102 minutes on the
15-core machine (8 threads for the layout, 10 for each sign-off run):
31 minutes for the base's sign-off, 25 for the ECO's and 24 for the
grade's, and the rest for the three builds, the full-frame count and the
checks. Each run's ``record`` check compared every recorded figure with
``runs/signoff.csv``.

======= ========================================================================
run     verdict
======= ========================================================================
V2      ``SIGNOFF PASS dme-base: 29 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults``; ``record`` 17 of 17
VE2     ``SIGNOFF PASS dme-eco: 30 passed; not applicable: antenna, rebuilt,
        levels, faults``; ``record`` 17 of 17
VK2     ``SIGNOFF PASS dme_950: 30 passed; not applicable: antenna, rebuilt,
        levels, faults``; ``record`` 16 of 16
======= ========================================================================

Release 1.0's base and ECO rebuild exactly: runs V2 and VE2 give the
figures of runs V1 and VE1 to the last digit (setup +34.2 and +46.8 ps,
hold +12.7 and +12.9 ps, IR 1.89% and 2.09%, power 83.24 and 85.10 mW,
DRC 0 with 42,487 and 45,890 stock markers, no ECO cell moved or
removed), although the grade changed the constraints, the floorplan and
global-route scripts and the settings that they read. Those changes take
effect only under ``GRADE=dme_950``.

=========================== ============== ==============================
figure, dme_950             figures table  run VK2
=========================== ============== ==============================
setup slack (SS)            +33.5 ps       +33.5 ps (``dp_ready`` into
                                           ``u_depth.skid_valid``)
hold slack (FF)             +12.0 ps       +12.0 ps
static IR drop              1.67%, 1.64%   1.67% VDD (11.7 mV), 1.64%
                                           VSS (11.5 mV)
power on the workload, TT   89.8 mW        89.85 mW
placed cells                53,889         53,889 (8,557.9 um2, 55.65%)
frozen against the release  identical      ports, pins, pin order,
                                           outline and M9: 0 changes
DRC, stock markers          0, 43,061      0, 43,061
throughput                  12 cycles      12 cycles per block
=========================== ============== ==============================

The clone's results equal those of the working build: the routed DEF and
netlist of all three databases, the grade's hand-off views (netlist,
SPEF, LEF, both SDC files and both Liberty views) and its full-frame
figures are identical, so every figure in the figures tables and the
records holds for the release. No finding came out of the run.

Views at TT and of the shift mode, and the mutant proofs
--------------------------------------------------------

Both were added after release 1.1 and are part of release 1.2. The
hand-off sets of all three databases of release 1.1 now hold a Liberty
view of the func mode at TT and one of the shift mode at SS, besides the
SS and FF views, and the hand-off targets check that every
clock-to-output and clock-tree delay of the func views is faster at each
faster corner. The change adds views and touches no database, and
release 1.2's run rebuilt all three with their recorded figures.

Views (run H1)
~~~~~~~~~~~~~~

Run H1 (commit ea3ba58) wrote the hand-off views of the three routed
databases again with ``make handoff``, ``make eco-handoff`` and ``make
GRADE=dme_950 handoff``, which now add a func view at TT
(``dme_tt.lib``, 0.70 V, 25 C) and a shift view at SS
(``dme_shift_ss.lib``), each from a timer session of its own, and then
check the order of the three func views. The databases were not rebuilt,
and the SS and FF views came out as before: in the ECO's, ``clk`` reaches
its earliest clock pin in 125.2 ps at SS and 88.7 ps at FF and its latest
register in 281.4 and 180.5 ps, as in run VE1.

=================== =============== =============== ===============
``clk`` tree, TT    base            ECO             dme_950
=================== =============== =============== ===============
earliest pin (min)  98.2 ps         101.3 ps        99.7 ps
latest flop (max)   209.6 ps        215.5 ps        210.6 ps
=================== =============== =============== ===============

The table gives the rising edge at the smallest input transition. All
three sets passed the order check with 332 delay arcs in each view. The
closest pair was the earliest clock path at FF against TT on the falling
edge: 92.0 against 104.0 ps in the base, 95.1 against 107.4 ps in the
ECO, and on the rising edge 86.2 against 99.7 ps in the grade. The
self-test gave the base's SS view as its FF view, and the check failed on
all 332 arcs and on the library name, with lines such as::

    FAULT wf_ready from clk (rising_edge, rise): 550.34 ps at ff, not below 386.02 ps at tt
    FAULT build/flow/handoff/dme_ss.lib: library dme_ss, expected dme_ff

The sign-off command reads none of these views, so nothing of the
sign-off changes, and no sign-off was run for H1.

Mutant proofs
~~~~~~~~~~~~~

The two mutants that survive sign-off's mutation check are now proved
unable to change any output of the block, by miters of the original and
the mutated RTL proved by induction for runs of any length (runs M3 and
M4, the record Formal proofs of the surviving mutants). Survivor 18 is
proved on the control and record units. Survivor 20 is proved in two
parts, on the register unit and on every unit that reads the width, and
one step of joining them rests on a written argument. ``make
mutant-proofs`` runs the proofs in CI in about 100 s (run M6), and
``make mutant-proofs-selftest`` shows each harness failing on a mutant
that a test can see. The equivalence checker, given each survivor at the
scope of the whole block, gave no answer within 1,800 s (runs M7 and M8,
``make mutant-equiv``, Tools of the dme flow, section Mutant proofs), so
the proofs run on open tools. Sign-off's own count of caught mutants does not change.

Still open after these: the SRAMs' timing and power are estimates, DRC
samples 90 of 450 windows and does not judge the stock markers, LVS
extracts no device, no capture mode with ``test_mode`` high is signed
off, and the project's own cell check stands in for a count of banned
cells. The mutant proofs do not cover the clock edges before the reset
synchronizer releases the core, and their other limits are listed in the
record Formal proofs of the surviving mutants (section What is not
covered).

Release 1.2
-----------

Release 1.2 is commit 88b053a. It adds the spare cells and revision 1 to
release 1.1. It contains, beside all of release 1.1:

- the spare stage (``flow/spare``, ``make spare``) and its sign-off
  variant (``signoff/dme_spare.toml``), which put 840 spares on the
  routed ECO database, with their hand-off views (``make
  spare-handoff``)
- revision 1, with its RTL, model, testbench and case patches and its
  layout patch (``eco/rev1``), the metal-only stage (``flow/rev1``,
  ``make rev1``), its sign-off configuration (``signoff/dme_rev1.toml``,
  on the locked ``signoff/dme.limits.toml``) and its hand-off views
  (``make rev1-handoff``)
- the Liberty views at TT and of the shift mode for every database, and
  the formal proofs of the two surviving mutants, on the released and on
  the revision 1 RTL (section Views at TT and of the shift mode, and the
  mutant proofs)
- the sections Revision 1 of the specification and the interface, R27
  to R31 of the design review, the integration notes' section on spares
  and revision 1, and the run records of the spare cells and of revision
  1

Revision 1 replaces the ECO database in the 120 Hz chip. The speed grade
``dme_950`` carries neither spares nor revision 1. It is release 1.1's
grade, rebuilt unchanged, and revision 1 exists only for the 891 MHz
block.

Figures of spare and rev1
~~~~~~~~~~~~~~~~~~~~~~~~~

``spare`` is the ECO database with 840 spare cells, and ``rev1`` is
revision 1 made on them in metal and via layers only. Revision 1 adds
``CTRL.depth_invert``, which sends every depth of a frame as 255 - d, and
reads ``ID`` as 0x444D4502 (the dme interface, section Revision 1). The
specification's section Revision 1 gives the spare plan and the
procedure. Both databases are signed off at the locked limits of dme on
the updated kit, ``signoff run signoff/dme.toml -D variant=spare`` in
run NF1 and ``signoff run signoff/dme_rev1.toml`` in run QF1, each
SIGNOFF PASS with 29 checks passed, from commit 8479f72 (the records
Spare cells in the ECO database and Revision 1 on the spare cells).

.. list-table::
   :header-rows: 1

   * - figure
     - ``spare`` (NF1)
     - ``rev1`` (QF1)
   * - setup WNS at SS, func / shift
     - +45.6 / +607.9 ps
     - +45.2 / +604.6 ps
   * - hold WNS at SS, TT, FF, func and shift alike
     - +22.9, +15.9, +9.8 ps
     - +22.9, +15.9, +10.1 ps
   * - port slack at SS, flow timer, in / out
     - west 45.7 / 252.7, north 42.6 / 169.1, east 57.8 / 131.4, APB
       4,184.1 / 4,587.3 ps
     - west 47.9 / 255.0, north 44.8 / 164.9, east 60.4 / 128.4, APB
       4,141.4 / 4,586.3 ps
   * - spares
     - 840 in 60 clusters (120 SDFHx1, 60 of each other cell), reach
       19.8 um
     - 17 used (3 SDFHx1, 4 XOR2, 4 XNOR2, 3 AO22, 2 NOR2, 1 INV), 823
       left
   * - cells and utilization
     - 42,574 synthesized, 882 added to the ECO database, 57.50%
     - 42,445 synthesized (revision 1), none added, 57.50%
   * - frozen: cells added, removed, moved, resized, and nets rerouted
     - 882, 0, 0, 0 and 593 (against the ECO)
     - 0, 0, 0, 0 and 57, the patch's own (against ``spare``)
   * - ``clk`` latency at SS, skew
     - 272.04 ps, 27.248 ps
     - 272.08 ps, 27.246 ps (coupling to the new wires)
   * - scan chains
     - 15 on ``clk`` of 663 and 664, one on ``pclk`` of 373
     - the same
   * - power at TT, IR drop VDD / VSS
     - 85.28 mW (estimate), 1.99% / 2.09%
     - 85.28 mW (estimate), 1.99% / 2.09%
   * - DRC beyond the stock markers, banned cells
     - 0 (46,159 markers), 0 (own check)
     - 0 (46,161 markers), 0 (own check)
   * - coverage, mutants
     - released RTL, 99.6% of lines, 99.3% of branches, 93% and 100%
     - revision 1 RTL, 99.6%, 99.3%, 93% and 100% (run QC1)
   * - sign-off run time, 10 threads
     - 2,127 s
     - 1,961 s

The chain check and the scan shift simulation pass on both databases
(``make spare-checks``, ``make rev1-checks``). Sign-off's equiv check
proved the patched netlist against revision 1 synthesized, and its rtl
check compared it with the revision 1 RTL. That check rests some compare
points on random cycles rather than a proof, 133 of 32,232 in the base
(run V1) and 132 of 32,320 in ``spare`` (run NF1), and the record of run
QF1 gives no count for revision 1. The equivalence checker gave no
answer on the patched netlist (Tools of the dme flow, section Revision
1). The plan's 600 to 700 spares would not reach a 20 um reach over the
SRAM channels, so we kept the reach with 840 (the specification, section
Revision 1). The ``clk`` latency and skew of ``rev1`` differ from
``spare``'s by 0.04 and 0.002 ps, through the coupling of the new wires,
although no clock wire moved.

Closed: every check of the sign-off command for all five databases under
its release bars, with the locked limits and every recorded figure,
release 1.0's base and ECO and release 1.1's grade rebuilt with their
recorded figures, the frozen checks that show revision 1 as a change of
metal and via layers only (no cell added, removed, moved or resized, 57
nets rerouted, the patch's own), and every case of the review (R27 to
R31, each with its run or test).

Open, and listed with their reasons:

- The items of release 1.0, which hold for the spare and revision 1
  databases as well. SRAM timing and power are estimates, DRC samples 90
  of 450 windows and does not judge the stock markers, LVS extracts no
  device, the same two mutants survive, no capture mode with
  ``test_mode`` high is signed off, and the project's own check stands
  in for a count of banned cells.
- The equivalence checker gives no answer on the patched netlist. Only
  sign-off's equiv check, against revision 1 synthesized, and its rtl
  check, against the revision 1 RTL with some compare points on random
  cycles, check it.
- The plan's 600 to 700 spares became 840 to keep a 20 um reach over the
  SRAM channels.
- ``dme_950`` has neither spares nor revision 1.

First attempt
~~~~~~~~~~~~~

A fresh clone of commit a91d295, in an empty folder with no ``build``,
ran ``make signoff RELEASE=1``. The base, the ECO and the speed grade
built and passed under the release bars, with every recorded figure
compared:

======= ========================================================================
run     verdict
======= ========================================================================
V3      ``SIGNOFF PASS dme-base: 28 passed; not applicable: lock, frozen,
        antenna, rebuilt, levels, faults``; ``record`` 17 of 17
VE3     ``SIGNOFF PASS dme-eco: 29 passed; not applicable: lock, antenna,
        rebuilt, levels, faults``; ``record`` 17 of 17
VK3     ``SIGNOFF PASS dme_950: 29 passed; not applicable: lock, antenna,
        rebuilt, levels, faults``; ``record`` 16 of 16
======= ========================================================================

So release 1.0's base and ECO and release 1.1's grade still rebuild with
their recorded figures from the commit that adds the spares and revision
1. The run then stopped after 7,362 s at the first step of the spare
stage::

    tee: build/spare/reports/plan.txt: No such file or directory
    make[1]: *** [Makefile:716: build/spare/plan.txt] Error 1

The plan's rule wrote its report into a folder that only a later step
creates, which the working build had from its first runs. Commit 0101890
makes the folder first. In the same clone, brought to that commit, ``make
spare rev1 spare-checks rev1-checks spare-picture`` then rebuilt both
databases in 212 s. The spare and revision 1 DEF, netlist and SPEF, the
synthesized revision 1, the chain report, the plan and the list of
changed nets are byte for byte those of the working build from which runs
NF1 and QF1 were signed off, and the chain check and scan shift
simulation passed on both.

In the same clone ``make signoff-rev1 RELEASE=1`` then ran revision 1's
sign-off under the release bars (run QR1, 2,045 s): ``SIGNOFF PASS
dme-rev1: 29 passed; not applicable: lock, antenna, rebuilt, levels,
faults``, with ``record`` 17 of 17, so the figures of run QF1 hold from
a fresh build. The spare database's sign-off under the release bars was
not run there.

The clone sat in a folder with no lock beside it, so each run's lock
check had nothing to compare. ``signoff lock`` in the working checkout,
whose locked testbench, cases and limits equal those of the clone, gave
``LOCK PASS`` (126 locked files, none missing or changed).

The single command from a fresh clone of the fixed commit still had to
give SIGNOFF PASS for all five databases in one run, which the next
section records.

Sign-off of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 was signed off from a fresh clone of commit 88b053a into an
empty folder beside the working one, with no ``build`` folder and an
empty ``HOME``::

  git clone <repository> dme && cd dme
  make signoff RELEASE=1

The command built the base, the ECO and the speed grade ``dme_950`` to
GDS with their hand-off views, then the spare database on the routed ECO
and revision 1 on the spares, ran the project's own checks of each
(chain check, scan shift simulation, cell check, view order, the rest as
in release 1.1), and ran ``signoff run ... -j 10 --release`` on each of
the five: runs V4 (base), VE4 (ECO), VK4 (grade), VN1 (spare) and VQ1
(revision 1). This time the clone sat where the locked testbench, cases
and limits could be compared, so each run's lock check ran and passed.
Each run's ``record`` check compared every recorded figure with
``runs/signoff.csv``.

======= ========================================================================
run     verdict
======= ========================================================================
V4      ``SIGNOFF PASS dme-base: 29 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults``; ``record`` 17 of 17
VE4     ``SIGNOFF PASS dme-eco: 30 passed; not applicable: antenna, rebuilt,
        levels, faults``; ``record`` 17 of 17
VK4     ``SIGNOFF PASS dme_950: 30 passed; not applicable: antenna, rebuilt,
        levels, faults``; ``record`` 16 of 16
VN1     ``SIGNOFF PASS dme-spare: 30 passed; not applicable: antenna,
        rebuilt, levels, faults``; ``record`` 17 of 17
VQ1     ``SIGNOFF PASS dme-rev1: 30 passed; not applicable: antenna, rebuilt,
        levels, faults``; ``record`` 17 of 17
======= ========================================================================

The command ended with exit 0 after 186 minutes (11,182 s) on the
15-core machine (8 threads for the layout, 10 for each sign-off run). Each sign-off run
took about half an hour (from the first file that a run wrote to its
report: base 1,895 s, ECO 1,860 s, grade 1,869 s, spare 1,725 s,
revision 1 1,673 s); the rest went to the three full builds, the spare and
revision 1 stages (a few minutes together), the full-frame count and the
checks.

Every figure in each run's report equals its row in
``runs/signoff.csv`` to the row's last digit (six significant digits;
read from the five ``report.json`` files after the run), so the
figures of runs V1 and VE1 (release 1.0), VK2 (release 1.1), NF1 (spare)
and QF1 (revision 1) hold for release 1.2. The clone's routed DEF,
netlist and SPEF of all five databases equal those of the working build
from which those runs were made, byte for byte, and so do the hand-off
views of all five (netlist, SPEF, LEF, both SDC files, the four Liberty
views and the report of their order check). The hand-off GDS files
differ only in the dates in their library and structure headers: with
those records blanked (195, 167, 218, 170 and 170 of them) the SHA-256
digests of each pair are equal, and the same comparison tells the spare
GDS from the revision 1 GDS. The one other file that differs is the
spare plan's report: the clone's also holds the line that measures the
reach as placed (``plan: 60 clusters as placed, reach 19.8 um``). In
the working build the plan's rule had rerun after a change of the
Makefile and rewritten the report, while the insert step, which appends
that line and reruns only when its inputs' content changes, had not.
Commit d8d212e writes the line to a report of its own
(``reports/reach_placed.txt``).

``dme_950`` carries neither spares nor revision 1: it is release 1.1's
grade, rebuilt unchanged.

After release 1.2
~~~~~~~~~~~~~~~~~

The commits after 88b053a, up to 34f0ca4 with the records of the release
runs, change records and documents, remove an unused first draft of the spare picture
script (50db126) and move one line of the spare stage's reports to a
file of its own (d8d212e). None of them changes a database.

Release 1.3
-----------

Release 1.3 is commit 015101f. It adds the compact derivative
``dme_compact``, revision 1 built from synthesis on the updated kit in an
outline 22.8% smaller for a second, lower-cost converter (the
specification, section Compact derivative dme_compact, and the record
Compact derivative dme_compact, runs C1 to C7, CF1 and CF2), and it runs
the CI's parts side by side. The shared flow gained hooks that the
compact uses (a spare script after global placement, a script once the
clock tree stands, the SRAM clock tap), which leave the released
databases as they were.

Sign-off of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 was signed off from a fresh clone of commit 015101f into an
empty folder beside the working one, with no ``build`` folder and an
empty ``HOME``, by ``make signoff RELEASE=1``. The command built all six
databases to GDS with their hand-off views and the project's own checks,
and ran ``signoff run ... -j 10 --release`` on each: runs V5 (base), VE5
(ECO), VK5 (grade), VN2 (spare), VQ2 (revision 1) and VC1 (compact).
Each run's lock check compared the locked testbench, cases and limits,
and each ``record`` check compared every recorded figure with
``runs/signoff.csv``.

======= ========================================================================
run     verdict
======= ========================================================================
V5      ``SIGNOFF PASS dme-base: 29 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults``; ``record`` 17 of 17
VE5     ``SIGNOFF PASS dme-eco: 30 passed; not applicable: antenna, rebuilt,
        levels, faults``; ``record`` 17 of 17
VK5     ``SIGNOFF PASS dme_950: 30 passed; not applicable: antenna, rebuilt,
        levels, faults``; ``record`` 16 of 16
VN2     ``SIGNOFF PASS dme-spare: 30 passed; not applicable: antenna,
        rebuilt, levels, faults``; ``record`` 17 of 17
VQ2     ``SIGNOFF PASS dme-rev1: 30 passed; not applicable: antenna, rebuilt,
        levels, faults``; ``record`` 17 of 17
VC1     ``SIGNOFF PASS dme_compact: 30 passed; not applicable: antenna,
        rebuilt, levels, faults``; ``record`` 17 of 17
======= ========================================================================

The command ended with exit 0 after 137 minutes (8,246 s) on the 15-core
machine, with 8 threads for the layout and 10 for each sign-off run. The
longest check of each run (the deck or the IR drop) took 1,240 s (base),
1,075 s (ECO), 1,204 s (grade), 1,188 s (spare), 1,166 s (revision 1)
and 914 s (compact). After the compact's sign-off the run held each rail's
drop to the aim of 2.09% (VDD 1.062%, VSS 1.266%, leaving the chip 1.938%
and 1.734%) and saw that check fail on a report with VSS at 2.5%.

Every figure in the six ``report.json`` files equals its row in
``runs/signoff.csv`` to the row's six significant digits, read after the
run, so the figures of runs V1 and VE1 (release 1.0), VK2 (release 1.1),
NF1 and QF1 (release 1.2) and CF2 (the compact) hold for release 1.3. The
clone's routed DEF, netlist and SPEF of all six databases equal those of
the working build from which runs CF2 and the earlier records were made,
byte for byte, and so do the hand-off views of the base, revision 1 and
the compact (netlist, SPEF, LEF, both SDC files, the four Liberty views
and the report of their order check), the only sets that the working
build held. The GDS files of all six equal the working build's once the
dates in their library and structure headers are blanked.

Not checked here: the hand-off views of the ECO, the grade and the spare
database were not compared, since the working build held none of them
at the time. The open items of release 1.2 hold for release 1.3 and for
the compact (the README lists them).

Release 1.4
-----------

Release 1.4 is commit 9f92898. It mends two faults in every database
that a chip takes (the record Status hold and the SRAM check derate).
The status that the core hands to the APB side keeps its value through a
core reset, and the SRAMs' 10% derate reaches their setup and hold
checks. ``dme_950`` and ``dme_compact`` are new layouts from synthesis,
and revision 1 takes the status hold in metal on four more spares. The
base, eco and spare databases keep the released RTL and are built on the
way to revision 1, but they are no longer signed off.

Sign-off of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 was signed off from a fresh clone of commit 9f92898 into an
empty folder beside the working one, with no ``build`` folder and an
empty ``HOME``, by ``make signoff RELEASE=1``. The command ran the status
check and its self-test and built the six databases to GDS. It then
wrote the hand-off views of the ECO, the grade, revision 1 and the
compact, ran the project's own checks of the three signed-off
databases, and ran ``signoff run ... -j 10 --release`` on each of them:
runs VK6 (grade), VQ3 (revision 1) and VC2 (compact).

======= ========================================================================
run     verdict
======= ========================================================================
VK6     ``SIGNOFF PASS dme_950: 30 passed; not applicable: antenna, rebuilt,
        levels, faults``; ``record`` 16 of 16
VQ3     ``SIGNOFF PASS dme-rev1: 30 passed; not applicable: antenna, rebuilt,
        levels, faults``; ``record`` 17 of 17
VC2     ``SIGNOFF PASS dme_compact: 30 passed; not applicable: antenna,
        rebuilt, levels, faults``; ``record`` 17 of 17
======= ========================================================================

The command ended with exit 0 after 55 minutes (3,294 s) on the 15-core
machine, with 8 threads for the layout and 10 for each sign-off run.
Each sign-off run took 13 to 14 minutes, with the mutation check the
last to end. The status self-test saw the assertion trip on the released
RTL. After the compact's sign-off the run held each rail's drop to the
aim of 2.09% (VDD 1.139%, VSS 1.232%, leaving the chip 1.861% and
1.768%), and it saw that check fail on a report with VSS at 2.5%.

Every recorded figure in the three ``report.json`` files equals its row
in ``runs/signoff.csv`` to the row's six significant digits, read after
the run, so the figures of runs KF3, QF3 and CF3 hold for release 1.4.
The clone's routed DEF, netlist and SPEF of the grade, revision 1 and
the compact equal those of the working build from which those record
runs were made, byte for byte. So do the DEFs of the base, eco and spare
databases, and the hand-off views of the ECO, the grade, revision 1 and
the compact (netlist, SPEF, LEF, both SDC files and the four Liberty
views). The GDS files of all six equal the working build's once the
dates in their library and structure headers are blanked. The base,
eco and spare DEFs also equal a build of release 1.3's last commit
(20edcfa) on the same machine.

Not checked here: the base, eco and spare databases had no sign-off run.
The open items of release 1.3 still hold (the README lists them).
