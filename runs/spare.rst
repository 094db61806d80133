Spare cells in the ECO database
===============================

Runs N1 and NF1 add 840 spare cells in 60 clusters to the routed ``eco``
database of release 1.0 and sign the result off as ``dme-spare``. The
plan and the procedure are in the specification (section Revision 1),
and the commands are ``make spare``, ``make spare-checks`` and ``make
signoff-spare``.

Placement of the clusters
-------------------------

The first insertion handed the spares to the legalizer at their
clusters' centres, with every other cell locked. It moved 77 cells by up
to 30.6 um (``DPL-9537``), because a cluster that lands in a crowded
spot is carried to the nearest free rows. The stage now finds the free
row segments itself and puts each cell, widest first, in the segment
nearest its cluster's centre, and the legalizer then moves nothing.

The first version of that search still put 24 clusters 20 to 117 um
from their plan points, because it kept only one segment of each row
line. Rows are cut around the macros, so a row line holds several
segments, and the search saw only the last one. With every segment the
clusters land where the plan puts them. The two flip-flops of cluster
21, whose point lies in the full channel between the first two SRAM
columns, are the farthest from their cluster's centre, at 20.5 um.

.. list-table::
   :header-rows: 1

   * - insertion
     - largest distance of a cluster from its plan point
     - reach of the placed clusters
   * - legalizer from the centres
     - 30.6 um (77 cells moved)
     - not measured
   * - free segments, one per row line
     - 116.7 um (cluster 42)
     - not measured
   * - free segments of every row (run N1)
     - 20.5 um (one flip-flop of cluster 21)
     - 19.8 um

Chains
------

Each ``clk`` spare first went to the nearest chain that still had room,
which left the last spares 129 um from their chain. Swapping the chains
of two spares wherever that shortens their links, until no swap does,
brought the longest link to 69 um and the median to 8 um, with the chain
lengths unchanged. The fifteen ``clk`` chains hold 663 or 664
flip-flops, and the ``pclk`` chain 373 (6 spares).

After the route two new scan links into spare flip-flops missed hold at
FF, by 9.4 and 6.2 ps (``spare_10_ff0/SI``, ``spare_10_ff1/SI``), because
their leaves reach them later than their chain neighbours. The hold round
on the extracted wires added 42 buffers, with the ECO's cells locked and
the spares dont_touch.

.. list-table:: Flow timer, extracted wires, updated kit (run N1)
   :header-rows: 1

   * - state
     - setup WNS at SS
     - hold WNS at FF, func
     - hold WNS at FF, shift
   * - ``eco`` database
     - +38.5 ps
     - +13.3 ps
     - +13.3 ps
   * - spares routed
     - +39.3 ps
     - -9.4 ps
     - -9.2 ps
   * - after the hold round (``spare_final``)
     - +38.5 ps
     - +9.9 ps
     - +9.9 ps

Sign-off
--------

Run NF1 (``make signoff-spare``, ``signoff run signoff/dme.toml -D
variant=spare --record``, 2,127 s on 10 threads) gave ``SIGNOFF PASS
dme-spare: 29 passed``; antenna, rebuilt, levels and faults had nothing
to judge. Its figures are recorded in ``runs/signoff.csv``. Beside the
``eco`` database's (run VE1):

.. list-table::
   :header-rows: 1

   * - figure
     - ``eco`` (VE1)
     - ``spare`` (NF1)
   * - setup WNS, func, SS
     - +46.8 ps
     - +45.6 ps (``pr_valid`` to ``u_rec.odd_data[51]``)
   * - hold WNS, func and shift, SS / TT / FF
     - +38.6 / +24.7 / +12.9 ps
     - +22.9 / +15.9 / +9.8 ps (scan links into ``u_regs``)
   * - ``clk`` mean arrival, SS / TT / FF
     - 271.8 / 207.2 / 171.9 ps
     - 272.0 / 207.4 / 172.1 ps
   * - power at TT (estimate)
     - 85.10 mW
     - 85.28 mW
   * - static IR drop, VDD / VSS
     - 1.99% / 2.09%
     - 1.99% / 2.09%
   * - DRC beyond the stock markers
     - 0 (45,890 markers)
     - 0 (46,159 markers)
   * - cell area, utilization
     - 9,214.7 um2
     - 9,336.8 um2, 57.50%
   * - cells added, removed, moved, resized; nets rerouted
     - 
     - 882 (840 spares, 42 from the hold round), 0, 0, 0; 593

From the report of run NF1 (``build/signoff/dme-spare/report.json``)::

    frozen/ports: 0 changes
    frozen/pins: 0 changes
    frozen/pin_order: 0 changes
    frozen/outline: 0 changes
    frozen/placement: 0 changes
    frozen/layer/M8: 0 changes
    frozen/layer/M9: 0 changes
    goals/cells_removed: 0 (at most 0)
    goals/cells_moved: 0 (at most 0)
    slack/setup/func/SS: 0.045595 ns (at least 0), pr_valid to u_rec.odd_data[51]$_DFFE_PP_/D
    slack/hold/func/FF: 0.009841 ns (at least 0), spare_53_ff1/QN to u_regs.written_penalty_update[2]$_DFF_P_/SI
    ir/drop/VDD: 1.9924 % (at most 3), 13.9 mV at clkbuf_4_4__f_clk (68.202, 114.21)
    ir/drop/VSS: 2.0863 % (at most 3), 14.6 mV at _070054_ (68.202, 113.94)

The frozen check found no change of ports, pins, pin order, outline,
placement, M8 or M9 against the ``eco`` database. The worst hold paths
are now scan links into the register unit's ``pclk`` chain next to a
spare, at +9.8 ps at FF, against +12.9 ps in the pan unit in the ``eco``
database. Sign-off's rtl check compared the netlist with the released RTL
and rested 132 of 32,320 points on random cycles, and its equiv check
passed against the released synthesized netlist.

Own checks (``make spare-checks``): the chain check found sixteen chains
with every flip-flop on one and the ``clk`` chains at 663 and 664, the
cell check no banned cell and no SLVT, and the scan shift simulation
shifted all sixteen chains (10,327 flip-flops) through the netlist.

Not checked: as for the release, the SRAMs' timing and power are
estimates, DRC ran on 90 of 450 windows and does not judge the stock
markers, and LVS extracts no device.
