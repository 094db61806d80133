Clock tree, routing and GDS
===========================

Runs C1, G1 and R1 took the design of commit 1c94a44 (flow of a058411)
from placement to a routed GDS: ``make gds``, 8 threads, about five
minutes from an empty build (synthesis 15 s, floorplan 4 s, placement
24 s, clock tree 106 s, global route 49 s, detailed route and fill 42 s,
GDS 17 s).

Clock tree
----------

The register trees of clk and pclk are built with the SRAM clock pins
taken off, on BUFx12f buffers with the clock wires estimated on M5. The
SRAMs are then hung back on chains of their own, one for each pair of
facing macros, taken from ahead of the registers' tree, so that each SRAM
clock arrives early and the SRAM inputs need no hold buffers.

Three arrangements were tried. Tapping the tree's early nets for each
SRAM loaded the root with eleven long taps, raised the registers' mean
to 335 ps at SS and left the advance at 29 to 99 ps at FF. Building a
separate tree for the eleven SRAM pins gave three levels and 140 to
200 ps of latency, only 2 to 29 ps ahead at FF. Own chains from the input
of the tree's first buffer gave 44 ps at FF for the far pairs, short of
the 50 ps target, so the registers' side got one more buffer at the root
(about 20 ps more latency for every register). That one was kept.

============================================= ============= =============
after the tree and repair (run C1)            SS            FF
============================================= ============= =============
clk mean latency / skew (ps)                  281.1 / 16.2  179.3 / 16.1
pclk mean latency / skew (ps)                 131.2 / 8.1   82.7 / 4.0
SRAM clock ahead of the clk mean (ps)         108.6-134.5   59.3-74.9
setup WNS / TNS (ps)                          +34.0 / 0     +208.2 / 0
hold WNS / TNS (ps)                           +8.2 / 0      +5.9 / 0
============================================= ============= =============

Of 1,262 hold buffers, 883 sit on input ports (their minimum input delay
is 0 from the mean clock arrival) and 294 on scan inputs; none is on an
SRAM input, against the alarm of 150. The trunk nets carry a rule of
double spacing. Double width was dropped, because the kit's width tables
allow none and the router then wrote 6,443 um of the rule's wire at
minimum width with no extra spacing.

Global route
------------

With the kit's 25% adjustment on M2 to M7, 58 gcell edges ended one
track over, at the pin edges of the SRAMs in R0 and MY (x 30.8, 64.4 and
77 um, y 86 to 99 um). The SRAMs block M1 to M4, so M6 is the only
horizontal layer over them, and no pins need room there. M6 and M7 at
10% left no overflow (run G1, 15.6% usage, M6 19.3%).

Before repair the extracted hold read 11 to 13 ps worse at the input
ports than the global route's estimate, so the repair at global route
uses a hold margin of 16 ps: with 4 ps, FF hold after routing was
-1.2 ps, with 12 ps +1.2 ps and with 16 ps +4.0 ps. That margin costs
about 2,750 more hold buffers, mostly on scan inputs.

Detailed route and fill
-----------------------

The router converged in six passes (4,661, 895, 306, 75, 42, then 0
violations) in about 15 s on 8 threads. Fill with plain filler cells
alone made 550,000 instances; decap cells from DECAPx10 down first made
89,966, and the router's checker still finds no violation with them in
place.

========================================= ============= =============
after routing and extraction (run R1)     SS            FF
========================================= ============= =============
func setup WNS / TNS (ps)                 +21.7 / 0     +185.2 / 0
func hold WNS / TNS (ps)                  +26.5 / 0     +4.0 / 0
shift setup WNS (ps)                      +576.9        +846.1
shift hold WNS (ps)                       +26.5         +4.0
clk mean latency / skew (ps)              261.4 / 18.3  165.8 / 14.9
SRAM clock ahead of the clk mean (ps)     109.6-129.0   61.3-72.6
========================================= ============= =============

The final netlist holds 4,015 hold buffers (1,346 on input ports and
2,388 on scan inputs).

First sign-off checks
---------------------

A first run of the sign-off command's placement, electrical, slack,
clocks and routing checks on an earlier layout failed twice. Hold in the
shift mode missed by 27 ps at SS on ``apb_presetn`` into its reset
synchronizer, because the functional constraints have a hold false path
there and the flow timed only that mode; the clock-tree and routing
stages now time and repair both modes. And 30 ports met logic with no
buffer; every switching port now gets one after the last repair. On the
layout of run R1 all five checks passed (setup slack 22.5 ps, hold slack
5.8 ps), in 23 minutes, most of it in the clocks check.

The SRAMs are empty cells in the GDS, because the kit has no layout for
fakeram. The sign-off command treats them as black boxes.

Final layout (runs C2, G2 and R2)
---------------------------------

After run F1 the SRAM chains' nets were renamed and the RTL took its
last change (commit 1507dd4), and ``make gds`` rebuilt the layout from
synthesis (commit 1dbbcbb). The floorplan came out the same to the
nanometre: a core of 172.53 x 243.27 um at 52.99%.

============================================= ============== ==============
run                                           SS             FF
============================================= ============== ==============
C2 setup / hold WNS after the tree (ps)       +44.9 / +9.9   +202.0 / +6.3
G2 hold WNS before repair (ps)                -14.9          -17.0
G2 setup / hold WNS after repair (ps)         +44.1 / +35.7  +192.2 / +16.0
R2 setup / hold WNS, extracted (ps)           +46.2 / +19.4  +194.7 / +4.4
R2 clk mean latency / skew (ps)               253.4 / 20.9   157.7 / 14.9
R2 SRAM clock ahead of the clk mean (ps)      104.3-128.1    57.0-71.2
============================================= ============== ==============

The tree took 1,497 hold buffers, none on an SRAM input. Global routing
ended with no overflow (15.1% usage), and detailed routing with no
violation. The shift mode meets setup by over 500 ps at SS and holds the
same hold slack as the func mode.
