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
