Interface
=========

You connect the engine to the sensor's RCCC luma stream on its west edge and to the
detection consumer on its north edge. Clocks, resets and scan enter on the south
edge. Both streams are AXI4-Stream: a beat transfers on a rising clock edge where
TVALID and TREADY are both high.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 120 MHz
   * - ``clk_pix``
     - in
     - 1
     -
     - Pixel clock, 24 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``rst_pix_n``
     - in
     - 1
     - async
     - Pixel-side reset, active low
   * - ``pix_tdata``
     - in
     - 8
     - ``clk_pix``
     - Pixel luma, or one byte of a configuration packet
   * - ``pix_tdest``
     - in
     - 2
     - ``clk_pix``
     - 0 pixels, 1 frame size, 2 register writes, 3 model
   * - ``pix_tuser``
     - in
     - 1
     - ``clk_pix``
     - First beat of a frame or packet
   * - ``pix_tlast``
     - in
     - 1
     - ``clk_pix``
     - Last beat of a line or packet
   * - ``pix_tvalid``
     - in
     - 1
     - ``clk_pix``
     -
   * - ``pix_tready``
     - out
     - 1
     - ``clk_pix``
     - Low in reset, when the FIFO is full, and while a model packet waits
   * - ``det_tdata``
     - out
     - 64
     - ``clk_core``
     - Record
   * - ``det_tlast``
     - out
     - 1
     - ``clk_core``
     - High only with a frame trailer
   * - ``det_tvalid``
     - out
     - 1
     - ``clk_core``
     -
   * - ``det_tready``
     - in
     - 1
     - ``clk_core``
     - Reaches flops only (two-entry skid buffer)
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable, low in functional mode
   * - ``test_mode``
     - in
     - 1
     - static
     - Bypasses the reset synchronizers, low in functional mode
   * - ``scan_in``
     - in
     - 8
     - shift
     - Scan chain inputs; chain 0 holds the ``clk_pix`` flops
   * - ``scan_out``
     - out
     - 8
     - shift
     - Scan chain outputs, low until the chains are stitched

Packets
-------

Each packet starts with a beat that has TUSER set and ends with a beat that has
TLAST set. All its beats carry the same TDEST. A configuration packet's beats may
be interleaved with a frame's pixel beats. Inside an open configuration packet, a
beat without TUSER for another configuration TDEST is dropped (flag 3), and the
packet stays open.

.. list-table::
   :header-rows: 1

   * - TDEST
     - Packet
     - Beats
     - Contents
   * - 0
     - Frame
     - ``W`` per line, ``H`` lines
     - Luma, left to right and top to bottom. TUSER on the first pixel, TLAST on
       the last pixel of each line.
   * - 1
     - Frame size
     - 4
     - ``W[7:0]``, ``W[15:8]``, ``H[7:0]``, ``H[15:8]``. ``W`` is 128, 256, 384, 512
       or 640, and ``H`` a multiple of 32 from 64 to 480. Reset value 640x480.
   * - 2
     - Register writes
     - 2 per write
     - Address byte, then data byte, repeated. An odd last byte is ignored.
   * - 3
     - Model
     - 12,288
     - Tree ``k`` byte ``m`` (bits ``8m+7:8m`` of its 192-bit word) is beat
       ``24k + m``. Bits 191:190 are ignored.

Registers
---------

Registers are written only, by TDEST 2 packets. A write to an address not listed
is ignored. Each frame uses the values held at its first beat.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Description
   * - 0x00
     - ``CONTROL``
     - 0: ``RECORD_ALL``, 7:1 ignored
     - 0x00
     - 1 sends a record for every window decided, 0 only for detections
   * - 0x01
     - ``CASCADE_THRESHOLD[7:0]``
     - 7:0
     - 0x80
     - Signed 16-bit cascade threshold, reset value -128
   * - 0x02
     - ``CASCADE_THRESHOLD[15:8]``
     - 7:0
     - 0xFF
     -
   * - 0x10 + c
     - ``GAIN[c]``, c = 0..7
     - 7:0
     - 0x80 (c = 0), 0x89 (c > 0)
     - Decimation gain of channel c, unsigned, 128 is 1.0

Records
-------

.. list-table:: Window record (``det_tlast`` low)
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - Kind: 0 detection, 1 rejected window (only with ``RECORD_ALL``)
   * - 61:60
     - Octave
   * - 59:52
     - Window cell column ``wx``
   * - 51:45
     - Window cell row ``wy``
   * - 44:35
     - Trees evaluated, 1 to 512
   * - 34:17
     - Score after the last tree evaluated, signed
   * - 16
     - 0
   * - 15:0
     - Frame number

.. list-table:: Frame trailer (``det_tlast`` high)
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - 3
   * - 61:40
     - Core cycles in which the lane array held a group of this frame, saturating
   * - 39:32
     - Error flags
   * - 31:16
     - Detection records sent for the frame
   * - 15:0
     - Frame number modulo 65,536, counted from 0 after a core reset

The busy-cycle field depends on timing and is not part of the reference model's
result. A group holds the lane array for 12 core cycles plus seven for each tree
of its deepest window, and one more for each cycle in which a compressor write
holds back a COEF read for those trees. The testbench divides its sum by the
window positions decided to print ``FIGURE window_cycles``.

.. list-table:: Error flags
   :header-rows: 1

   * - Bit
     - Raised when
   * - 0
     - A line ended before ``W`` pixels and was padded
   * - 1
     - A line had more than ``W`` pixels, which were dropped
   * - 2
     - The frame ended early, by a TDEST 0 beat with TUSER or by ``rst_pix_n``
   * - 3
     - TDEST 0 beats without TUSER arrived outside a frame and were dropped, or
       beats outside any packet were dropped, also while waiting for TUSER after
       a reset
   * - 4
     - A model packet started inside a frame and was dropped
   * - 5
     - A frame-size packet had the wrong length or an illegal size
   * - 6
     - The frame had no valid model, so no window was decided
   * - 7
     - A core reset happened since the previous trailer

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Register or frame-size write against a start of frame
     - The write is taken by the beat order in the stream. A write whose last beat
       precedes the frame's first beat acts on that frame, and any later write acts
       from the next frame.
   * - Model packet against lanes still reading the tree table
     - The packet waits with ``pix_tready`` low until the last group of every
       earlier frame has ended and its trailer is in the output buffer. No lane
       reads a tree written by it before the next frame.
   * - Model packet inside a frame
     - Dropped, flagged in that frame's trailer. The model-valid bit is unchanged.
   * - ``det_tready`` low against a group start
     - A group starts only when the output buffer has room for ``LANES`` records and
       a trailer, so records are never dropped. Back-pressure holds the lanes, then
       the ring, the compressor and ``pix_tready``.
   * - Compressor write against a ``band_fetch`` read of COEF0 or COEF1
     - The write wins. The read is repeated in the next cycle and the lanes hold.
   * - Reset against a transfer
     - See the reset table in the specification. Either reset drives
       ``pix_tready`` low at once, so no beat is accepted on ``pix_*`` while
       ``rst_pix_n`` or ``rst_core_n`` is low.
