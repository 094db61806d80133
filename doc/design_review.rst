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

Each row names the testbench run (``+test=NAME``) or the flow run that
covers it. The runs are listed in ``design.json``; the flow reports are
under ``runs/``.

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
     - ``pan_limit``: pans of +48 and +52 pixels; every vector within
       +-48 and the measured pan saturated at 48, as in the model.
   * - R4
     - high
     - Keeping the reference window inside the frame forbids the zero
       vector at every border block, so a still picture gets false depth
       at 2,996 blocks; columns left of 0 read stale ring columns.
     - Vertical clamp to +-12 only, with band lines padded by the DMA;
       the realignment replicates columns 0 and 4W-1; strips clipped to
       the frame.
     - ``still_full``: a still picture at the full width of 960 blocks;
       every vector zero and every depth equal to the model's.
   * - R5
     - high
     - The above-right of the last column reads an above-row word that
       was never written, and the X spreads into addresses and valids.
     - Neighbours outside the grid are replaced by the zero vector;
       minimum width 8 blocks; throughput measured at 48 blocks or more.
     - ``narrow`` (8-block and one-row frames); the testbench's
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
