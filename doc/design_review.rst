Design review
=============

The plan was reviewed against the requirements before design work started, and
again by a second reading of the plan. Each finding below was worked through a
concrete case. The table keeps the failing case, its severity, the fix that the
specification now carries, and the testbench run (``+case=NAME``) or flow run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - ``rst_core_n`` alone in mid-line resets the FIFO's read side while the
       pixel side keeps accepting, so consumed entries are replayed after
       release. ``rst_pix_n`` alone does the same the other way round.
     - high
     - Either reset clears both sides of ``pix_fifo``, and either one clears
       ``pix_tready`` at once. ``pix_tready`` stays low until both sides are
       released and the pointers agree. The decoder discards beats until the
       next beat with TUSER.
     - ``reset_pix``, ``reset_core``, ``reset_both`` (with ``+sweep``): no beat
       accepted in reset, none replayed, a beat in the first cycle after release.
       ``reset_core`` also asserts ``rst_core_n`` alone at six phases of
       ``clk_pix`` with a beat offered in every cycle, and twice with the
       FIFO full
   * - DR2
     - A model packet right after a frame's last line rewrites the tree table
       while about 1,714 positions of that frame are still undecided. A register
       or size write in the same gap changes the frame in flight.
     - high
     - Frame size and registers are copied at each start of frame. A model packet
       waits until every earlier frame is decided. A model packet inside a frame
       is dropped and flagged. A model of the wrong length clears the
       model-valid bit.
     - ``config``
   * - DR3
     - Lanes over a pedestrian finish together and produce ``LANES`` records in
       one cycle. With ``det_tready`` low the output FIFO overflows.
     - high
     - A group starts only when the output buffer has room for ``LANES`` records
       and a trailer. Back-pressure reaches the lanes, the ring, the compressor
       and ``pix_tready``.
     - ``backpressure``
   * - DR4
     - The three-row ring gives the lanes no slack. At 95 cycles a position the
       stream stalls about 17,000 cycles every block row.
     - high
     - The lane target is 76 cycles a position, derived in the specification's
       rate budget from the peak after block row 11, when all three octaves
       release together. Its 3,143 positions must be decided in the two
       block-row periods less 612 ``clk_pix`` cycles before block row 13 needs
       block row 10's slot.
     - ``rate``: a 640x480 frame at the line timing with every window rejected
       after 61 trees, ``FIGURE pixel_stall_cycles`` (zero). ``workload``:
       ``FIGURE window_cycles`` (goal at most 76)
   * - DR5
     - Eight rotated SRAMs in one south row need 1,988 um, more than a 56% core
       at 1.3:1 is wide.
     - high
     - LUMA lies unrotated in the north-west corner. The seven 512-word strips
       stand in back-to-back pairs with shared channels, 1,810 um in all.
     - The floorplan check in CI and the outline derived at RTL freeze
   * - DR6
     - A short line, a missing or early TUSER, or an illegal size shifts every
       later frame or holds a ring slot for good.
     - medium
     - The decoder checks TLAST against the width and TUSER against the height,
       pads short lines, drops surplus beats, rejects illegal sizes and flags
       each error in a trailer.
     - ``geometry``
   * - DR7
     - ``det_tlast`` on the last detection never comes for a frame with no
       detection.
     - medium
     - Every frame ends with exactly one trailer that carries ``det_tlast``.
       Detection records never do.
     - ``geometry``, and the one-trailer check on every run
   * - DR8
     - The five column sums of a block need more than one 64-bit word, and the
       PSUM estimate was too small.
     - medium
     - Each column term is truncated as it is added, so a set and its partial
       sums fit one word. PSUM keeps exact 12-bit partial sums, two cells in
       three words.
     - ``extremes``: all-255 blocks and stripes that drive each coefficient to
       its extreme
   * - DR9
     - Chain 0 on ``clk_pix`` holds far fewer flops than the core chains, so all
       eight cannot be balanced within 10%.
     - medium
     - Chain 0 holds the ``clk_pix`` flops alone, and chains 1 to 7 are
       balanced within 10%.
     - The scan check in CI and the scan shift simulation
   * - R1
     - One domain's reset clears the FIFO side of the other, running domain
       asynchronously, inside the setup window of its flops.
     - high
     - A core reset drives ``pix_tready`` low at once, between ``clk_pix``
       edges, so that no beat is taken in it. Its release and the pointer
       clear reach the pixel side through a synchronizer, and the pixel reset
       reaches the core side the same way. The minimum reset
       length is eight ``clk_pix`` periods.
     - ``reset_both`` with ``+sweep`` across each ``clk_core`` phase of a
       transfer
   * - R2
     - A frame size set too tall can never be corrected, because every size
       packet arrives inside a frame and is dropped.
     - medium
     - Size and register packets are taken at any time and act from the next
       start of frame.
     - ``config``, ``geometry``
   * - R3
     - After a reset the decoder cannot tell a packet's first beat from the tail
       of an interrupted packet.
     - medium
     - TUSER marks the first beat of every frame and every packet. After any
       reset the decoder discards beats until one with TUSER.
     - ``reset_pix``, ``reset_core``, ``geometry``
   * - R4
     - Padding a short frame with zeros stalls the sensor for about 64 lines of
       the next frame.
     - medium
     - A frame that ends early keeps its complete cell rows, and its partial
       block rows are closed. No padding is inserted. The next frame's first
       line is taken while the last cell row of the frame before is still
       passed on, also after a frame that ends inside its first line, whose
       end waits behind its start record.
     - ``geometry`` (early TUSER, then a frame that must match, and frames
       that end inside their first line, under the watch). ``config`` fails
       on any wait inside a frame after an early end and after frames back
       to back
   * - R5
     - ``band_fetch`` uses every cycle of the single-port COEF memories, leaving
       none for the compressor's writes.
     - medium
     - A compressor write wins. ``band_fetch`` repeats the read and the lanes hold
       for that cycle, at most 160 cycles a block-row period.
     - ``collide``
   * - R6
     - The SRAM wrappers' registers move behind a clock gate, and the delay
       that balances a gated branch moves after the gate. Cases worked: a
       request in the first cycle after reset release with the gate closed, a
       read whose data is used cycles later, back-to-back reads and writes, a
       reset during a request, scan shift, and the gate's enable against a gate
       clock 2.4 to 2.6 ns ahead of the registers.
     - none found
     - The enable holds ``req``, ``request_q`` and ``capture_q``, so every edge
       that changes a register passes, and ``rdata`` loads only with
       ``capture_q``. The thinnest enable path is ``u_luma``'s at +1.08 ns at
       the slow corner, which only timing guards.
     - Every bench run on the RTL and the final netlist, a comparison of the
       new and old wrappers over 200,000 random cycles with 40 resets (scratch
       bench, not kept), and signoff-4's slack
   * - R7
     - A clock gate at the foot of the trunk stops every register and macro
       below it while all units report quiet. Cases worked: a beat that
       reaches the FIFO's synchronizer in the cycle the stop closes, a pixel
       reset while stopped, a core reset while stopped, a unit whose enable
       flop is high while its next value is low, the ring credits that fall
       while the scheduler sleeps, output back-pressure with records held, and
       scan shift.
     - low: the first beat after an idle period waits one more core cycle
     - Each ``quiet`` covers the unit's gate enable and every register it
       clocks without a gate, so the edge that the stop removes changes
       nothing. A beat that arrives while stopped changes the synchronized
       write pointer, which is on the free clock, and the stop opens one cycle
       later. Resets act through the asynchronous reset pins, and the stop
       flag resets open. ``scan_en`` opens the stop as it opens every gate.
       The stop flag and the synchronizers are delayed to the registers' mean
       arrival, so their paths into the gated logic are timed as usual.
     - Every bench run on the RTL and the final netlist, the own clock stop
       check on both, and signoff-5's slack (quiet to the stop flag and the
       flag to the gate met at the slow corner)
   * - R8
     - Each clock gate below the coarse gates is cloned for every 400 um
       region of its registers; the 17 coarse gates below the core clock stop
       are kept whole (release 1.1). Cases worked: a unit enable that also
       drives logic (``u_channel``'s active flag, 16 clones in release 1.0),
       an SRAM wrapper's enable that feeds the core clock stop's flag, a gate
       clone's enable against a gate clock up to 1.7 ns ahead of the
       registers, scan shift with ``scan_en`` on every clone, and the idle run
       with the core clock stopped.
     - high: the first routed build missed setup by 0.192 ns on
       ``u_channel.flush_i[7]`` through the clones' enable tree
     - Every clone takes the same inputs as its gate, so each register sees
       the same enable and test enable as before. A gate with clones drives
       the clones' enables through a buffer of its own, so the logic keeps
       the original net. The ECO's setup margin is 0.10 ns, since it sees the
       nets that it adds without wires.
     - final-2's timing (+0.183 ns setup, +0.078 ns hold at the fast corner)
       and signoff-14's (+0.312 ns setup, +0.078 ns hold at the fast corner), the
       own clock stop and gating checks, and every bench run on the final
       netlist in the sign-off runs
