dme interface
=============

``dme`` has five streams, an APB slave and the test ports. Every stream
is valid/ready: a beat moves on a rising edge of ``clk`` at which valid
and ready are both high. A source must hold valid and data until the beat
moves. Each stream carries a start-of-frame flag (``*_sof``) on the first
beat of a frame. All stream and core ports are timed on ``clk``; the APB
ports are timed on ``apb_pclk``, which is asynchronous to ``clk``.

Numbers below use these names. W is the frame width and H the frame
height, both in 4x4 blocks (``FRAME_SIZE``). A block at row r and column
c covers pixels x = 4c..4c+3 and y = 4r..4r+3. The frame is 4W x 4H luma
pixels of 8 bits. S = ceil(4W / 32) is the number of 32-pixel strips in
one line.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - port
     - dir
     - bits
     - description
   * - ``clk``
     - in
     - 1
     - core clock, 891 MHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous to ``clk``; synchronized inside
   * - ``wf_valid``, ``wf_ready``
     - in, out
     - 1, 1
     - window fill from the video DMA (reference frame)
   * - ``wf_sof``
     - in
     - 1
     - first fill beat of a frame
   * - ``wf_data``
     - in
     - 256
     - 32 pixels of one line, pixel i in bits 8i+7..8i
   * - ``wf_frame``
     - in
     - 4
     - frame number, read with the ``wf_sof`` beat
   * - ``cw_valid``, ``cw_ready``
     - in, out
     - 1, 1
     - current windows from the scaler
   * - ``cw_sof``
     - in
     - 1
     - first window beat of a frame
   * - ``cw_data``
     - in
     - 128
     - two window rows of 8 pixels
   * - ``cw_frame``
     - in
     - 4
     - frame number, read with the ``cw_sof`` beat
   * - ``pr_valid``, ``pr_ready``
     - in, out
     - 1, 1
     - prior records (previous frame's records) from the memory fabric
   * - ``pr_sof``
     - in
     - 1
     - first prior-record beat of a frame
   * - ``pr_data``
     - in
     - 64
     - two records, the even block in bits 31..0
   * - ``pr_frame``
     - in
     - 4
     - frame number, read with the ``pr_sof`` beat
   * - ``nr_valid``, ``nr_ready``
     - out, in
     - 1, 1
     - new records to the memory fabric
   * - ``nr_sof``
     - out
     - 1
     - first record beat of a frame
   * - ``nr_data``
     - out
     - 64
     - two records, the even block in bits 31..0
   * - ``nr_frame``
     - out
     - 4
     - frame number of the beat
   * - ``dp_valid``, ``dp_ready``
     - out, in
     - 1, 1
     - depth to the view renderer
   * - ``dp_sof``
     - out
     - 1
     - first depth beat of a frame
   * - ``dp_data``
     - out
     - 32
     - four depths, the first block in bits 7..0
   * - ``dp_frame``
     - out
     - 4
     - frame number of the beat
   * - ``apb_pclk``
     - in
     - 1
     - APB clock, 100 MHz
   * - ``apb_presetn``
     - in
     - 1
     - APB reset, active low, asynchronous to ``apb_pclk``; synchronized inside
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - byte address; bits 1..0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - read data, zero outside a read access
   * - ``apb_pready``
     - out
     - 1
     - low outside the access phase, and in it while the APB logic is in
       reset or a write must wait
   * - ``apb_pslverr``
     - out
     - 1
     - high in the access phase of an access to an unmapped address
   * - ``apb_irq``
     - out
     - 1
     - interrupt, level, high while any enabled ``IRQ_STATUS`` bit is set
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - test mode; routes ``rst_n`` directly to the core's reset; 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs; 0 in the RTL, driven by the chains after stitching

Inputs are specified as driven by a BUFx4_ASAP7_75t_L and outputs as
loading 10 fF. Every output leaves a flip-flop with at most a buffer
behind it.

Beat formats
------------

Current windows (``cw``)
  Each block's 8x8 window arrives as four beats, in the block order of
  the frame (rows top to bottom, blocks left to right), so a frame is
  4WH beats. Beat k (k = 0..3) of block (r, c) holds window rows 2k in
  bits 63..0 and 2k+1 in bits 127..64. Within a row, pixel i (i = 0..7)
  is in bits 8i+7..8i of that half. Window row j, pixel i is the current
  frame's pixel at x = 4c-2+i, y = 4r-2+j, where x is clamped to
  0..4W-1 and y to 0..4H-1 (the scaler replicates the edges).

Window fill (``wf``)
  The fill carries the previous frame. For each block row r = 0..H-1,
  strip s = 0..S-1 and line index j = 0..31, in that nesting order (j
  fastest), one beat holds pixels x = 32s..32s+31 of line y = 4r-14+j,
  with y clamped to 0..4H-1 (the DMA repeats the edge lines). A frame is
  32SH beats. A block row is 4W beats when W is a multiple of 8, and
  4W + 16 beats when W is 4 mod 8, since its last strip is then half
  used. Pixels at x >= 4W in the last strip are not used and may hold
  any value.

Records (``pr``, ``nr``)
  A record is 32 bits:

  ========= ======= ==================================================
  bits      field   meaning
  ========= ======= ==================================================
  31..24    depth   the block's depth, 0..255
  23..12    cost    winning cost (SAD, class penalty and offset step) / 4, saturated at 4095
  11..5     vx      horizontal vector, two's complement, -48..+48
  4..0      vy      vertical vector, two's complement, -12..+12
  ========= ======= ==================================================

  Two records make a 64-bit beat, the block with the even column in bits
  31..0, in block order, so a frame is WH/2 beats and a row W/2 beats.
  ``pr`` carries the records that ``nr`` gave out for the previous frame.

Depth (``dp``)
  Four depths make a beat, block 4m in bits 7..0 up to block 4m+3 in bits
  31..24, in block order, so a frame is WH/4 beats.

Frames
------

The core runs one frame at a time. Between frames it exchanges values
with the APB side (see `Register transfer`_); if the ``CTRL.enable``
value that it then holds is 1, the frame starts. Once a frame has
started, the core starts no register transfer until the frame ends, so a
committed ``enable`` of 0 does not stop a frame whose streams never come.
``COMMIT`` and ``STATUS.running`` then stay 1, and only a core reset
ends the frame.

Frame numbers
~~~~~~~~~~~~~

Every source numbers its frames modulo 16 from the one frame counter of
the system and gives the number on ``*_frame`` with the frame's ``sof``
beat. The number is that of the frame that uses the beats: frame n's
fill carries picture n-1 but is numbered n, and the prior records that
frame n uses are the records that ``nr`` gave out numbered n-1, sent
again numbered n. The core reads ``*_frame`` only on a ``sof`` beat. It
gives the number of the frame that made an output beat on ``nr_frame``
and ``dp_frame`` with every beat.

A number t is behind a number n when (n - t) mod 16 is 1 to 8, and ahead
of n when (t - n) mod 16 is 1 to 7.

Start of a frame
~~~~~~~~~~~~~~~~

At the start of a frame each input stream that the frame uses hunts for
its start of frame: beats without ``sof`` are taken and dropped (the
``*_sof_missing`` error bit is set), and the first beat with ``sof`` is
held. The stream's ready falls after that beat, so that at most the next
beat moves too and waits behind it in the skid buffer. Once every stream that the frame uses
holds a ``sof`` beat, the core compares their numbers with the number of
the ``cw`` beat:

- If all are equal, the frame starts with that number and every stream
  goes on from its held beat.
- Otherwise ``cw`` discards its frame if any other stream is ahead of it,
  and each other stream whose number is behind that of ``cw`` discards
  its frame. The streams that discard a frame take and drop its beats up
  to the next ``sof`` beat, without setting ``*_sof_missing``, and hold
  that beat. The ``frame_skip`` error bit is set, and the numbers are
  compared again once every stream holds a ``sof`` beat.

In normal operation all numbers are equal and no frame is discarded,
except that a ``pr`` frame that arrives late at a scene cut is
discarded (section `Prior records`_). The
comparison keeps the streams in step after anything that loses the start
of a frame on one stream and not on another. For example, a core reset
may come after the fill has delivered its ``sof`` beat of frame n and
before the scaler has delivered its own. The fill's held beat is lost,
so the fill next holds frame n+1 while ``cw`` holds frame n, and ``cw``
then discards frame n. Without the numbers the current windows would be
searched against a fill one frame later from then on, and every picture
would be compared with itself.

After a stream has started, it takes exactly the frame's number of beats,
and a later beat of the same frame with ``sof`` set is used as an
ordinary beat and sets the ``*_sof_extra`` error bit. Once a stream has
taken its last beat of the frame, its ready stays low until the next
frame starts. Between frames, and while the core is in reset, every input
ready is low.

Prior records
~~~~~~~~~~~~~

A frame uses prior records when ``CTRL.prior_valid`` is 1 in its values
and the core has completed at least one frame since its reset. Such a
frame takes part in the comparison with ``pr`` and uses the ``pr`` frame
of its own number.

A frame that does not use prior records neither waits for ``pr`` nor
uses it. It takes every below predictor as the zero vector and blends no
previous depth (alpha is taken as 0). From its start, once its number is
known, it takes and drops ``pr`` beats: beats up to the first ``sof``
beat, and then every ``pr`` frame whose number equals its own or is
behind it. The first ``sof`` beat that is ahead of its number is held
for the next frame. No error bit is set for these beats. If the frame
ends after it has begun to drop a ``pr`` frame (after that frame's
``sof`` beat), the next frame drops the rest of that ``pr`` frame up to
the next ``sof`` beat without setting ``pr_sof_missing``. Beats that
come before any ``sof`` beat set it as usual in a frame that uses prior
records. A ``pr`` frame whose ``sof`` beat arrives only after the frame
that should drop it has ended is left to the next frame. If that frame
uses prior records, it finds the number behind its own and discards the
``pr`` frame with ``ERROR.frame_skip``, and ``pr`` beats before that
``sof`` beat set ``pr_sof_missing``.

So the memory fabric sends the records of every frame, numbered for the
frame after it, and need not know which frames use them. When software
clears ``prior_valid`` for frame n at a scene cut, frame n drops the
records of frame n-1, and frame n+1 uses those of frame n. After a core
reset the fabric may send records for the first frame or not, since that
frame drops whatever arrives for it before it ends. Records that arrive
later are left to the next frame, as above.

Outputs
~~~~~~~

Output beats of a frame leave in block order. ``dp_sof`` and ``nr_sof``
are set on the frame's first beat of each stream. Outputs of one frame
may still be leaving while the next frame's inputs are taken.

A frame ends when its last block has been searched and its results are
queued for output. The core then starts the register transfer for the
next frame.

Pacing
------

Every input enters through a two-entry skid buffer behind a registered
ready, and every output leaves from a register. A ready input acts in the
cycle in which it is seen.

With every source always valid and every sink always ready, the search
takes one block every 12 cycles in the steady state (74.25 M blocks/s)
when W is at least 48 and a multiple of 8 and S is not 32k + 1 to
32k + 5 for any k >= 1. The 4K width (W = 960, S = 120) is one of these.
At a frame's start the search waits until the fill has delivered the
strips that its first block needs (strips 0 and 1, 64 beats). The fill
stops when a strip would overwrite one that the search still needs (see
the specification's window cache). Frames of other widths are searched
correctly but more slowly. In frames at least 48 blocks wide, each row
start after the first costs up to 17 cycles when W is 4 mod 8 and up to
91 cycles when S is 32k + 1 to 32k + 5. ``cw`` needs four beats per
block, and ``pr`` one beat per two blocks. The search of row r needs the
prior records of row r+1 before its first block, so ``pr`` runs about
one row ahead.

Fill pace
~~~~~~~~~

The fill is taken in cycles 2, 5, 8 and 11 of each 12-cycle block and in
every cycle in which no block is being searched. A block has four fill
slots and, when W is a multiple of 8, uses four fill beats on average
(section `Beat formats`_), so the fill gains on the search only while
the search waits. A DMA that offers its beats in bursts therefore slows
the search even when it averages one beat every three cycles, because
the search cannot take a burst faster than it consumes it. What counts
is how long the DMA leaves the core without a beat.

An idle fill cycle is a cycle of the frame in which ``wf_ready`` is high
and ``wf_valid`` has been low in that cycle and in the two before it (as
seen at the rising edges that end them), so that the skid buffer can
hold no beat. A pause is a run of idle fill
cycles. With the other streams keeping up and ``dp_ready`` always high,
the depth beats of a frame whose width keeps one block every 12 cycles
(section `Pacing`_) leave at least as fast as this:

.. math::

   t_{last} - t_{first} \le 48 (D - 1) + idle + 2 \cdot pauses + 2

where t is the cycle in which a ``dp`` beat moves, D is the frame's
number of ``dp`` beats (four blocks each), and idle and pauses are
counted from the frame's first ``wf`` beat to its last ``dp`` beat. So
each idle fill cycle costs the frame at most one cycle, and each pause
two more. The constant 2 covers a source without lead at the start of
the frame. A DMA that offers one beat in every third cycle, for
example, makes no idle fill cycle but completes strips 2 and 3 of row 0
one cycle late each. At 4K the added cycles must stay within the
frame's 1.2 M spare cycles, less what the other streams and the
register transfer take. A
DMA that sends 100 beats back to back and only then spends 200 cycles
fetching the next 100 makes about 20,700 pauses and 4.1 M idle fill
cycles in a 4K frame, so the bound allows it about 20 cycles per block,
and it misses 120 Hz. In the testbench's ``bursty`` run such a DMA took
17.2 to 17.4 cycles per block on frames 48 blocks wide. The same DMA
fetching each burst while it sends the one before took 12.1, with about
30 short pauses a frame in which the core had taken a whole burst while
the search waited.

Pacing at 144 Hz (dme_950)
~~~~~~~~~~~~~~~~~~~~~~~~~~

The speed grade ``dme_950`` runs ``clk`` at 950.4 MHz (1.0521 ns) for a
4K 144 Hz converter. Its ports, streams, registers and port budgets in ns
are the ones above. What changes is the time that its neighbours may
take. The allowances in this section bind the grade only, and release
1.0 keeps the rules above.

A 144 Hz frame lasts 6,600,000 cycles of the 950.4 MHz clock, and the
search of a 4K frame takes 6,220,800 of them, so 379,200 cycles a frame
are left for every stall together. The block itself takes about 800 of
them in a frame that uses prior records (832 in the full-frame run KC1
of ``make frame-cycles``, with neighbours that never stall). Most of that is the prior-row
preload: before its first block the search waits for the 480 beats of
row 0 and the first two beats of row 1, which ``pr`` takes at two beats
in three cycles (about 720 cycles). The rest is the predictor fetch of
the first block, the pipeline of the last one and the register transfer
before the next frame (about 60 cycles).

The remaining cycles are shared out as follows, counted in cycles of
``clk`` for each frame:

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - neighbour
     - counted cycles
     - allowance a frame
   * - video DMA (``wf``)
     - idle fill cycles plus twice the pauses (section Fill pace), from
       the frame's first ``wf`` beat to its last ``dp`` beat
     - 300,000
   * - view renderer (``dp``)
     - cycles in which ``dp_valid`` is high with a beat of the frame and
       ``dp_ready`` is low
     - 30,000
   * - memory fabric (``nr``)
     - cycles in which ``nr_valid`` is high with a beat of the frame and
       ``nr_ready`` is low
     - 15,000
   * - memory fabric (``pr``)
     - late ``pr`` cycles of the frame (below)
     - 15,000
   * - ``dme``
     - prior-row preload, predictor fetch, last block's pipeline and
       register transfer
     - 1,000
   * - reserve
     - given to no neighbour
     - 18,200
   * - total
     - 
     - 379,200

A late ``pr`` cycle is a cycle in which ``pr_ready`` is high and
``pr_valid`` is low while the fabric is less than one block row ahead.
That is the case while the ``pr`` beats of the frame that have moved are
fewer than W/2 + 16 more than the ``nr`` beats of the same frame that
have moved (496 more at 4K). A fabric that keeps this lead never holds
up the search. The search of
block (r, c) needs the records of row r+1 only up to column c, and no
more than 16 blocks have been started without their records having left
on ``nr``. While the first block waits for the preload no ``nr`` beat has
left, so every cycle in which the fabric keeps ``pr_valid`` low before
its first 496 beats counts.

Each counted cycle costs the frame at most one cycle, so a frame whose
neighbours keep within their allowances ends within its 6,600,000
cycles. Short back-pressure on ``dp`` and ``nr`` often costs nothing,
since the output queues keep the search going for a while.

For example, a DMA that drops ``wf_valid`` for four cycles after every
strip, while ``wf_ready`` is high, makes two idle fill cycles and one
pause a strip, so four counted cycles. A 4K frame has 120 x 540 = 64,800
strips, which gives 259,200 cycles and keeps within the allowance. Five
cycles a strip would give 324,000 and exceed it.

Flow-control cases
------------------

- A fill beat and a search read never use a bank in the same cycle: the
  fill writes only in its own slots.
- A fill beat for a strip whose ring position still holds a strip that
  the search needs waits (``wf_ready`` low) until the search has passed
  it.
- A search of a block whose strips are not yet filled waits.
- A ``pr`` beat for a memory word whose previous contents have not yet
  been read waits (``pr_ready`` low).
- A ``dp`` or ``nr`` sink that holds ready low stops the search once the
  output queues are full, and no beat is lost or sent twice. A stopped
  ``dp`` sink lets the core start at most 24 blocks whose depth beats
  have not moved (six beats).

Resets
------

Each domain has its own reset, synchronized inside in two stages, so an
internal reset starts and ends two or three cycles of its clock after the
port. Each reset must be low across at least three rising edges of its
own clock, with the flip-flops' setup. A shorter pulse that at least one
rising edge samples still resets its domain, but a beat or an access in
the cycles after its release may be taken and then lost. A pulse that no
rising edge samples has no effect. At power-up the outputs are undefined until the
internal reset has started, so a source must offer no beat, and a sink
must take no beat, before the first reset of each domain has been
released.

Core reset (``rst_n`` low)
  Every core register returns to its reset value, except the status of
  the last register transfer, which the APB side may still be taking
  (section `Register transfer`_). The frame in progress
  is abandoned: every input ready and every output valid is low from the
  internal reset on, and beats held in the skid buffers are lost. The
  sources may go on with the abandoned frame or start the next one, since
  the first frame after the reset drops the rest of a frame while it
  hunts and lines the streams up by their frame numbers. The APB
  registers keep their values, and ``STATUS.core_reset`` reads 1. When
  the reset ends, the core keeps its request low for 64 clk cycles
  (about 72 ns) and until the APB side has dropped any answer to a
  request from before the reset. It then fetches the committed values
  from the APB side without waiting for a new commit, starts the frame
  count at 0 and uses pan (0, 0) for its first frame unless the pan is
  forced. After a pulse of the minimum length or longer, a beat offered
  in the first cycle after the reset ends waits until the core has
  started a frame.

APB reset (``apb_presetn`` low)
  Every APB register returns to its reset value, ``apb_pready`` is low,
  so no transfer completes, and ``apb_irq`` is low. If the reset comes
  while the APB side is answering a register transfer that carries the
  committed values, the registers, the committed values and ``COMMIT``
  keep their values until that
  answer has dropped, at most four ``apb_pclk`` cycles after the internal
  reset starts, and then take their reset values. The core is not
  disturbed: it finishes the frame it is on with the values it took at
  that frame's start. It starts no further frame until the APB side is
  out of reset and has answered the register transfer. That answer
  carries no new values, because the reset cleared any pending commit, so
  the core keeps its values until software writes the registers again
  and commits. After a pulse of the minimum length or longer, an access
  started in the first cycle after the reset ends waits (``apb_pready``
  low) until the internal reset has released and any such answer has
  dropped. After a shorter pulse that a rising edge samples, such an
  access may complete with no wait state, and the internal reset then
  clears a write, while a read returns the value from before the reset.

Registers
---------

Registers are 32 bits wide at word addresses. Bits not listed read 0 and
ignore writes. Reads and writes complete in the access phase with no wait
state, except that a write to ``COMMIT``, of either value, waits while a
register transfer is in progress.

The frame registers (``CTRL`` to ``PAN_SET`` except ``COMMIT``) are held
twice. Software writes and reads the written set. Writing 1 to ``COMMIT``
copies the whole written set into the committed set, and a transfer
carries only the committed set, so the core never takes values that
software has written but not committed. An APB reset gives both sets
their reset values.

.. list-table::
   :header-rows: 1
   :widths: 9 16 8 67

   * - address
     - name
     - access
     - fields (reset value)
   * - 0x000
     - ``ID``
     - RO
     - 31..0: 0x444D4501
   * - 0x004
     - ``CTRL``
     - RW
     - 0 ``enable`` (0): start frames. 1 ``prior_valid`` (0): use prior
       records. 2 ``pan_force`` (0): use ``PAN_SET`` as the pan.
   * - 0x008
     - ``COMMIT``
     - RW
     - 0 ``commit`` (0): write 1 to copy the frame registers into the
       committed set, which the core takes at the next frame start; reads
       1 until a transfer takes them. Writing 0 has no effect.
   * - 0x00C
     - ``FRAME_SIZE``
     - RW
     - 9..0 ``width`` (960): blocks, a multiple of 4 from 8 to 960 (bits
       1..0 read 0). 25..16 ``height`` (540): blocks, 1 to 540.
   * - 0x010
     - ``ACTIVE_X``
     - RW
     - 9..0 ``first`` (0), 25..16 ``end`` (960): active columns c with
       first <= c < end
   * - 0x014
     - ``ACTIVE_Y``
     - RW
     - 9..0 ``first`` (0), 25..16 ``end`` (540): active rows r with
       first <= r < end
   * - 0x018
     - ``PENALTY``
     - RW
     - 7..0 ``spatial`` (0), 15..8 ``update`` (16), 23..16 ``temporal``
       (8), 31..24 ``pan`` (12): penalty of each predictor class
   * - 0x01C
     - ``STEP``
     - RW
     - 7..0 ``step`` (2): penalty per pixel of horizontal offset
   * - 0x020
     - ``DEPTH``
     - RW
     - 7..0 ``gain`` (16), 11..8 ``shift`` (2), 23..16 ``alpha`` (128),
       31..24 ``background`` (0)
   * - 0x024
     - ``PAN_SET``
     - RW
     - 6..0 ``x`` (0): -48..+48, 12..8 ``y`` (0): -12..+12, two's complement
   * - 0x028
     - ``STATUS``
     - RO
     - 0 ``core_reset``: the core is in reset, seen through a two-flop
       synchronizer on ``apb_pclk``, so the bit rises and falls a few
       ``apb_pclk`` cycles after the core's internal reset. 1 ``running``
       (0): the ``enable`` that the core holds after the last transfer. 2
       ``commit_pending``.
   * - 0x02C
     - ``PAN``
     - RO
     - 6..0 ``x`` (0), 12..8 ``y`` (0): the measured pan (histogram mode
       of the last completed frame, 0 after a core reset), at the last
       transfer
   * - 0x030
     - ``FRAME_COUNT``
     - RO
     - 15..0 (0): frames completed since the core's reset, at the last
       transfer
   * - 0x034
     - ``ERROR``
     - RW1C
     - sticky, reset 0: 0 ``cw_sof_missing``, 1 ``cw_sof_extra``, 2
       ``wf_sof_missing``, 3 ``wf_sof_extra``, 4 ``pr_sof_missing``, 5
       ``pr_sof_extra``, 6 ``frame_skip``: a stream discarded a frame to
       line the frame numbers up
   * - 0x038
     - ``IRQ_STATUS``
     - RW1C
     - reset 0. 0 ``frame``: a transfer other than the initial one brought
       a frame count that differs from ``FRAME_COUNT``. The first frame
       transfer after an APB reset therefore sets it whenever the core has
       completed a frame since its own reset, even if no frame has just
       completed. 1 ``error``: a transfer brought an error bit.
   * - 0x03C
     - ``IRQ_ENABLE``
     - RW
     - 0 ``frame`` (0), 1 ``error`` (0)

Other addresses answer with ``apb_pslverr`` high, read 0 and ignore
writes. Values outside the stated ranges give undefined results.

Register transfer
-----------------

Values cross between the domains only in a four-phase handshake that the
core starts: after its own reset (an initial transfer) and at the end of
every frame and whenever it is idle (a frame transfer). The core raises
a request with its status (frame count, measured pan, error bits since
the last transfer, enable). The APB side, once out of reset, takes the
status and answers. An initial transfer always carries the committed
values; a frame transfer carries them only if ``COMMIT`` was written
since the last transfer, and otherwise the core keeps its values. Every
transfer that carries the committed values clears ``COMMIT``, the
initial one too. After an APB reset and before the first ``COMMIT`` the
committed values are the reset values. The core then drops
the request and the APB side drops its answer. A core reset drops the
request, and the core raises the next one only after 64 clk cycles and
once the answer is low, so the APB side always sees the request fall
and an answer to an earlier request never completes the new one. An APB
reset leaves the answer as it is, and the answer drops only after the
request, as in any transfer. The values that an answer carries do not
change while it is high, even under an APB reset, and the status that a
request carries keeps its value until the next request, even under a
core reset. A frame never runs
with a mix of old and new values, nor with values written after the last
``COMMIT``.

A transfer takes about two ``apb_pclk`` and two ``clk`` cycles each way,
about 50 ns. While ``CTRL.enable`` is 0 the core repeats frame transfers
until a committed ``enable`` of 1 arrives.

Software sequence
-----------------

To run frames: write ``FRAME_SIZE``, ``ACTIVE_X``, ``ACTIVE_Y``, the
penalties and ``DEPTH``, then ``CTRL`` with ``enable`` set, then
``COMMIT``. To change values between frames, write them and ``COMMIT``
again; they take effect at the next frame start. ``IRQ_STATUS.frame``
rises once per completed frame, and it can also rise at the first frame
transfer after an APB reset (see ``IRQ_STATUS``).

Test
----

In shift mode (``scan_en`` = 1, ``test_mode`` = 1) both clocks run at
100 MHz, the sixteen scan chains shift from ``scan_in`` to ``scan_out``,
and every SRAM is disabled, so shifting writes no memory. In functional
mode both are 0.

Revision 1
----------

Revision 1 adds one frame register bit for renderers that read depth
with 255 as nearest, where dme sends 0 as nearest. Everything above
holds for it except the rows below. It is built from the released
design by a metal-only change (see the specification, section
`Revision 1`), so a block of either revision has the same ports, pins
and timing budgets.

.. list-table::
   :header-rows: 1
   :widths: 9 16 8 67

   * - address
     - name
     - access
     - fields (reset value)
   * - 0x000
     - ``ID``
     - RO
     - 31..0: 0x444D4502
   * - 0x004
     - ``CTRL``
     - RW
     - 0 ``enable`` (0), 1 ``prior_valid`` (0), 2 ``pan_force`` (0) as in
       the release. 3 ``depth_invert`` (0): send every depth of the frame
       as 255 - d.

``CTRL`` reads and writes bits 3..0, so a write of 0xF reads back 0xF
and a write of 0xFFFFFFFF reads back 0xF. ``depth_invert`` is a frame
register like the other ``CTRL`` bits: it is written into the written
set, copied into the committed set by ``COMMIT``, and taken by the core
at a frame start with the other committed values.

While a frame holds ``depth_invert`` at 1, every depth byte of that
frame on ``dp_data`` is 255 - d, where d is the depth that the release
sends. This covers blended depths and ``DEPTH.background`` alike. The
record's depth field on ``nr_data``, the blend that reads it in the next
frame, and the measured pan do not change, so a frame's records are the
same whatever the bit.

Each depth is sent with the setting of the frame that made it. A frame's
last beats may wait on ``dp_ready`` after the frame has ended and the
next frame has taken new values. They still leave with their own
frame's setting. For example, if frame n runs with ``depth_invert`` 0,
``CTRL`` is then written 0x9 and committed, and ``dp_ready`` stays low
from before frame n's last beat until frame n+1 has started, then the
last beats of frame n carry d and every beat of frame n+1 carries
255 - d.

Compact derivative
------------------

``dme_compact`` is revision 1 built again from its RTL in a smaller
outline (see the specification, section `Compact derivative dme_compact`).
Its ports, streams, registers, ``ID`` (0x444D4502), resets and timing
budgets are those of revision 1, and everything in this document holds for
it as written for revision 1. Only its pins' places differ: each port keeps
its edge, its layer and its order along the edge, and the positions spread
over the smaller edges. The integration notes, section Compact derivative,
give the pin spans.
