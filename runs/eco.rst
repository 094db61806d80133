Kit-update ECO
==============

Run E1 (commit a47b94c, on the base database of run R5) took
the signed-off base to the updated kit in four stages and about three
minutes on 8 threads, and run EF1 signed it off. The kit copy lists 336
banned cells, and 1,025 ``dont_use`` marks went into 106 Liberty files;
the copy's check also fails as it should when it is given the installed
kit.

Replacement
-----------

The base held 10,068 banned instances, all AND-OR and OR-AND cells of
five or more inputs::

  banned instances in the start database: 10068
    AO32x1_ASAP7_75t_R 6011
    OA332x1_ASAP7_75t_R 1136
    AO221x1_ASAP7_75t_R 499
  replaced 10068 instances, added 14298 first-level cells; 0 replacements are wider than the old cell
  banned instances after the replacement: 0

With the new cells in place and the wire capacitance 10% up, setup at SS
read -40.2 ps (TNS -406.8 ps) on the global routes, on the fill skid
buffer's entries and the realigned rows of the window cache, whose paths
now pass two cells where they passed one::

  u_wcache.entry_0[11]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1350.83 1391.02  -40.19 (VIOLATED)
  u_wcache.pre_rows[58]$_DFF_P_/D (SDFHx2_ASAP7_75t_L) 1361.54 1393.22  -31.68 (VIOLATED)

Repair on the ECO's own cells, with every cell of the base locked, added
627 cells and resized 1,962. The last hold repair on extracted wires
added 20 more. No cell of the base moved or went.

.. list-table::
   :header-rows: 1

   * - figure
     - base (R5)
     - replaced
     - repaired
     - final, extracted
   * - setup WNS at SS (ps)
     - +32.6
     - -40.2
     - +26.8
     - +38.5
   * - hold WNS at FF (ps)
     - +13.2
     - +14.4
     - +16.0
     - +13.3
   * - banned instances
     - 10,068
     - 0
     - 0
     - 0
   * - utilization
     - 55.05%
     - 57.09%
     - 57.20%
     - 57.21%

The ECO's router left no violation, with and without the fill. The timing
above is the flow's own, at SS and FF in both modes; the shift mode keeps
over 590 ps of setup.

Development and what it fixed
-----------------------------

The scripts were brought up on a routed database of an interim RTL before
the base was signed off. Three faults showed there and were fixed before
run E1: new cells and nets first shared names, which the sign-off's
netlist reader refused; cells placed by their origin shifted 2,793
mirrored replacements by 0.108 um, which the sign-off's frozen check
caught; and repair with the base unlocked moved about 1,000 untouched base
cells and removed 811, so the base is now locked during repair (locking
the ECO's own cells as well left setup at -5.5 ps).

Sign-off (EF1)
--------------

``signoff run signoff/dme.toml -D variant=eco --record`` on the ECO's
layout ended SIGNOFF PASS after 30 minutes: 29 checks passed, and
antenna, rebuilt, levels, faults and record had nothing to judge. The
timing, power and IR checks read the updated kit's Liberty and extraction
rules, and ``frozen`` found no change to ports, pins, pin order, outline,
clock tree, placement of the base or the grid layers.

=========================== ==========================================
figure                      value
=========================== ==========================================
setup slack                 +46.8 ps (SS, ``pr_valid`` into a record
                            write register)
hold slack                  +12.9 ps (FF, a scan input in the pan unit)
cells added / moved / gone  14,945 / 0 / 0 (10,068 resized in place)
placed cells                66,319, 9,215 um2; 57.2% with taps and macros
power on the workload       85.1 mW at TT: standard cells 24.3 mW,
                            SRAMs 28.8 mW from their Liberty views
                            (leakage 1.4 mW of it) and 32.0 mW of the
                            specification's estimate
static IR drop              2.09% (14.6 mV; limit 3%), at that power
router violations, DRC      0, 0 (45,890 stock markers)
banned cells                0 (``make eco-check-cells``; 10,068 in the base)
=========================== ==========================================

Sign-off computes no figure of banned cells, so the project's own cell
check stands in for it; it fails on the base's DEF as it should. The
testbench, coverage and mutant checks ran again and gave the base's
results, since the RTL is the same.
