Pedestrian detection engine
===========================

The pedestrian detection engine (``pde``) finds pedestrians in the luma image of a
truck's blind-spot camera. It takes VGA luma at 60 frames/s on an AXI4-Stream, builds
aggregated channel features at three octaves, compresses each 8x8 block of each
channel to five transform coefficients, and runs a soft cascade of 512 depth-3 trees
over every 32x64-pixel window position. Detections leave as 64-bit records on a
second AXI4-Stream. The block is one flat level on IHP SG13G2, closed at 120 MHz at
the slow corner (1.08 V, 125 C) with 5% OCV, and at hold at the fast corner.

Ports, registers, packets and records are given in the interface document
(:doc:`interface`). This document gives the arithmetic, the order of results, the
rate budget, the floorplan and the clocking. The Python reference model
(``model/pde_model.py``) follows it bit for bit, and the testbench compares every
record with the model's.

Data path
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Memories
   * - ``pix_fifo``
     - Asynchronous FIFO of 16 entries (Gray pointers) that carries TDATA, TDEST,
       TUSER and TLAST into ``clk_core``. Its full flag drives ``pix_tready``.
     - flops
   * - ``stream_decoder``
     - Splits the stream by TDEST, checks each frame's geometry, holds the frame
       size and register file, and writes the model into the tree table.
     - TREE0-2 (write)
   * - ``channel_unit``
     - Gradient, magnitude and six orientation bins, 4x4 cell sums, and the 2x2
       decimation with gain for octaves 1 and 2.
     - LUMA, PSUM
   * - ``compressor``
     - Row transform of each 8-cell block row, column accumulation, and the five
       coefficients of each block and channel.
     - DCTACC, COEF0/1 (write)
   * - ``window_scheduler``
     - Releases window rows as block rows complete, forms lane groups, frees ring
       slots and holds the compressor when no slot is free.
     -
   * - ``band_fetch``
     - Reads the tree word and the seven node features of each tree and broadcasts
       them to the lanes.
     - TREE0-2, COEF0/1 (read)
   * - ``lane_array``, ``lane``
     - ``LANES`` lanes. Each rebuilds node values, compares, adds leaves and drops
       out below the cascade threshold.
     -
   * - ``det_output``
     - Formats records, buffers them and drives the north stream.
     - flops

The parameter ``LANES`` sets the number of lanes (4 to 8). The released design uses
``LANES = 6``.

Arithmetic
----------

In this section ``>>`` is an arithmetic shift right (it rounds toward minus
infinity) and every value is an exact integer. Nothing saturates unless stated.

Gradient and channels
~~~~~~~~~~~~~~~~~~~~~

For pixel ``(x, y)`` of a frame of ``W`` by ``H`` pixels with luma ``p(x, y)``:

* If ``x >= 2`` and ``y >= 2``, then ``gx = p(x, y-1) - p(x-2, y-1)`` and
  ``gy = p(x-1, y) - p(x-1, y-2)``. Otherwise ``gx = gy = 0``. The gradient is
  therefore the central difference around ``(x-1, y-1)``, and it needs only the
  current line and the two lines above it.
* ``mag = (|gx| + |gy|) >> 1``, from 0 to 255.
* The orientation is folded to 0 to 180 degrees: if ``gx < 0``, or ``gx = 0`` and
  ``gy < 0``, both are negated. With ``ax = gx`` and ``ay = |gy|`` after the fold,
  ``k = 0`` if ``64*ay < 37*ax``, else ``k = 1`` if ``64*ay < 111*ax``, else
  ``k = 2``. The bin is ``k`` when ``gy >= 0`` and ``5 - k`` otherwise. The
  constants 37/64 and 111/64 stand for tan 30 and tan 60 degrees.

The eight pixel channels are: channel 0 the luma ``p``, channel 1 ``mag``, and
channel ``2 + b`` equal to ``mag`` for ``b`` equal to the bin and 0 for the other
five.

Octave 0 cells
~~~~~~~~~~~~~~

Cell ``(i, j)`` of channel ``c`` at octave 0 is the sum of the channel over pixels
``4i..4i+3`` by ``4j..4j+3``, shifted right by 4. A frame has ``W/4`` cell columns
and ``N0`` cell rows, where ``N0 = H/4`` for a complete frame (see
`Frames`_ for a frame that ends early).

Octaves 1 and 2
~~~~~~~~~~~~~~~

Octave ``o`` (1 or 2) is built from octave ``o - 1`` with the gain register
``GAIN[c]`` (unsigned, 1.0 is 128):

.. code-block:: text

   top    = (C(2i, 2j)   + C(2i+1, 2j))   >> 1
   bottom = (C(2i, 2j+1) + C(2i+1, 2j+1)) >> 1
   C'(i, j) = min(255, ((top + bottom) * GAIN[c] + 128) >> 8)

The gain rounds half up, and it is applied at each step, so octave 2 carries it
twice. Octave ``o`` has ``W / 2^(o+2)`` cell columns and ``No = N(o-1) >> 1`` cell
rows. At VGA the octaves have 160x120, 80x60 and 40x30 cells.

Block transform
~~~~~~~~~~~~~~~

Each octave is cut into blocks of 8x8 cells. Block ``(bx, by)`` of channel ``c``
holds ``v(x, y) = C(8bx + x, 8by + y)``, and a cell row at or beyond ``No`` counts
as zero. With the basis rows

.. code-block:: text

   B1 = [ 2,  2,  1,  0,  0, -1, -2, -2 ]
   B2 = [ 2,  1, -1, -2, -2, -1,  1,  2 ]

(twice the basis values 1, 1/2, 0, -1/2, -1 of the 8-point shift-add transform),
the row transform of cell row ``y`` is

.. code-block:: text

   s0(y) = sum over x of v(x, y)              (0 to 2040)
   s1(y) = sum over x of B1[x] * v(x, y)      (-1275 to 1275)

and the five coefficients in zigzag order are column sums, each term truncated as
it is added:

.. list-table::
   :header-rows: 1

   * - Zigzag index
     - Name
     - Sum over y = 0..7
     - Bits
   * - 0
     - DC
     - ``s0(y)``
     - 16, unsigned
   * - 1
     - AC01
     - ``s1(y) >> 3``
     - 12, signed
   * - 2
     - AC10
     - ``(B1[y] * s0(y)) >> 3``
     - 12, signed
   * - 3
     - AC20
     - ``(B2[y] * s0(y)) >> 3``
     - 12, signed
   * - 4
     - AC11
     - ``(B1[y] * s1(y)) >> 3``
     - 12, signed

The sums stay inside their fields for every input: DC is at most 16,320, AC01 lies
in -1,280 to 1,272, AC10 in -1,275 to 1,275, AC20 in -1,530 to 1,530 and AC11 in
-1,596 to 1,590. A coefficient set is one 64-bit word:

.. list-table::
   :header-rows: 1

   * - Bits
     - 63:52
     - 51:40
     - 39:28
     - 27:16
     - 15:0
   * - Field
     - AC11
     - AC20
     - AC10
     - AC01
     - DC

Because each term is truncated before it is added, the partial sums of a block
row in progress have the same format as the finished set, and DCTACC holds one
set a word.

Node values
~~~~~~~~~~~

A node's feature index ``f`` (10 bits) names channel ``f[9:7]``, cell column
``fx = f[6:4]`` and cell row ``fy = f[3:0]`` inside the window. For the window
whose top left cell is ``(wx, wy)``, the cell is ``X = wx + fx``, ``Y = wy + fy``,
in block ``(X >> 3, Y >> 3)`` at ``x = X & 7``, ``y = Y & 7``. Its value is
rebuilt from that block's set:

.. code-block:: text

   n = 4*DC + 14*B1[x]*AC01 + 14*B1[y]*AC10 + 13*B2[y]*AC20 + 6*B1[x]*B1[y]*AC11
   value = min(255, max(0, n >> 8))

The weights 14, 13 and 6 undo the transform's gains (18, 20 and 40.5 over 256) to
within 5%. A flat block rebuilds exactly.

Trees and cascade
~~~~~~~~~~~~~~~~~

A tree has seven nodes, each with a feature index and an 8-bit unsigned threshold
``t``, and eight signed 8-bit leaves. A node's result is 1 when ``value >= t``.
Node 0 is the root, node ``1 + b0`` the second level and node ``3 + 2*b0 + b1`` the
third, and the leaf index is ``4*b0 + 2*b1 + b2``.

A window's score starts at 0. For tree ``k`` from 0 to 511 the leaf is added (the
score is 18 bits, signed, and never overflows). If the score is then below the
cascade threshold (``CASCADE_THRESHOLD``, 16 bits signed), the window is rejected
after ``k + 1`` trees. A window that is not rejected after tree 511 is a detection
with 512 trees.

Window positions and order
--------------------------

A window is 8x16 cells (32x64 pixels at octave 0) and steps one cell. Octave ``o``
has window rows ``0`` to ``No - 16`` and window columns ``0`` to ``W/2^(o+2) - 8``.
At VGA that gives 153x105, 73x45 and 33x15 positions: 16,065, 3,285 and 495, or
19,845 a frame. Octave 2 holds a window only from 128x256 pixels up.

Window row ``r`` reads cell rows ``r`` to ``r + 15``, so it can run once block row
``(r + 15) >> 3`` of its octave is finished. The scheduler releases window rows in a
fixed order, which is the order of the records:

1. When the last line of octave-0 block row ``k`` has been transformed, the block
   rows that it finishes are taken in octave order: octave 0 block row ``k``, then
   octave 1 block row ``(k - 1)/2`` if ``k`` is odd, then octave 2 block row
   ``(k - 3)/4`` if ``k mod 4 = 3``.
2. At the end of a frame, each octave whose last block row is partial has that
   block row closed (its missing cell rows are zero), in octave order.
3. Each block row ``b`` of octave ``o``, when taken, releases every window row
   ``r`` with ``(r + 15) >> 3 = b``, lowest first, up to ``No - 16``. The closing of
   the last block row also releases any rows up to ``No - 16`` that are left.

Each released window row is decided in groups of ``LANES`` adjacent positions,
left to right: group ``g`` holds columns ``g*LANES`` to ``g*LANES + LANES - 1``, and
the last group of a row holds only the columns that exist. After a group ends, its
records leave in lane order (lowest column first): a detection record for each
detection, and, when ``RECORD_ALL`` is set, a rejection record for each rejected
window too. The frame's trailer follows its last group. A frame without a valid
model decides no window and sends only its trailer.

Frames
------

A frame starts with a TDEST 0 beat that has TUSER set. The frame size and every
register that the data path reads (``CONTROL``, ``CASCADE_THRESHOLD``,
``GAIN[0..7]``) are copied at that beat, and the copy travels with the frame's rows
through the compressor, the scheduler and the lanes. A write after that beat never
changes the frame in flight.

A line ends with TLAST. A line that ends before ``W`` beats is padded with zero
pixels. The padding holds the front end for two core cycles or more a pixel, so
the next line can wait. Beats after the ``W``-th are dropped until TLAST. A frame
is complete after ``H`` lines. Its last partial block rows at octaves 1 and 2 are
closed, and later TDEST 0 beats without TUSER are dropped.

A frame ends early when a TDEST 0 beat with TUSER arrives before its ``H``-th line,
or when ``rst_pix_n`` is asserted. The frame then keeps its complete lines (a line
is complete once it has ``W`` pixels, even before its TLAST), ``N0`` is the
number of complete cell rows (``lines >> 2``), a partial line or cell row is
discarded, and the last block row of each octave is closed as at a normal end.
Its windows are decided and its trailer is sent as usual, with the short-frame
flag. The next frame is accepted without padding, so an early end costs the next
frame nothing. This holds too for a frame that ends inside its first line while
the frame before it still passes on its last cell row, about ``3 W`` core cycles
(``0.6 W`` ``clk_pix`` cycles) after that frame's end, or while its windows are
still decided. Two or more such frames in a row can make the frame after them
wait until the frame before them has been passed on and decided.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

Every packet's first beat carries TUSER, and its last carries TLAST. A beat with
TUSER always starts a new frame or packet, so it also ends any packet still open:
a frame-size packet ended that way is dropped and flagged, and a model packet
ended that way leaves the model invalid. Frame-size and register packets are
taken at any time, also inside a frame, and act from the next start of frame. A
register write takes effect at its data byte, so a register packet cut short keeps
the writes before the cut. A frame-size packet that is not four beats long or names a
size that is not allowed is dropped and flagged. A model packet waits, with
``pix_tready`` low, until every earlier frame has been fully decided and its
trailer is in the output buffer, which can be about 1.5 ms after the last line at
VGA. A model packet that starts inside a frame is dropped and flagged in that
frame's trailer. The model-valid bit is cleared by a core reset and at the first
beat of a model packet that starts between frames, and set again only by a
packet of exactly 12,288 beats. A model packet that starts inside a frame writes
nothing, leaves the bit as it is, and the beats up to its
TLAST are dropped.

Error flags
~~~~~~~~~~~

A flag raised between a frame's first beat and its end goes into that frame's
trailer. A flag raised between frames goes into the next frame's trailer. A
frame-size packet cut by the beat that ends a frame early is flagged in that
frame's trailer. The flags are listed in the interface document.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-stage ``reset_sync`` in each clock domain. Each must be held low for at least
eight ``clk_pix`` periods (334 ns) with both clocks running. That covers the
two-stage synchronizers that carry each reset into the other domain and the
pointer clear on both sides of ``pix_fifo``.

.. list-table::
   :header-rows: 1

   * - Event
     - Pixel side
     - Core side
   * - ``rst_pix_n`` alone
     - ``pix_tready`` falls at once (asynchronously), the write pointer clears.
     - Two or three ``clk_core`` edges later the FIFO's read side clears on a clock
       edge. A frame in flight ends early (short-frame flag), a model packet in
       flight leaves the model invalid, a frame-size packet in flight is dropped
       without flag 5, and the decoder discards beats until the next beat with
       TUSER. Records of earlier frames still leave.
   * - ``rst_core_n`` alone
     - ``pix_tready`` falls at once (asynchronously), so no beat is accepted
       while ``rst_core_n`` is low. Two or three ``clk_pix`` edges later the write
       pointer clears.
     - Every core register clears at once, the model becomes invalid, the frame
       in flight and its records are lost, and the next trailer carries the
       core-reset flag. The frame number starts again at 0.
   * - Both
     - As each alone.
     - As ``rst_core_n`` alone. The frame in flight is lost without a trailer,
       so no short-frame flag is raised for it.
   * - Release
     - ``pix_tready`` rises only when both sides are out of reset and the pointers
       agree.
     - The decoder discards beats until a beat with TUSER.

Power-up counts as a core reset, so the first trailer after it carries the
core-reset flag. Beats discarded after a reset while waiting for TUSER raise
flag 3 in the next trailer. Records of earlier frames that are still inside the
engine when ``rst_core_n`` falls are lost, so you should let the output drain
before a core reset if you need them.

The memories keep their contents through either reset. Note that the tree table
is kept, but a model must still be sent again, since the model-valid bit clears.
With ``test_mode`` high the synchronizers are bypassed, so the reset ports reach
every flop directly.

Memories
--------

Every SRAM read is captured in a flop next to its DOUT pins in the same cycle.
Clock-to-DOUT at the slow corner is 6.3 to 6.7 ns for the 512x64 and 5.0 to 5.5 ns
for the 256x64, so nothing else fits in that cycle.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents and address
     - Words
   * - LUMA
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - Lines ``y-1`` and ``y-2``. Pixel ``x`` of line ``y`` is byte ``x & 7`` of word
       ``80*(y & 1) + (x >> 3)``.
     - 160
   * - PSUM
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - Octave-0 partial cell sums, 12 bits a channel (channel ``c`` at bits
       ``12c+11:12c``), 96 bits a cell: cells ``2k`` and ``2k+1`` fill words ``3k``
       to ``3k+2`` as one 192-bit field, written with the bit mask. A finished
       cell stays in its slot (word ``3k``, or ``3k+2`` for an odd cell) until it is
       passed on during the first line of the next cell row, so a frame cut in
       mid-line never passes on a partial cell row. Octave-1 and octave-2 ``top``
       values, one byte a channel: word ``240 + i`` and ``320 + i`` for target cell
       column ``i``.
     - 360
   * - DCTACC
     - same
     - Partial set of the block row in progress: word ``base + 8*bx + c``, with
       base 0, 160 and 240 for octaves 0, 1 and 2.
     - 280
   * - COEF0, COEF1
     - same
     - Finished sets of three block rows per octave (a ring), even block columns
       in COEF0 and odd in COEF1. Block row ``b`` of octave ``o`` uses ring slot
       ``s``, the count of that octave's block rows since reset modulo 3. Word
       ``base + 8*(stride*s + (bx >> 1)) + c``, with base 0, 240, 360 and stride 10,
       5, 3 for octaves 0, 1 and 2.
     - 432
   * - TREE0, TREE1, TREE2
     - same
     - Tree ``k`` at word ``k``: bits 63:0, 127:64 and 191:128 of the tree word.
     - 512

The tree word holds node ``n`` (0 to 6) at bits ``18n+17:18n`` (feature index in
the upper 10 bits, threshold in the lower 8) and leaf ``m`` (0 to 7) at bits
``126+8m+7:126+8m``. Bits 191:190 are stored as sent and ignored. A_DLY is tied
high and the BIST port is tied off.

COEF0 and COEF1 are single-port. When the compressor writes a set in a cycle in
which ``band_fetch`` reads the same macro, the write wins, ``band_fetch`` repeats
the read in the next cycle, and the lanes hold for that cycle. A block row's sets
are written in its last cell row, eight for each block, so this costs at most 160
cycles in a block-row period.

Rate budget
-----------

At 60 frames/s with 525 lines a frame, a line is 762 ``clk_pix`` cycles with 640
active pixels, and ``clk_core`` runs at five times ``clk_pix``. The front end
accepts one pixel every four core cycles or faster, so the pixel stream never
waits for it.

The three-slot ring sets the lanes' budget. Octave-0 block row ``k+1`` reuses the
slot of block row ``k-2``, which is freed once window row ``8k-9`` has been
decided. Block row ``k`` releases that row 8 ``clk_pix`` cycles after the last
pixel of line ``32k+32``, and block row ``k+1`` needs the slot for its first set
at pixel 36 of line ``32k+64``. The ring's slack is therefore one block-row period
less 612 ``clk_pix`` cycles. Rows are decided in release order, so every position
released ahead of row ``8k-9`` must be decided by then too, or the compressor holds
the stream. The rings of octaves 1 and 2 have two and four periods of slack. At
VGA the octave-0 block rows release these positions:

.. list-table::
   :header-rows: 1

   * - Octave-0 block row ``k``
     - Octave 0
     - Octave 1
     - Octave 2
     - In all
   * - 1
     - 153
     - 0
     -
     - 153
   * - 2, 4, 6, 8, 10, 12
     - 1,224
     -
     -
     - 1,224
   * - 3
     - 1,224
     - 73
     - 0
     - 1,297
   * - 5, 9, 13
     - 1,224
     - 584
     -
     - 1,808
   * - 7
     - 1,224
     - 584
     - 33
     - 1,841
   * - 11
     - 1,224
     - 584
     - 264
     - 2,072
   * - 14 and the frame end
     - 1,224
     - 292
     - 198
     - 1,714

The peak follows block row 11, the first to release all three octaves in full. Its
2,072 positions are decided ahead of the seven rows of block row 12 that free block
row 10's slot for block row 13, so all of them share two periods less the slack's
612 cycles:

.. code-block:: text

   time      = 2 * 32 lines * 762 - 612 = 48,156 clk_pix = 240,780 core cycles
   positions = 2,072 + 7 * 153 = 3,143
   budget    = 240,780 / 3,143 = 76.6, so 76 lane cycles a position

From any other release to any later slot, the positions of a VGA frame have more
than 78 cycles each. At the budget the lanes are idle when block row 11 releases,
because block rows 9 and 10 release their 3,032 positions in the two periods
before it.

The budget holds for the positions of each block-row period, not for the frame. A
frame holds 19,845 positions in 525 lines, about 100 core cycles each, so a frame
average (``window_cycles``) at or below 76 does not by itself rule out a stall,
since deep windows can gather in the peak's rows. The peak's 3,143 positions also
form 542 groups, against 3,405 for the frame's 19,845, because a group that is not
full charges its positions more and octaves 1 and 2 have more such groups.

The lanes of a group differ only in the cell column ``x`` inside the block, and
``B1[x]`` takes five values. The lane array therefore forms ``n - 256*t`` once for
each bank and each value of ``B1[x]``, and each lane selects the sign of its own.
Since ``clamp(n >> 8, 0, 255) >= t`` holds exactly when ``n >= 256*t`` or
``t = 0``, the result is the node result above, and only ten bits fan out to the
lanes.

A group runs one tree every seven cycles, because ``band_fetch`` reads the seven
node features of a tree in seven consecutive cycles, in an order that depends on
no compare. A group in the peak therefore has about 444 cycles (240,780 / 542), or
61 trees after its 12 cycles of overhead, for the deepest of its windows. The
cascade's rejection profile decides whether that is enough (see the model
document).

The testbench's ``rate`` run sends one 640x480 frame at the 60 frames/s line
timing with ``det_tready`` high, through a cascade that rejects every window after
exactly 61 trees, and checks every record. It prints
``FIGURE pixel_stall_cycles N``, the ``clk_pix`` cycles inside frames with
``pix_tvalid`` high and ``pix_tready`` low (goal: zero), and
``FIGURE rate_window_cycles N``, its frame average. The ``workload`` run prints
``FIGURE window_cycles N``, the cycles in which the lane array holds a group
divided by the window positions decided, rounded up (goal: at most 76).

Floorplan
---------

Utilization counts standard cells (tree and repair buffers included, fill
excluded) plus macros over the core. The eight macros take 1.144 mm2: seven
512x64 strips of 784.48 x 191.34 um and LUMA, 784.48 x 118.78 um. The floorplan
stage sizes the core from the synthesized netlist:

.. code-block:: text

   cells after scan and ties x 1.311 (tree and repair) + 1.144 mm2 of macros
   core area = that sum / 0.56, inside a die of 1.3:1 with 25 um margins

The growth factor is measured on the final database of signoff-5 (commit
3cff730), the first routed build of the frozen RTL:

.. list-table::
   :header-rows: 1

   * - Cell area
     - um2
   * - Synthesized cells, ABC buffers removed
     - 462,605
   * - Scan twins in place of plain flops
     - 88,412
   * - Tie cells, one for every 8 tied pins
     - 6,539
   * - Floorplan estimate
     - 557,556
   * - Final database (tree, repair, hold and antenna cells, no fill)
     - 731,152
   * - Growth
     - 31.1%

With 1.144 mm2 of macros, 56% gives a core of 3.348 mm2. Held to a 1.3:1 die
with 25 um margins, that is a core of about 2,094 x 1,599 um inside a die of
about 2,144 x 1,649 um. Snapped to sites and rows, the core is 2,093.76 x
1,595.16 um (3.340 mm2) from (24.96, 26.46) um, and the die is 2,143.68 x
1,648.98 um (3.535 mm2), under the outline goal of 3.54 mm2 in the locked
limits. The RTL with the core clock stop is the frozen RTL here. The first
outline, sized with an allowance of 38%, was 2,165.28 x 1,665.60 um.

The outline stays with the frozen RTL. Release 1.3's RTL synthesizes to a
core 10 sites wider, so the flow holds the core width at 2,093.76 um
(``CORE_WIDTH``), and the die keeps its size.

The SRAMs block Metal1 to Metal4 and have every pin on one long edge, and Metal5
runs horizontally, so a strip laid flat would be a wall that no signal crosses.
The seven strips therefore stand rotated, 784.48 um tall, in a comb along the
south edge, with their pins facing each other across shared vertical channels:

.. list-table::
   :header-rows: 1

   * - From west to east
     - Pins facing it
   * - West edge
     - back of PSUM
   * - ch1
     - PSUM, DCTACC
   * - ch2
     - COEF0, COEF1
   * - ch3
     - TREE0, TREE1
   * - ch4 (east edge)
     - TREE2

DCTACC and COEF0, COEF1 and TREE0, and TREE1 and TREE2 stand back to back with a
10 um gap. The comb needs ``7 x 191.34 + 3 x 10 + 3 x 130 + 80 = 1,839`` um at the
least, and the spare width of the core is spread over the channels (200.4 um for
ch1 to ch3 and 123.3 um for ch4). LUMA lies unrotated in the
north-west corner with its pins facing south, above the front end. Every macro
has a 10 um halo, and a 40% partial blockage over each channel keeps the placer
to the capture flops and input registers there. The logic band above the comb,
about 690 um tall, holds the front end in the west next to the ``pix_*`` pins,
``band_fetch`` and the lanes in the middle, and ``det_output`` at the north edge.

The power grid has Metal1 rails, horizontal Metal5 straps (2.2 um every 75.6 um)
and vertical TopMetal1 straps (2.2 um every 50.4 um), which are the block's VDD
and VSS pins. The strips' supply pins (VDD!, VDDARRAY!, VSS!) lie on Metal4 and
are reached from TopMetal1 by stacked vias, with no Metal5 over the strips, so
signals cross the comb on Metal5. Nothing is drawn on TopMetal2.

Spare cells
~~~~~~~~~~~

A fix after tape-out that changes only the metal and via masks needs cells
that are already in the base layers. The placement stage adds 24 clusters of
spare cells before the clock tree, so that every later stage sees them.

Each cluster holds 14 cells, chosen from the cells that the synthesized
netlist uses most (in release 1.1: ``sg13g2_nand2_1`` 3,225, ``nor2_1`` 1,866,
``a21oi_1`` 1,483, ``o21ai_1`` 1,464, ``xnor2_1`` 1,066, ``xor2_1`` 945,
``mux2_1`` 361, and 6,091 reset flip-flops) and from what a small fix
needs: inversion, a two-input function of either polarity, an AND-OR and an
OR-AND for a condition, a parity or compare bit, a select, a buffer that
drives across a unit, and state.

.. list-table::
   :header-rows: 1

   * - Cell
     - In a cluster
     - In all
   * - ``sg13g2_inv_1``
     - 2
     - 48
   * - ``sg13g2_nand2_1``
     - 2
     - 48
   * - ``sg13g2_nor2_1``
     - 2
     - 48
   * - ``sg13g2_a21oi_1`` (AND-OR)
     - 1
     - 24
   * - ``sg13g2_o21ai_1`` (OR-AND)
     - 1
     - 24
   * - ``sg13g2_xor2_1``
     - 1
     - 24
   * - ``sg13g2_xnor2_1``
     - 1
     - 24
   * - ``sg13g2_mux2_1``
     - 1
     - 24
   * - ``sg13g2_buf_4``, which drives 1 mm of Metal3 within the slew limit
     - 1
     - 24
   * - ``sg13g2_dfrbpq_1``, flip-flop with reset
     - 2
     - 48
   * - Spare cells
     - 14
     - 336
   * - ``sg13g2_tielo`` for their inputs, one for every 8
     - 4
     - 96

The 336 spare cells are 1.4% of the 23,281 logic cells. They and their ties
take 5,922 um2, 0.18 points of the utilization.

Seven columns by three rows of clusters cover the logic band, at a pitch of
about 299 um across and 265 um up, and three more stand on the centre line of
ch1 at a sixth, a half and five sixths of the comb's height. The other
channels get none: release 1.1's routed wire below the comb's top (signoff-14's
database) carries 19 to 28 mm per 20 um column across the whole width of ch2,
ch3 and ch4, against 5 to 8 mm in the middle of ch1, and those channels hold
the SRAM pins and their capture flops. On the placed database every cell in
the logic band lies within 291 um (Manhattan, 139 um on average) of a
cluster's centre; in the comb the farthest cell lies 1,044 um from one (512
um on average), so a fix at the capture flops of ch2 to ch4 pays up to a
millimetre of wire. These distances are from the placement stage's log of
signoff-16, on the placed database.

Every input of a spare cell, the flip-flops' clock and reset included, is
tied low by a tie cell of its own cluster, and every output is left open, so
no spare cell switches. The spare flip-flops are in no scan chain and on no
clock tree. Once legalized the spare cells are fixed in place (``FIRM``), and
the gates, buffers and ties are ``dont_touch``, so that no repair step sizes,
buffers or removes them; the flip-flops become ``dont_touch`` once the tree is
built, since the tree builder stops on a ``dont_touch`` register. The cells are
named ``spare_<cluster>_<cell>_<n>``, their ties ``spare_<cluster>_tie<n>`` and
the tie nets ``spare_<cluster>_lo<n>``, so ``get_cells spare_*`` finds them.
``make cell-counts`` gives the placed cells with and without them, and the
utilization check states their share. The clock gating share counts the
design's flip-flops only: the 48 spare flip-flops have no clock.

Clocking
--------

``clk_core`` enters at the mouth of ch2 and reaches a clock gate, the core
clock stop, at the foot of the trunk. Only the stop flag and the
synchronizers (the core reset, the pixel reset and the FIFO's write pointer)
take the clock before that gate. The trunk runs from the gate up ch2 into
the logic band, and the register tree hangs below it. The SRAM clock pins are taken from
the trunk about 1 ns ahead of the registers' mean arrival. The read path then
has about 2 ns of margin (clock-to-DOUT is at most 6.77 ns at the slow corner),
and the macros' address and data hold of up to 1.05 ns is covered by the
registers' later launch. ``clk_pix`` enters at the mouth of ch1 and clocks only the
FIFO's write side and the ``pix_tready`` logic near the west pins.

At least 90% of the flops sit behind clock gates (``sg13g2_slgcp_1``). Each unit
and each lane has a coarse gate whose enable is a flop computed a cycle ahead,
because lane and frame status arrive late in the cycle and the gate sees an
earlier clock than the registers. Each SRAM wrapper has a gate of its own, open
from a request until the read data is captured. Synthesis adds gates on
register banks below them. The gates' test enable is ``scan_en``.

Each unit, the lane array and each SRAM wrapper reports ``quiet`` when its
gate is closed and will stay closed, and every register that it clocks
without a gate will keep its value in the next cycle. The FIFO's read side is
quiet when it holds no beat and its pointers agree. When all of them are
quiet, the stop flag rises at the next edge and the core clock stop closes, so
the edge that it removes would have changed nothing. A beat that arrives
while the clock is stopped changes the synchronized write pointer, which
makes the FIFO report work and opens the gate one cycle later. The stop
therefore adds at most one core cycle to the latency of the first beat after
an idle period, and changes no result.

The 17 coarse gates directly below the core clock stop (one for each unit, the
lane array and each SRAM wrapper, and two that synthesis added there) are kept
whole, and each is placed in the middle of its registers. The long runs across
a unit therefore hang below the unit's gate and stop with it, and only the
short tree from the tap to these gates switches in every cycle. The gates
below them (lanes and the banks that synthesis adds) are cloned once for each
region of their registers that spans at most 400 um (width plus height), and
each clone is placed in the middle of its region, so that every bank's tree is
local. The clones' enables fan out from a buffer of their own and are timed by
the clock gating checks. Registers that share a net with gates hang behind a
buffer for each 400 um region of them, except the 30 without a gate on the
tap, which keep one. Leaf buffers are the smallest of
``sg13g2_buf_2`` and ``sg13g2_buf_4`` that keeps the edge within the slew
limit.

Branches of the register tree are balanced with delay cells. Below a clock
gate the delay cells follow the gate, so they stop with it. The macros' clock
pins hang below the core clock stop, which is the only gate above them. The
registers before the stop are delayed to the registers' mean arrival, so
their paths into the gated logic are timed like any other.

The kit's fanout limit of 8 holds on clock nets too. Port registers sit within
the sign-off tool's window around the mean arrival, so the port budgets count
from that mean.

Clock tree budget
~~~~~~~~~~~~~~~~~

The budget is set at the slow corner, where the tree is deepest. The parts of
the deepest ``clk_core`` branch follow from the floorplan:

.. list-table::
   :header-rows: 1

   * - Part
     - Budget (ns)
     - Set by
   * - Port to the stop gate's output
     - 0.35
     - One clock gate at the pin, with nothing ahead of it
   * - Trunk up ch2
     - 0.75
     - About 1.1 mm from the ``clk_core`` pin on the south edge to the band's
       centre, four ``sg13g2_buf_16``, the SRAM branch taken off through
       buffers of its own
   * - Tap to the coarse gates
     - 0.55
     - Up to 1 mm from the tap to a unit's middle, ``sg13g2_buf_8`` every
       300 um
   * - Coarse gate and the tree across its unit
     - 0.85
     - Up to 1.4 mm from a unit's middle to the far end of ch4
   * - Lane and bank gates and their local trees
     - 0.60
     - Up to two gates in series, each with a tree over at most 400 um
   * - Balancing
     - 0.50
     - The spread of gate depths between sibling branches, in steps of 0.04 ns
   * - Insertion delay, latest register
     - 3.60
     -
   * - Skew between registers
     - 0.40
     -

These limits come from four constraints:

* Setup. With 5% derates on the clock network, every nanosecond of the tree
  below the point that two registers share costs about 0.1 ns of setup slack,
  and skew costs it in full. The paths into the core clock stop's flag and the
  clock gates' enables leave the least slack, so the tree below the tap is kept
  to about 2.5 ns and the skew to 0.4 ns (5% of the period).
* Hold. Skew at the fast corner is about half that at the slow corner, and
  the shortest paths (shift paths and SRAM write data) must cover it with at
  most a few hundred hold buffers.
* SRAM lead. The SRAM pins take the clock 1.0 ns ahead of the registers' mean.
  Their branch reaches them about 1.1 ns after the pin without delay cells, so
  the registers' mean must be at least 2.1 ns, which the trunk and the tree
  exceed anyway.
* Idle power. The core clock stop sits above every tree buffer, so the depth
  of the tree costs no idle power. At full load the part above the coarse
  gates switches in 86% of the cycles, and the budget below keeps it short.

The routed tree of release 1.1 (signoff-14) has an insertion delay of
2.95 to 3.28 ns and a skew of 0.33 ns at the slow corner. Its branches are
balanced on an estimate that gives clock wires Metal2's resistance, and the
long branches to the SRAM wrappers in the comb come out up to 0.29 ns early
once routed on the upper layers. The ECO stage therefore reads the arrivals
on the extracted routes and delays each branch whose registers all arrive
more than 0.34 ns before the latest register, leaving 0.06 ns of the budget
to the stages after it; in release 1.1 it delayed one branch of ``u_tree1``
and two leaves beside it. The timing closes with that tree (setup
+0.312 ns, hold +0.078 ns at the fast corner).

Clock power budget
~~~~~~~~~~~~~~~~~~

Standard-cell power at full load must stay at or below the 5.9 mW that the
block drew with one gate for each enable (signoff-5). Registers and logic take
about 2.5 mW of it (1.75 and 0.73 mW in every build since), which leaves
3.4 mW for the clock network at the typical corner with the ``workload``
run's activity. Each part costs its switched capacitance and its cells'
internal energy at the rate at which its clock runs. At full load the core
clock stop is open in 86% of the cycles, and a register's clock runs in 4% of
them on average, so wire and cells above the coarse gates cost about twenty
times as much as the same wire and cells below them.

.. list-table::
   :header-rows: 1

   * - Part
     - Budget (mW)
     - Set by
   * - Port, core clock stop and the registers ahead of it
     - 0.25
     - A few registers and one gate at the pin, in every cycle
   * - Trunk and the SRAM branch
     - 0.35
     - 1.1 mm of trunk and about 3 mm of branch to the eight macros, in 86% of
       the cycles
   * - Tap to the coarse gates and the ungated registers
     - 0.50
     - 17 gates at their units' middles and one branch to the 30 registers
       without a gate, in 86% of the cycles
   * - Clock gates and their clones
     - 0.30
     - Each gate's latch runs in every cycle that its parent passes
   * - Trees below the gates and their balancing
     - 2.00
     - At least 733 leaves for 5,861 registers at a fanout of 8, each
       register's pin 3 fF, the trees across the units, at 4% to 5% of the
       cycles
   * - Clock network
     - 3.40
     -

On the release 1.0 database (signoff-8) the clock network drew 5.25 mW in this
split: 2.36 mW above the gates (1.67 mW of it in the tree from the tap to 122
gates and clones spread over the band), 0.53 mW in gates and clones, and
2.37 mW below the gates. The part above the gates was more than twice its
budget, because every coarse gate was cloned by region and the tree above them
ran in every cycle to each clone. Release 1.1 (signoff-14) draws 2.81 mW,
and every part is within its budget: 0.24, 0.32, 0.49, 0.27 and 1.49 mW in
the order of the table. Release 1.2 (signoff-17's database, ``make
clock-power`` at commit 77dcbcf) draws 2.823 mW: 0.218, 0.319, 0.544, 0.273
and 1.467 mW, so the tree from the tap to the coarse gates is 0.044 mW over
its part, with 42 buffers and 47 balancing cells above the gates against 30
and 33 in release 1.1. The report counts the pixel clock's tree in this
part, and the growth is there: 35 cells against 12, and 26 of its registers
behind six register buffers against one (``make clock-above-gates``, clock-above-19);
the core clock's cells above the gates are 54 against 51. ``make
clock-power`` prints this split for the final database.

The port budgets count from the registers' mean arrival, so the insertion
delay does not shorten them. Only the port registers' distance from that mean
matters, and the sign-off tool holds it.

Data transition
~~~~~~~~~~~~~~~

Both modes' constraints limit every transition to 1.20 ns. The kit's delay
and power tables are characterized at input transitions of 0.019, 0.097,
0.174, 0.329, 0.641, 1.263 and 2.507 ns at the slow corner; the last point is
the library's default limit. Above 1.263 ns every delay and internal power
comes from the tables' widest step, where interpolation is least accurate.
1.20 ns keeps every edge inside the finer
steps, with 5% left for extraction against the flow's estimates, and is 14%
of the period. Release 1.1 had no limit of its own: 266 data pins were over
1.20 ns at the slow corner, the worst at 2.446 ns (``u_tree2.active`` into its
clock gate), and the worst setup path left ``u_compressor.coef_wr_bank_reg``
through an ``sg13g2_inv_1`` driving 0.24 pF at a 1.51 ns edge into the bank
gates' enable tree. Every repair step of the flow repairs to the limit, the
enable trees of the cloned bank gates included, and ``make data-slew``
reports the worst data transition at the slow corner.

Power
-----

The targets are standard-cell power of at most 15% of full load when idle, and
at most 40% at a quarter of the frame rate. They are measured on the netlist
with the activity of the testbench's ``idle``, ``quarter`` and ``workload`` runs.
At idle the core clock stop is closed, so on ``clk_core`` only the port's net,
the stop flag, the synchronizers and the delay cells in front of them keep
toggling, together with the ``clk_pix`` tree. Static IR drop must
stay within 3% of each rail.

Test
----

Scan uses eight chains stitched by location after placement. Chain 0 holds the
230 ``clk_pix`` flops alone, and chains 1 to 7 share the ``clk_core`` flops,
balanced within 10%. ``scan_en`` shifts the chains and opens every clock gate.
``test_mode`` bypasses the two ``reset_sync`` instances, so the reset ports reach
every flop directly. No chain ends on the first stage of a synchronizer. In
functional mode ``scan_out`` is held low.

RTL freeze
----------

The RTL is frozen at commit e49f81f, after the SRAM wrappers gained their clock
gates. From then on an RTL change needs a reason from a report, a review or a
failing test.

.. list-table::
   :header-rows: 1

   * - Change after the freeze
     - Reason
   * - The core clock stop (``core_sleep``) and the units' ``quiet`` outputs
     - The idle power check on the signed-off second pass reported
       ``FAIL idle power: 1.999 mW, 32.7% of full load (6.112 mW), limit 15%``
       and ``FAIL quarter power: 3.347 mW, 54.8% of full load``. The clock
       trunk, the SRAM branch and the ungated registers' tree ran at idle.
   * - ``channel_unit`` takes a frame's first pixel while the previous frame's
       last cell row and end record are still passed on
     - With 128x64 frames back to back, ``pix_tready`` stayed low for 76
       ``clk_pix`` cycles after the new frame's first 18 beats, and for 401 at
       W = 640 after an early end, against Frames and the Rate budget.
   * - ``pix_fifo`` clears ``pix_tready`` and ``accepted`` at once in a core
       reset
     - Up to three beats completed the handshake after ``rst_core_n`` fell and
       were dropped, so a frame's first beat or a short register packet could
       be lost without a flag.
   * - ``channel_unit`` queues the end of a frame that ends inside its first
       cell row behind that frame's start record, and holds a second frame
       context
     - After a complete 128x128 frame, a frame of one beat held ``pix_tready``
       low for 77 ``clk_pix`` cycles inside the next frame's first line (158
       at W = 256), against Frames and the Rate budget.
   * - ``window_scheduler`` holds the contexts of three frames instead of two
     - With the channel unit mended, a one-beat frame after a 128x128 frame
       with a person near its bottom held ``pix_tready`` low for 660
       ``clk_pix`` cycles at line 4 of the next frame, because the scheduler
       took no event while the frame before was still decided.
