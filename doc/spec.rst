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
band's 32 lines tall, and lands at ring position s mod 32 for strip s.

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
strips inside a row but only about 19 across a row end.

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
no block is being searched is a fill slot too. A block uses four fill
beats on average, as many as it has fill slots, so the fill gains on the
search only while the search waits. The dme interface document (section
Fill pace) states what this asks of the DMA.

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
its old contents have been read. Rows 0 and 1 (row 0 alone for a one-row
frame) are loaded before the first block of a frame that uses prior
records.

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
candidates ``dme_cand``       predictor vectors, clamps, vertical update, window
                              addresses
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
``wf_held``, ``cw_held``, wcache,   level: the stream holds its ``sof`` beat, whose frame
``pr_held``              cwin, rec number is in ``*_number`` (4 bits)
``wf_skip``, ``cw_skip``, ctrl     pulse: the stream discards its held frame
``pr_skip``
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
by set_max_delay of one ``clk`` period.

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
derate on its typical-only view), about 1,450 inputs in all. We meet this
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
