Idle and quarter-rate power
===========================

``make own-checks`` simulates the bench's ``idle``, ``quarter`` and ``workload``
runs on the netlist written from a database, reads the activity into OpenSTA at
the typical corner and compares standard-cell power (total less macros). These
figures use placement parasitics, not an extracted SPEF.

.. list-table::
   :header-rows: 1

   * - Database
     - Full load (mW)
     - Idle (mW)
     - Idle share (goal 15%)
     - Quarter rate (mW)
     - Quarter share (goal 40%)
   * - ``3_place.odb`` (ideal clocks)
     - 2.821
     - 0.413
     - 14.7%
     - 1.215
     - 43.1%
   * - ``4_cts.odb``
     - 7.834
     - 3.212
     - 41.0%
     - 4.698
     - 60.0%

The clock tree decides both ratios. At idle the clock group alone takes
2.86 mW of the 3.21 mW. About 0.9 mW of that is the 522 delay cells that hold
the register branches about 1 ns behind the SRAM clock pins, together with
their nets. They sit above the units' clock gates, so they toggle whenever the
clock runs. The 86 flops without a gate (the SRAM wrappers' request flags and
the pixel side's synchronizers) add the rest of the idle power on the placed
database.

The next floorplan and clock-tree pass must move the delay below the coarse
gates, or take the SRAM clocks from higher in the trunk so that no delay is
needed, and gate the SRAM wrappers' clocks by their request. Until then both
ratios stand open in the sign-off pending list.

The CTS database also gave 603 instances the names of nets (``clock_trunk_0``
and others), which makes the written netlist illegal Verilog. The netlist
writer of the own checks stops on it, and the figures above come from a copy
with those instances renamed.

Second pass
-----------

The idle power of the first routed database was read cell by cell (OpenSTA's
instance power with the ``idle`` run's activity, typical corner, extracted
SPEF). Of 4.52 mW, the clock trees' buffers took 2.74 mW, the balancing delay
cells 1.02 mW and the flops 0.35 mW. Grouped by the net that each tree hangs
from:

.. code-block:: text

   clock_registers_0_net   42 buffers   1.301 mW   (the ungated registers, 24 of them in the SRAM wrappers)
   delay cells            211 cells     1.020 mW   (above the clock gates)
   clock_trunk_3_net       30 buffers   0.961 mW   (the tap tree to the gates)
   split buffers           70 cells     0.348 mW

Every tree buffer was a ``sg13g2_buf_16`` (17 fF of input). Three changes
followed: each SRAM wrapper got a clock gate of its own (RTL), the delay that
balances a gated branch moved below its gate, and the trees use ``sg13g2_buf_4``
and ``sg13g2_buf_8`` only. Bringing each clock gate to its loads (for hold at
global route) came after. The figures below are from ``make own-power`` on the
clock-tree database with placement parasitics, so they are comparable with each
other and not with the routed figures.

.. list-table::
   :header-rows: 1

   * - Database
     - Full load (mW)
     - Idle (mW)
     - Idle share (goal 15%)
     - Quarter rate (mW)
     - Quarter share (goal 40%)
   * - first pass, ``6_final.odb`` (extracted)
     - 9.799
     - 4.519
     - 46.1%
     - 6.207
     - 63.3%
   * - second pass clock tree, before the gate moves
     - 4.976
     - 1.240
     - 24.9%
     - 2.464
     - 49.5%
   * - second pass clock tree, commit 4114469
     - 4.998
     - 1.344
     - 26.9%
     - 2.542
     - 50.9%
   * - the same with one delay chain on the SRAM spine (trial)
     - 4.888
     - 1.234
     - 25.2%
     - 2.433
     - 49.8%

What still runs at idle on the commit 4114469 tree (1.34 mW): 57 delay cells
(0.24 mW, mostly the eight chains that hold each SRAM clock 1 ns ahead, since
the macros' clocks are not gated), 51 split buffers (0.23 mW) and the 20-buffer
tree of the 36 ungated ``clk_core`` registers (0.22 mW), 62 ungated flops
(0.22 mW), the tap tree to 19 gates (0.15 mW), the SRAM branch (0.13 mW) and the
trunk (0.09 mW). The ungated registers are the gate-enable and wake-up flops of
the scheduler, decoder and output, the reset synchronizers and the FIFO's
pointer synchronizers, spread over the logic band, so their tree cannot be made
much smaller without moving that logic together.

The spine trial was not taken into the second pass, since it would have meant
building the tree and routing again for 1.7 points.

Final database
--------------

``make own-checks`` on the second pass's ``6_final.odb`` with its extracted
typical-corner SPEF (commit bbe0cc0):

.. code-block:: text

   workload window from 640.4 us, 100.0% of pins annotated: cells 6.112 mW (sequential 1.769, combinational 0.664, clock 3.678), macros 0.481 mW
   quarter  window from 513.4 us, 100.0% of pins annotated: cells 3.347 mW (sequential 0.750, combinational 0.222, clock 2.375), macros 0.080 mW
   idle     window from 1192.4 us, 100.0% of pins annotated: cells 1.999 mW (sequential 0.222, combinational 0.005, clock 1.772), macros 0.003 mW
   FAIL idle power: 1.999 mW, 32.7% of full load (6.112 mW), limit 15%
   FAIL quarter power: 3.347 mW, 54.8% of full load (6.112 mW), limit 40%

.. list-table::
   :header-rows: 1

   * - Database
     - Full load (mW)
     - Idle share (goal 15%)
     - Quarter share (goal 40%)
   * - first pass, ``6_final.odb``
     - 9.799
     - 46.1%
     - 63.3%
   * - second pass, ``6_final.odb``
     - 6.112
     - 32.7%
     - 54.8%

The extracted wires add 0.65 mW to the clock at idle over the placement
estimate, since the always-running trees reach across the logic band and down
the channels. Neither target is met, and both stay open in the sign-off pending
list. Meeting them needs the always-running part cut to about 0.5 mW: the SRAM
clocks delayed once on the spine instead of in eight chains, the wake-up and
synchronizer registers placed together so that their tree is short, and the
macros' clocks gated with their wrappers.

Core clock stop
---------------

The cell-by-cell reading above left the clock trunk, the SRAM branch and the
tree of the ungated registers as the idle power, and none of them could be
made small enough while they ran. Commit 3cff730 stops them instead. A clock
gate at the foot of the trunk (``core_sleep``) closes one cycle after every
unit, the lane array, the FIFO's read side and each SRAM wrapper report
quiet, and only the stop flag and the synchronizers keep the port's clock
(see the specification, Clocking). The bench runs pass unchanged, and the
project's clock stop check counts 2 of the idle run's 93,357 core clock edges
after the first trailer passing the gate.

.. list-table::
   :header-rows: 1

   * - Database (commit 3cff730)
     - Parasitics
     - Full load (mW)
     - Idle (mW)
     - Idle share (goal 15%)
     - Quarter rate (mW)
     - Quarter share (goal 40%)
   * - ``4_cts.odb``
     - placement
     - 4.872
     - 0.332
     - 6.8%
     - 1.795
     - 36.8%
   * - ``5_2_route.odb``
     - extracted, typical
     - 5.894
     - 0.480
     - 8.1%
     - 2.216
     - 37.6%
   * - ``6_final.odb`` (signoff-5)
     - extracted, typical
     - 5.890
     - 0.472
     - 8.0%
     - 2.209
     - 37.5%

At idle the clock group now takes 0.36 mW (routed), most of it the port's
net and the delay cells that hold the stop flag and the synchronizers at the
registers' mean arrival. The quarter-rate share now follows the bench's duty
rather than the clock tree: in the routed figures the quarter run's
sequential and combinational power are 38% and 33% of full load.

``make own-checks`` on the final database of the clean-checkout ``make signoff``
run (commit 3cff730):

.. code-block:: text

   workload window from 640.4 us, 100.0% of pins annotated: cells 5.890 mW (sequential 1.760, combinational 0.684, clock 3.446), macros 0.426 mW
   quarter  window from 513.4 us, 100.0% of pins annotated: cells 2.209 mW (sequential 0.673, combinational 0.227, clock 1.310), macros 0.037 mW
   idle     window from 1192.4 us, 100.0% of pins annotated: cells 0.472 mW (sequential 0.112, combinational 0.005, clock 0.356), macros 0.003 mW
   PASS idle power: 0.472 mW, 8.0% of full load (5.890 mW), limit 15%
   PASS quarter power: 2.209 mW, 37.5% of full load (5.890 mW), limit 40%

Both targets are met, and their rows have left the sign-off pending list. The
quarter-rate share has 2.5 points of margin, so a later change that adds
clock-tree power above the units' gates needs this check again.
