Release sign-off
================

Release 1.0 was signed off from a fresh clone of commit 389de08 into an
empty folder, with no ``build`` folder, as a new user would build it::

  git clone <repository> dme && cd dme
  make signoff RELEASE=1

The command built the base layout to GDS and its hand-off views, ran the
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
----------------

``SIGNOFF PASS dme-base: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``, in 30 minutes. The release bars leave nothing
open, and ``record`` passed 17 of 17 items: every recorded figure equals
the record of run F3.

=========================== ============== ==============================
figure                      README         run V1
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
-----------------------------------

``SIGNOFF PASS dme-eco: 30 passed; not applicable: antenna, rebuilt,
levels, faults``, in 31 minutes, on the updated kit's Liberty and
extraction rules. Before it, ``make eco-check-cells`` found no banned cell
in the ECO's DEF, its self-test failed on the base's DEF as it should, and
the kit copy's check and its self-test passed.

=========================== ============== ==============================
figure                      README         run VE1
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

Every figure of both runs agrees with the README, so there is no finding
to record. The base's and the ECO's reports list the same notes as runs
F3 and EF1: paths through the SRAMs are estimates, the RTL check rests
133 of 32,232 compare points on random cycles, the deck ran on 90 of the
die's 450 windows, and the two known mutants survive.

The same layout, bit for bit
----------------------------

This session's working tree had built both databases from the same layout
inputs an hour earlier, and the integration notes were first read from
it. The release clone's results equal those of that build: the base and
ECO DEF files are identical, and so are the netlist, SPEF, LEF and both
SDC and Liberty views of both hand-off sets, and the integration figures
of ``make eco-figures``. The two GDS files of each set differ only in the
dates in their library and structure headers (195 records each); with the
dates blanked their SHA-256 digests are equal.

Release 1.1
-----------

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
figure, dme_950             README         run VK2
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
figures are identical, so every figure in the README and the records
holds for the release. No finding came out of the run.

After release 1.1: views at TT and of the shift mode
----------------------------------------------------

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

Release 1.2, first attempt
--------------------------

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
give SIGNOFF PASS for all five databases in one run: that is the next
section.

Release 1.2
-----------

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
