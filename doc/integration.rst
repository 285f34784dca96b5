Integration guide
=================

You place ``pde`` as one hard block. It is one flat level with eight SRAM macros,
powered by a single VDD and VSS pair on TopMetal1, and it leaves TopMetal2 to
you. The pixel stream enters on the west edge and detections leave on the north
edge. Clocks, resets and scan enter on the south edge, and the east edge has no
pins. The ports, packets and records are given in the interface document.

The outline and the pin positions below are written from the floorplan database
by ``scripts/pin_table.tcl``, which names its database in the first line of each
table's source. Timing, clock and power figures name the run that produced them.

Outline
-------

The block's origin is the lower-left corner of the die. The LEF (``FOREIGN pde
0 0``), the GDS and the DEF share it, and every position in this guide counts
from it.

.. include:: generated/outline.rst

You must route nothing of your own across the block on Metal1 to TopMetal1.

Pins
----

Each signal pin is a 0.2 x 0.72 um shape on the die's edge, on Metal3 on the
west edge and on Metal4 on the north and south edges. The stream buses keep their
bit order along the edge.

.. include:: generated/pins.rst

To regenerate both tables from another database, run the script in OpenROAD:

.. code-block:: text

   PIN_ODB=build/pde/3_place.odb PIN_TABLE_DIR=doc/generated \
       openroad -no_splash -exit scripts/pin_table.tcl

The script stops without writing when a signal pin is missing, has more than one
shape or does not touch the die's edge.

Port budgets
------------

Every budget counts from the mean arrival of its clock at the block's
registers, midway between the early and late arrivals, and not from the clock
pin. The block's Liberty views carry the resulting arcs with the insertion
delay included. Their setup and hold values already hold the block's 5% OCV,
while their delays are written without derates, so derate ``pde`` like any
other cell in your own timing. The views are timed from ideal port edges, so
your own drivers and loads come on top.

.. list-table:: Budgets outside the block (ns, functional mode)
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input delay (max, min)
     - Output delay (max, min)
   * - ``pix_tdata``, ``pix_tdest``, ``pix_tuser``, ``pix_tlast``, ``pix_tvalid``
     - West
     - ``clk_pix``
     - 17.0, 0.0
     -
   * - ``pix_tready``
     - West
     - ``clk_pix``
     -
     - 17.0, 0.0
   * - ``det_tready``
     - North
     - ``clk_core``
     - 3.8, 0.0
     -
   * - ``det_tdata``, ``det_tlast``, ``det_tvalid``
     - North
     - ``clk_core``
     -
     - 3.8, 0.0

The block was timed with a ``sg13g2_buf_2`` driving each signal input, a
``sg13g2_buf_8`` driving each clock input and 20 fF on each output, with 250 ps
of setup uncertainty on ``clk_core``, 1 ns on ``clk_pix`` and 50 ps of hold
uncertainty on both. Your drivers should be at least that strong, and your
clocks' jitter must fit inside those margins.

The resets have no budget. Inside the block each reset reaches its flops within
one core period (8.333 ns) of the pin, and the release is synchronized, so you
can drive both resets from asynchronous sources. ``scan_en``, ``test_mode`` and
``scan_in`` are held low in functional mode, which the functional constraints
assume. The scan budgets are given under `Scan`_.

Clock arrival
-------------

Balance your trees to the block's clock pins with the insertion delays below.
The budget reference is the clock's mean arrival that the port budgets count
from. The port registers are the registers on the stream ports' paths.

.. list-table:: Clock arrival at the block's registers (ns, signoff-31, ``make clocks`` with extracted parasitics)
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion delay, late (min, mean, max)
     - Early mean
     - Budget reference
     - Port registers, farthest from the late mean
   * - ``clk_core``
     - slow
     - 3.115, 3.235, 3.462
     - 2.927
     - 3.081
     - 67, 0.087
   * - ``clk_core``
     - typical
     - 1.942, 2.019, 2.151
     - 1.826
     - 1.923
     - 67, 0.058
   * - ``clk_core``
     - fast
     - 1.273, 1.328, 1.439
     - 1.202
     - 1.265
     - 67, 0.038
   * - ``clk_pix``
     - slow
     - 1.361, 1.413, 1.439
     - 1.279
     - 1.346
     - 14, 0.025
   * - ``clk_pix``
     - typical
     - 0.843, 0.880, 0.894
     - 0.796
     - 0.838
     - 14, 0.010
   * - ``clk_pix``
     - fast
     - 0.562, 0.581, 0.591
     - 0.525
     - 0.553
     - 14, 0.006

Drive ``clk_core`` at 120 MHz and ``clk_pix`` at 24 MHz from unrelated sources.
The SRAM clock pins are taken from the ``clk_core`` trunk about 1 ns ahead of the
registers, so the Liberty views' minimum clock-tree path is shorter than any
register's arrival. While every unit is quiet, a clock gate near the
``clk_core`` pin stops the block's tree, and only the pin's net, the stop flag and
the synchronizers keep toggling.

Resets
------

Both resets are active low. Hold each one low for at least eight ``clk_pix``
periods (334 ns) with both clocks running. You may apply either reset alone.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does alone
   * - ``rst_pix_n``
     - ``pix_tready`` falls at once. A frame in flight ends early, and its trailer
       carries the short-frame flag (bit 2). A model packet in flight leaves the
       model invalid. Records of earlier frames still leave, and the registers
       and a complete model are kept.
   * - ``rst_core_n``
     - Every core register clears, so the model becomes invalid and the frame in
       flight is lost with its records. ``pix_tready`` falls at once, so no
       beat is accepted while ``rst_core_n`` is low. The next trailer carries the core-reset flag (bit 7), and frame numbers start
       again at 0.
   * - Both
     - As ``rst_core_n`` alone, and the frame in flight is lost without a trailer.

``pix_tready`` rises only when both sides are out of reset, and the block then
drops beats until one with TUSER. After a core reset you must send the model
again before frames give detections, although the tree table keeps its
contents. Power-up counts as a core reset. If you need the records that are
still inside the block, let the output drain before a core reset. The cycle
detail is in the specification, section Resets.

Scan
----

Scan shifts eight chains at 25 MHz. Drive both clock ports with the same shift
clock, hold ``scan_en`` and ``test_mode`` high and both resets released for the
whole shift. ``scan_en`` opens every clock gate, and ``test_mode`` bypasses the
reset synchronizers so that the reset pins reach every flop directly.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Flops (signoff-31)
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``clk_pix``
     - 230
   * - 1 to 7
     - ``scan_in[1:7]``, ``scan_out[1:7]``
     - ``clk_core``
     - 867 or 868 (867 in chain 1)

The chains are cut by placement, so which of them holds 867 flops can change
from one layout to the next. No chain inverts its data (signoff-31), so a bit
driven on ``scan_in`` appears unchanged on ``scan_out`` after as many shift cycles
as the chain has flops. Against the shift clock's edge at the chain's registers,
``scan_in`` must change no earlier than that edge and settle within 10 ns of it,
and ``scan_out`` is valid from 10 ns before the next edge until that edge (input
and output delay 10 ns max, 0 ns min). Each ``scan_out`` passes through an AND
with ``scan_en``, so it stays low in functional mode. The SRAMs are not in the
chains.

Supply
------

VDD and VSS are vertical TopMetal1 straps, 2.2 um wide, over the whole core
height. The nets alternate every 25.2 um, so each net repeats every 50.4 um, and
the first VDD strap is centred 12.6 um east of the core's west edge. A few extra
VDD straps feed the SRAMs' periphery supply. The LEF gives every strap. The
SRAMs' periphery and array supplies both connect to VDD inside the block.

Your TopMetal2 grid runs horizontally and lands on the straps with TopVia2 where
a TopMetal2 strap crosses a TopMetal1 strap of its net. A 2.2 um strap takes one
column of TopVia2 (0.9 um cut with 0.5 um of enclosure). Any TopMetal2 strap that
crosses the block inside the core's height reaches every strap of its net.

The block's static drop, with the straps held ideal, was 0.054% on VSS and 0.059%
on VDD (signoff-7, workload power at the typical corner). The drops of the block
and of your grid add. The specification allows 3% of each rail in all and does
not divide it between the levels, so reserve 0.1% of each rail for the block and
plan your grid down to the straps for the rest. The drop along a strap itself is
small. The workload's 7.76 mW (signoff-7) over 42 straps of each net gives 98 nA
a micron, and a 2.2 um strap at 0.021 ohm per square drops 1.2 mV (0.10%) if you
feed it from one end only, but less than 0.002% if a TopMetal2 strap of its net
crosses every 400 um.

TopMetal2 over the block
------------------------

The block draws nothing on TopVia2 or TopMetal2 (own check on the signoff-31
GDS), so TopMetal2 over the block is yours, for your grid and, if you need
them, your signals. Place TopVia2 only on the block's VDD and VSS straps. Your
TopMetal2 must meet the kit's TM2.bR rule (5 um between lines where one is wider
than 5 um and they run side by side for over 50 um), power straps included, and
its density rules. The block's parasitics were extracted with nothing above
TopMetal1, so a signal of yours over the block couples into its Metal5 wiring
without the block's timing having seen it.

SRAM test pins
--------------

The SRAMs' BIST port and delay setting are tied inside each wrapper and reach no
block pin.

.. list-table::
   :header-rows: 1

   * - Macro pins
     - Tied to
     - Effect
   * - ``A_BIST_EN``
     - 0
     - The functional address, data and enables are always selected
   * - ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``
     - 0
     - BIST port idle
   * - ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``
     - 0
     - BIST port idle
   * - ``A_DLY``
     - 1
     - The kit's recommended internal timing

You therefore cannot run a memory test through the BIST port from the chip. The
memories can only be exercised through the streams, by writing a model and
sending frames.

Spare cells
-----------

The base layers hold 336 spare cells in 24 clusters for fixes that change
only the metal and via masks (specification, Floorplan, Spare cells). Each
cluster has two ``sg13g2_inv_1``, two ``sg13g2_nand2_1``, two
``sg13g2_nor2_1``, one each of ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``,
``sg13g2_xor2_1``, ``sg13g2_xnor2_1``, ``sg13g2_mux2_1`` and ``sg13g2_buf_4``,
two ``sg13g2_dfrbpq_1`` flip-flops with reset, and four ``sg13g2_tielo`` cells
that hold every input low. Outputs are open, and no spare cell switches.
Twenty-one clusters stand on a grid of seven columns and three rows over the
logic band, and three in channel ch1 of the SRAM comb; ch2 to ch4, the fullest
channels, have none.

.. figure:: ../runs/spare_cells.png
   :width: 100%

   Spare clusters (white) on the final database of signoff-31. The SRAM comb
   is along the south edge.

On release 1.2's placed database every cell in the logic band lay within
291 um (Manhattan) of a cluster, and every cell in the comb within 1,044 um. In a netlist or database,
``spare_<cluster>_<cell>_<n>`` names a spare cell (for example
``spare_b9_nand2_1_0``, clusters ``b0`` to ``b20`` in the band from the
south-west, ``ch1_0`` to ``ch1_2`` in ch1 from the south),
``spare_<cluster>_tie<n>`` a tie cell and ``spare_<cluster>_lo<n>`` a tie net.

Metal-only fixes
----------------

A fix is written as a change file against the release's netlist, in its
instance and net names, and applied by ``make metal-eco`` to a copy of the
final database. One statement a line, ``#`` to the end of a line is a
comment:

.. list-table::
   :header-rows: 1

   * - Statement
     - Meaning
   * - ``gate NAME FUNCTION``
     - A new gate, one of ``inv nand2 nor2 a21oi o21ai xor2 xnor2 mux2 buf dff``,
       taken from the nearest free spare of that function to the existing pins
       that it joins. Its pins keep the kit's names (``A``, ``B``, ``A1``,
       ``A2``, ``B1``, ``A0``, ``A1``, ``S``, ``D``, ``CLK``, ``RESET_B``, ``Y``,
       ``X``, ``Q``).
   * - ``net NAME``
     - A new net.
   * - ``break INSTANCE/PIN``
     - Disconnects a pin of the release netlist from its net.
   * - ``connect INSTANCE/PIN NET``
     - Connects a new gate's pin, or a broken pin, to a net of the release
       netlist or a new net.
   * - ``clock INSTANCE/PIN REGISTER``
     - Connects a new flip-flop's clock to the nearest leaf net that hangs
       below the same clock gate as ``REGISTER``, so that it sees the same
       enables.

The stage maps each gate to a spare, breaks and makes the connections, ties
low every input that the change leaves open (on a spare tie net with room
under the fanout limit of 8), and routes only the changed nets again. It adds,
moves, resizes and removes no cell, so no hold buffer or antenna diode can be
added: a changed net that breaks an antenna rule is routed again above Metal2,
and what is left is reported. It then extracts, times both modes at both
corners, reports the clocks and writes the GDS and the hand-off views, all in
a build folder of its own:

.. code-block:: text

   make metal-eco METAL_ECO_BASE=build/pde/6_final.odb \
       METAL_ECO_CHANGE=fix.change METAL_ECO_BUILD=build/fix

``build/fix/reports/metal_eco.rpt`` lists the spares used and their distance
from the pins that they join, the wire of the changed nets by layer before
and after, and the antenna result. The change is signed off in a copy of the
project whose RTL holds the fix, with that RTL's synthesized netlist as
``build/fix/1_synth.v`` and the base's final database as
``build/pde/6_final.odb``:

.. code-block:: text

   signoff run signoff/metal_eco.toml -D build=build/fix \
       --only frozen,equiv,rtl,structure,layout,decks,timing --out build/signoff/fix

``[frozen]`` there keeps the base layers, the placement, the ports, the pins
and their order, and the outline, and ``equiv`` compares the layout with the
changed RTL's netlist. To ask for a fix, send the RTL change and the failing
case; the change file is written from the synthesized difference.
``make eco-trial`` runs the whole sequence on the trial change kept in
``tests/cases/eco_trial.patch`` and ``tests/cases/eco_trial.change``; the
trial tests the stage and is not part of the release (``runs/eco_trial.rst``).

Power
-----

The three power figures come from the netlist of the final database with the
activity of the testbench's ``workload``, ``quarter`` and ``idle`` runs, at the
typical corner with extracted typical parasitics (signoff-31, ``make own-checks``).
The targets apply to the standard cells. The same figures, with their windows,
are in ``pde_power.txt`` of the hand-off set.

.. list-table:: Power (mW, typical corner, signoff-31)
   :header-rows: 1

   * - Run
     - Standard cells
     - Of which clock
     - Macros
     - Share of full load (target)
   * - Full load (``workload``, 640x96 frames at the 60 frames/s line timing)
     - 5.503
     - 2.984
     - 0.426
     - 100%
   * - Quarter frame rate (``quarter``)
     - 1.999
     - 1.074
     - 0.037
     - 36.3% (at most 40%)
   * - Idle (``idle``)
     - 0.366
     - 0.249
     - 0.003
     - 6.6% (at most 15%)

Not signed off
--------------

The block passes the installed sign-off command: signoff-31, ``make signoff``
from a clean checkout with an empty build folder, the lock compared and the
kit's extra DRC rules on, ends in SIGNOFF PASS, as does signoff-32, ``make
signoff`` on the same build after the testbench's last change, and signoff-33, the ``--release`` run on
that build with the lock compared (the release notes give the runs and what is still open). The following were not signed off, or rest on the kit's
abstract views or on a typical-only model.

.. list-table::
   :header-rows: 1

   * - Item
     - Status
   * - Spare cells
     - Tied off and never switching; their function is proved only where a
       change uses them (the trial in ``runs/eco_trial.rst``). None stand in
       ch2 to ch4 of the comb.
   * - SRAM internals
     - Abstract. DRC and LVS treat the kit's SRAMs as black boxes.
   * - Power figures and IR drop
     - Typical only. No figure at the slow or fast corner. The activity comes
       from a simulation without cell delays, so glitch power is left out.
   * - IR drop
     - Static only, with ideal supplies on the TopMetal1 straps. No dynamic drop.
   * - Slow and fast parasitics
     - Estimated. The kit's extraction rules are nominal, and the slow and fast
       corners scale their capacitance by 1.12 and 0.88.
   * - Metal and TopMetal1 density
     - Not checked by the sign-off command, and the block holds no fill. The
       kit's density deck on the release 1.2 GDS (density-19) finds the
       minimums missed on Activ (31.2% global), Metal1 to Metal5 (5.9% to
       25.4% global, windows down to 1.3%) and TopMetal1 (8.4%), none over a
       maximum (``runs/release_1_2.rst``, Metal density). Fill the block with
       the chip, and extract again with the fill.
   * - Scan capture
     - Not timed or simulated, and no patterns exist. Only the shift is timed
       and simulated through every chain.
   * - Equivalence with the RTL
     - Checked with ``scan_en`` and ``test_mode`` low only. ``scan_out`` is not
       compared.
   * - Clock-domain crossings
     - Structure checked. Gray coding and data stability rest on the testbench.
   * - Reset pins
     - Bounded inside the block only, with no budget outside.
   * - Hand-off views
     - Read back once, as a record (``make readback``): the netlist links with
       the LEF and both Liberty models, the GDS holds every pin label, and the
       models' port arcs agree with the block's own timing. The sign-off
       command itself was not run on the views, and the netlist was not
       simulated from them.

The hand-off set and how it is built are listed in the release notes.
