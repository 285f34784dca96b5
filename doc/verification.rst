Verification
============

The reference model (``model/pde_model.py``) is written from the specification.
Its generator (``model/gen_cases.py``) writes every test input and the records
that the model expects into ``tests/cases/``, and the self-checking testbench
(``tb/pde_tb.sv``) plays them into the design and compares every record. The
testbench is written from the specification, not from the RTL.

Case files
----------

Each case ``NAME`` has two files, read with ``$readmemh``.

``NAME.stim.hex`` holds one 32-bit word a line. Bits 31:28 give the operation:

.. list-table::
   :header-rows: 1

   * - Op
     - Name
     - Fields
   * - 0
     - Beat
     - 27:16 ``clk_pix`` cycles with TVALID low before the beat, 11 TLAST, 10 TUSER,
       9:8 TDEST, 7:0 TDATA. The testbench holds the beat until it is accepted.
   * - 1
     - Idle
     - 27:0 ``clk_pix`` cycles with TVALID low
   * - 2
     - Reset
     - 25:24 which reset (1 ``rst_pix_n``, 2 ``rst_core_n``, 3 both), 23:0 length in
       ``clk_pix`` cycles. Asserted once the previous beat has been accepted.
   * - 3
     - Drain
     - Wait, with TVALID low, until every record expected so far has arrived
   * - 4
     - Ready
     - 27:24 ``det_tready`` behaviour from here on: 0 always high, 1 random, 2 low
   * - 15
     - End
     - Wait until every expected record has arrived, then finish

``NAME.exp.hex`` holds one 68-bit word a line (17 hex digits). Bits 67:64 give the
operation:

.. list-table::
   :header-rows: 1

   * - Op
     - Name
     - Meaning
   * - 0
     - Record
     - The next record, with TLAST low, equals bits 63:0
   * - 1
     - Trailer
     - The next record has TLAST high and equals bits 63:0, except the busy-cycle
       field (bits 61:40), which is not compared
   * - 2
     - Skip
     - Records are not compared up to and including the next trailer, which must
       have every flag of bits 39:32 set. Used where a reset cuts a frame at a
       point that depends on timing.
   * - 3
     - Positions
     - Bits 31:0 give the window positions decided in the case, for
       ``FIGURE window_cycles``. Consumes no record.
   * - 15
     - End
     - No record may follow

Runs
----

The sign-off tool builds the testbench with Verilator and plays the twelve runs of
``bench.plusargs`` in ``design.json``, each from the project's root. You choose the
case with ``+case=NAME``. ``+seed=N`` shifts the clock phases, the reset offset and
the random ``det_tready`` pattern, and ``+period_ns`` (added last by the tool) sets
the ``clk_core`` period. A run passes when its last line is ``BENCH PASS``.

.. list-table::
   :header-rows: 1

   * - Plusargs
     - Purpose
   * - ``+case=workload``
     - Two 640x96 frames at the 60 frames/s line timing. Prints
       ``FIGURE window_cycles`` and ``FIGURE pixel_stall_cycles``
   * - ``+case=idle +test_mode=1``
     - One frame and a long idle, with ``test_mode`` held high for the whole run.
       The reset ports then reach the flops without the synchronizers, and the
       records must be those of functional mode
   * - ``+case=quarter``
     - Two small frames at a quarter of the frame rate
   * - ``+case=reset_pix``, ``+case=reset_core``
     - A reset of the named kind in mid-line, the line's tail in the first cycle
       after release, then frames that must match
   * - ``+case=reset_both +sweep=1 +seed=7``
     - The reset case played again until its reset has been asserted at each of
       ten consecutive ``clk_core`` cycles after a beat was accepted
   * - ``+case=config``
     - Model, register and frame-size packets between frames and inside them
   * - ``+case=backpressure +seed=3``
     - ``RECORD_ALL`` with ``det_tready`` random and held low for long stretches
   * - ``+case=geometry``
     - Line and frame faults, and the packet rules listed below
   * - ``+case=empty``
     - Frames without a model and without detections
   * - ``+case=extremes``
     - Blocks that drive every coefficient to the ends of its range
   * - ``+case=collide``
     - A deep cascade, so that compressor writes meet ``band_fetch`` reads

After its frame faults, ``geometry`` checks the packet rules with three more
frames. The first follows a register packet that writes unlisted addresses
(0x03, 0x18, 0x40, 0x81 and 0x90, whose low bits name listed registers), a
one-beat register packet, and a register packet cut before its last write by a
frame-size packet of seven beats. The second follows a one-beat frame-size packet.
The third follows a frame-size packet cut by the next packet's first beat, and is
256x288 pixels with a short last line. Its three octave-2 window rows read
all three ring slots of that octave, and ``RECORD_ALL`` is set.

The ``idle`` case runs in test mode because its one small frame and long idle
check nothing in functional mode that the other runs do not.

Coverage and mutants
--------------------

All runs together reach every line and branch of the RTL (1,414 lines and 760
branches, sign-off coverage at commit f61dbf5). The sign-off mutant check
catches 29 of 30 mutants over all modules and 18 of 20 in control logic. Three
survivors remain, and each is a listed miss of the testbench:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run catches it
   * - ``compressor``: ``state == TAKE`` stuck at 1 (``take_cell``)
     - The channel unit sends a frame start only once it is idle and its output
       is empty, so the compressor never sees a cell outside TAKE. The mutant is
       equivalent within the whole design, but the tool's proof cuts the
       compressor's inputs free and cannot show it.
   * - ``window_scheduler``: ``group_done`` stuck at 0 in the group start
     - A new group starts one cycle after the previous one ends instead of in
       the same cycle. Records and the busy-cycle count are unchanged, and the
       specification gives no cycle timing for group starts.
   * - ``det_output``: ``taken`` never reset
     - If ``taken`` is high when ``rst_core_n`` falls, the output buffer counts
       one free place too many. A record could be lost only if a frame's last
       group were full, and every allowed width gives an odd number of window
       columns, so a frame's last group holds at most five records. This is a
       weakness of the design's margin that no port behaviour shows today.

Note that the third survivor shows a real hazard: with an even number of window
columns, or a deeper output buffer fill, a reset in mid-transfer could let the
buffer overflow. It is listed here rather than hidden.

Test mode bypasses only the two ``reset_sync`` instances. The synchronizers that
carry each reset into the other side of ``pix_fifo`` stay in the path in test
mode, and the testbench keeps its allowance of up to three ``clk_pix`` edges
there.
