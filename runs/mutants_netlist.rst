Mutant check on the netlist as Yosys reads it
=============================================

The mutant check first runs every bench run without a mutant on the RTL as
Yosys reads it. At commit bab6f78 the workload run failed there, though it
passed on the sources:

.. code-block:: text

   expected: tlast 0 08201000122e0000  detection octave 0 wx 130 wy 0 trees 512 score 2327 frame 0
   received: tlast 0 0950500012ea0000  detection octave 0 wx 149 wy 2 trees 512 score 2421 frame 0
   BENCH FAIL record 1 differs from expected line 2

Running the sources and the Yosys netlist side by side and comparing 1,362
named signals after every core clock edge found the first difference in the
channel unit's line buffer:

.. code-block:: text

   MISMATCH u_channel.line_word src 00000000007774 net 00000000000074

A variable part-select on the left side (``line_word[8 * k +: 8] <= ...``)
becomes a part-select with a negative start in Yosys's Verilog, which Verilator
reads from bit 0, so every byte but the first was written as zero. Commit
800337c writes the byte through a loop over constant positions. The no-mutant
runs then passed, and the check caught 27 of 30 and 18 of 20 mutants.

Tests added at commit f61dbf5 (``test_mode`` held high in the idle run, and an
octave-2 frame tall enough for two window rows) raised that to 29 of 30 and 18
of 20. The three survivors are listed in the verification document.
