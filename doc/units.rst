Unit interfaces
===============

This page fixes the signals between the units, so that each unit can be built and
tested on its own. Every channel is a valid/ready pair unless stated, and a
transfer happens on a ``clk_core`` edge where both are high. Every SRAM sits
behind a wrapper that registers its inputs next to the macro and captures DOUT in
a flop in the same cycle, so a read issued in cycle ``t`` returns data in cycle
``t + 3``. The wrapper's registers sit behind a clock gate that is open from a
request until its data is captured, so an idle wrapper takes no clock.

Top level
---------

``pde`` holds the eight SRAM wrappers (``u_luma``, ``u_psum``, ``u_dctacc``,
``u_coef0``, ``u_coef1``, ``u_tree0``, ``u_tree1``, ``u_tree2``), the two
``reset_sync`` instances and the units. Scan ports stand in the RTL, with
``scan_out`` tied low until the chains are stitched.

.. list-table:: SRAM wrapper ports (``sram_512x64``, ``sram_256x64``)
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``
     - in
     - Clock of the macro, the input registers and the capture flops
   * - ``rst_n``
     - in
     - Core reset, which clears the request and capture flags (never the contents)
   * - ``scan_en``
     - in
     - Test enable of the wrapper's clock gate
   * - ``req``
     - in
     - Access in this cycle
   * - ``we``
     - in
     - Write (with ``req``)
   * - ``addr``
     - in
     - 9 or 8 bits
   * - ``wdata``, ``wmask``
     - in
     - 64 bits each; a mask bit of 1 writes that bit
   * - ``rdata``
     - out
     - Captured read data, valid three cycles after a read request and held until
       the next read returns

Frame context
-------------

The decoder copies the frame context at each start of frame. The front end keeps
the fields that it needs, and the compressor passes the rest to the scheduler.
Each field travels as its own signal, named after the field with the prefix of
the channel that carries it (``px_gain``, ``cell_threshold``, ``ev_frame_no``).

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Used by
   * - ``frame_no``
     - 16
     - scheduler, ``det_output``
   * - ``width_code`` (``W / 128``, 1 to 5)
     - 3
     - every unit
   * - ``height`` (``H / 32``, 2 to 15)
     - 4
     - decoder
   * - ``gain``
     - 8 x 8
     - ``channel_unit``
   * - ``threshold`` (``CASCADE_THRESHOLD``)
     - 16
     - lanes
   * - ``record_all``
     - 1
     - ``det_output``
   * - ``model_valid``
     - 1
     - scheduler

Decoder to channel unit
-----------------------

``px_valid``, ``px_ready``, ``px_kind`` (0 pixel, 1 frame end), ``px_data[7:0]``,
``px_sof`` (first pixel of a frame, with the context on the ``px_`` fields), ``px_eol``
(last pixel of a line, after padding), and with a frame end ``px_flags[7:0]``. The
decoder pads short lines and drops surplus beats, so every line that reaches the
channel unit has exactly ``W`` pixels. A frame end follows the last complete line,
or cuts the frame short (early TUSER or ``rst_pix_n``); the channel unit then
drops its partial line and partial cell row.

Channel unit to compressor
--------------------------

``cell_valid``, ``cell_ready``, ``cell_kind`` (0 cell, 1 frame start, 2 frame
end), ``cell_octave[1:0]``, ``cell_x[7:0]``, ``cell_y[6:0]`` and
``cell_data[63:0]`` (channel ``c`` at bits ``8c+7:8c``). A frame start carries the
context, and a frame end carries the flags and the cell-row counts ``n0[6:0]``,
``n1[5:0]``, ``n2[4:0]``. Within an octave, cells arrive row by row and left to
right; cells of different octaves interleave. A frame start always follows the
previous frame's end, although the channel unit takes the new frame's first
lines while the previous frame's last cell row is still being sent, and holds
the new context until the start goes out. A frame that ends inside its first
cell row sends no cells, and its end follows its start even when the next
frame's pixels have been taken first. The unit holds two contexts for that case.

Compressor to scheduler
-----------------------

Events, in the order of the release rule of the specification: ``ev_valid``,
``ev_ready``, ``ev_kind`` (0 frame start, 1 block row, 2 frame end),
``ev_octave[1:0]``, ``ev_block_row[3:0]``, with the context at a frame start and
the flags and ``n0``, ``n1``, ``n2`` at a frame end. A block-row event is sent
after the last set of that block row is written. The last block row of an octave
that is partial at the end of a frame is written without an event, and the frame
end event releases every window row that remains. The scheduler holds the start
and end contexts of three frames, so a frame without cell rows and the frame
after it are both taken while the frame before them is still decided.

Ring slots: ``ring_req[2:0]`` and ``ring_grant[2:0]``, one bit an octave. Before
its first COEF write of a block row of octave ``o``, the compressor raises
``ring_req[o]`` and waits for ``ring_grant[o]``. It then writes the block row into
slot ``s``, its own count of that octave's block rows since reset, modulo 3. The
scheduler keeps the same count and raises the grant only when no window row that
is released, or will be released, still reads slot ``s``. ``ring_req[o]`` falls
after the block row's last write and stays low for at least one cycle, because the
scheduler counts a block row as written when ``ring_req[o]`` falls.

COEF and TREE ports
-------------------

``band_fetch`` drives the COEF and TREE wrappers. Writes come from outside and
are never refused:

* ``coef_wr_valid``, ``coef_wr_bank`` (0 COEF0, 1 COEF1), ``coef_wr_addr[8:0]``,
  ``coef_wr_data[63:0]`` from the compressor. A write to the bank that
  ``band_fetch`` reads in that cycle wins, and the read is repeated.
* ``tree_wr_valid``, ``tree_wr_sel[1:0]``, ``tree_wr_addr[8:0]``,
  ``tree_wr_data[63:0]`` from the decoder, only while ``backend_idle`` is high.

``backend_idle`` (from the scheduler) is high when every frame that the scheduler
has seen a start of has been fully decided and its trailer is in the output
buffer. The compressor pulses ``frame_closed`` for one cycle when the scheduler takes
its frame end event, so the decoder can count the frames still in the front end.
The decoder holds a model packet until ``backend_idle`` is high and no
frame is in the front end.

Back end and output
-------------------

The scheduler prepares the next lane group while the current one runs. It starts
the group with a one-cycle ``group_start`` when the lanes are free and
``det_output`` shows room (``out_room``) for ``LANES`` records and a trailer, which
the group then reserves.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Description
   * - ``group_octave``, ``group_wx``, ``group_wy``
     - scheduler
     - Octave, first window column and window row of the group
   * - ``group_slot``
     - scheduler
     - Ring slot of the window row's first block row ``wy >> 3``
   * - ``group_lanes``
     - scheduler
     - Bit ``l`` is set when lane ``l``'s window ``wx + l`` exists
   * - ``backend_enable``
     - scheduler
     - Clock-gate enable of ``band_fetch`` and the lane array, a flop that is high
       while a group is held or prepared
   * - ``node_*``
     - ``band_fetch``
     - One node of a tree in the cycle in which its two COEF sets arrive: node
       index, threshold, cell column of lane 0 within its block and the parity of
       that block column, cell row within the block. Node 6 also brings the leaves
       (TREE2 and two bits of TREE1).
   * - ``group_done``
     - lane array
     - One-cycle pulse after the tree at which the last running lane stopped
   * - ``result_valid``, ``result_detect``, ``result_trees``, ``result_margin``
     - lane array
     - Each lane's result, held from ``group_done`` until the next group's first
       tree ends. The margin is the score less the frame's cascade threshold.
   * - ``trailer_*``
     - scheduler
     - Trailer fields, given once the frame's last group has ended

A group may start in the cycle of ``group_done``. ``band_fetch`` and the lane array
then drop everything still in flight for the old group. ``det_output`` takes one
lane result a cycle, adds the threshold back to the margin and writes the records
in lane order.
