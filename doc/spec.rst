dme specification
=================

``dme`` is the motion-parallax depth estimator of a 4K 120 Hz 2D-to-3D
converter. For every frame it runs a recursive 3D block search of the
current luma frame against the previous one, one 4x4 block every 12
cycles of an 891 MHz clock, and turns each block's winning vector into an
8-bit depth: blocks that move unlike the camera pan are near, blocks that
move with it are far. It is one flat level in ASAP7 with eleven SRAMs and
about 50,000 standard-cell instances. The ports, stream formats and
registers are given in the dme interface document; this document gives
the function and the implementation.

Frame and block grid
--------------------

A 4K frame is 3840 x 2160 luma pixels, so it holds 960 x 540 = 518,400
blocks of 4 x 4 pixels. At 120 Hz that is 62.2 M blocks/s. One block per
12 cycles at 891 MHz is 74.25 M blocks/s, so a frame takes 6.22 M of the
7.43 M cycles of a frame period, a margin of 16%. The clock is three
quarters of the 1,188 MHz pixel clock and comes from the video PLL.

The block grid is the 4x4 motion-estimation block of the reference frame
rate converter register map (its ME block size field at 2, that is 2^2
pixels). The previous frame is the "pre" field buffer of that map and
the current frame its "cur" field buffer. Letterbox bars come from that
map's black-bar detection, which software turns into the active window
``ACTIVE_X`` and ``ACTIVE_Y`` in block units.

Frame width W (a multiple of 4, 8 to 960 blocks) and height H (1 to 540
blocks) are registers, so the testbench runs small frames through the
same hardware.

Search
------

Each block is matched through an 8 x 8 window that overlaps its
neighbours by 2 pixels on each side: the window of block (r, c) covers
x = 4c-2..4c+5 and y = 4r-2..4r+5. Vectors are whole pixels, vx in
-48..+48 and vy in -12..+12.

Pixels outside the frame take the value of the nearest frame pixel, in
both the current and the previous frame. For a vector (vx, vy) the sum of
absolute differences is

.. math::

   SAD(v) = \sum_{j=0}^{7} \sum_{i=0}^{7}
     |cur(4c-2+i, 4r-2+j) - pre(4c-2+i+vx, 4r-2+j+vy)|

with both coordinates clamped into the frame. The reach of the offsets is
R = (N_OFFSETS - 1) / 2, which is 4 at the planned N_OFFSETS of 9, and
X = 48 - R is the predictor's horizontal bound.

Four predictors are formed for each block, in this order:

===== ============== ======== ===============================================
order predictor      class    vector before clamping
===== ============== ======== ===============================================
0     above-right    update   the current frame's vector of block (r-1, c+1),
                              with vy + u(r, c); zero before the update
                              where r = 0 or c = W-1
1     below          temporal the previous frame's vector of block (r+1, c);
                              zero where r = H-1 or the frame uses no prior
                              records
2     pan            pan      the frame's pan (px, py)
3     left           spatial  the current frame's vector of block (r, c-1);
                              zero where c = 0
===== ============== ======== ===============================================

The vertical update u(r, c) is the entry (c + r + n) mod 8 of the
sequence 0, +1, 0, -1, 0, +2, 0, -2, where n is the number of frames
that the core has completed since its reset. The update is needed
because only horizontal offsets are searched, so without it no vertical
component could ever appear. Every other block tests the above-right
vector as it is, and the sequence moves by one block from row to row and
from frame to frame, so every column tests it unchanged in every other
row. This matters at the leading edge of a moving object, where the
left, below and pan predictors still hold the background's vector and
only the above-right neighbour holds the object's. An update that is
never zero would test that vector only one or two lines off. A neighbour outside the grid is
replaced by the zero vector, so no memory word that was never written is
read. Each predictor's vx is then clamped to -X..+X and its vy (after the
update) to -12..+12, so every tested vector stays within +-48.

Each predictor p with clamped vector (px, py) is tested at the N_OFFSETS
vectors (px + k, py), k = -R..+R. The candidate's cost is

.. math::

   cost(p, k) = SAD(px + k, py) + penalty(p) + step \cdot |k|

where penalty(p) is the ``PENALTY`` field of the predictor's class and
step is ``STEP``. The costs fit in 15 bits. The winner is the candidate
of least cost. Ties go to the candidate that comes first in the order of
the table above and, within a predictor, to the smaller k (k = -R first).

The winner's vector is the block's vector, except that a block outside
the active window gets the vector (0, 0). The block's vector (after this)
is what the next block takes as its left predictor, what row r+1 takes
as its above-right predictor and what the record carries. A block outside
the active window is still searched, so timing does not depend on the
picture.

Depth
-----

The frame's pan (px, py) is ``PAN_SET`` if ``CTRL.pan_force`` is set,
and otherwise the measured pan of the previous frame (see `Pan`_). For a
block inside the active window with vector (vx, vy):

.. math::

   d_{new} = \min(255, (gain \cdot (|vx - px| + |vy - py|)) \gg shift)

   d = (\alpha \cdot d_{prev} + (256 - \alpha) \cdot d_{new} + 128) \gg 8

d_prev is the depth field of the previous frame's record of the same
block. alpha is ``DEPTH.alpha`` in a frame that uses prior records and 0
otherwise, which makes d = d_new. A block outside the active window gets
``DEPTH.background`` as its depth, with no blend.

The record's cost field is the winning cost divided by 4 (shifted right
by 2) and saturated at 4095.

Pan
---

Two histograms count the vectors of the blocks inside the active window:
97 bins of vx (-48..+48) and 25 bins of vy (-12..+12). At the end of the
frame the mode of each histogram is the measured pan that the next frame
uses. A tie between bins goes to the smaller magnitude, and between v and
-v to the negative one. So a frame with no active block measures (0, 0).
The histograms restart at every frame start. After a core reset the
measured pan is (0, 0).

The pan unit keeps the mode as a running maximum: when a bin is
incremented its new count is compared with the leading bin's, so the mode
is ready as soon as the frame's last vector has been counted, and no
frame-end scan of the bins is needed.

Window cache
------------

The cache holds the part of the previous frame that the search of one
block row can reach: lines 4r-14 to 4r+17 (32 lines) for block row r,
since a window spans 4r-2..4r+5 and vy reaches +-12. It is a ring of 32
lines (the line number mod 32) by 1,024 pixels (x mod 1,024) in eight
256 x 128 SRAMs. A 128-bit word holds 16 pixels of one line (a word
column is x / 16). Bank (l, c), l = 0..3 and c = 0..1, holds the lines
with line mod 4 = l and the word columns with column mod 2 = c, at the
address {(line / 4) mod 8, (column / 2) mod 32}. Negative line numbers
(the band of the first rows) are taken in two's complement, so line -1
is ring line 31.

A row group is four consecutive lines and two adjacent word columns, so
it touches every bank once. A fill beat is 32 aligned pixels of one line,
two word columns at the same address, so it touches the two banks of one
line. The fill arrives strip by strip: a strip is 32 pixels wide and the
band's 32 lines tall, and lands at ring position s mod 32 for strip s. A
line holds S = ceil(4W / 32) strips.

A strip table records, for each of the 32 ring positions, the block row
and strip that it holds, and whether all 32 lines have arrived. The search
of block (r, c) needs the strips from (4c - 50) / 32 to (4c + 53) / 32
(at R = 4; in general 4c - 2 - 48 and 4c + 5 + 48), clipped to 0..S-1. It
starts only when every one of them holds row r and is complete. A fill
beat that starts a strip (line index 0) may overwrite its position only
when the position is empty or holds a strip that the search no longer
needs: a strip of an earlier row, or a strip of the row being searched
that lies left of the first strip needed by the block being searched
(between blocks, by the next block). The
table checks positions, not a lead count, because a row of 120 strips
does not fill the ring a whole number of times: strip s of row r+1 lands
on the position of strip 96+s of row r, so the safe lead is about 26
strips inside a row but only about 19 across a row end. When S is
32k + 1 to 32k + 5 for some k >= 1, strips 0 and 1 of row r+1 land on
the positions of strips 32k and 32k + 1 of row r, which the row's last
blocks still need. The fill of row r+1 then starts only near the end of
row r, and its first block waits for those 64 beats. The dme interface
document (section Pacing) gives the cycles that this costs.

Reading a predictor's reference rows: the 16 pixels x = xs..xs+15 with
xs = 4c - 2 + px - R are needed on four lines per cycle. The read window
starts at xr = clamp(xs, 0, 4W - 16), which always holds the pixels
clamp(xs + i, 0, 4W - 1). The two word columns xr / 16 and xr / 16 + 1
are read from all eight banks (four lines by two columns, 1,024 bits),
and the realignment selects for output pixel i the pixel at
clamp(xs + i, 0, 4W - 1) - 16 (xr / 16). Lines are never clamped here,
because the fill already repeats the frame's edge lines.

Current window
--------------

``dme_cwin`` keeps two 8 x 8 window buffers. One fills from ``cw`` while
the other is searched; they swap when the filling one is complete and the
searched one has been read for the last time. The searched buffer gives
rows 0-3 and rows 4-7 in alternate cycles, matched to the reference rows
of the same cycle.

Schedule of one block
---------------------

The search runs a fixed 12-slot schedule once it starts a block. It
starts a block only when the block's current window, its strips, its
below and above-right predictors and room for its results are all
available, and then never stalls within the block.

===== ================================================ ===============
slot  window cache                                     note
===== ================================================ ===============
0-1   above-right predictor, rows 0-3 then 4-7         no dependency on the block to the left
2     fill beat
3-4   below predictor
5     fill beat
6-7   pan predictor
8     fill beat
9-10  left predictor (the previous block's winner)     read last, so the recursion has a whole block
11    fill beat
===== ================================================ ===============

The fill slots are spread to every third cycle, and every cycle in which
no block is being searched is a fill slot too. A block has four fill
slots, and when W is a multiple of 8 a block row needs four fill beats a
block, so the fill gains on the search only while the search waits. When
W is 4 mod 8 the last strip of a line is half used and a row needs
4W + 16 beats. The 16 beats beyond the row's slots are then taken only
in cycles in which no block is searched. The dme interface document
(section Fill pace) states what this asks of the DMA.

The search names the block to ``dme_rec`` ahead of time and pulses
``blk_start`` when it starts it. Slot 0 is the third cycle after
``blk_start``: the first cycle registers the above-right window address
in ``dme_cand`` and the second the bank addresses in ``dme_wcache``,
which are shared with the fill write.

The left predictor of block n+1 is the winner of block n. It is read at
slot 9 of block n+1, 12 cycles after block n's own left read, so every
register stage from that read back to the next left address must fit in
12 cycles. Counting from the left window address of block n:

===== ========================================================================
cycle work
===== ========================================================================
0     left window address: clamp, xs, xr, first ring line (``dme_cand``)
1     bank addresses (``dme_wcache``)
2     SRAM read of rows 0-3
3     realignment into a register (reference rows and current rows)
4     absolute differences and one adder level (rows 4-7 are read)
5     rest of the adder trees, with each offset's penalty and step as one
      more operand
6     the same for rows 4-7
7     accumulation over the two row groups
8     minimum over the offsets, groups of three
9     minimum over the groups
10    minimum with the best earlier predictor: the block's winner
11    spare
===== ========================================================================

That is eleven register stages in the 12-cycle loop, with one cycle to
spare. The address is split over two stages because the clamp, the
window arithmetic and the bank address together take about 800 ps, and
the absolute differences keep one adder level only, because two levels
took about 1,065 ps at SS in the first synthesis. Rows are never
interleaved to hide the loop, because the cache holds a single band.

The realigned reference rows come out in line-bank order (bank l gives
line first + ((l - first) mod 4)). Rather than permute 512 reference
bits, ``dme_cwin`` gives the current rows in the same order, which leaves
the SAD unchanged. The realignment treats the two word columns as a
circle of 32 pixels indexed by x mod 32 and rotates it by
clamp(xs, -16, 4W) mod 32 in five levels. Left of the frame the upper
half is replaced by pixel 0, and right of it the half after the last
word column by pixel 4W-1, which gives exactly the clamped pixels and
never uses a pixel at x >= 4W.

Timing budget per stage
~~~~~~~~~~~~~~~~~~~~~~~

At SS (0.63 V, 100 C) the 1,122 ps period loses 34 ps to clock
uncertainty, about 100 ps to the scan flip-flop's clock-to-output and
setup (SDFHx1: 76 ps and 25 ps) and 5% to on-chip variation (56 ps),
which leaves about 940 ps of logic and wire in each stage. An SRAM read
takes 218 ps, or 240 ps with the 10% derate on its typical-only view. A
penalty add followed by a nine-way minimum of 15-bit costs would take
about 1,350 ps at SS, which is why the penalty enters the adder tree as
an operand and the minimum is split into two stages.

Record rows
-----------

Two 256 x 128 SRAMs hold the previous frame's records: ``u_prior_0``
holds the even block rows and ``u_prior_1`` the odd ones, four records a
word (block 4w+k in bits 32k+31..32k of word w), 240 words a row. While
row r is searched they hold rows r and r+1: row r gives each block's
previous depth and row r+1 its below predictor. Records of row r+2
arrive on ``pr`` and overwrite row r word by word, each word only after
its old contents have been read. In a frame that uses prior records, a
block waits until the word of row r+1 that holds its below predictor has
been written (row r for the last row), so the first block of a frame
waits for the whole of row 0 and the first word of row 1 (row 0 alone
for a one-row frame).

A 256 x 64 SRAM, ``u_above``, holds the current frame's vectors of the
row above, four vectors of 16 bits a word (bits 11..0 of each are vx and
vy as in the record). It is read for block c+1 of row r-1 before block c
of row r starts, and written with block c of row r once four vectors are
collected. Word w of row r-1 is last read by block 4w+2 of row r, and
word w of row r is written after block 4w+3, so a read never meets a
newer word.

Outputs
-------

Each block's record (depth, cost, vector) goes to the ``nr`` packing
register, two to a beat, and each depth to the ``dp`` packing register,
four to a beat. Each output has a queue and an output register with a
skid register, so that ready acts only on load enables. The search
starts a block only when the queues have room for every block started
and not yet delivered, so a stopped sink stops the search without losing
a result.

Stream alignment
----------------

Each input unit hunts for its stream's ``sof`` beat at ``frame_go`` and
keeps that beat at the head of its skid buffer, with ready low, until
``dme_ctrl`` has compared the frame numbers of all streams that the
frame uses. ``dme_ctrl`` then either pulses ``frame_aligned``, and every
stream goes on from its held beat, or pulses ``*_skip`` for the streams
that discard their frame (see the dme interface document, section Start of a
frame). A skipped stream empties its skid buffer and hunts again without
flagging missing ``sof`` beats. The search itself needs no change,
because it waits for fill strips, current windows and prior records
anyway.

In a frame that does not use prior records ``dme_rec`` drains ``pr``
from ``frame_aligned`` on: it drops beats up to a ``sof`` beat, drops
each ``pr`` frame whose number is not ahead of ``frame_number`` and keeps
a ``sof`` beat that is ahead in its skid buffer for the next frame. The
output queues carry the frame number with each beat, since the outputs
of one frame may still be leaving while the next frame runs.

Units
-----

========= =================== ==========================================================
unit      module              job
========= =================== ==========================================================
window    ``dme_wcache``      fill path, strip table, bank addresses, realignment of
cache                         1,024 bits a cycle into four rows of 16 pixels
current   ``dme_cwin``        two window buffers, ``cw`` input, four rows a cycle
window
candidate ``dme_cand``        predictor vectors, clamps, vertical update, window
generator                     addresses
SAD array ``dme_sad``         N_OFFSETS x 32 absolute differences a cycle, adder trees
                              with penalties, two-stage minimum, running minimum
record    ``dme_rec``         ``pr`` input, prior-row SRAMs, above-row SRAM,
rows                          ``nr`` output, predictor fetch for the next block
pan       ``dme_pan``         97 + 25 histogram bins, running mode, frame pan
depth     ``dme_depth``       depth arithmetic, ``dp`` output
registers ``dme_regs``        APB slave, register file, register transfer, status
control   ``dme_ctrl``        frame state, block and row counters, 12-slot schedule,
                              block start conditions
========= =================== ==========================================================

Wrappers: ``dme_sram_256x128`` and ``dme_sram_256x64`` (a kit SRAM whose
chip enable is held low while ``scan_en`` is high), ``dme_clock_gate``
(an ICG cell whose functional enable is ORed with its domain's
synchronized reset and whose test enable is ``scan_en``), ``dme_sync``
(a two-flop synchronizer) and ``dme_reset_sync`` (a two-flop reset
synchronizer whose output ``test_mode`` replaces by the raw reset).

Unit connections
~~~~~~~~~~~~~~~~

The search (``dme_ctrl``, ``dme_wcache``, ``dme_cwin``, ``dme_cand``,
``dme_sad``) meets the rest at these signals, all on ``clk``:

======================== ========= =========================================================
signal                   from      meaning
======================== ========= =========================================================
``rst``                  top       synchronized core reset, active high, synchronous use
``cfg_*``                regs      the frame's values (see ``dme_regs``), stable during a
                                   frame
``frame_req``            ctrl      level: the core is between frames and asks for a transfer
``frame_go``             regs      pulse: a transfer ended with ``enable`` set; the frame
                                   starts, with ``cfg_*`` and ``prior_use`` valid
``prior_use``            regs      the frame uses prior records
``pan_x``, ``pan_y``     pan       the frame's pan, valid from ``frame_go`` on
``next_valid``           ctrl      ``next_row``, ``next_col`` name the next block to search
``next_row``,            ctrl      10 bits each
``next_col``
``pred_ready``           rec       registered: the above-right and below vectors of the next
                                   block are in ``pred_*`` and the output queues have room
``pred_above_x/y``,      rec       raw neighbour vectors (7 and 5 bits), already zero where
``pred_below_x/y``                 the neighbour is outside the grid or prior records are
                                   not used; no clamp and no update applied
``blk_start``            ctrl      pulse: the search starts the block named by ``next_*``
                                   (its slot 0 is three cycles later); it takes ``pred_*``
                                   at this edge, and ``pred_ready`` falls in the next cycle
``win_valid``            sad       pulse: a block's result
``win_x``, ``win_y``     sad       the block's vector, already zero outside the active window
``win_cost``             sad       15-bit winning cost
``win_row``, ``win_col`` sad       the block
``win_active``           sad       the block is inside the active window
``win_last``             sad       the frame's last block
``wf_held``,              wcache,   level: the stream holds its ``sof`` beat, whose frame
``cw_held``, ``pr_held`` cwin, rec number is in ``*_number`` (4 bits)
``wf_skip``,              ctrl      pulse: the stream discards its held frame
``cw_skip``, ``pr_skip``
``frame_aligned``        ctrl      pulse: every stream that the frame uses holds a ``sof``
                                   beat of one number, and the streams go on
``frame_number``         ctrl      the frame's number, valid from ``frame_aligned`` on
``update_phase``         regs      frames completed since the core's reset, mod 8
``err_*``                streams   one-cycle pulses for the ``ERROR`` bits
======================== ========= =========================================================

Clocks and resets
-----------------

``clk`` (port ``clk``, 1.1223 ns) and ``pclk`` (port ``apb_pclk``, 10 ns)
are unrelated. Every crossing goes through a wrapper: two-flop
synchronizers for single bits (the request, the answer and the core's
reset state), and data that the handshake holds stable (the register
values and the status), which is taken only while the synchronized
request or answer says that it is stable. Each crossing path is bounded
by set_max_delay of one ``clk`` period. The status registers have no
reset: the core loads them as it raises its request, and they keep that
value through a core reset until the next request (section `Status
hold`_).

Functional flip-flops use synchronous resets from the synchronized reset
of their own domain, because no ASAP7 scan flip-flop has an asynchronous
reset. A reset of one domain leaves the other domain's state intact. In
shift mode ``test_mode`` routes ``rst_n`` and ``apb_presetn`` past their
synchronizers so that the reset is controllable.

Clock gates are ICG cells behind ``dme_clock_gate``. The wrapper ORs its
domain's synchronized reset into the functional enable, so every gated
register is clocked throughout reset and takes its reset value. They gate
the current-window buffers, the pan histogram bins, the record packing
registers, the register file and its committed set.

Every SRAM input needs 50 ps of hold at every corner (55 ps with the 10%
derate on its typical-only view, which the constraints put on the SRAMs'
setup and hold times as well as on their delays), about 1,450 inputs in
all. We meet this
with clock arrival rather than delay cells: each macro's clock pin hangs
on the register tree at least 50 ps ahead of the flip-flops' mean at FF
(about 85 ps at SS, since the advance is made of buffer delay). The
direct register-to-SRAM input paths keep about 850 ps of setup slack at
SS, and the read paths gain the advance. Hold buffers on SRAM-input nets
are counted on their own after every clock-tree run; more than 150 calls
for negative-edge launch registers on the SRAM inputs instead. While
``scan_en`` is high every ``ce_in`` is held low, so shifting writes no
SRAM.

Test
----

Scan is full: every flip-flop is a scan flip-flop (SDFH). Sixteen
balanced chains never mix clock domains, keep a synchronizer's stages in
order, never end on a first stage, and are stitched by placement after
the first global placement.

Floorplan
---------

The die is a rectangle 1.4 times as tall as it is wide, so that its long
edges face west and east. The core is sized for 53% utilization at the
floorplan, counting standard cells of the scan netlist, taps and macros
over the core area. With about 6,700 um2 of cells and 14,750 um2 of
macros (ten 16.72 x 84 um and one 16.72 x 42 um) that is about
40,500 um2, roughly 170 um wide and 238 um tall; the first synthesis
fixes the figure. All macro pins lie on one long side on M4, so a macro
keeps its own orientation or its mirror image (R0, MY).

::

                 north: pr_*, nr_*
     +------------------------+-----------------+
     | candidates, control,   | p0 | p1 |  ab  |   record SRAMs
     | record logic           |    |    |      |
     +----+--+----+----+--+---+-----------------+
     | l0 |ch| l1 | l2 |ch| l3|                 |
     | c0 |  | c0 | c0 |  | c0|   SAD array     |  east: dp_*
     |----|  |----|----|  |---|                 |
     | l0 |  | l1 | l2 |  | l3|   depth stage   |
     | c1 |  | c1 | c1 |  | c1|   at the east   |
     +----+--+----+----+--+---+   edge          |
     | APB registers, crossings, pan, test      |
     +------------------------------------------+
         south: apb_*, scan_*, test_mode, clk, rst_n
     west: wf_*, cw_*

The eight cache banks form four columns, one for each line bank, with its
two column banks stacked (168 um). The columns face each other in pairs
(l0 pins east, l1 pins west, and likewise l2 and l3), so each pair shares
one channel of about 12 um where the fill write registers and the
realignment sit. The SAD array lies east of the banks, so the realigned
rows of the west pair cross the east pair on M5 to M7 for at most about
70 um, and fill data crosses at most one pair from the west edge. The
three record SRAMs stand in the north-east corner next to the record
ports: ``u_prior_0`` mirrored with its pins east and ``u_prior_1`` with
its pins west share a 12 um channel, and ``u_above`` stands at the east
end, mirrored, with its pins in the remaining strip. A macro's pins never
face another macro's back across less than a channel.

Signals route on M1 to M7. M8 and M9 carry only power, and the block's
supply pins are M9 straps across the whole block, fed from the chip grid
above. The grid has M1 and M2 rails, vertical M5 straps (the only layer
that reaches the macros' horizontal M4 supply stripes), horizontal M6
straps, light vertical M7 straps that join M6 to M8, and M8 and M9
straps. Every pair of adjacent grid layers overlaps on the same net, so
no level of the grid hangs unconnected. The static IR drop must stay
within 3% per rail, with the SRAMs counted at 3 mW (256 x 128) and 2 mW
(256 x 64).

Kit update
----------

After base sign-off a script applies the kit update to a run-time copy of
the kit under build/. It marks the banned cells dont_use in every Liberty
file and scales the M1 to M7 capacitance per unit length by 1.10 in the
extraction rules and the flow's wire values. Banned are all cells with a
drive below 1 (xp2, xp25, xp33, xp5, xp67, xp75) and all AND-OR and
OR-AND cells with five or more inputs, in every Vt. The base flow already
keeps every fractional-drive cell out, so the cells to replace are the
AND-OR and OR-AND cells of five or more inputs, about a fifth of the
base's cells (mostly AO32x1). The base flow's placement report counts them
from the first run on.

The ECO starts from the signed-off base database and never moves or
removes a cell of the base. Each banned cell is rebuilt from allowed cells
of the same function: the groups of the old cell that the new output cell
cannot take are folded first by an AND (for AO and AOI) or an OR (for OA
and OAI), so that AO32 becomes AO21 fed by AND3, and AO221 an OR3 fed by
two AND2. The output cell keeps the old cell's name, place and
orientation and is never wider than it, and the new first-level cells go
into the gaps next to it with every other cell locked. Then the ECO
repairs setup, hold and the electrical limits on the new capacitance,
sizing and buffering only its own cells, routes the nets whose pins
changed, repairs hold once more on the extracted wires and fills the
rows. Ports, pins, outline, clock tree, placement of the base and the
grid on M8 and M9 stay as signed off, which the ECO's sign-off checks
against the base.

RTL freeze
----------

The RTL was first frozen at commit 1507dd4. A second reading of the plan
(R16 to R21 in the design review) then changed the streams, the register
transfer and the vertical update, and the RTL is frozen again at commit
c9513ee. Any later RTL change needs a reason from a report, a review or a
failing test.

The frozen RTL fixes the floorplan: a die of 177.336 x 248.400 um (1.4007
times as tall as wide) and a core of 173.016 x 244.080 um, 52.96%
utilized at the floorplan by the scan netlist's cells, the taps and the
macros. The sign-off configuration holds the die to that outline.

Speed grade dme_950
-------------------

``dme_950`` is the released block clocked at 950.4 MHz for a 4K 144 Hz
converter. It is a drop-in replacement for release 1.0, with the same
RTL (frozen at c9513ee, N_OFFSETS 9) and the status hold (section
`Status hold`_), the same abstract, ports, streams and registers, and
the same testbench. It is implemented from the RTL on
the updated kit and signed off with the configuration
``signoff/dme_950.toml`` against the grade's locked limits.

Clocks and block rate
~~~~~~~~~~~~~~~~~~~~~

A 4K frame at 144 Hz needs 518,400 x 144 = 74.65 M blocks/s. At 12
cycles a block that takes a clock of 895.8 MHz, and the released 891 MHz
(74.25 M blocks/s) falls 0.5% short. The grade runs ``clk`` at
950.4 MHz, two thirds of the 1,425.6 MHz 4K144 pixel rate that the video
PLL already makes. The period is 1.0521 ns and the block rate is
950.4 / 12 = 79.2 M blocks/s, 6% above what 144 Hz needs.

``pclk`` stays at 100 MHz, and scan shift still runs both clocks at
100 MHz. The crossings between ``clk`` and ``pclk`` keep their bound of
one ``clk`` period, which is now 1.0521 ns. Uncertainty (34 ps setup,
8 ps hold), corners and OCV are the release's.

Timing budget of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~

We derive the stage budget as in the section Timing budget per stage. At
SS the 1,052 ps period loses 34 ps to uncertainty and 101 ps to the scan
flip-flop's clock-to-output and setup, which leaves 917 ps. After 5% of
on-chip variation about 870 ps of logic and wire remain in each stage,
against about 940 ps at 891 MHz. An SRAM read still takes 218 ps, or
240 ps derated.

The port budgets keep their absolute values (west 450 ps, north 560 ps,
``dp`` 730 ps with ``dp_ready`` too, APB 5 ns), because the neighbours'
wires and the renderer's ready logic do not get faster with our clock.
The block's share of the cycle therefore loses the whole 70 ps. It
keeps 602 ps after a west input, 492 ps after a north input and 322 ps
after ``dp_ready`` (0.31 of the cycle), each less the hold buffers at the
port and the clock's offset from the mean.

Every path class loses about 70 ps of slack against the release. These
classes go negative first:

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - path class
     - slack in release 1.0
     - less 70 ps
   * - realignment into ``u_wcache.pre_rows``
     - -31.7 ps at 891 MHz on the updated kit, before the ECO's repair
       (run E1)
     - about -100 ps
   * - SAD adder tree into ``u_sad.group_sum``
     - +18.5 ps at placement on the installed kit (run P1)
     - about -50 ps
   * - west inputs into the skid entries
     - +34.2 ps (run V1)
     - about -36 ps
   * - north inputs
     - +39.9 ps (run VE1)
     - about -30 ps
   * - ``dp_ready`` into the load enables of the ``dp`` output registers
     - +55.3 ps (run VE1)
     - about -15 ps

We close them by implementation first: SLVT on the loop stages, the port
paths and the adder tree, sizing, the input skid registers placed at
their pins, and the buffer trees of the ready and valid enables built
for delay. The SRAM clock advance stays at least 50 ps at FF. The RTL is
changed only for a path class that a placed timing report of the grade
shows no implementation fix can meet. Such a change goes behind a
parameter of the top whose default elaborates to exactly the released
netlist, which equivalence must prove.

The left-predictor loop at 950.4 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 12-cycle recursion of the section Schedule of one block holds
eleven register stages and one spare cycle. The realignment (stage 3)
and the adder tree (stages 5 and 6) are among them, so two of the
classes above lie inside the loop. The table follows the winner of block
n from its return as the left predictor of block n+1, register group by
register group, and numbers the stages by the cycles of that schedule.

.. list-table::
   :header-rows: 1
   :widths: 7 29 33 31

   * - stage
     - from
     - to
     - work
   * - 0
     - ``u_sad.win_x``, ``u_sad.win_y``
     - ``u_cand.addr_column``, ``addr_shift``, ``addr_left``,
       ``addr_right``, ``addr_line``, ``addr_vx``, ``addr_vy``
     - clamp of the left vector, window start xs and read start xr,
       edge tests, first ring line
   * - 1
     - ``u_cand.addr_*``
     - ``u_wcache.bank_address``, ``u_wcache.shift_address``,
       ``u_wcache.edge_address``, ``u_cwin.tag_phase_address``
     - bank address of each line bank, shared with the fill write
   * - 2
     - ``u_wcache.bank_address``, ``u_wcache.shift_address``,
       ``u_wcache.edge_address``, ``u_cwin.tag_phase_address``
     - the eight banks ``u_wcache.u_bank_l{0..3}_c{0,1}.u_ram``,
       ``u_wcache.g_line[l].shift_read``, ``g_line[l].edge_read``,
       ``u_cwin.tag_phase_read``
     - SRAM read of rows 0-3 (the macros take the address)
   * - 3
     - the eight banks (read data), ``u_wcache.g_line[l].shift_read``,
       ``g_line[l].edge_read``, ``u_cwin.tag_phase_read``
     - ``u_wcache.pre_rows``, ``u_cwin.cur_rows``
     - SRAM access, edge replacement and the five rotate levels of the
       realignment, current rows in line-bank order
   * - 4
     - ``u_wcache.pre_rows``, ``u_cwin.cur_rows``, ``u_sad.tag_rows``
     - ``u_sad.pair_sum``, ``u_sad.penalty``
     - absolute differences and one adder level, penalty and step of
       each offset
   * - 5
     - ``u_sad.pair_sum``, ``u_sad.penalty``
     - ``u_sad.group_sum``
     - adder tree of rows 0-3 with the penalty as one more operand
   * - 6
     - ``u_sad.pair_sum``, ``u_sad.penalty`` (rows 4-7) and
       ``u_sad.group_sum`` (rows 0-3)
     - ``u_sad.group_sum`` (rows 4-7) and ``u_sad.group_hold`` (rows 0-3)
     - adder tree of rows 4-7, while the sum of rows 0-3 waits
   * - 7
     - ``u_sad.group_hold``, ``u_sad.group_sum``
     - ``u_sad.cost``
     - accumulation over the two row groups
   * - 8
     - ``u_sad.cost``
     - ``u_sad.triple_cost``, ``u_sad.triple_index``
     - minimum within groups of three offsets
   * - 9
     - ``u_sad.triple_cost``, ``u_sad.triple_index``
     - ``u_sad.offset_cost``, ``u_sad.offset_index``
     - minimum over the groups
   * - 10
     - ``u_sad.offset_cost``, ``u_sad.offset_index``,
       ``u_sad.tag_offset``, ``u_sad.best_cost``, ``best_x``, ``best_y``
     - ``u_sad.win_x``, ``u_sad.win_y``, ``u_sad.best_cost``,
       ``best_x``, ``best_y``
     - minimum with the best earlier predictor, offset index to vector,
       zero outside the active window
   * - 11
     - ``u_sad.win_x``, ``u_sad.win_y``
     - 
     - spare: the winner waits one cycle before stage 0 of block n+1

The left address of block n is registered 11 cycles after its block
start and its winner 10 cycles later, and block n+1 reads that winner
for its own left address 12 cycles after block n did. Stage 6 repeats
the register pair of stage 5 for the second row group, so its slack is
the adder tree's. The candidate's vector and class follow the costs one
stage at a time in ``u_sad.tag_address`` to ``u_sad.tag_offset``, which
hold no logic of their own. Stage 4 takes the class penalty from
``u_sad.tag_rows``.

The grade's trial and its sign-off run report all eleven stages with
their slack at SS, not only the address stages. SLVT goes to the loop
stages before the port paths. At most one RTL retiming may be made
inside the loop, and only into the spare cycle. A twelfth stage would
make the loop 13 cycles a block, which is 73.1 M blocks/s and below the
74.65 M that 144 Hz needs, so it is not allowed.

Vt, kit and flow
~~~~~~~~~~~~~~~~

LVT stays the main flavour. SLVT goes where timing needs it, up to 25% of
the instances with fill, tap and decap cells left out of the count, which
the project's own Vt check counts. The limit is there for standby
leakage. RVT is used where slack allows. Release 1.0 used no SLVT (runs
P3 and E1), so the grade reports its leakage at TT beside the release's.

The grade uses the updated kit from synthesis on, in the same run-time
copy under build/ that the ECO uses, so the banned cells are dont_use
and the M1 to M7 capacitance is 10% up in every step. It is built from
the RTL through synthesis, floorplan, placement, clock tree, routing,
hold repair, fill and GDS, not by ECO on a base. The project's cell
check must find no banned cell in it.

The grade is a separate configuration of the flow, with a build folder
and a Vt list of its own, and the period and crossing bound as variables
whose defaults are the release's values. The release's base and ECO read
exactly what they read at release 1.0, so they still rebuild with the
recorded figures, and the ECO still starts from the base database.

Outline and pins of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade takes its die and core from the release base database instead
of sizing the core from the grade's netlist: die 177.336 x 248.400 um and
core 173.016 x 244.080 um. Outline, ports, pin positions, pin layers and
order, and the M9 supply straps are those of release 1.0. Sign-off's
frozen check against the release base and a comparison of the two LEF
abstracts show it.

The starting utilization is then whatever the grade's scan netlist, taps
and macros give in that core. The plan expected 54 to 56%, against
52.96% for the release, because the ECO built each banned AND-OR cell
from two cells. Synthesized for the updated kit from the start, the
grade's cells take 7,684 um2 against the release's 7,421 um2, and fill
53.58% of the core at the floorplan (run K1). A core sized for 53% would grow by about 650 to 1,600 um2 and
every pin would move. The die would also break the die-area goal of
44,060 um2, which the release die (44,050.3 um2, run V1) meets by only
9.7 um2. Pin compatibility is the reason the grade keeps the release's
core.

Frame budget at 144 Hz
~~~~~~~~~~~~~~~~~~~~~~

A 144 Hz frame lasts 950.4 MHz / 144 = 6,600,000 cycles. The search of a
4K frame takes 12 x 518,400 = 6,220,800 of them, which leaves 379,200
cycles for everything else, against 1,204,200 at 120 Hz and 891 MHz. The
spare cycles must hold every stall of the frame together: the DMA's idle
fill cycles and pauses under the fill pace rule, back-pressure on
``dp_ready``, ``nr`` and ``pr``, the prior-row preload and the register
transfer at frame start. The dme interface document (section Pacing at
144 Hz) shares them out between the neighbours.

With neighbours that never stall, the RTL's schedule gives a 3840 x 2160
frame that uses prior records these cycles, from ``frame_go`` to the
frame's last ``dp`` beat:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - part
     - cycles
   * - prior-row preload (the 480 ``pr`` beats of row 0 and the first
       word of row 1, taken at two beats in three cycles), predictor
       fetch and start of the first block
     - 732
   * - the other 518,399 blocks, one every 12 cycles
     - 6,220,788
   * - last block from its start to its winner (21) and through the depth
       stage to its ``dp`` beat (5)
     - 26
   * - frame start to last depth beat
     - 6,221,546

These figures are derived from the RTL's schedule. ``make frame-cycles``
measures two such frames in a simulation of the RTL, with neighbours
that never stall, each from the first cycle in which its ``sof`` beats
are offered to its last ``dp`` beat (run KC1): 6,221,031 cycles for the
first frame after reset, which uses no prior records, and 6,221,632 for
the second, which does, 378,368 cycles inside the 6,600,000 of a 144 Hz
frame. The bench offers a frame's ``sof`` beats as soon as the previous
frame's last window beat has moved, so its count also holds the end of
that frame and the register transfer ahead of ``frame_go``, 86 cycles
more than the derived figure. A frame without prior records
skips the preload and is shorter. The register transfer for the next
frame starts when the last block has been searched and takes about 60
cycles (two synchronizer crossings each way on the 100 MHz ``pclk``), so
a frame takes about 800 cycles beyond its search from one ``frame_go``
to the next.

Power and IR drop of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Dynamic power rises with the clock by about 7%, and SLVT adds leakage,
so we expected the grade to draw about 89 mW on the workload at TT,
against 85.1 mW for the ECO in run VE1. Sign-off gives 89.2 mW (run
KF3). The SRAM estimates scale with the
clock to 3.2 mW for a 256 x 128 and 2.14 mW for the 256 x 64.

Release 1.0 told the chip that 0.91% of the 3% IR budget is left for its
grid (the ECO, run VE1). A chip grid built to that share carries about
6% more current under the grade and drops about 0.96%, so the grade's
own drop should stay at or below about 2.0% to keep the sum within 3%.
We planned to strengthen the grid below M9 to reach it, with the M9
straps unchanged. With the release's grid the grade's own drop is 1.63%
on VDD and 1.72% on VSS (run KF3), so the grid stays as released, and
the grade's integration notes give the chip's share.

Differences from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 36 44

   * - item
     - release 1.0
     - dme_950
   * - kit
     - base on the installed kit, ECO on the updated kit
     - the updated kit from synthesis on, implemented from the RTL
   * - ``clk`` period and crossing bound
     - 1.1223 ns
     - 1.0521 ns
   * - uncertainty, corners, OCV
     - 34 ps and 8 ps, SS, TT and FF, 5% (10% on SRAM views)
     - the same
   * - port budgets
     - west 450 ps, north 560 ps, ``dp`` 730 ps (ready in too), APB 5 ns
     - the same absolute values
   * - SRAM power estimates
     - 3 mW (256 x 128), 2 mW (256 x 64)
     - 3.2 mW and 2.14 mW
   * - Vt
     - LVT and RVT (SLVT 0%)
     - LVT, SLVT where timing needs it (at most 25% of instances), RVT
       where slack allows
   * - RTL
     - frozen at c9513ee, N_OFFSETS 9
     - the same RTL
   * - outline and pins
     - die 177.336 x 248.400 um, core 173.016 x 244.080 um, 699 pins,
       M9 supply straps
     - identical, taken from the release base database
   * - utilization at the floorplan
     - 52.96%
     - what the grade's netlist gives in that core: 53.58% (run K1)
   * - testbench
     - the twelve runs at 1.1223 ns
     - the same locked testbench and cases, each run and the power
       workload at ``+period_ns=1.0521``
   * - flow
     - base and ECO configurations
     - a separate configuration (build folder, period, crossing bound,
       Vt list)

Revision 1
----------

Revision 1 is the 891 MHz block of the chip (the ``eco`` database on the
updated kit) with ``CTRL.depth_invert`` added, for a second view renderer
that reads depth with 255 as nearest. The interface, section `Revision 1`,
gives the register bit, its frame behaviour and the new ``ID``. It is
made in two steps on the routed ``eco`` database. The ``spare`` step adds
spare cells in the gaps, which a production block carries before its base
layers are fixed. Revision 1 then rewires some of those spares in metal
and via layers only. The released RTL, model, testbench, cases and
scripts stay as they are, so release 1.0's base and ECO and release
1.1's ``dme_950`` still rebuild from the same commit. ``dme_950`` gets
neither spares nor revision 1.

The change in the RTL
~~~~~~~~~~~~~~~~~~~~~

The RTL of revision 1 is the released RTL with the patch
``eco/rev1/rtl.patch``, which make applies to copies under build/rev1
along with the model, testbench and case patches, and then the patches
of the status hold (section `Status hold`_). ``depth_invert`` has a
written copy (on the gated ``pclk`` of ``CTRL`` writes), a committed copy
(on the gated ``pclk`` of ``COMMIT``) and a core copy on ``clk``, which
``dme_regs`` takes with the other core values when a transfer carries
them. The core copy leaves ``dme_regs`` as ``cfg_depth_invert``.

In ``dme_depth`` the depth byte of the record (``dep_record[31:24]``)
goes through eight XOR gates with ``cfg_depth_invert`` before it enters
the packing register and the push into the queue. The record keeps the
uninverted byte. Each beat is therefore inverted with the setting in
force when its depths were packed, and beats that wait in the queue on
``dp_ready`` keep it. The last depth of a frame is pushed at least 21
``clk`` cycles before the next frame can take new values, because the
core raises its transfer request only once the last block is queued and
the answer then crosses two synchronizers each way. Inverting at the
port instead would need 32 gates on the ``dp_ready`` enable path and
would invert the previous frame's waiting beats (R27 in the design
review).

Spare cells
~~~~~~~~~~~

A cluster holds fourteen cells of the updated kit: two SDFHx1 scan
flip-flops, NAND2x1, NOR2x1, INVx1, XOR2x1, XNOR2x1, AOI22x1, OAI22x1,
AO22x1, BUFx2, BUFx4, TIEHIx1 and TIELOx1. ASAP7 has no 2-input mux, so
a mux or a load enable is built from the AO22. None of these cells is
banned by the kit update. Grid clusters are RVT. The local clusters are
LVT, since a change there is likely to land on paths that set the
clock period.

The clusters lie on a staggered grid of 32 x 28 um over the standard-cell
area, that is the core less the macros and their 2.16 um halos. A grid
point that falls on a macro moves to the nearest free point, and a few
clusters fill in where a point of the area would still be more than
20 um from a cluster. Three more clusters lie by the register unit's
``pclk`` registers and four by the depth unit's packing and queue.
``flow/spare/plan.py`` computes the plan from the layout's geometry and
prints the reach, the largest distance from a point of the
standard-cell area to the nearest cluster.

The plan asked for about 1% of the standard cells (600 to 700 spares)
with a reach of about 20 um. The channels between the SRAM columns are
12 um wide and 170 um long, and the core's edges leave half of each
cluster's circle outside, so a 20 um reach takes 53 grid clusters. We
kept the reach and took 60 clusters of 14, that is 840 spares (about
1.5% of the cells and 0.3% of the core's area).

Each spare goes into the free row segment nearest its cluster's centre,
widest cells first, with every cell of the ``eco`` database locked. The
legalizer then confirms the places without moving anything. Every input
is tied to the cluster's TIEHI (AOI22, OAI22 and AO22) or TIELO (the
others and the flip-flops' D), and every output is left open. Each spare
flip-flop takes its clock from the leaf of the nearest flip-flop that
its own clock reaches without a clock gate: ``clk`` for the grid and
depth clusters, ``apb_pclk`` for the register clusters. The flip-flops
are stitched into the chains of their own clock, each in front of the
nearest flop of its chain that is not a synchronizer stage, and the
``clk`` spares are shared so that the fifteen ``clk`` chains stay within
one flip-flop of each other. SE takes the scan enable of that neighbour.
After the clock pins are joined every spare is set dont_touch, so that
no repair takes one. A hold round on the extracted wires may add
buffers on the new scan links, and the rows are filled again.

Metal-only change on the spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No tool computes a functional patch, so a change on the spares is done
by hand and then proved. We did revision 1 this way, and a later
change can follow the same steps.

1. Patch the RTL, model, testbench and cases under ``eco/revN``, and
   synthesize the patched RTL (``build/revN/1_synth.v``).
2. Read the changed cones in the synthesized netlist: the new or changed
   registers and the gates between them and the existing logic. Find
   the nets of the database that carry the same signals. The flow's
   netlist keeps the register names of synthesis, so the cones can be
   matched by register name.
3. Write the patch as a script (``eco/rev1/layout.tcl``) of three
   commands. ``spare_pin`` moves a spare's pin off its tie net, or a
   flip-flop's clock pin off its leaf, onto a net. ``move_pin`` moves an
   existing cell's pin from the net it must be on to another.
   ``patch_net`` creates a net. Constants go to the cluster's tie nets.
   Choose spares near the cones and keep every flip-flop's scan pins.
4. ``make rev1`` runs the patch on the spare database and stops if any
   cell was added, removed, moved or resized. It lists the changed
   nets, those whose pins differ, and removes their wires. In a scratch
   session from the DEF every other net becomes special wiring, so the
   router routes the changed nets alone, and their wires are spliced into
   the patched DEF. Every other net, the clock trunks too, keeps its
   wiring to the last line of the DEF. A timing miss is mended with metal
   alone: another spare, a spare buffer or a shorter route.
5. Prove the result. Sign-off's equiv proves the patched netlist against
   the synthesized revision, and its rtl check compares it with the
   revision's RTL, with some compare points resting on random cycles
   rather than a proof. The equivalence checker (``make rev1-equiv``)
   gave no answer on revision 1's patched netlist. Sign-off's bench runs
   the revision's testbench on the patched netlist, and the chain check
   and scan shift simulation run on the database.

Revision 1 uses 3 flip-flops and 18 gates from eight clusters, four of
the gates for the status hold. The written copy's flip-flop moves its
clock pin to the gated ``pclk`` of ``CTRL`` writes and takes the written
data bit 3 that the other registers' bit 3 already use, and the
committed copy moves to a leaf of the gated ``pclk`` of ``COMMIT``. The
integration notes list the spares and nets.

Status hold
-----------

The APB side takes the core's status (frame count, measured pan, error
bits, enable and the initial flag) at a ``pclk`` edge at which its
synchronized request is high and its own answer low. A core reset drops
the request at once, but the synchronizer shows the drop only two
``pclk`` edges later, so the status must not change at a core reset. A
status that changed near the capture edge could be taken with some bits
old and some new, or go metastable, and a frame count that went back
would set ``IRQ_STATUS.frame`` although no frame completed.

In the RTL of ``dme_950``, revision 1 and ``dme_compact`` the status
registers therefore have no reset. The core loads them as it raises a
request, and they hold until it raises the next. The change is the patch
``eco/status/rtl.patch``, which make applies to copies of the released
RTL, under build/status for the grade and after the revision 1 patches
for revision 1 and the compact.

The patch ``eco/status/check.patch`` adds an assertion beside the
crossing. At every ``pclk`` edge at which the APB side may take the
status, the status must equal its value at the ``pclk`` edge before.
``make status-check`` runs the testbench's resets run in four states on
the grade's RTL, whose idle core resets step one ``clk`` period at a
time through the transfers. ``make status-check-selftest`` runs it on
the released RTL with the assertion alone, which must trip it.

Revision 1 takes the change in metal on four more spares. In the spare
database the status registers load on an enable of start or reset
(``_042771_``), which ``error_collect`` and the core's state also use. A
NAND2, an inverter and a BUFx4 of cluster 53 make an enable of start and
not reset. The old enable's inverter takes the new enable, so its output
and that output's copy become the new enable's inverse and the new
enable, and every other status pin on the old enable moves to the new
one. An inverter of cluster 54 keeps the five ``error_collect`` gates on
the old enable, and the reset term of ``status_initial``, whose reset
value was 1, goes to the cluster's tie-high.

The base, eco and spare databases keep the released RTL and the
constraints with which they were laid out. Those derated the SRAMs'
delays but not their setup and hold times, and the constraints skip the
check derate for these three stages when ``SRAM_CHECK_DERATE`` is 0, so
that they rebuild as released. They are built on the way to revision 1
and are no longer signed off.

Compact derivative dme_compact
------------------------------

``dme_compact`` is revision 1 for the compact slot of a second,
lower-cost converter, which has room for an outline of the same shape
about a fifth smaller. It has the function of revision 1 (the patched
copies of the RTL that make writes under build/rev1, ``ID`` 0x444D4502,
``CTRL.depth_invert``, N_OFFSETS 9), the release's clocks, ports, port
budgets and corners, and is built from synthesis on the updated kit with
a floorplan, pins, grid and spares of its own. The testbench is the
revision 1 bench at 891 MHz. The released databases keep rebuilding from
the same commit. Its limits are the specification's for the compact, in
``signoff/dme_compact.limits.toml``.

Size
~~~~

The first synthesis of revision 1 on the updated kit, in LVT and RVT,
gave 44,895 cells with 10,210 registers. The floorplan counts the scan
netlist, the spares that the plan expects and the taps with the macros:

=========================================  ==========
item                                       area (um2)
=========================================  ==========
standard cells after the scan swap         7,688
spares, 46 clusters of 1.98 um2 planned    91
taps (5,931 cells)                         173
macros                                     14,747
core at 70%                                32,427
=========================================  ==========

A core of that area with a 2.16 um margin in a die 1.4 times as tall as
wide gives a die of 34,010 um2, just over the limit of 34,000 um2, so the
floorplan takes the widest core one site narrower whose die stays within
it: a core of 151.470 x 213.840 um and a die of 155.790 x 218.160 um
(33,987 um2, 1.4003 as tall as wide, 22.8% below the release). The
utilization at the floorplan is 70.09% (run CF3).

Floorplan
~~~~~~~~~

::

                      north: pr_*, nr_*
     +---------------------------+----+--+----+-----+
     | band above the cache      | p0 |ch| p1 |     |
     +----+--+----+----+--+----+ |    |  |    |     |
     | l0 |ch| l1 | l2 |ch| l3 | |    |  |    |     |
     | c0 |  | c0 | c0 |  | c0 | +----+  +----+     |
     |    |  |    |    |  |    |         | ab |     |
     |----|  |----|----|  |----|  east   +----+     |  east: dp_*
     | l0 |  | l1 | l2 |  | l3 |  strip: SAD array, |
     | c1 |  | c1 | c1 |  | c1 |  depth stage       |
     +----+--+----+----+--+----+                    |
     | APB registers, crossings, pan, test          |
     +----------------------------------------------+
         south: apb_*, scan_*, test_mode, clk, rst_n
     west: wf_*, cw_*

The release's arrangement needs 160.6 um of core width along its north
row, and the compact core is 151.5 um wide. The cache keeps its four
columns of two stacked banks on the west, 92 um wide with the pins of
each pair facing across a 12 um channel, on the release's 21.6 um south
band (y 23.76 to 192.0 um). ``u_prior_0`` stands back to back with the
last bank column against the north edge with its pins east, and
``u_prior_1`` faces it across a 12 um channel. ``u_above`` stands below
``u_prior_1`` in the same column, mirrored, so that its pins face the
13 um left at the east edge. The east strip below the record SRAMs, from
the cache's halo to the east edge (x 96.3 to 153.6 um, y 2.2 to
129.6 um, 6,395 um2 less ``u_above``'s keep-out), takes the SAD array and
the depth stage. The floorplan script finds every macro by query.

A first floorplan put the cache against the north edge, which left a
45 um south band. The ``clk`` pin sits in the south edge, and the upper
banks' clock chains then came only 8 ps ahead of the registers at FF
(run C1 of the compact's record), so the cache went back to the
release's south band.

The standard cells fill 59.2% of the strip after placement, below the 65%
at which the current-window buffers and the record logic would have had
to move out. The realigned rows of the west pair still run to the
strip, and the stages of the left-predictor loop that cross it are the
tightest at placement (section Timing below).

Pins
~~~~

The 699 signal pins keep the release's edges, layers and order along
each edge. Each pin's position along its edge is the release's scaled to
the new edge (0.8785 along the north and south edges, 0.8783 along the
west and east edges) and moved by whole tracks of its own layer, so that
it stays on the track grid. The west edge carries 398 pins over 218 um.
Sign-off's frozen check holds the ports and their order along each edge
to revision 1's database. The supply pins are M9 straps across the
block, as in the release.

Power grid
~~~~~~~~~~

The compact draws the release's power in 23% less area, and its
standard cells are about 1.65 times as dense. The grid below M9 was
sized from the flow's own static drop at TT on the first placements,
with each net fed over its M9 straps, the standard cells at a fixed
activity and the SRAMs at the specification's estimates. The same run on
the released spare database, whose sign-off drop is 1.99% on VDD and
2.09% on VSS (run NF1), scales the flow's figures to sign-off's. With
the release's pitches the scaled drop came to 2.62% on each rail, with
the worst in the dense logic of the south-east. The aim is 2.09% per
rail, so that the chip keeps its 0.91% of the 3% limit:

====================================  ==============  ==============
grid below M9                          VDD (scaled)    VSS (scaled)
====================================  ==============  ==============
release (M5, M6 5.4 um; M7, M8 21.6)   2.62%           2.62%
M8 at 10.8 um                          2.11%           2.17%
M8 at 10.8, M9 straps centred          2.33%           2.47%
M8 at 10.8, M5 and M6 at 4.32 um       1.75%           1.58%
M7 and M8 at 10.8 um                   1.37%           1.36%
====================================  ==============  ==============

The figures are from the final floorplan's placement (run C5 of the
compact's record). We took M7 and M8 straps at 10.8 um, half the
release's pitch. M8 carries no signal, and the M7 straps take 7% of the
M7 tracks (813,086 of 870,220 in the global route's count), where M7 is
13% used. The M5 and M6 straps keep their pitch, so the layers that the
realigned rows and the current-window rows cross on keep all their
tracks. Sign-off then measured 1.14% on VDD and 1.23% on VSS (run CF3),
against the 1.37% and 1.36% that the scaled estimate gave.

Spare cells
~~~~~~~~~~~

The spares are revision 1's clusters of fourteen cells (section Spare
cells under Revision 1) on the same 32 x 28 um staggered grid with a
20 um reach, with three clusters by the register unit's ``pclk``
registers and four by the depth packing. Since the compact is built from
RTL, they go in with the flow: after global placement each cluster's
cells are put at its centre, the gates are tied and set dont_touch, and
the flip-flops go on the ``clk`` or ``apb_pclk`` port net. The scan
stitch then takes the flip-flops into the chains of their clock, the
tree builder gives them leaves, and detailed placement legalizes the
clusters. Once the tree stands the flip-flops become dont_touch too. The
placement's repair had changed 14 of the local clusters' LVT flip-flops
to RVT (and in one run resized one), so the tree step first sets every
spare flip-flop back to its cluster's cell. The compact has 51 clusters
(44 on the grid, 7 local), 714 spares, with a reach of 20.1 um as placed.

Timing
~~~~~~

The cycle and budgets are the release's. The tree step hangs the SRAM
clocks on chains that start on the ``clk`` port's net beside the root
buffer, with a repeater every 100 um. The root buffer stands about 70 um
from the ``clk`` pin and from the first buffer towards the SRAMs, and a
chain started from the root net there, as in the release, lost 35 ps to
that branch at FF (run C2). A chain whose SRAMs are far enough ahead
moves to the root buffer's output. The loop stages, port classes and the
crossing of the realigned rows at placement are in the compact's record.

The plan made LVT the main threshold, with RVT where slack allows and
SLVT only for a path class that needs it. Synthesis and repair, given LVT
and RVT, put LVT on 16.65% of the routed cells and RVT on the rest, and
timing closed without SLVT (run CF3), which keeps the leakage at the
release's 1.4 mW.
