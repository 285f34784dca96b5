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
   * - 5
     - Core reset under traffic
     - 27:20 phase in 256ths of a ``clk_pix`` cycle after the edge that took the
       previous beat, 19:0 length in ``clk_pix`` cycles. Only ``rst_core_n`` is
       asserted, and the following beats are offered meanwhile.
   * - 6
     - Watch
     - 0 set: from here on, a ``clk_pix`` edge inside a frame with
       ``pix_tvalid`` high and ``pix_tready`` low fails the run. 0 clear: allowed
       again.
   * - 15
     - End
     - Wait until every expected record has arrived, then finish

The generator writes a comment line at the top of each file, which
``$readmemh`` skips. ``NAME.exp.hex`` holds one 68-bit word a line (17 hex digits). Bits 67:64 give the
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
     - Bits 31:0 give the window positions decided in the case, for the lane
       cycles a position. Consumes no record.
   * - 15
     - End
     - No record may follow

Runs
----

The sign-off tool builds the testbench with Verilator and plays the twelve runs of
``bench.plusargs`` in ``design.json``, each from the project's root. You choose the
case with ``+case=NAME``. ``+seed=N`` shifts the clock phases, the reset offset and
the random ``det_tready`` pattern, and ``+period_ns`` (added last by the tool) sets
the ``clk_core`` period. ``+rate=1`` marks a run at the rate budget, whose stall
count becomes a figure. A run passes when its last line is ``BENCH PASS``. The
tool allows at most twelve runs and all twelve are in use, so a new check joins
the case that it fits best.

.. list-table::
   :header-rows: 1

   * - Plusargs
     - Purpose
   * - ``+case=workload``
     - Two 640x96 frames at the 60 frames/s line timing. Prints
       ``FIGURE window_cycles``
   * - ``+case=rate +rate=1``
     - One 640x480 frame at the 60 frames/s line timing, with every window
       rejected after 61 trees (``RECORD_ALL``), which loads the lanes at the
       rate budget through the release of all three octaves. Prints
       ``FIGURE rate_window_cycles`` and ``FIGURE pixel_stall_cycles``
   * - ``+case=idle +test_mode=1``
     - One frame and a long idle, with ``test_mode`` held high for the whole run.
       The reset ports then reach the flops without the synchronizers, and the
       records must be those of functional mode
   * - ``+case=quarter``
     - Two small frames at a quarter of the frame rate
   * - ``+case=reset_pix``
     - A pixel reset in mid-line, the line's tail in the first cycle after
       release, then frames that must match
   * - ``+case=reset_core``
     - The same with a core reset, then four core resets while ``det_output``
       takes a group's results, each followed by more trailers than the output
       buffer holds while ``det_tready`` is low
   * - ``+case=reset_both +sweep=1 +seed=7``
     - The reset case played again until its reset has been asserted at each of
       ten consecutive ``clk_core`` cycles after a beat was accepted
   * - ``+case=config``
     - Model, register and frame-size packets between frames and inside them
   * - ``+case=backpressure +seed=3``
     - ``RECORD_ALL`` with ``det_tready`` random and held low for long stretches
   * - ``+case=geometry``
     - Frames without a model and without detections, then line and frame
       faults, the packet rules listed below, and frames that end inside their
       first line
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

After its mid-line reset, ``reset_core`` plays four more rounds. Each loads the
model, sets the cascade threshold to 0x7FFF so that every window stops after one
tree, and sends a 128x128 frame up to line 96, which releases 40 short groups
back to back. A core reset follows 70 to 73 ``clk_pix`` cycles after the last
beat, one more in each round, so that at least one of the four falls while
``det_output`` takes a finished group's results. With ``det_tready`` low,
sixteen one-beat frames without a model then queue fifteen trailers, one more
than the output buffer and its two port entries hold, and the design must hold
the fifteenth until the port moves. A full frame without a model ends the round.

Between its mid-line reset and the reload of the model, ``reset_core`` asserts
``rst_core_n`` alone six more times with a beat offered in every ``clk_pix``
cycle: in mid-line, after the first two beats of a register packet, and after the
first two beats of a frame, each place at two phases (0.04, 0.2, 0.4, 0.6, 0.8 and
0.97 of a ``clk_pix`` cycle after the last beat taken). Two more follow with the
FIFO full, at 0.2 and 0.8 of a cycle: a 128x64 frame's second line has one beat,
which the front end pads, and the third line follows at once, so that its 17th
beat fills the FIFO. The run fails if ``pix_tready`` is not low when such a
reset is asserted. In every run, a beat taken at a ``clk_pix`` edge while
``rst_core_n`` is low fails the run.

``config`` ends with three frame starts under the watch: a 128x128 frame with
``RECORD_ALL`` cut by TUSER after 64 lines, the last of which has all its pixels
but no TLAST, and 2,000 idle cycles, then a 256x64 frame, and a 128x64 frame
whose TUSER beat follows the 256x64 frame's last beat in the next cycle. The size,
the gains and the threshold change inside the frame before each start.

``geometry`` ends with seven frames that end inside their first line, under the
watch and with ``det_tready`` high. Each starts in the ``clk_pix`` cycle after
the last beat of a frame whose end passes on its last cell row, and the next
frame starts in the cycle after its own last beat. With the threshold at 0x7FFF,
so that the lanes are idle at each start, these are one beat after a complete
256x64 frame (whose size packet makes the frames after it 128x64), one beat and
70 beats (a few beats short of ``0.6 W``) after a complete 128x64 frame, the
same two after a frame cut by TUSER after 32 lines, and one beat after a cut
after 36 lines. Then, with the threshold at -128, one beat follows a 128x64
frame whose windows on two people run all 512 trees, so that the lanes are
still deciding that frame when the frame after the one beat reaches its fourth
line. A pixel reset ends that frame after 8 lines. A frame that waits fails the
run.

Two or more such frames in a row can still make the frame after them wait
(specification, Frames), and no run covers that.

The ``idle`` case runs in test mode because its one small frame and long idle
check nothing in functional mode that the other runs do not.

Coverage and mutants
--------------------

All runs together reach every line of the RTL and all but one of its branches
(1,475 lines and 797 of 798 branches, sign-off coverage at commit 92dc33c in
signoff-32). The branch not reached takes the flags of a frame whose end is
queued in the same cycle as its start record leaves the channel unit
(``rtl/channel_unit.sv`` line 527). The start record must then wait for the
compressor at the moment the frame's end is taken, and no run holds it
there. At commits 4a1940e and 92dc33c the sign-off mutant check
catches 26 of 30 mutants over all modules and 18 of 20 in control logic, with
the same survivors.

The mutant of ``det_output`` in which ``taken`` is never reset is caught by
``+case=reset_core``. When a core reset falls while ``taken`` is high, the flop
keeps its value through the reset, and once the unit's clock runs again it
lowers the reserved count from zero to minus one. From then on the buffer
counts one place more than it has, so the fifteenth trailer of a round is
written over a record that has not left, and the run fails at the first
trailer out of order.

Six mutants survive the testbench at commits 4a1940e and 92dc33c. Four of them
only keep the core clock stop open, which no port shows. The testbench may not
reach inside the design, so the project's own clock stop check
(``make own-clock-stop-rtl``, below) is their test. stopmut-4 ran it on the
sign-off tool's mutated netlist of commit 4a1940e (the draw of signoff-31 and
signoff-32), with each survivor switched on by ``+signoff_mutant=N`` and the
idle run as in the own check:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Testbench
     - Own clock stop check (idle run, limit 2%)
   * - none
     - pass
     - pass, 2 of 93,357 core clock edges passed the stop
   * - 8: ``u_lanes.quiet`` inverted in ``core_quiet``
     - pass
     - FAIL, 93,357 of 93,357 edges passed
   * - 10: ``~backend_enable`` inverted in the lane array's ``quiet``
     - pass
     - FAIL, 93,357 of 93,357 edges passed
   * - 12: the stop gate's enable stuck at 1
     - pass
     - FAIL, 93,357 of 93,357 edges passed
   * - 27: ``count[0]`` stuck at 1 in ``det_output``'s ``awake_next``
     - pass
     - FAIL, 93,357 of 93,357 edges passed
   * - 111: ``active`` stuck at 0 in the channel unit's ``quiet``
     - pass
     - pass, 2 of 93,357 edges passed
   * - 95: ``group_done`` stuck at 0 in the scheduler's group start
     - pass
     - pass, 2 of 93,319 edges passed

Mutants 111 and 95 cannot be seen at the ports under the specification, so
neither has a run:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run catches it
   * - 111: ``channel_unit``: ``active`` stuck at 0 in ``quiet``
     - The mutant reports quiet when the enable flop is high while its next
       value is low. The stop flag rises only at the next edge, and that edge
       still passes the stop, so the flop falls to zero before the clock
       stops. The term is therefore redundant, and the mutant is equivalent in
       the whole design.
   * - 95: ``window_scheduler``: ``group_done`` stuck at 0 in the group start
     - A prepared group starts in the cycle after ``group_done`` instead of in
       the same cycle. It holds the lanes for as many cycles and decides the
       same windows, so the records, their order and every compared trailer
       field stay the same. Within a run of back-to-back groups each start
       slips by one more cycle, and the workload's last trailer leaves 1.7 us
       later. The busy-cycle field counts only the cycles in which a group is
       held, so the extra cycle between groups is not in it. It moves by a few
       cycles where the later starts shift compressor writes against
       ``band_fetch`` reads (82,797 cycles with the mutant against 82,801 in
       the workload), and the specification leaves that field to timing. The
       specification gives no cycle timing for a group start or a record, and
       one cycle a group is about 0.2 cycles a window position against the 31
       used in the workload and the budget of 76, so no pixel waits either.
       Only a cycle-exact reference could tell the two apart.

The mutated netlist and the build of the clock stop testbench on it come from
the sign-off tool's working folder, so that run is not part of ``make``.

Test mode bypasses only the two ``reset_sync`` instances. The synchronizers that
carry each reset into the other side of ``pix_fifo`` stay in the path in test
mode, and the testbench keeps its allowance of up to three ``clk_pix`` edges
there for ``pix_tready`` without a beat offered. A beat taken in those edges
while ``rst_core_n`` is low fails the run.

Core clock stop
---------------

``make own-clock-stop-rtl`` runs the ``idle`` case on the RTL and counts the
``clk_core`` edges after the first trailer, and how many of them pass the core
clock stop. It fails when more than 2% pass. ``make own-clock-stop-netlist``
runs the same on the netlist written from a database (``OWN_ODB``). Both stand
in ``make own-checks``. On the RTL at commit 3cff730, 2 of 93,357 edges pass.

Faults in the own checks
------------------------

Each own check has a ``[[fault]]`` in ``signoff/pde.toml``. The sign-off tool
plants it in a copy of the project, runs the check there and expects the check
to fail with the given line, and expects the same command to pass on a clean
copy. A fault damages a built file with a short script from ``tests/faults/``,
or patches the RTL. The faults marked "release" need the routed database and run
only with ``signoff run --release``.

.. list-table::
   :header-rows: 1

   * - Fault
     - Check
     - Bad input
     - Release
   * - ``outline_grown``
     - ``own-utilization``
     - Die and core scaled by 1.05
     - yes
   * - ``die_stretched``
     - ``own-utilization``
     - Die 10% taller, core unchanged
     - yes
   * - ``pin_moved_south``
     - ``check-floorplan``
     - ``det_tvalid`` moved to the south edge
     - no
   * - ``strip_turned``
     - ``check-floorplan``
     - ``u_coef0`` turned from R90 to R270
     - no
   * - ``row_in_halo``
     - ``check-floorplan``
     - A row next to ``u_tree0`` reaching into its halo
     - no
   * - ``channel_unblocked``
     - ``check-floorplan``
     - The partial blockage over ch3 removed
     - no
   * - ``placed_pin_raised``
     - ``check-floorplan``
     - A TopMetal1 shape on ``det_tvalid``
     - no
   * - ``chain_cut``
     - ``check-floorplan``
     - Scan input of ``u_output.skid_valid_reg`` tied low
     - no
   * - ``gates_bypassed``
     - ``own-gating``
     - ``u_channel``'s 1,303 flops clocked from the port net
     - yes
   * - ``signal_on_topmetal1``
     - ``own-layers``
     - A TopMetal1 shape on a signal pin
     - yes
   * - ``supply_on_topmetal2``
     - ``own-layers``
     - A VDD strap on TopMetal2 in the database
     - yes
   * - ``gds_on_topmetal2``
     - ``own-layers``
     - A TopMetal2 square in the GDS
     - yes
   * - ``scan_enable_tied``
     - ``own-scan``
     - Scan enable of ``u_output.skid_valid_reg`` tied low
     - yes
   * - ``det_tlast_unreset``
     - ``own-xcheck-rtl``
     - Patch that drops the reset of ``det_tlast``
     - no
   * - ``det_tlast_reset_tied``
     - ``own-xcheck-netlist``
     - Reset pin of ``u_output.det_tlast_reg`` tied high
     - yes
   * - ``output_awake_on_ready``
     - ``own-clock-stop-rtl``
     - Patch that keeps the output unit awake on ``det_tready``
     - no
   * - ``core_stop_open``
     - ``own-clock-stop-netlist``
     - Enable of the core clock stop tied high
     - yes
   * - ``idle_clock_running``
     - ``own-power``
     - Enable of the core clock stop tied high
     - yes
   * - ``quarter_at_full_rate``
     - ``own-power``
     - The quarter-rate case replaced by the full-rate workload
     - yes

A power fault cannot fail the quarter-rate share alone by damaging the design,
because the quarter run is about a third full load and two thirds idle, so
power added at all times fails the idle share too. ``quarter_at_full_rate``
replaces the test case instead. The floorplan check's utilization and outline
items have no fault of their own, since a larger outline also moves the comb
and the pins; ``own-utilization`` covers both on the final database.
