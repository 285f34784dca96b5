Clock tree
==========

The stock tree builder, run from the ``clk_core`` port with the SRAM clock pins
freed, put the registers between 2.95 and 3.66 ns at the slow corner with 339
delay buffers. With a trunk built by hand up ch2 ahead of it, the builder
balanced every gated branch to the deepest one with chains of ``sg13g2_buf_16``
and counted the trunk in (mean 4.55 ns, 552 delay buffers). ``-balance_levels``,
``-delay_buffer_derate 0`` and the macro clustering options changed nothing.

The clock stage (``flow/cts.tcl``) therefore builds the trunk itself (four
``sg13g2_buf_16`` up ch2, tap arrival 0.75 ns), gives the tree builder only the
nets below the tap and below each gate, and balances the gated branches from the
bottom up with delay cells until each branch's register mean meets its latest
sibling's (2.16 to 4.31 ns before, 3.92 to 4.40 ns after). The SRAM clock pins
hang on their own branch from the trunk, about 1 ns ahead of the registers.

Faults found on the way and their fixes:

* The tree builder moves clock gates to the middle of their registers, some into
  a macro, and the legalizer then moved them 200 um after balancing. Detailed
  placement now runs right after the tree builder, before arrivals are measured.
* One tree net had a fanout of 16, and 31 register clock pins were over 150 ps at
  the typical corner. Those nets are split by place, in groups of four within
  60 um.
* Shared tie nets reached SRAM pins hundreds of um apart, and ``u_tree0``'s
  ``A_BM[0]`` had a 0.42 ns edge against its 0.38 ns limit. The SRAM inputs now
  get tie cells beside each macro. Removing cells after the timer is linked
  crashed ``repair_design`` (signal 11), so this runs before the constraints are
  read.

.. list-table:: Clock arrivals after the tree (ns, placement parasitics)
   :header-rows: 1

   * - Figure
     - slow
     - typical
     - fast
   * - ``clk_core`` mean insertion
     - 4.230
     - 2.805
     - 2.003
   * - ``clk_core`` skew
     - 0.482
     - 0.423
     - 0.408
   * - Worst clock-pin slew
     - 0.146
     - 0.135
     - 0.130
   * - Port registers from the mean
     - 0.029
     - 0.026
     - 0.019
   * - SRAM lead on the registers
     - 0.93 to 1.03
     - 0.73 to 0.84
     - 0.42 to 0.58

``clk_pix`` has a mean of 1.574 ns and 0.089 ns of skew at the slow corner. After
454 hold buffers, setup WNS is +1.02 ns and hold +0.03 ns (slow) and +0.04 ns
(fast). Note that the delay cells of this tree sit above the units' clock gates,
which is why idle power rose (see the power record).
