dme integration notes
=====================

These notes are for the teams that put ``dme`` into a chip. They describe
the hand-off views, what the chip level must provide and balance, and the
figures of each database that a chip takes. Ports, streams, registers and
resets are specified in the dme interface document, and the design in the
dme specification. Each figure names the run that made it.

Databases
---------

Each chip takes one database:

.. list-table::
   :header-rows: 1

   * - chip
     - database
     - clock
     - described in
   * - 4K 120 Hz converter
     - ``rev1``, revision 1, made on the spare cells of the ECO database
       in metal and via layers only (runs QF3 and VQ3)
     - 891 MHz
     - the sections Hand-off set to Routing blockages and pin layers, and
       section Spare cells and revision 1
   * - 4K 144 Hz converter
     - ``dme_950``, the speed grade (runs KF3 and VK6)
     - 950.4 MHz
     - section Speed grade dme_950
   * - compact slot of a second, lower-cost converter
     - ``dme_compact``, revision 1 from synthesis in an outline about a
       fifth smaller (runs CF3 and VC2)
     - 891 MHz
     - section Compact derivative

The other databases are kept only as the start of the ECO chain or for
reference. They keep the released RTL, in which a core reset can change
the status while the APB side may still take it, and the release's
constraints. No chip takes them, and they are not signed off:

.. list-table::
   :header-rows: 1

   * - database
     - kept as
   * - ``base``
     - the layout on the installed kit, the start of the kit-update ECO,
       and the reference of ``dme_950``'s frozen check
   * - ``eco``
     - the base on the updated kit, the start of the spare stage
   * - ``spare``
     - the ECO database with 840 spare cells, the start of revision 1 and
       of any later metal-only change on the 819 spares left

The sections from Hand-off set to Routing blockages and pin layers
describe the 891 MHz block. Their clock, port and power figures are
those of the ECO database, from the release sign-off runs V1 (base) and
VE1 (ECO) of the record Releases. Revision 1 keeps the ECO's die, core,
pins, pin order, macros and M8 and M9, and no cell of the ECO moved in
the spare stage or the patch. Section Spare cells and revision 1 gives
revision 1's own timing, power and IR figures beside the ECO's. ``make
eco-figures`` wrote the clock and port tables in run VE1 from the routed
ECO database, with one corner and one mode loaded in each session of the
timer.

Hand-off set
------------

Each database has a set of hand-off views of its own:

.. list-table::
   :header-rows: 1

   * - database
     - written by
     - into
   * - ``rev1``
     - ``make rev1-handoff``
     - ``build/rev1/handoff``
   * - ``dme_950``
     - ``make GRADE=dme_950 handoff``
     - ``build/dme_950/handoff``
   * - ``dme_compact``
     - ``make GRADE=dme_compact handoff``
     - ``build/dme_compact/handoff``
   * - ``eco``
     - ``make eco-handoff``
     - ``build/eco/handoff``
   * - ``spare``
     - ``make spare-handoff``
     - ``build/spare/handoff``
   * - ``base``
     - ``make handoff``
     - ``build/flow/handoff``

The databases other than the base were built with the updated kit (banned
cells replaced, M1 to M7 capacitance 10% up), whose copy lies under
``build/kit_update``. ``make signoff`` builds the six databases from a
clean checkout and signs off ``dme_950``, ``rev1`` and ``dme_compact``.
It writes the sets of ``eco``, ``dme_950``, ``rev1`` and
``dme_compact``, and ``make spare-handoff`` and ``make handoff`` write
the other two. The sets hold the same files:

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - file
     - content
     - corner, mode
   * - ``dme.gds``
     - layout, the kit's cell layouts placed as instances; the SRAMs are
       empty cells of their LEF names, to be replaced by the memory
       layouts at the chip level
     - 
   * - ``dme.lef``
     - abstract: outline, signal pins, supply pins on M9, obstructions
     - 
   * - ``dme.v``
     - routed netlist, scan stitched, without taps, decap and filler
     - 
   * - ``dme.spef``
     - parasitics of every routed net, extracted with the kit's rules (the
       updated rules for the ECO); ASAP7 has one set of rules, which
       serves every corner
     - all corners
   * - ``dme_func.sdc``, ``dme_shift.sdc``
     - the block's constraints as the timer holds them after the clock
       tree: clocks, case analysis, port budgets with their reference
       register, exceptions
     - func, shift
   * - ``dme_ss.lib``, ``dme_tt.lib``, ``dme_ff.lib``
     - timing views: setup, hold and clock-to-output arcs at the ports,
       and the clock-tree insertion of ``clk`` and ``apb_pclk``
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), func
       mode
   * - ``dme_shift_ss.lib``
     - timing view of scan shift, with the scan ports' arcs
     - SS, shift mode

Each Liberty view is written in a timer session with only its own corner
loaded, because with several corners loaded the fast view would take the
slow corner's delays. The views are written from a copy of the
constraints without the ports' driving cell, which would otherwise be
counted into every arc and counted again by the chip's own drivers. The
hand-off target then checks the three func views against each other: every
clock-to-output arc and clock-tree path must be faster at TT than at SS
and faster at FF than at TT, which a fast view written with the slow
corner loaded would fail. The check writes ``views_order.txt`` beside the
views, and ``make check-views-selftest`` shows it failing on an SS view
given as the FF one. The shift view holds ``scan_en`` and ``test_mode``
high by case analysis, as ``dme_shift.sdc`` does, at the tester's 100 MHz.

The TT view gives the chip's typical timing and power analysis the
block's tree at the typical corner. In the ECO's views (hand-off run H1),
at the smallest input transition, ``clk`` reaches the block's earliest
clock pin in 101.3 ps at TT and its latest register in 215.5 ps, between
the SS (125.2 and 281.4 ps) and FF (88.7 and 180.5 ps) figures of the
clock section below.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func mode
     - shift mode
   * - ``clk``
     - ``clk`` (south edge)
     - 1.1223 ns (891 MHz)
     - 10 ns
   * - ``pclk``
     - ``apb_pclk`` (south edge)
     - 10 ns (100 MHz)
     - 10 ns

The two clocks are unrelated. Every crossing between them inside the
block is bounded by one ``clk`` period, with no hold check, so the chip
needs no relation between them. ``apb_pclk`` may stop while
``apb_presetn`` is high, also in the middle of a frame. A stop only
delays the register transfer, and frames go on correctly once the clock
runs again. The uncertainty in the block's sign-off is 34 ps for setup
and 8 ps for hold.

Insertion delay from the clock port to the registers' clock pins in the
routed ECO database on the updated kit (run VE1, ``make eco-figures``),
midway between the early and the late arrival, clock gates and SRAMs
left out:

.. list-table::
   :header-rows: 1

   * - clock, corner
     - earliest (ps)
     - mean (ps)
     - latest (ps)
     - skew (ps)
   * - ``clk``, SS
     - 259.4
     - 268.9
     - 281.9
     - 22.5
   * - ``clk``, FF
     - 161.0
     - 169.7
     - 179.9
     - 18.9
   * - ``pclk``, SS
     - 140.8
     - 145.8
     - 149.7
     - 8.9
   * - ``pclk``, FF
     - 85.3
     - 89.9
     - 95.7
     - 10.4

The sign-off command's own timing of the same database, on its own
extraction, gives mean ``clk`` arrivals of 271.8 ps at SS and 171.9 ps at
FF, and ``pclk`` arrivals of 148.9 and 92.3 ps (run VE1), 2 to 3 ps later
than the table.

SRAM clock advance. Every SRAM input needs 50 ps of hold in its
typical-only view, and the block meets it by clocking each SRAM ahead of
the registers rather than with delay cells. The constraints of
``dme_950``, ``rev1`` and ``dme_compact`` put the SRAMs' 10% derate on
their setup and hold times as well as on their delays, so an SRAM
input's hold time reads 55.0 ps at FF in the flow's timer (run QF3).
Those of the base, the ECO and ``spare`` derate the delays only. In run
VE1 the eleven SRAM clock pins are 103.0 to 131.5 ps ahead of the ``clk``
registers' mean at SS and 56.3 to 74.4 ps ahead at FF (the design rule is
at least 50 ps at FF). The advance lies inside the block and needs
nothing from the chip, but it is why the earliest clock pin of the block
is an SRAM's.

What the chip balances against:

- **Liberty views.** Every arc counts from the block's ``clk`` and
  ``apb_pclk`` pins, with the block's own tree inside it. The views carry
  the tree as ``min_clock_tree_path`` and ``max_clock_tree_path`` of each
  clock pin, indexed by the input transition. For ``clk`` in the ECO's
  views (run VE1), at the smallest transition: 125.2 ps (min, the
  earliest SRAM with the early derate) and 281.4 ps (max, the latest
  register with the late derate) at SS, and 88.7 and 180.5 ps at FF. A
  chip tree that balances ``clk`` at the block's pin against its other
  sinks with that insertion (a mean of about 269 ps at SS and 170 ps at
  FF) keeps the block's registers in step with the chip's.
- **Abstract.** The LEF carries no timing. Give the chip's tree builder
  the insertion delay of each clock pin from the Liberty view or from the
  table above; balancing to the pin with no insertion would clock the
  block's registers about 270 ps late at SS.
- Hold at the chip level comes from the views. Extracted block-internal
  hold has at least 12.9 ps of slack at FF (run VE1); flat timing across
  a hierarchy can read a few ps worse than the block alone, so the chip
  should keep that margin.

Port timing
-----------

Each port budget is the delay that the chip may spend outside the block,
counted from a reference point inside it: the mean clock arrival at the
block's registers. In the SDC that is the clock with ``-reference_pin``
on the register whose arrival lies nearest the mean. So an input budget
of 450 ps means that the chip's path from its launching register's clock
edge to the block's pin may take 450 ps, measured against a clock that
reaches the chip's register when it reaches the block's average register.
Sign-off holds the registers on port paths to within 30 ps of the mean
(its clocks check; their spread, the port skew, is 10.0 ps in run V1 and
13.5 ps in run VE1), and each output leaves a flip-flop with at most a
buffer behind it.

Every input is assumed to be driven by a ``BUFx4_ASAP7_75t_L``, and every
output to load 10 fF. Every minimum budget is 0 ps, so the chip may
arrive at the block's pin at the reference edge itself; the block holds
its own inputs (the hold buffers at the ports are inside it).

The slack below is the flow's timer on the flow's extraction of the ECO
database, one corner a session. Sign-off's own worst slack of the whole
block, on its own extraction, is +46.8 ps of setup at SS (from
``pr_valid`` into a record register) and +12.9 ps of hold at FF (inside
the pan unit's scan chain) in run VE1. The flow's timer reads the input
ports up to 7 ps worse (39.9 ps on the north inputs), so the table errs
on the safe side.

.. list-table:: Budgets signed off in the func mode, and the ECO's worst slack (run VE1)
   :header-rows: 1

   * - ports
     - clock
     - budget in, out (ps)
     - setup slack at SS, in / out (ps)
     - hold slack at FF, in / out (ps)
   * - west: ``wf_*``, ``cw_*``
     - clk
     - 450, 450
     - 43.4 / 249.7
     - 23.3 / 104.7
   * - north: ``pr_*``, ``nr_*``
     - clk
     - 560, 560
     - 39.9 / 166.4
     - 28.9 / 41.7
   * - east: ``dp_*``
     - clk
     - 730, 730
     - 55.3 / 128.4
     - 32.5 / 33.0
   * - south: ``apb_*``
     - pclk
     - 5,000, 5,000
     - 4,183.1 / 4,591.7
     - 25.5 / 62.6
   * - south: ``scan_in``, ``scan_out``, ``test_mode``
     - clk (chain 15: pclk)
     - half the period of their clock
     - 238.4 / 152.7
     - 23.2 / 40.1
   * - ``rst_n``, ``apb_presetn``
     - clk, pclk
     - bounded at 1,122.3 ps, no hold check
     - 637.6 / -
     - -

In the shift mode every port has a budget of 5,000 ps (half the 10 ns
shift period) in and out, against ``clk`` or, for the APB ports and
chain 15, ``pclk``. The worst setup slack there is over 3.9 ns at SS and
the worst hold slack 23.2 ps at FF (run VE1). ``scan_en`` and
``test_mode`` are held by case analysis in each mode, so they have no
timed path in either.

The ready input on the east edge. ``dp_ready`` comes from the view
renderer, across the die, so its budget is the largest, 730 ps. Inside the
block it passes three hold buffers and four more cells to the load
enables of the ``dp_*`` output registers. In run VE1 that path keeps
55.3 ps of setup slack at SS: 730 ps outside and 236 ps inside, after the
reference register's late clock arrival (296 ps), against the output
register's early arrival (245 ps) one period later, less 16 ps of setup
and 34 ps of uncertainty. A renderer
whose ready arrives later than 730 ps after the reference edge needs a
register stage at the chip level; the interface allows one, since
``dp_valid`` waits for ``dp_ready`` (see the flow-control cases in the
dme interface).

Power
-----

Supplies: ``VDD`` (0.7 V typical; 0.63 V at SS, 0.77 V at FF) and ``VSS``.
The block's supply pins are vertical M9 straps 1.6 um wide over the whole
height of the block, in the abstract and in the GDS:

.. list-table::
   :header-rows: 1

   * - net
     - M9 strap centres, x (um)
     - M8 strap centres, y (um)
   * - ``VDD``
     - 9.36, 52.56, 95.76, 138.96
     - 7.36 + 21.6 k, k = 0 to 11 (7.36 to 244.96)
   * - ``VSS``
     - 6.16, 49.36, 92.56, 135.76
     - 4.16 + 21.6 k, k = 0 to 11 (4.16 to 241.76)

The M9 straps repeat every 43.2 um, VSS 3.2 um west of VDD; they reach the
south and north edges. The M8 straps (1.6 um wide, horizontal, every
21.6 um) run from x = 2.9 to 154.6 um (VSS) and 4.0 to 155.7 um (VDD), and
are block-internal: the abstract covers M8 with an obstruction. Below
them lie M7 straps every 21.6 um, M6 and M5 straps every 5.4 um, and the
M1 and M2 rails. The chip feeds the block through the M9 straps from its
own grid or bumps; they are the block's only supply pins.

Static IR drop. Sign-off computes the block's own drop with ideal
supplies on the M9 straps (each net fed over its 12 pin shapes on M9), at
the power of the workload at the typical corner (TT, 0.7 V, 25 C),
including the SRAM estimates below. The drop inside the block and the
drop in the chip's grid up to the M9 straps add, against the limit of 3%
of the supply per rail:

.. list-table::
   :header-rows: 1

   * - database
     - block's drop, VDD
     - block's drop, VSS
     - left to the chip's grid (worse rail)
   * - base (run V1)
     - 1.89% (13.3 mV)
     - 1.81% (12.7 mV)
     - 1.11% (7.7 mV)
   * - ECO (run VE1)
     - 1.99% (13.9 mV)
     - 2.09% (14.6 mV)
     - 0.91% (6.4 mV)

Power on the workload. Sign-off's power check runs the workload test of
the testbench on the final netlist (``clk`` at 1.1223 ns, ``apb_pclk`` at
10 ns), annotates every pin's activity, and computes the power at TT in
the func mode with the extracted parasitics; glitches are not counted. For
the base (run V1) that is 83.2 mW:

.. list-table::
   :header-rows: 1

   * - part
     - mW
   * - standard cells, internal and switching (of it the clock tree 4.0)
     - 22.5
   * - standard cells, leakage
     - 0.02
   * - SRAMs as their Liberty views give them on the workload: internal
       26.4, switching at their pins 0.9, leakage 1.4
     - 28.7
   * - SRAMs, the specification's estimate added by sign-off: 3 mW for
       each of the ten 256 x 128 and 2 mW for the 256 x 64
     - 32.0
   * - total
     - 83.2

So the SRAM share, 60.7 mW, is the fakeram views' Liberty power plus
32 mW of estimate. The fakeram views are not memory characterizations,
and the estimate may overlap what they give, so the figure is an estimate
and probably high; the chip's power budget should take the memory
compiler's figures for the real macros. The ECO's 85.1 mW (run VE1) is
made up the same way: standard cells 24.3 mW, the SRAMs' Liberty views
28.8 mW and the estimate 32.0 mW. Its cells draw more than the base's
because the replaced cells are two where they were one, on wires with
10% more capacitance.

Test
----

Scan is full: every flip-flop is an SDFH scan flip-flop, stitched by place
into sixteen chains after the first global placement. The chains below
are those of the base and the ECO, which changes no flip-flop. The spare
flip-flops lengthen them in ``spare`` and ``rev1`` (section Scan chains
after the spares).

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flip-flops each
     - polarity
   * - 0 to 14 (``scan_in[14:0]``, ``scan_out[14:0]``)
     - ``clk``
     - 656
     - not inverting
   * - 15 (``scan_in[15]``, ``scan_out[15]``)
     - ``apb_pclk``
     - 367
     - inverting

SDFH has only an inverting output, so every stage inverts and a chain of
odd length inverts the pattern. A load takes 656 shift cycles, set by the
longest ``clk`` chain. ``build/flow/reports/scan_chains.txt`` lists each
chain with its first and last flip-flop, and ``make scan-sim`` shifts all
sixteen through the placed netlist.

- ``scan_en`` = 1 selects the scan input of every flip-flop, opens every
  clock gate (their test enable), and holds every SRAM's chip enable low,
  so shifting writes no memory.
- ``test_mode`` = 1 routes ``rst_n`` and ``apb_presetn`` past their
  two-flop synchronizers straight to the resets of their domains, so that
  the tester controls the reset.
- Shift runs both clocks at up to 100 MHz (10 ns). The shift mode is signed
  off with ``scan_en`` = 1 and ``test_mode`` = 1; in the func mode both
  are 0. A capture mode (``scan_en`` = 0, ``test_mode`` = 1) is not
  signed off: the func mode times the capture paths with ``test_mode`` =
  0, and the direct reset paths of test mode are timed only in the shift
  mode. A tester should capture at the shift frequency, or keep both
  resets high while it captures at speed.
- The functional flip-flops have synchronous resets. In test mode a low
  ``rst_n`` resets the core's flip-flops at the next ``clk`` edge while
  ``scan_en`` is 0; during shift, ``scan_en`` = 1 takes the scan input
  whatever the reset.
- Chain 15 holds the APB registers and is shifted on ``apb_pclk``; the
  tester may run both clocks from one source in shift, since no chain
  mixes clocks.

Resets and the first cycles
---------------------------

``rst_n`` (core, ``clk``) and ``apb_presetn`` (APB, ``pclk``) are active
low, asynchronous to their clocks, and synchronized inside in two stages.
Both act through synchronous resets, so **each clock must run while its
reset is low**: an internal reset starts and ends two or three cycles of
its clock after the port. Each reset must be low across at least three
rising edges of its own clock (with the flip-flops' setup). A shorter
pulse that at least one rising edge samples still resets its domain, but
a beat or an access in the cycles after its release may be taken and
then lost. A pulse that no rising edge samples has no effect (the dme
interface document, section Resets).

- Power-up: the outputs are undefined until the internal reset has
  started, so a source must offer no beat, and a sink must take no beat,
  before the first reset of each domain has been released.
- After ``rst_n``: every input ready and output valid is low from the
  internal reset on. When it ends, the core keeps its register request
  low for 64 ``clk`` cycles (about 72 ns) and until the APB side has
  dropped any answer from before the reset, then fetches the committed
  register values (about two ``pclk`` and two ``clk`` cycles each way)
  and starts its first frame when ``CTRL.enable`` is set. After a pulse
  of the minimum length or longer, a beat offered in the first cycle
  after the reset waits until the core has started a frame. The APB
  registers keep their values. In ``dme_950``, ``rev1`` and
  ``dme_compact`` the status that the core last handed to the APB side
  also holds through the reset until the core's next request (the dme
  interface document, section Register transfer).
- After ``apb_presetn``: ``apb_pready`` and ``apb_irq`` are low during the
  reset. After a pulse of the minimum length or longer, an access started
  in the first cycle after it waits until the internal reset has released
  and any answer to the core has dropped (at most four ``pclk`` cycles
  after the internal reset starts). The core finishes its frame with the
  values it holds, and starts the next only after the APB side is out of
  reset and has answered its register transfer. It keeps its values until
  software writes the registers and commits again.

The crossing paths from each reset port to its synchronizer are bounded
by one ``clk`` period (1,122.3 ps); the chip should bring each reset from
a source on its own clock or through its own reset synchronizer.

Routing blockages and pin layers
--------------------------------

The block uses every metal inside its outline: signals on M1 to M7
(clocks on M4 to M7), and the power grid on M5 to M9. The abstract
obstructs M1 to M9 over the whole outline (177.336 x 248.400 um), so the
chip routes no signal over the block; its grid reaches the block only
through the M9 supply pins.

The 699 signal pins lie on the die edge, each 0.084 um deep on M4 or M5
and 0.069 um on M6 or M7:

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layers (pins)
   * - west
     - ``wf_*``, ``cw_*``
     - M4 (248), M6 (150)
   * - north
     - ``pr_*``, ``nr_*``
     - M5 (87), M7 (55)
   * - east
     - ``dp_*``
     - M4 (26), M6 (13)
   * - south
     - ``apb_*``, ``scan_*``, ``test_mode``, ``clk``, ``rst_n``
     - M5 (75), M7 (45)

Speed grade dme_950
-------------------

``dme_950`` is the same block at 950.4 MHz (``clk`` period 1.0521 ns)
for a 4K 144 Hz converter, built from the released RTL with the status
hold (the dme specification, section Status hold) on the updated kit and
signed off on its own (run KF3, the record Status hold and the SRAM
check derate). It drops into the place of release 1.0. The die, the
core, every pin shape and its layer, the pin order and the M9 supply
straps are those of the release, which sign-off's frozen check against
the release base shows in run KF3, and its LEF abstract equals the
ECO's in size, class, pins and routing blockages (``make GRADE=dme_950
grade-lef-compare``). The abstract adds blockages on the SLVT implant
layers, which routing does not see. Ports, streams and registers are
unchanged, and the neighbours' stall allowances at 144 Hz are in the dme
interface document (section Pacing at 144 Hz).

``make GRADE=dme_950 handoff`` writes the same set of views as the
release into ``build/dme_950/handoff``. Its SDC files carry the grade's
period and crossing bound of 1052.1 ps, which the constraints read from
``CLK_PERIOD_PS`` and ``CROSSING_BOUND_PS``. The chip should time the
grade with these views, not with the release's, since every arc and
budget inside the block belongs to the faster clock.

Clocks. The tables come from ``make GRADE=dme_950 grade-figures`` on the
routed grade (run KF3), one corner and one mode in each session of the
timer. ``clk`` reaches the registers at a mean of 291.1 ps at SS (280.3
to 301.7) and 174.2 ps at FF (166.9 to 183.0), against 268.9 ps and
169.7 ps in the release's ECO. ``apb_pclk`` arrives at 142.9 ps at SS and
88.7 ps at FF. The SRAM clocks run 64.2 to 79.5 ps ahead of the registers'
mean at FF and 114.3 to 144.5 ps at SS.

.. list-table:: Worst slack by interface in the func mode (run KF3, flow timer)
   :header-rows: 1

   * - ports
     - budget in, out (ps)
     - setup at SS, in / out (ps)
     - hold at FF, in / out (ps)
   * - west: ``wf_*``, ``cw_*``
     - 450, 450
     - 79.2 / 195.9
     - 18.9 / 94.0
   * - north: ``pr_*``, ``nr_*``
     - 560, 560
     - 53.0 / 168.3
     - 20.8 / 41.3
   * - east: ``dp_*``
     - 730, 730
     - 24.3 / 58.8
     - 22.3 / 28.7
   * - south: ``apb_*``
     - 5,000, 5,000
     - 4,101.2 / 4,500.7
     - 23.8 / 49.9
   * - south: ``scan_in``, ``scan_out``, ``test_mode``
     - half the period of their clock
     - 219.9 / 168.9
     - 18.2 / 42.9
   * - ``rst_n``, ``apb_presetn``
     - bounded at 1,052.1 ps, no hold check
     - 527.0 / -
     - -

The port budgets keep the release's absolute values, so the block's own
share of each port path is 70 ps shorter than at 891 MHz. ``dp_ready``
keeps 24.3 ps at SS. In the shift mode every port keeps over 3.9 ns of
setup at SS and at least 18.2 ps of hold at FF. Sign-off's own worst
slack of the whole block, on its own extraction, is +24.3 ps of setup at
SS, from ``dp_ready`` into a ``dp_data`` register (+547.0 ps in the shift
mode), and +12.3 ps of hold at FF, +23.2 ps at TT and +35.4 ps at SS
(run KF3).

Power and leakage. Sign-off's power check runs the workload on the final
netlist at the grade's period, at TT in the func mode:

.. list-table::
   :header-rows: 1

   * - part
     - ECO, 891 MHz (run VE1), mW
     - dme_950 (run KF3), mW
   * - standard cells, internal and switching
     - 24.3
     - 24.4
   * - standard cells, leakage
     - 0.018
     - 0.037
   * - SRAMs as their Liberty views give them
     - 28.8
     - 30.6
   * - SRAMs, the specification's estimate (3.2 mW for each 256 x 128
       and 2.14 mW for the 256 x 64 at the grade's clock)
     - 32.0
     - 34.1
   * - total
     - 85.1
     - 89.2

The standard cells leak 37 uW at TT in the grade and 18 uW in the ECO,
little beside the SRAM views' 1.42 mW of leakage, which is the same in
both. Sign-off's leakage figure, SRAMs included, is 1.45 mW
for the grade against 1.44 mW for the ECO.

Static IR drop. The grade keeps the release's grid, and its own drop is
1.63% on VDD and 1.72% on VSS at 89.2 mW (run KF3), below the ECO's
2.09%. The worst points are 11.4 mV on VDD in the channel between the
third and fourth cache-bank columns and 12.0 mV on VSS in the strip east
of the record SRAM ``u_above``. The chip may therefore spend up to 1.28%
of the supply in its own grid up to the M9 straps. A chip grid built to
the release's share of 0.91% carries about 5% more current under the
grade and drops about 0.95%, which leaves the sum at about 2.67%, within
the 3%.

Vt mix. Of the 53,482 standard cells of the routed grade (taps, fill and
decap left out), 4.15% are SLVT, 15.14% LVT and 80.71% RVT (run KF3's
database, by the project's own check ``make GRADE=dme_950
grade-check-cells``), against the limit of 25% SLVT. None is a cell that
the kit update bans.

What differs from release 1.0, as the chip sees it: the period and the
crossing bound in the SDC, the timing views, the insertion delays above,
the power, the IR drop and the status hold. Test is the same: sixteen
chains, 15 of 656 flip-flops on ``clk`` and one of 367 on ``apb_pclk``
(run KF3), shifted at up to 100 MHz.

Spare cells and revision 1
--------------------------

Two databases follow the ECO database at 891 MHz on the updated kit.
``spare`` (run NF1) is the ECO database with 840 spare cells in its gaps,
and ``rev1`` (run QF3) is revision 1, made on those spares in metal and
via layers only. Revision 1 adds ``CTRL.depth_invert`` (bit 3), reads
``ID`` as 0x444D4502 and has the status hold (the dme specification,
section Status hold). The dme interface document, section Revision 1,
gives the bit's frame behaviour. Software that leaves bit 3 at 0 sees
revision 1 behave as the release, apart from ``ID``. Both databases keep
the ECO's die, core, pins, pin order, macros and M8 and M9, which their
frozen checks show, so either drops into the ECO's place. ``make
spare-handoff`` and ``make rev1-handoff`` write the same set of views as
the release into ``build/spare/handoff`` and ``build/rev1/handoff``. The
speed grade ``dme_950`` carries neither spares nor revision 1.

Spare map
~~~~~~~~~

The 60 clusters lie on a 32 x 28 um grid over the standard-cell area,
with fill-ins where the grid would leave a point more than 20 um from a
cluster, three clusters by the register unit's ``pclk`` registers and
four by the depth packing. No point of the standard-cell area is more
than 19.8 um from a cluster's centre (run N1). The picture
``runs/img/spare_clusters.png`` shows them, with the 21 spares that
revision 1 uses in yellow. ``build/spare/reports/spare_cells.txt`` lists
every spare with its place, and for each flip-flop its clock leaf and the
chain flip-flop it stands in front of.

.. list-table:: Spare cells by cell (runs N1 and Q2)
   :header-rows: 1

   * - cell
     - in ``spare``
     - used by revision 1
     - left
   * - SDFHx1 (``clk``: 114, ``pclk``: 6)
     - 120
     - 3 (two ``pclk``, one ``clk``)
     - 117
   * - OAI22x1, AOI22x1, BUFx2
     - 60 each
     - 0
     - 60 each
   * - NAND2x1, BUFx4
     - 60 each
     - 1 each
     - 59 each
   * - NOR2x1
     - 60
     - 2
     - 58
   * - AO22x1
     - 60
     - 3
     - 57
   * - INVx1
     - 60
     - 3
     - 57
   * - XOR2x1, XNOR2x1
     - 60 each
     - 4 each
     - 56 each
   * - TIEHIx1, TIELOx1
     - 60 each
     - ties, with cluster 53's tie-high also on ``ID`` bit 0 and on the
       reset term of ``status_initial``
     - 60 each
   * - all
     - 840 (53 clusters RVT, 7 LVT)
     - 21, in eight clusters
     - 819

Revision 1 changes 66 nets (run Q2), 57 for the depth inversion and 9
for the status hold. The status hold takes four of the spares:

.. list-table:: Spares of the status hold (run Q2)
   :header-rows: 1

   * - spare
     - cell
     - output net
     - job
   * - ``spare_53_nand``
     - NAND2x1
     - ``rev1_status_load_n``
     - the inverse of start & !reset, from ``_042770_`` (start) and
       ``net4836`` (the inverted core reset)
   * - ``spare_53_inv``
     - INVx1
     - ``rev1_status_load``
     - the new load enable, start & !reset
   * - ``spare_53_buf4``
     - BUFx4
     - ``rev1_status_load_buf``
     - the new load enable for the status registers, whose 17 pins on
       the old enable ``_042771_`` (start | reset) and two of
       ``status_initial``'s on ``_042770_`` move to it
   * - ``spare_54_inv``
     - INVx1
     - ``rev1_collect_keep``
     - the old enable's inverse for the five ``error_collect`` gates

The old enable's inverter ``_075060_`` takes ``rev1_status_load``, and
pin C of ``status_initial``'s AND ``_080138_`` goes to ``spare_53_high``.

A later change follows the procedure of the specification (section
Revision 1). Take spares from ``spare_cells.txt`` near the cones to
change, leaving out those that ``build/rev1/reports/rev1_patch.txt``
lists as used, and write the connections as a patch script like
``eco/rev1/layout.tcl``. Every spare is dont_touch until the patch takes
it. A spare flip-flop keeps its scan connections, so the chains stay as
below.

Scan chains after the spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare flip-flops join the chains of their own clock, and revision 1
changes no scan connection, so both databases have these chains:

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flip-flops each
     - polarity
   * - 0 to 4, 7 to 9, 14
     - ``clk``
     - 664
     - not inverting
   * - 5, 6, 10 to 13
     - ``clk``
     - 663
     - inverting
   * - 15
     - ``apb_pclk``
     - 373
     - inverting

A load takes 664 shift cycles. ``build/spare/reports/scan_chains.txt``
lists each chain with its first and last flip-flop, and ``make
spare-checks`` and ``make rev1-checks`` shift all sixteen through each
netlist.

Timing, power and IR beside the release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's figures of the three databases, each on its own extraction
with the updated rules (runs VE1, NF1 and QF3). The ECO and ``spare``
were signed off with the release's constraints, and ``rev1`` with the
SRAM check derate:

.. list-table::
   :header-rows: 1

   * - figure
     - ECO (VE1)
     - ``spare`` (NF1)
     - ``rev1`` (QF3)
   * - setup WNS, func, SS
     - +46.8 ps
     - +45.6 ps
     - +44.7 ps
   * - hold WNS at SS, TT, FF, func and shift
     - +38.6, +24.7, +12.9 ps
     - +22.9, +15.9, +9.8 ps
     - +23.1, +16.1, +10.2 ps
   * - ``clk`` mean arrival at SS, TT, FF
     - 271.8, 207.2, 171.9 ps
     - 272.0, 207.4, 172.1 ps
     - 272.1, 207.5, 172.1 ps
   * - power at TT (estimate)
     - 85.10 mW
     - 85.28 mW
     - 85.28 mW
   * - static IR drop, VDD / VSS
     - 1.99% / 2.09%
     - 1.99% / 2.09%
     - 1.99% / 2.09%
   * - cell area, utilization
     - 9,214.7 um2, 57.2%
     - 9,336.8 um2, 57.5%
     - 9,336.8 um2, 57.5%
   * - DRC beyond the stock markers
     - 0 (45,890 markers)
     - 0 (46,159 markers)
     - 0 (46,159 markers)

In the shift mode setup keeps +607.9 ps at SS in ``spare`` and
+603.3 ps in ``rev1``. Against the ECO database the spare stage added 882
cells (840 spares and 42 hold buffers) and rerouted 593 nets, and it
moved, removed and resized none (run NF1). Revision 1 added, removed,
moved and resized no cell of ``spare`` and rerouted the patch's 66 nets
(run QF3). Sign-off gives the ``clk`` latency at SS and the skew as
272.04 and 27.248 ps in ``spare`` (run NF1) and 272.08 and 27.246 ps in
``rev1`` (run QF3).
They differ through the coupling of the new wires, although no clock
wire moved.

The spares add 0.18 mW (their leakage and the clock pins of 120
flip-flops) and move the IR drop by less than 0.01%. The worst hold path
moves to the scan links that the spares joined in the register unit's
``pclk`` chain. The port budgets are those of the release. The flow's
timer on each database's own extraction, one corner a session (``make
spare-figures``, ``make rev1-figures``), gives:

.. list-table:: Worst slack by interface in the func mode (ps), flow timer
   :header-rows: 1

   * - ports
     - setup at SS, in / out: ``spare``
     - ``rev1``
     - hold at FF, in / out: ``spare``
     - ``rev1``
   * - west: ``wf_*``, ``cw_*``
     - 45.7 / 252.7
     - 45.8 / 252.9
     - 21.5 / 95.0
     - 20.9 / 94.4
   * - north: ``pr_*``, ``nr_*``
     - 42.6 / 169.1
     - 42.5 / 160.7
     - 28.7 / 45.6
     - 28.1 / 42.6
   * - east: ``dp_*``
     - 57.8 / 131.4
     - 58.2 / 131.3
     - 32.9 / 35.5
     - 32.2 / 32.6
   * - south: ``apb_*``
     - 4,184.1 / 4,587.3
     - 4,139.8 / 4,593.2
     - 25.7 / 62.4
     - 25.7 / 62.3

The ``spare`` columns come from run NF1 and the ``rev1`` columns from
run QF3's database with the SRAM check derate. Each session takes the
register nearest the mean arrival of the port's clock as the port
budgets' reference pin, so a column moves with the register that its
session picks as well as with the wires. Beside ``spare``, ``rev1``
keeps 44.3 ps less setup on the ``apb_*`` inputs and 8.4 ps less on the
north outputs, and up to 3.0 ps less hold on the north and east outputs.
Every other figure lies within 6 ps of ``spare``'s.

Compact derivative
------------------

``dme_compact`` (run CF3) is revision 1 for the compact slot of a second,
lower-cost converter, built from synthesis on the updated kit in a die of
155.790 x 218.160 um (33,987 um2, 22.8% below the release's) with a core
of 151.470 x 213.840 um at the same 2.16 um margin. It has revision 1's
function, ports, registers, ``ID`` (0x444D4502) and ``CTRL.depth_invert``,
the release's clocks, port budgets and corners, and signs off against its
own locked limits (``signoff/dme_compact.limits.toml``). ``make compact``
builds it under ``build/dme_compact``, and ``make signoff-compact`` writes
the same set of hand-off views as the release into
``build/dme_compact/handoff``, with the compact's own abstract, Liberty
and SDC.

Pins
~~~~

The 699 signal pins stand on the release's edges and layers in the
release's order along each edge, which sign-off's frozen check holds
against ``rev1`` (run CF3). Each pin's place along its edge is the
release's scaled to the new edge by 0.8785 (north and south) or 0.8783
(west and east), in whole steps of 0.192 um, so that it keeps its track.
Where the release stacks an M5 and an M7 pin (or M4 and M6) a few nm
apart, both move by the same step. A chip that routes to the release's
pins can keep its order and stretch each bus to the spans below:

.. Generated by flow/dme_compact/pin_table.py from build/rev1/rev1_final.def and build/dme_compact/6_final.def.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - pins
     - layers
     - release, 177.336 x 248.400 um (um along the edge)
     - compact, 155.790 x 218.160 um (um along the edge)
   * - ``wf_*``
     - west
     - 263
     - M4, M6
     - 104.076 to 208.236
     - 91.404 to 184.620
   * - ``cw_*``
     - west
     - 135
     - M4, M6
     - 16.620 to 245.964
     - 14.508 to 216.012
   * - ``pr_*``
     - north
     - 71
     - M5, M7
     - 84.368 to 120.848
     - 74.192 to 107.024
   * - ``nr_*``
     - north
     - 71
     - M5, M7
     - 79.404 to 120.108
     - 69.804 to 106.284
   * - ``dp_*``
     - east
     - 39
     - M4, M6
     - 186.348 to 198.672
     - 163.692 to 174.480
   * - ``apb_*``
     - south
     - 84
     - M5, M7
     - 0.780 to 158.352
     - 0.780 to 139.152
   * - ``scan_*, test_mode``
     - south
     - 34
     - M5, M7
     - 0.972 to 176.556
     - 0.972 to 155.052
   * - ``clk, rst_n``
     - south
     - 2
     - M5, M7
     - 107.628 to 157.840
     - 94.572 to 138.640

The supply pins are the release's four vertical M9 straps for each net,
1.6 um wide, at the same x (``VDD`` at 9.36, 52.56, 95.76 and 138.96 um,
``VSS`` 3.2 um west of each), over the compact's whole height. Below
them the block-internal M8 straps and the M7 straps stand every 10.8 um,
half the release's pitch.

Timing, power and IR beside revision 1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's figures (runs QF3 and CF3), both with the SRAM check derate:

.. list-table::
   :header-rows: 1

   * - figure
     - ``rev1`` (QF3)
     - ``dme_compact`` (CF3)
   * - setup WNS at SS, func and shift
     - +44.7 and +603.3 ps
     - +18.8 and +475.0 ps
   * - hold WNS at SS, TT, FF, func and shift
     - +23.1, +16.1, +10.2 ps
     - +33.9, +21.8, +11.9 ps
   * - ``clk`` latency at SS and skew
     - 272.08 and 27.246 ps
     - 255.49 and 21.491 ps
   * - SRAM clock ahead of the registers at FF (flow timer)
     - 56.5 to 74.6 ps
     - 51.8 to 74.8 ps
   * - power at TT on the workload (estimate), leakage
     - 85.28 mW
     - 83.98 mW, 1.43 mW of leakage
   * - cells synthesized, placed, cell area
     - 42,480, 67,201, 9,336.8 um2
     - 45,000, 54,535, 8,675.0 um2
   * - utilization at the floorplan and placed
     - 52.96%, 57.5%
     - 70.09% with the planned spares, 71.13% placed, 72.85% routed
   * - Vt shares
     - LVT and RVT, no SLVT
     - LVT 16.65%, RVT 83.35%, no SLVT
   * - wire length
     - 514,574 um
     - 472,404 um
   * - DRC beyond the stock markers
     - 0 (46,159 markers)
     - 0 (48,647 markers)

The loop stages and the port classes keep positive slack at every
stage of the flow. The flow's timer on the routed compact, one corner a
session (``make GRADE=dme_compact grade-figures``), gives by interface:

.. list-table:: Worst slack by interface in the func mode (ps), flow timer, run CF3
   :header-rows: 1

   * - ports
     - setup at SS, in / out
     - hold at FF, in / out
   * - west: ``wf_*``, ``cw_*``
     - 96.1 / 305.8
     - 18.6 / 75.9
   * - north: ``pr_*``, ``nr_*``
     - 24.5 / 277.9
     - 21.6 / 46.5
   * - east: ``dp_*``
     - 19.8 / 138.7
     - 37.3 / 31.8
   * - south: ``apb_*``
     - 4,197.2 / 4,623.2
     - 25.3 / 49.9
   * - south: ``scan_*``, ``test_mode``
     - 245.0 / 220.6
     - 15.8 / 48.1

Static IR drop. Sign-off computes the block's drop with ideal supplies on
the M9 straps at the power of the workload at TT, SRAM estimates
included. The block aims at 2.09% a rail, the release's figure, so that a
chip that gave the release's block 0.91% of the 3% limit for its own
grid can give the compact at least as much. ``make signoff-compact``
writes the comparison (``compact-ir-share``):

.. list-table:: Static IR drop at TT (run CF3)
   :header-rows: 1

   * - rail
     - block's drop
     - aim
     - left to the chip's grid of the 3% limit
   * - ``VDD``
     - 1.14% (7.98 mV)
     - 2.09%
     - 1.86%
   * - ``VSS``
     - 1.23% (8.62 mV)
     - 2.09%
     - 1.77%

The compact's drop is below the release's, because its M7 and M8 straps
stand at half the pitch, so a chip can give it the release's share or
more.

Spare map
~~~~~~~~~

The compact carries revision 1's clusters of fourteen cells, placed in
the flow after global placement: 44 on a 32 x 28 um grid over the
standard-cell area and 7 local ones by the register unit's ``pclk``
registers (3) and the depth packing (4), 714 spares in all: 51 of
each gate type (NAND2x1, NOR2x1, INVx1, XOR2x1, XNOR2x1, AOI22x1,
OAI22x1, AO22x1, BUFx2, BUFx4, TIEHIx1 and TIELOx1), 44 RVT and 7 LVT,
and 102 SDFHx1 flip-flops, 88 RVT and 14 LVT. No point of
the standard-cell area is more than 20.1 um from a cluster's centre, and
no cell more than 2.9 um from its own cluster's centre (run CF3). The
grid clusters are RVT and the local ones LVT. Every spare is dont_touch,
its inputs are tied and its outputs open, and the 102 flip-flops hang on
leaves of their own clock and sit in its scan chains.
``build/dme_compact/reports/spare_cells_final.txt`` lists every spare
with its place, and ``spare_clusters.png`` beside it shows the clusters
over the layout. No spare is used yet.

Test
~~~~

The compact has the release's sixteen chains: 15 chains of 662 or 663
flip-flops on ``clk`` and one of 375 on ``pclk`` (run CF3), with the 102
spare flip-flops among them. The scan shift simulation passes through
all of them on the routed netlist, and the four-state reset runs pass on
revision 1's RTL (``make signoff-compact``).

Limitations
-----------

- **SRAM views.** The eleven SRAMs are the kit's fakeram macros. Their
  timing views are typical only, so their delays and their setup and
  hold times carry a 10% derate in place of 5% (the delays only in the
  base, the ECO and ``spare``), and every path through them is an
  estimate. Their power is the specification's estimate added
  to what their views give (see Power). The GDS holds them as empty
  cells.
- **Base, ECO and spare.** These three databases keep the released RTL,
  in which a core reset can change the status while the APB side may
  still take it, and the release's constraints, which derate the SRAMs'
  delays but not their setup and hold times. They are not signed off.
- **DRC.** ASAP7 has no sign-off deck; sign-off runs the flow's KLayout
  deck on 90 of the die's 450 windows of 10 um and allows no marker
  except in the 13 rules that the kit's stock blocks also break. In the
  base (run V1) those markers are: V4.M5.AUX.2 9,920; V5.M6.AUX.2 8,267;
  V7.M8.AUX.2 5,159; M1.S.2 4,911; LIG.S.4-5 4,656; V2.M3.AUX.2 4,351;
  V6.M7.AUX.2 3,808; M4.S.5 927; M5.S.5 282; V0.S.1 104; LIG.LISD.S.7 60;
  M4.S.3 28; M4.S.4 14; 42,487 in all. In the ECO (run VE1), in the
  same 13 rules: V5.M6.AUX.2 10,500; V4.M5.AUX.2 9,950; V7.M8.AUX.2
  5,264; M1.S.2 4,868; LIG.S.4-5 4,637; V2.M3.AUX.2 4,314; V6.M7.AUX.2
  3,838; M4.S.5 1,853; M5.S.5 448; V0.S.1 104; LIG.LISD.S.7 60; M4.S.3
  36; M4.S.4 18; 45,890 in all. The other databases have markers in
  the same 13 rules only, 43,004 in ``dme_950`` (run KF3), 46,159 in
  ``spare`` (run NF1) and 46,159 in ``rev1`` (run QF3). Every count is of
  the sampled windows only.
- **LVS** traces the GDS's metal and vias to every cell pin; no device is
  extracted, since ASAP7 has no LVS deck, and the SRAMs are black boxes.
- **Equivalence.** Sign-off compares the routed netlist with ``scan_en``
  = 0 and without the scan outputs. Its equiv check proves the netlist
  against the synthesized one. Its rtl check compares it with the RTL
  and rests some compare points on random cycles rather than a proof,
  133 of 32,232 in the base (run V1) and 132 of 32,320 in ``spare`` (run
  NF1). For ``rev1`` the equiv check proved the patched netlist against
  revision 1 synthesized, and the rtl check compared it with the
  revision 1 RTL, resting 131 of 32,326 compare points on random cycles
  (run QF3).
  The equivalence checker gave no answer on the patched netlist (Tools of
  the dme flow, section Revision 1).
- **Two mutants survive** sign-off's mutation check, and formal proofs
  show that neither can change an output: ``new_block`` in the record
  unit is redundant where it is read, and the reset value of the core's
  copy of the frame width is never used (runs M3 and M4, and M10 on the
  revision 1 RTL, in the record Formal proofs of the surviving mutants).
  One step of the second proof's composition rests on a written
  argument.
- **Banned cells.** Sign-off computes no count of the cells that the kit
  update bans. The project's own check (``make eco-check-cells``) finds
  none in the ECO database, and its self-test finds 10,068 in the base.
  The project's cell check finds none in ``dme_950`` (run KF3) or in
  ``rev1`` (run QF3) either.
- **Power** leaves glitches out, since the workload's activity comes from
  a run without cell delays.
- **Views.** The sign-off command times the routed block itself and
  reads none of its Liberty views, so the views rest on the timer that
  writes them and on the project's order check (hand-off run H1). No
  capture mode with ``test_mode`` = 1 is signed off (see Test).
