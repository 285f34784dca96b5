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
