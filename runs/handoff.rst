Hand-off set and read-back
==========================

The hand-off set was written by ``make views`` from the signoff-5 database
(commit 3cff730) and read back with ``make readback``, as the chip team will
use it. Both ran on a copy of that database in a build folder of its own,
with make told by ``-o`` to take the final database, GDS and SPEF as they
were. The power figures were added by ``make power-figures``. With 4 threads,
writing the set took 64 to 69 s, and the read-back 59 to 64 s.

The set
-------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Bytes
   * - ``pde.gds``
     - Layout, the final GDS as streamed
     - 51,832,866
   * - ``pde.lef``
     - Abstract, 2,165.28 x 1,665.60 um, 103 signal pins, VDD and VSS
     - 20,878
   * - ``pde.v``
     - Netlist without fill cells
     - 4,450,719
   * - ``pde_slow.lib``, ``pde_fast.lib``
     - Timing models, each written with its corner alone loaded
     - 82,454 each
   * - ``pde_slow.spef``, ``pde_fast.spef``
     - Extracted parasitics
     - 41,986,125 each
   * - ``pde_func.sdc``, ``pde_shift.sdc``
     - Constraints of each mode, resolved
     - 35,043 and 39,423
   * - ``pde_power.txt``
     - Full load, idle and quarter frame rate power, each with its corner,
       workload and period
     - 1,010

The read-back prints the size and a SHA-256 prefix of each file and of its
sources, so that a later record can be told apart:

.. code-block:: text

   FILE pde_slow.lib 82454 bytes sha256 c2d276c4f05f
   FILE pde_func.sdc 35043 bytes sha256 0a29d8fef898
   SOURCE build/pde_3cff730/6_final.odb 79207527 bytes sha256 aec81802ae92
   PASS hand-off set: 10 files in build/handoff_dev/views

Timing models
-------------

The first read-back of the signoff-5 models failed 15 of its arc items. Two
causes were found in the view writer.

The writer meant to drop the SDC's port drivers with ``set_drive 0``, but
OpenSTA keeps a driving cell over a drive resistance, so the models counted
the ``sg13g2_buf_8`` clock drivers and the ``sg13g2_buf_2`` input drivers into
every arc. A chip that times its own drivers then counts them twice. The
writer now reads the functional SDC with ``set_driving_cell`` left out, so the
models see ideal edges at their ports.

``write_timing_model`` also sets the derates aside while it works, so the
setup and hold values lacked the block's 5% OCV. The chip's own derate cannot
restore that, since it scales a check as one number and not its data and clock
parts apart. The writer now forms each setup and hold value again from the
timer with the derates in place (data delay from the port, less the capture
clock's delay, plus the register's own setup, or the reverse for hold), and
puts it into the model. It first forms the same values without derates and
stops unless they equal the draft's to 0.02 ps, which shows that both are
formed alike. The delays stay underated. You must derate the block like any
other cell (5% early and late on cell delays), which gives its clock-to-output
delays the block's own OCV.

.. list-table:: Arcs at the slow corner against the block's own timing (ns)
   :header-rows: 1

   * - Arc
     - Block
     - Signoff-5 models
     - New models
   * - ``det_tready`` setup, rise
     - -0.802
     - -1.241
     - -0.772
   * - ``det_tready`` hold, fall
     - 3.407
     - 3.198
     - 3.368
   * - ``pix_tdata[6]`` setup, fall
     - -0.136
     - -0.298
     - -0.121
   * - ``det_tdata[42]`` clock to output, late, rise
     - 5.543
     - 5.681
     - 5.539
   * - ``pix_tready`` clock to output, late, rise
     - 2.422
     - 2.555
     - 2.440

The signoff-5 models asked up to 0.44 ns too little setup and 0.21 ns too
little hold at the inputs, and gave clock-to-output delays 0.14 ns too long,
which is pessimistic for the chip's setup and optimistic for its hold.

Read-back
---------

``scripts/readback.py`` checks the set in five OpenROAD sessions and one
KLayout pass. It prints a PASS or FAIL line for each item, and it fails on a
missing file and on any tool line that it does not expect (only OpenROAD's
INFO lines and the warning that the two asynchronous clocks have no common
period are accepted).

* A top that instantiates ``pde`` links with ``pde.lef`` and both models, and
  the netlist, the LEF and each model name the same 103 signal pins.
* The GDS has the single top cell ``pde``, and each of the 105 LEF pins has a
  text label on its own shape and layer.
* Each resolved SDC is read alone on the netlist with the kit's views and the
  hand-off SPEF, and its worst slack and TNS at each corner must equal those
  of the project's SDC on the final database.
* Each stream port's arcs, as the chip's timer reads them in the top, are
  compared with the same figures from the block's own timing on the final
  database with its SPEF and the functional SDC. The top carries the
  functional SDC's clocks, drivers, loads and derates, so both sides see the
  same drivers.
* ``pde_power.txt`` holds the three figures.

The tolerance of an arc follows from the drivers. The models are written with
ideal edges at their ports, while the block is timed with the sign-off
drivers, whose transitions are up to 0.123 ns at ``clk_core`` and 0.035 ns at
the inputs. Every stream input drives a delay cell or a buffer, and each clock
port drives buffers (and antenna diodes), which the read-back checks. In the
kit's slow tables the delay of these cells rises by at most 0.60 ns for each
ns of input transition, and their output transition by less than 0.04 ns, so
the stage after them adds almost nothing. An arc may therefore differ by 0.7
times the transition at its clock port, plus that at its input for setup and
hold, plus 0.02 ps of rounding. The model's load axis is that of its output
driver, and the chip's timer adds the pin's own capacitance to the load
(0.0236 pF for 0.020 pF of ``set_load`` on ``det_tvalid``), so the table
lookup adds no error of its own. The top also drives each clock into the
model's lumped pin capacitance, where the block drives its extracted clock
net, so the clock driver's own delay differs a little between the two.

.. code-block:: text

   PASS link: top links pde from pde.lef (2165280 x 1665600 database units) and the slow, fast models, 103 pins connected
   PASS GDS pins: a label on the shape of each of the 105 LEF pins
   PASS SDC func read back: pde_func.sdc alone on the netlist, no error or warning
   PASS SDC func slow setup: worst slack 0.2590 ns (TNS 0.0000) from the resolved SDC on the netlist, 0.2590 ns (TNS 0.0000) from constraints/func.sdc on the database
   TOLERANCE 0.7 x (clock port transition + input transition) + 2e-05 ns; transitions clk_core 0.12345, clk_pix 0.11386, inputs up to 0.03546 (pix_tvalid) ns
   PASS arc slow det_tready setup: 2 arcs, worst det_tready fall: model -0.92603 ns, block -0.95798 ns, difference +0.03195 ns, tolerance 0.10933 ns
   PASS arc slow det_tready hold: 2 arcs, worst det_tready fall: model 3.36766 ns, block 3.40670 ns, difference -0.03904 ns, tolerance 0.10933 ns
   PASS arc slow det_tdata[*] clock_to_output_late: 128 arcs, worst det_tdata[1] fall: model 5.32122 ns, block 5.33131 ns, difference -0.01009 ns, tolerance 0.08643 ns
   PASS arc fast pix_tready clock_to_output_late: 2 arcs, worst pix_tready rise: model 0.98944 ns, block 0.97020 ns, difference +0.01924 ns, tolerance 0.07972 ns
   PASS power figures: full load 5.890 mW, idle 0.472 mW, quarter frame rate 2.209 mW
   READBACK PASS: 57 passed, 0 failed

The largest difference of any arc is 0.039 ns (``det_tready`` hold at the slow
corner). The slack of each resolved SDC equals that of the project's SDC:

.. list-table:: Worst slack (ns), equal from both SDCs
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - func
     - 0.2590
     - 0.1061
     - 2.7192
     - 0.0508
   * - shift
     - 6.1910
     - 0.1059
     - 7.5584
     - 0.0508

Two inputs were damaged on purpose, and the read-back failed on each. With the
setup value of ``det_tready`` (rise) in ``pde_slow.lib`` raised by 0.2 ns:

.. code-block:: text

   FAIL arc slow det_tready setup: 2 arcs, worst det_tready rise: model -0.57153 ns, block -0.80226 ns, difference +0.23073 ns, tolerance 0.10933 ns
   READBACK FAIL: 56 passed, 1 failed

With one reference pin of ``pde_func.sdc`` renamed to a register that does not
exist:

.. code-block:: text

   FAIL netlist_func: 3 unexpected lines, first: [WARNING STA-0363] pin 'u_decoder.gain[99]_reg/CLK' not found.

Constraints
-----------

Both mode SDCs call ``at_mean_arrival``, which the sign-off tool provides. It
ties each port budget to the register nearest the mean clock arrival. The
writer reads each mode's SDC on the final database and writes it back with
``write_sdc``, so ``pde_func.sdc`` and ``pde_shift.sdc`` hold the budgets with
their reference registers and need nothing from the sign-off tool. They time
the block alone on its netlist and SPEF. At chip level you time the block by
its models.

The writer resolves each SDC with both corners loaded, so the reference
register (``u_decoder.gain[27]_reg`` for ``clk_core``) is the one nearest the
mean at both corners. The sign-off tool loads one corner a session, and a
session with the slow corner alone chooses ``u_compressor.acc_s1[0][34]_reg``.
That gave the slow setup slack of 0.257 ns in signoff-5, about 2 ps less than
the 0.2590 ns above.

Power figures
-------------

``pde_power.txt`` takes its figures from the log of the own power check and
its clocks and activity window from the testbench runs that made the
activity. It fails when a figure is missing, when the log names another
database, or when the log is older than the database. For this record
``scripts/check_power.tcl`` was run again on the signoff-5 database with the
signoff-5 activity files, because ``make own-power`` keeps no log of the
check. It gave the signoff-5 figures. Every run had ``clk_core`` at 8.333 ns
and ``clk_pix`` at 41.667 ns.

.. list-table:: Standard-cell power at the typical corner (1.20 V, 25 C)
   :header-rows: 1

   * - Figure
     - Workload
     - Power
     - Share
   * - Full load
     - ``workload``, 640.4 to 7,226.9 us
     - 5.890 mW
     - 100%
   * - Idle
     - ``idle``, 1,192.4 to 1,970.3 us
     - 0.472 mW
     - 8.0%
   * - Quarter frame rate
     - ``quarter``, 513.4 to 5,596.7 us
     - 2.209 mW
     - 37.5%

Not checked
-----------

A model holds one delay for each clock-to-output arc, that of the latest path.
The early clock-to-output that your timer forms from it with a 5% early derate
agreed with the block's earliest path within 0.018 ns here, but a database
with more than one path to an output could differ more. The models list VDD
and VSS as plain inputs without timing. The sign-off tool was not run on the
hand-off files themselves, the netlist was not simulated, and the GDS was
checked only for its top cell and pin labels. The set has no typical-corner
Liberty or SPEF.

To repeat the record on another database, run ``make views``,
``make power-figures`` and ``make readback`` with ``BUILD`` set to its build
folder. ``make power-figures`` reads the output of the own power check from
``POWER_LOG`` (``build/own/logs/power_check.log``).

Release database
----------------

``make views``, ``make power-figures`` (after ``make own-checks``) and ``make
readback`` ran again on the final-2 database of commit c0b3a19 in the working
checkout. The set:

.. code-block:: text

   FILE pde.gds 52511132 bytes sha256 3c2e6ba00a78
   FILE pde.lef 20974 bytes sha256 e20cac0e264c
   FILE pde.v 4636734 bytes sha256 70ece3e6dbb3
   FILE pde_slow.lib 82454 bytes sha256 7d18807b20a8
   FILE pde_slow.spef 42407320 bytes sha256 55582c4d0d64
   FILE pde_fast.lib 82454 bytes sha256 060044aa3ee5
   FILE pde_fast.spef 42407320 bytes sha256 9dd9387a2667
   FILE pde_func.sdc 35149 bytes sha256 e342c1ddd849
   FILE pde_shift.sdc 39553 bytes sha256 a11d44c90407
   FILE pde_power.txt 1010 bytes sha256 d9f2b9e7b01f
   SOURCE build/pde/6_final.odb 78640380 bytes sha256 8737bf6d98ef

The first read-back failed one item: the ``clk_core`` pin now drives the core
clock stop's gate directly, which the tolerance's premise did not name:

.. code-block:: text

   FAIL arcs clk_core: the port drives ['sg13g2_slgcp_1'], so the tolerance does not hold
   READBACK FAIL: 57 passed, 1 failed

In the kit's slow tables the gate's delay from ``CLK`` rises by at most 0.54 ns
for each ns of input transition, inside the 0.60 ns that the tolerance assumes,
so the gate joined the cells that the premise allows. Every arc had passed in
that run too, with differences of at most 0.024 ns. The second read-back:

.. code-block:: text

   PASS link: top links pde from pde.lef (2143680 x 1648980 database units) and the slow, fast models, 103 pins connected
   PASS GDS top cell: pde, 268 cells
   PASS GDS pins: a label on the shape of each of the 105 LEF pins
   PASS SDC func slow setup: worst slack 0.1833 ns (TNS 0.0000) from the resolved SDC on the netlist, 0.1833 ns (TNS 0.0000) from constraints/func.sdc on the database
   PASS SDC func fast hold: worst slack 0.0777 ns (TNS 0.0000) from the resolved SDC on the netlist, 0.0777 ns (TNS 0.0000) from constraints/func.sdc on the database
   PASS arc slow det_tready setup: 2 arcs, worst det_tready fall: model -0.98698 ns, block -1.00469 ns, difference +0.01771 ns, tolerance 0.12416 ns
   PASS arc fast det_tdata[*] clock_to_output_late: 128 arcs, worst det_tdata[28] rise: model 1.84907 ns, block 1.82813 ns, difference +0.02094 ns, tolerance 0.09631 ns
   PASS power figures: full load 7.774 mW, idle 0.392 mW, quarter frame rate 2.698 mW
   READBACK PASS: 57 passed, 0 failed
