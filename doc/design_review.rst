dme design review
=================

The plan was reviewed before any design work by engineers who had no part
in it and were given only the requirements and the plan. They worked
concrete cases through it by reading and arithmetic, with no flow run,
and reported faults that they could show with a failing case. Fifteen
faults held, and the plan was fixed for each before the RTL was written.
Points found sound include the frame arithmetic, the cache banking (every
row group touches each bank once, every fill beat two), the band of 32
lines, the stream rates, the record SRAM roles and write order, the field
widths, the macro area and core size, and the pin counts per edge.

After the first sign-off a second reading of the plan against the
requirements, again with no run, gave six more cases (R16 to R21). All
six held for the plan. R16 was already handled by the specification,
whose register transfer answers every request. The other five changed
the specification, the model and the RTL, which moved the RTL freeze.

After release 1.0 the plan of the speed grade ``dme_950`` was read
against the requirements, the grade's limits and the release's records,
by reading and arithmetic, with no flow run. This gave five cases (R22 to
R26). All five held, and the plan of the grade was fixed for each. Points found sound
include the block-rate arithmetic, the stage and port budgets (602, 492
and 322 ps), SRAM timing and the minimum period, pulse widths, the
crossing and reset bounds, scan shift and the test-port budgets, SLVT
leakage, and the kit update's dont_use marks in the SLVT Liberty files.

After release 1.1 the plan of revision 1 and the spare cells was read
against the requirements, the released specification, interface, RTL,
testbench and sign-off configuration, and the sign-off command's notes
on ECOs and spare cells, again with no flow run. This gave five cases
(R27 to R31), and the plan was fixed for each. Points found sound include
the bound of the new crossing by the clock-to-clock maximum delay of the
common constraints, that no released case sets ``CTRL`` bit 3 (their
values are 0x1 to 0x7), and that antenna rules have nothing to judge on
ASAP7.

After release 1.2 the plan of the compact derivative ``dme_compact`` was
read against the requirements, the whole plan and the kit's LEF and
Liberty sizes, by reading and arithmetic with no flow run. This gave five
cases (R32 to R36), and the plan was fixed for each. In R35 the released
pin count was right and only the plan's port table was stale. Points
found sound include the 34,000 um2 limit (reachable at 70% with about
7,840 um2 of cells, with about 1.2% of netlist growth left), the record
SRAMs fitting the 151 um core with ``u_above`` under ``u_prior_1`` in R0
or MY, pin tracks on every edge, the crossing capacity of the realigned
and current-window rows on M6, the spares' count and reach, the taps, the
port windows after each budget, and a frozen check of ports and pin order
alone.

Each row names the testbench run (``+test=NAME``) or the flow run that
covers it, and the case where a run goes through several
(``+cases=``). The runs are listed in ``design.json``; the flow reports
are under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - Every candidate has vy = 0 after reset and only horizontal offsets
       are searched, so vy stays 0 and vertical motion is matched at the
       wrong line.
     - The above-right predictor carries a vertical update of +1, -1, +2,
       -2 lines by column, clamped to +-12, with its own penalty.
     - ``vertical``: a picture moving +4 lines per frame for three frames;
       vectors and the measured pan equal the model's.
   * - R2
     - high
     - With fill slots 8 to 11 back to back, a DMA pacing one beat every
       three cycles gets two beats per block, so a block takes 18 cycles.
     - Fill slots at 2, 5, 8 and 11; left predictor at 9 and 10; the
       DMA's pace stated; two-entry input skid buffers.
     - ``stalls`` (fill paced at one beat every three cycles) and
       ``workload`` (``FIGURE block_cycles``, goal at most 12).
   * - R3
     - high
     - A predictor clamped to +48 plus offset +4 tests vx = 52, so a 50
       pixel pan wins outside the 97-bin histogram and the pan falls to 0.
     - Predictor x clamped to +-(48 - R) with R = (N_OFFSETS - 1) / 2.
     - ``vertical`` run, case ``pan_limit``: pans of +48 and +52 pixels; every vector within
       +-48 and the measured pan saturated at 48, as in the model.
   * - R4
     - high
     - Keeping the reference window inside the frame forbids the zero
       vector at every border block, so a still picture gets false depth
       at 2,996 blocks; columns left of 0 read stale ring columns.
     - Vertical clamp to +-12 only, with band lines padded by the DMA;
       the realignment replicates columns 0 and 4W-1; strips clipped to
       the frame.
     - ``row_end`` run, case ``still_full``: a still picture at the full width of 960 blocks;
       every vector zero and every depth equal to the model's.
   * - R5
     - high
     - The above-right of the last column reads an above-row word that
       was never written, and the X spreads into addresses and valids.
     - Neighbours outside the grid are replaced by the zero vector;
       minimum width 8 blocks; throughput measured at 48 blocks or more.
     - ``letterbox`` run, case ``narrow`` (8-block and one-row frames); the testbench's
       assertion that no output is unknown after reset, run four-state.
   * - R6
     - high
     - Clock-gated registers with synchronous resets see no edge during
       reset, so the register file and histogram bins keep old values.
     - The clock-gate wrapper ORs its domain's synchronized reset into
       the enable.
     - ``resets`` and ``registers``: every register read in the first
       cycles after each domain's reset, mid-traffic; four-state run.
   * - R7
     - high
     - A toggle handshake makes a one-domain reset depend on the parity
       of past writes, so the core and the registers disagree.
     - A four-phase handshake that the core starts, after its reset and
       at frame boundaries; the APB side answers with new values only
       after a commit; request and answer reset to idle.
     - ``resets``: each reset alone after an even and an odd number of
       updates; the core's values equal the registers read back.
   * - R8
     - high
     - The first frame after reset waits for prior records that no frame
       produced, while the fabric waits for new records: deadlock.
     - The first frame after a core reset, or with ``prior_valid``
       cleared, neither waits for nor uses prior records.
     - ``resets`` and ``workload``: the first frame runs with no ``pr``
       beat offered; a core reset mid-frame with the fabric still sending.
   * - R9
     - high
     - With ready registered before any use, valid and data cannot change
       at the edge where a beat moves, so a beat is taken twice.
     - Each ready input drives only the load enables of its output and
       skid registers; every other use is registered.
     - ``workload`` (ready always high) and ``stalls`` (random ready):
       every beat checked against the model, none lost or repeated.
   * - R10
     - high
     - A penalty add and a nine-way minimum of 15-bit costs in one stage
       take about 1,350 ps at SS against about 940 ps per stage.
     - Penalty as an operand of the adder tree; minimum in two stages;
       the loop uses 8 of its 11 cycles.
     - Placement run at SS with scan flip-flops, clock gates, OCV and
       uncertainty, loop paths listed (``runs/``).
   * - R11
     - medium
     - An SRAM clock 60 ps early at SS is only about 35 ps early at FF,
       leaving about 9 ps of hold slack on the SRAM inputs.
     - Advance of at least 50 ps at FF (about 85 ps at SS); hold buffers
       on SRAM-input nets counted on their own, alarm at 150.
     - Clock-tree run report: SRAM clock advance at SS and FF, hold
       buffers on SRAM inputs, hold slack at FF.
   * - R12
     - high
     - Across a row end strip s of row r+1 lands on the ring position of
       strip 96+s of row r, so a fill 26 strips ahead overwrites a strip
       that 36 more blocks of row r still need.
     - A strip table per ring position (row and strip held), not a lead
       count.
     - ``row_end``: two full-width rows of moving picture near
       (-44, -12) with a fill source that never stalls, checked against
       the model; ``fill_hold``: the fill's ring limit counted to the beat
       across a row end, and the search's strip check at every strip.
   * - R13
     - high
     - In a grid of M1/M2, M5, M6, M8 and M9, M6 and M8 are both
       horizontal and need not overlap, so the M9 pins feed nothing below.
     - Vertical M5 straps reach the macros; light vertical M7 straps join
       M6 to M8; every adjacent pair of grid layers overlaps on one net.
     - Sign-off grid and IR checks; the floorplan check of grid layers.
   * - R14
     - medium
     - The first prior SRAM's pins face the cache array's back across a
       4 um slot with no rows, so 162 pins must escape over a macro.
     - ``u_prior_0`` mirrored to share a 12 um channel with
       ``u_prior_1``; ``u_above`` at the east end, mirrored.
     - The floorplan check of macro orientation and channels; the first
       placement's congestion map.
   * - R15
     - low
     - Frames narrower than 48 blocks cannot sustain 12 cycles per block,
       since the next row's strips land on positions still in use.
     - Stated in the specification; no hardware change.
     - ``workload`` runs a frame 48 blocks wide.
   * - R16
     - high
     - The plan answers a frame request only after a commit, so a core
       that waits hangs when none comes, and a 5-cycle core reset (5.6 ns
       of request low) can be missed by the 10 ns pclk, leaving the core
       without its post-reset values.
     - Already in the specification: every request is answered, with the
       values only after a commit or after a core reset, and the core
       keeps its request low for 64 cycles after a reset.
     - ``resets`` (core resets of 1, 2, 5 and 12 edges with no commit
       pending, swept across the transfer) and ``workload`` (frames with
       no commit).
   * - R17
     - high
     - A core reset after the fill has taken its ``sof`` beat of frame n
       and before the scaler has loses only the fill's, so the fill
       resumes at n+1 and ``cw`` at n, and from then on every picture is
       compared with itself.
     - A 4-bit frame number with each ``sof`` beat. Each stream holds its
       ``sof`` beat, and the streams that are behind discard whole
       frames until the numbers match (``frame_skip`` in ``ERROR``).
       Outputs carry the frame number.
     - ``realign``: a core reset with each of wf and cw one ``sof`` beat
       ahead; the next frame equals the model's.
   * - R18
     - medium
     - A DMA averaging one beat every three cycles in bursts of 100 with
       a 200-cycle fetch after each keeps no lead, because the search
       takes fill beats no faster than it uses them, and a 4K frame then
       takes 17 to 20 cycles per block.
     - No hardware change. The interface states the fill pace as a bound
       on idle fill cycles and pauses instead of an average rate.
     - ``bursty``: that DMA and a prefetching one; the bound checked on
       every frame.
   * - R19
     - high
     - A frame with ``prior_valid`` clear takes no ``pr`` beats, so the
       records sent for it are used by the next frame, and every later
       frame blends depth one frame late.
     - A frame without prior records drains ``pr`` frames numbered up to
       its own and holds a newer ``sof`` beat for the next frame.
     - ``scene_cut``: a cut frame with the fabric sending, and a stale
       record set ahead of the right one.
   * - R20
     - high
     - A transfer carries the live register file, so a second update
       written in part before the frame start, or before a core reset,
       reaches the core with half of its fields.
     - ``COMMIT`` copies the frame registers into a committed set, and
       every transfer carries only that set.
     - ``registers``: a commit, then a partial write before the frame
       start and before a core reset.
   * - R21
     - medium
     - The update +1, -1, +2, -2 never tests the above-right vector as it
       is, so at the leading edge of a moving object, where the other
       predictors still see the background, the object's vector is
       tested only off by one or two lines.
     - The update runs through 0, +1, 0, -1, 0, +2, 0, -2 from entry
       (c + r + n) mod 8, so every other block tests the vector as it is.
     - ``vertical`` run, case ``leading_edge``, against the model, and the model's unit tests of
       the sequence and of a leading edge (``model/test_model.py``).
   * - R22
     - high
     - The grade's plan took the loop as safe from its three address
       stages (+221 ps at 891 MHz), but the realignment into
       ``u_wcache.pre_rows`` (-31.7 ps at 891 MHz on the updated kit
       before repair) and the adder tree into ``u_sad.group_sum``
       (+18.5 ps at placement) are loop stages too. Retiming both makes
       12 stages and 13 cycles a block, 73.1 M blocks/s against the
       74.65 M that 144 Hz needs.
     - All eleven loop stages reported with their slack at SS; SLVT to
       the loop stages first; at most one RTL retiming inside the loop,
       into its spare cycle.
     - Trial runs K1 to K4 (``runs/dme_950_trial.rst``, the placed
       loop table of K4) and sign-off run KF1 (``runs/dme_950.rst``, the
       routed loop table), each table with the eleven loop stages and
       their SS slack (``make GRADE=dme_950 loop-table``); ``workload``
       at the grade's period in run KF1 (``FIGURE block_cycles``, goal at
       most 12).
   * - R23
     - high
     - The period and crossing bound sit in the SDC that the base and ECO
       read, the Vt list in the Makefile and settings, and the grade
       would build into the base's folder. Editing them for the grade
       resynthesizes the base at 1,052 ps with SLVT, makes the ECO start
       from the grade's database, and fails the release's record check
       by 6.3% of the period.
     - The grade is its own flow configuration: own build folder, period
       and bound as variables whose defaults are the release's, own Vt
       list. Nothing that the base and ECO read changes.
     - The release sign-off of release 1.1 from a fresh clone (runs V2,
       VE2 and VK2 of ``make signoff RELEASE=1``), in which dme-base and
       dme-eco pass the record check against the release's figures.
   * - R24
     - high
     - A core sized at 53% from the grade's netlist grows by about 650 to
       1,600 um2, since the updated kit's two-cell replacements of 5,949
       AO32x1 add about 350 to 860 um2. The die-area goal, with 9.7 um2
       to spare, then fails and every pin moves.
     - Die and core taken from the release base database; the starting
       utilization is what the grade's netlist gives there (54 to 56%
       expected), with pin compatibility as the reason.
     - Sign-off's frozen check of the grade against the release base
       (outline, ports, pins, pin order, M9) in run KF1, and
       ``make GRADE=dme_950 grade-lef-compare`` (the grade's LEF
       abstract against the release's). The utilization measured 53.58%
       at the floorplan (run K1).
   * - R25
     - medium
     - At 144 Hz and 950.4 MHz a frame has 379,200 spare cycles, against
       1,204,200 at 120 Hz. A DMA idle for 0.5 M cycles a frame keeps the
       released fill pace rule but makes each frame 7.07 ms long, against
       6.944 ms.
     - The interface restates the neighbours' allowances for 144 Hz, and
       the specification gives a full-frame cycle count.
     - ``make frame-cycles``: a 3840 x 2160 frame of the RTL with
       neighbours that never stall, within 6,600,000 cycles.
   * - R26
     - medium
     - Release 1.0 left the chip 0.91% of the 3% IR budget. With about 6%
       more current a chip grid built to that share drops about 0.96%,
       and a block drop of about 2.2% takes the sum to 3.2%. The SRAM
       estimates were not scaled with the clock either.
     - The grade's limits scale the SRAM estimates with the clock (3.2
       and 2.14 mW); the block's own drop held at about 2.0% or less by
       a stronger grid below M9, or the chip's new share published.
     - Sign-off's IR check of the grade in run KF1, and the IR table of
       the integration notes with the chip's share at the grade's
       current. The release's grid was kept, since the grade's own drop
       came out below 2.0% with it.
   * - R27
     - high
     - Frame n ends while the renderer holds ``dp_ready`` low, so up to
       six beats (24 depths) of frame n wait in the queue, skid and
       output registers when the transfer sets frame n+1's
       ``depth_invert``. An inversion at or after the queue sends them
       with the wrong frame's setting, and at the port it needs 32 gates
       on the ``dp_ready`` enable path.
     - Each depth is inverted by its own frame's setting: 8 gates on the
       depth byte that goes to the packing, after the record's copy
       splits off and ahead of the packing register and the queue.
     - Revision 1's ``+test=scene_cut +cases=scene_cut,invert_frame_end``
       (``design_rev1.json``) on the revision 1 RTL and, in sign-off's
       bench on netlists, on the patched netlist (run QF1). A copy of the
       RTL that inverts at ``dp_data`` fails it.
   * - R28
     - high
     - ``rev1`` as a variant of ``dme.toml`` would inherit the released
       design, bench and synthesized netlist, which an included file
       cannot override, so its bench, coverage, mutants and equivalence
       would judge the released design. A crossing entry for the new
       register in the shared list would match nothing in the released
       databases and fail them.
     - ``rev1`` has its own configuration, ``signoff/dme_rev1.toml``
       (name ``dme-rev1``), naming the build/rev1 copies, the
       resynthesized netlist, the updated kit's corners, its frozen table
       and its own crossing entry. ``spare`` stays a variant.
     - ``signoff validate`` of the file; ``--only
       lock,design,bench,coverage,mutants`` on the revision 1 copies
       (run QC1); equiv and rtl of run QF1 against
       ``build/rev1/1_synth.v`` and the revision 1 RTL.
   * - R29
     - high
     - Requirement 6 asks for full scan, and the chain check fails on a
       flip-flop on no chain. Spares outside the chains would leave the
       three new registers unscanned and put X on the depth inversion in
       capture.
     - Spare flip-flops are SDFHx1 on a leaf of a named clock from the
       start and stitched into their own clock's chains in ``spare``,
       with the ``clk`` chains within one flip-flop of each other.
       Revision 1 rewires D only and keeps every scan connection.
     - ``make spare-checks`` and ``make rev1-checks``: the chain check
       and the scan shift simulation of every chain (runs N1 and Q1).
   * - R30
     - high
     - The router moves neighbouring wires and clock trunks whatever the
       wire status or dont_touch say. A moved ``clk`` trunk beside the
       pan unit, where the ECO's worst hold path lies, could fail hold,
       and the small hold buffers are banned. Base-layer and cell-count
       checks would not see moved wires.
     - Every net outside the change is held as special wiring while the
       changed nets are routed alone, and their wiring is spliced back.
       Goal nets_rerouted at most the patch's net count; ``clk`` latency
       and skew equal to ``spare``'s.
     - Sign-off of ``rev1`` (run QF1): nets_rerouted against the patch's
       net list, no cell added, removed, moved or resized, ``clk``
       figures against run NF1, hold not negative at FF.
   * - R31
     - medium
     - The cluster named a 2-input mux, which ASAP7 lacks, and a
       dont_touch spare flip-flop stops the tree builder and the
       connection of its pins.
     - Clusters by cell name in the updated kit, without a mux;
       dont_touch set after the clock pins are joined and cleared on
       each spare that revision 1 uses.
     - The spare stage's count by cell and its dont_touch count (run
       N1); the cell check of the spare DEF (no banned cell) and the
       chain check (no flip-flop without scan); the revision 1 patch
       report, which lists every spare it connected (run Q1).
   * - R32
     - high
     - The plan scaled the IR drop by the die's area (1.3 times, about
       2.7%). The SRAMs' power keeps its area, but the standard cells'
       24 mW moves from about 23,000 to about 14,000 um2, 1.65 times the
       current density, so with the release's strap pitches the drop
       lands between 2.7% and 3.5% a rail, and the chip keeps far less
       than its 0.91%.
     - The grid below M9 is sized from a static drop run on the first
       floorplan with the synthesized netlist's power, for at most 2.09%
       a rail, and the tracks it takes are counted in the congestion
       map. The 3% limit stays.
     - The drop runs on the first placements (``make compact-ir-trial``,
       runs C1 and C5 of the compact's record: 2.62% a rail scaled with
       the release's grid on the final floorplan, 1.37% with M7 and M8 at
       half the pitch); the
       M7 track count of the global route; sign-off's ir check of
       ``dme_compact`` (run CF2: 1.06% on VDD, 1.27% on VSS).
   * - R33
     - medium
     - The limit is 3% a rail, so a compact at 2.8% passes sign-off while
       it leaves the chip 0.2%, and the levels' drops add.
     - The block aims at 2.09% a rail, and a higher figure is published
       as the new chip's share rather than hidden behind the limit.
     - ``make signoff-compact`` runs ``compact-ir-share``, which holds each
       rail's drop in the sign-off report to 2.09% and writes the chip's
       share, and fails on a copy of the report with VSS at 2.5% (run
       CF2); the integration notes, section Compact derivative.
   * - R34
     - medium
     - With halos the cache is 93 to 95 um wide, so the east strip is
       about 54 to 56 um, not 59, and holds the SAD array, depth stage
       and current-window buffers at 60 to 65% at the floorplan. The west
       pair's realigned rows still run about 70 um to the strip, so that
       stage gets no shorter while its load gets denser.
     - Strip recomputed. The current-window buffers and the record logic
       leave the strip above about 65%. The trial reports the crossing's
       slack and detour and the eleven loop stages at placement.
     - ``make compact-place`` (``compact-trial``): the loop table, the path
       classes, the strip's density and the crossing at placement; the
       congestion map of the placement's global route; zero overflow
       before detailed routing (runs C7 and CF2).
   * - R35
     - low
     - The plan's port table gave 679 pins while its text said 699. It
       lacked the 4-bit ``*_frame`` field of every stream, so a pin-side
       check written from the table would not match the netlist.
     - Port table corrected with ``wf_frame``, ``cw_frame``, ``pr_frame``,
       ``nr_frame`` and ``dp_frame``.
     - Sign-off's frozen ports and pin order against the ``rev1``
       database (run CF1 failed on 60 stacked pins, run CF2 passed); the
       floorplan check's pin sides; the pin table in the integration
       notes.
   * - R36
     - low
     - The plan's schedule section counted seven register stages and one
       cycle in the left-predictor loop, while the grade's loop table
       counts eleven, so a trial checked against the schedule section
       would not match the RTL.
     - The schedule section now says that the frozen RTL has eleven
       stages with one spare cycle, as the specification's schedule
       lists them. The compact reports against that list.
     - The compact's loop table of eleven stages at placement and after
       routing (``make compact-place``, ``compact-checks``; run CF2).
