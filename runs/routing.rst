Routing and timing ECO
======================

The first routed pass takes the clock-tree database through ``make grt``,
``make route``, ``make eco`` and ``make final`` to a filled database and its
GDS. Signals and clocks are routed on Metal2 to Metal5. Figures are at the slow
corner in the functional mode, with extracted parasitics and one corner loaded
in each timing session, unless a table says otherwise.

Global route
------------

The first global route used the usual layer adjustments (0.65 on Metal2, 0.5
on Metal3 and 0.15 on Metal4 and Metal5). It had no overflow, but with its
parasitics the ``clk_core`` skew grew from 0.48 to 1.34 ns and 36 clock pins
were slower than 150 ps. The worst of them, ``u_tree0.data_q[25]_reg``, saw a
1.6 ns edge. The slow pins hung on clock leaves whose registers sat in two
channels. The router took such two-pin crossings over the comb top instead of
across the strips on Metal5. The guide of ``clknet_4_9_0__17927_`` ran down
ch2 to the die edge, along it and up the halo gap to the comb top, then west on
Metal5 and down ch1, about 3 mm of route for a net whose pins are 450 um apart.

The clock stage now splits leaves whose loads span more than 300 um, and the
adjustments were lowered. Four settings were compared by global routes of the
same clock-tree database:

.. list-table:: Layer adjustments (clock arrivals in ns)
   :header-rows: 1

   * - Metal2/3/4/5
     - Route time (s)
     - Detoured nets
     - Extra wire (um)
     - ``clk_core`` latest (mean)
   * - 0.65/0.5/0.15/0.15
     - 50
     - 108
     - 129,878
     - 5.51 (4.52)
   * - 0.45/0.35/0.1/0.1
     - 28
     - 62
     - 55,039
     - 5.15 (4.50)
   * - 0.3/0.3/0.1/0.1
     - 27
     - 55
     - 48,361
     - 4.93 (4.45)
   * - 0.2/0.2/0.05/0.05
     - 28
     - 51
     - 40,952
     - 5.20 (4.56)

The stage uses 0.3/0.3/0.1/0.1 (``GRT_LAYER_ADJUSTMENTS``). The nets that are
still detoured are two-pin nets between channels, as placement left them. For
example, ``net9298`` has 463 um of half-perimeter and about 1,700 um of route.

Antenna repair with jumpers cost 1.1 ns of setup in this stage (WNS -0.88 ns
after it), and the stage now inserts diodes only. Any parasitic estimate or
repair after ``repair_antennas`` stopped on EST-0104 (inconsistent parasitics
state). Antenna repair is therefore the last step of the stage, and the hold it
costs is left to the ECO.

.. list-table:: Global route before and after the lower adjustments
   :header-rows: 1

   * - Figure
     - First global route
     - grt-4
   * - Adjustments, Metal2/3/4/5
     - 0.65/0.5/0.15/0.15
     - 0.3/0.3/0.1/0.1
   * - Metal2 usage
     - 45%
     - 34.9%
   * - Metal3 usage
     - 36%
     - 28.6%
   * - Metal4 usage
     - 21%
     - 9.4%
   * - Metal5 usage
     - 8.7%
     - 5.5%
   * - Wire length
     - 3.43 m
     - 3.33 m
   * - Overflow
     - 0
     - 0

On grt-4 the stage added 10 repair buffers and 306 hold buffers, and 447
diodes in three rounds cleared 317 antenna nets. After the diodes, setup WNS
is +0.27 ns and hold is +0.05 ns (slow) and -0.10 ns (fast, TNS -0.18 ns).

.. code-block:: text

   [INFO GRT-0018] Total wirelength: 3328977 um
   [INFO RSZ-0032] Inserted 306 hold buffers.
   [INFO GRT-0012] Found 317 antenna violations.
   [INFO GRT-0015] Inserted 428 diodes.

Detailed route
--------------

``flow/drt.tcl`` routes the global-route database with eight threads. This
OpenROAD refuses ``detailed_route -top_routing_layer`` (DRT-0510), and
``set_routing_layers`` carries the Metal5 limit instead. After each route the
antenna check runs. Nets that fail it get diodes and are routed again, for up
to three rounds. The three routes of this pass all converged to no markers:

.. list-table:: Detailed routes
   :header-rows: 1

   * - Run
     - Violations, first to last iteration
     - Antenna repair
     - Markers
     - Stage time (s)
   * - drt-1
     - 18,529 to 0
     - 23 nets, 34 diodes
     - 0
     - 1,315
   * - drt-2
     - 18,529 to 0
     - 23 nets, 34 diodes
     - 0
     - 1,619
   * - drt-3
     - 18,284 to 0
     - 22 nets, 24 diodes, then 2 nets, 2 diodes
     - 0
     - 1,720

From the route stage's log of drt-3:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 18284.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 22 net violations.
   Antenna repair, round 1
   [INFO GRT-0015] Inserted 24 diodes.
   Antenna repair, round 2
   Router markers: 0

Utilization stays at 59% of the core (cells and macros) through the route.

Extraction
----------

The first version of ``flow/extract.tcl`` ran at full CPU for 30 minutes
without starting to extract. It took the cut resistances from the technology
LEF with a single Tcl regexp holding a back-reference, applied to the whole
file. A parser that reads the LEF line by line replaced it, and the 34,614
nets of drt-1 are now extracted in 9 s. The kit's extraction rules are nominal,
and the slow and fast SPEFs scale the capacitance by 1.12 and 0.88.

Clock net names
---------------

Reading the SPEF of drt-1 gave thousands of STA-1652 warnings
(``pin clock_trunk_3:82 not found``). The clock buffers that ``flow/cts.tcl``
places itself had nets named like their instances, and the SPEF's internal
nodes of such a net were read as pins of the instance. Each net that the clock
stage creates now ends in ``_net`` (trunk, branch, SRAM, delay, split and tie
nets), and the clock tree was built again for drt-2. The same clash had kept
the netlist written from the clock-tree database out of gatesim. On the routed
netlist gatesim passes all 24 runs (see Sign-off on the first routed database).

Timing ECO
----------

``flow/eco.tcl`` reads the routed database with its extracted SPEFs, repairs
slew, setup and hold, legalizes only the cells that changed and routes the
changed nets again, with the same antenna rounds as the route stage.

.. list-table:: ECO runs
   :header-rows: 1

   * - Figure
     - eco-1 (on drt-2)
     - eco-2 (on drt-3)
   * - Slew buffers beside drivers
     - none
     - 7
   * - Repair buffers
     - 28
     - 27
   * - Hold margin (ns)
     - 0.02
     - 0.05
   * - Hold buffers
     - 100
     - 174
   * - Changed or new cells
     - 136
     - 216
   * - Nets routed again
     - 250
     - 413
   * - Antenna repair
     - 7 nets, 11 diodes
     - 4 nets, 5 diodes
   * - Router markers
     - 0
     - 0
   * - Stage time (s)
     - 699
     - 694

Slow routed nets
~~~~~~~~~~~~~~~~

Nets that the router takes around the comb are far longer than placement
expects. Before eco-1, drt-2 had 3.21 ns of slew against 2.51 ns on
``u_tree2.address_q[0]_reg/D``, fanouts up to 13 (``place9587/X``) and 0.67 ns
against 0.60 ns on ``A_DIN[39]`` of ``u_tree1``. In drt-3 the worst net was
``_09574_``, where an ``sg13g2_a22oi_1`` (``_26076_``) in ch4 drives a nand4 in
ch3 through 0.33 pF after the detour. ``repair_design`` in the ECO judges a
wire by its own estimate and left these nets as they were.

For eco-2 the ECO took the pins over their slew limit from the extracted
timing and put an ``sg13g2_buf_8`` beside the driver of each such net before
the repair. This buffered seven nets (``_09574_``, ``_03872_``,
``tree2_addr[0]``, ``tree2_addr[1]``, ``_09568_``, ``net9292`` and
``net9303``). The last two drive ``A_DIN[42]`` and ``A_DIN[32]`` of
``u_tree1``. From the slew report that eco-2 wrote before buffering:

.. code-block:: text

   Pin                                    Limit    Slew   Slack
   ANTENNA_80/A                            2.51    4.18   -1.67 (VIOLATED)
   _26076_/Y                               2.51    4.17   -1.66 (VIOLATED)
   u_tree2.address_q[0]_reg/D              2.51    3.18   -0.67 (VIOLATED)
   u_tree1.u_macro/A_DIN[42]               0.60    0.64   -0.04 (VIOLATED)

.. list-table:: Electrical limits before and after eco-2 (slow corner)
   :header-rows: 1

   * - Figure
     - drt-3, before the ECO
     - eco-2
   * - Worst slew on a logic pin (limit 2.51 ns)
     - 4.18 ns (``_09574_``)
     - within the limit
   * - ``u_tree1`` SRAM inputs over 0.60 ns
     - ``A_DIN[42]`` 0.64 ns, ``A_DIN[32]`` 0.62 ns
     - ``A_DIN[30]`` 0.60 ns
   * - Capacitance over the limit
     - ``_26076_/Y``, 0.33 pF against 0.30
     - none
   * - Drivers over fanout 8
     - 25 (worst ``place9587/X``, 17)
     - 1 (``clkbuf_4_2_0_clock_registers_0_net/X``, 10)

``A_DIN[30]`` of ``u_tree1`` was not over its limit before the ECO. The
reroute of the changed nets lengthened it after the slew repair, and it is the
electrical miss of the sign-off run. The remaining fanout violator drives 3
loads and 7 antenna diodes. The timer counts the diodes as fanout, and sign-off
counts them as capacitance only.

The ECO at commit b1976d2 is newer than the one that ran eco-2. It also buffers
each SRAM input whose extracted slew is above ``ECO_MACRO_SLEW`` (0.50 ns), and
a net that crosses between channels gets its buffer at the comb top, where its
route turns. That version has not been run.

ECO hold margin
~~~~~~~~~~~~~~~

The ECO repairs hold with both corners loaded in one session, while the timing
reports (``make timing``) load one corner a session. The 0.02 ns margin of
eco-1 left -0.023 ns (slow) and -0.031 ns (fast) of hold in those reports, on
``u_tree2.data_q[20]`` and ``u_tree2.data_q[42]`` at the slow corner.
``ECO_HOLD_MARGIN`` is now 0.05 ns, and eco-2 meets hold at both corners.

.. list-table:: Functional timing around the ECOs (ns)
   :header-rows: 1

   * - Database
     - Hold margin
     - Setup WNS (slow)
     - Hold WNS (slow)
     - Hold WNS (fast)
   * - drt-2, before the ECO
     - none
     - +0.651
     - -0.117 (TNS -1.80)
     - -0.148 (TNS -4.10)
   * - eco-1
     - 0.02
     - +0.653
     - -0.023
     - -0.031
   * - drt-3, before the ECO
     - none
     - +0.36
     - -0.08
     - -0.05
   * - eco-2
     - 0.05
     - +0.577
     - +0.035
     - +0.032

The drt-3 figures come from the ECO's session, with both corners loaded.

Metal5 over the strips
----------------------

After eco-1 the clock tree had two faults. Four registers
(``u_tree0.data_q[23,24,26,27]_reg``) had 0.358 ns clock edges at the typical
corner. They sit in ch4 (x 2000) and their leaf buffer
``clkbuf_4_13__f__17919_`` sits in ch3 (x 1544). The loads alone span 30 um,
and the leaf's span test missed them. The SRAM lead at the slow corner ranged
from 0.65 ns (tree2) to 1.11 ns, as the SRAM branch was routed around the comb
top. ``clock_sram_2_net`` has 632 um of half-perimeter and 0.295 pF, and its
guide runs up ch3 to y 880 and back down ch4.

The cause is the supply via stacks from TopMetal1 down to the Metal4 pins of
the strips, which block Metal5 over the strips. Over tree1 (x 1600 to 1700)
each 20 um of height carries about 36 um of Metal5 via pads from four straps.
VDD and VSS rows alternate, and almost no Metal5 track crosses a strip. The
router therefore takes nets between channels over the comb top. The power grid
was not changed in this pass.

The clock stage now keeps its nets off that path. The SRAM branch leaves the
trunk at the comb top, runs along the bottom of the band to the top of each
channel and down the channel to the SRAM row, without crossing a strip. The
span test of a clock leaf counts its driver as well as its loads, and a leaf
far from its registers gets a buffer beside them. With placement parasitics,
this tree put the registers between 4.16 and 4.58 ns after balancing, with an
SRAM lead of 0.98 to 1.08 ns, and split 99 nets with 352 buffers.

.. list-table:: Routed clocks before and after the SRAM branch change (ns)
   :header-rows: 1

   * - Figure
     - drt-2 and eco-1
     - drt-3 and eco-2
   * - ``clk_core`` skew (late), slow
     - 0.88
     - 0.790
   * - ``clk_core`` skew (late), typical
     - 0.57
     - 0.503
   * - ``clk_core`` skew (late), fast
     - 0.39
     - 0.341
   * - Clock pins over 150 ps, typical
     - 4 (0.358)
     - 0 (worst 0.045)
   * - SRAM lead on the registers, slow
     - 0.65 to 1.11
     - 0.92 to 1.17

The clocks of eco-2 from ``make clocks``:

.. list-table:: Routed clock arrivals of eco-2 (ns, extracted parasitics)
   :header-rows: 1

   * - Figure
     - slow
     - typical
     - fast
   * - ``clk_core`` mean insertion
     - 4.450
     - 2.815
     - 1.913
   * - ``clk_core`` skew (late)
     - 0.790
     - 0.503
     - 0.341
   * - Worst clock-pin slew
     - 0.069
     - 0.045
     - 0.030
   * - Port registers from the mean
     - 0.095
     - 0.061
     - 0.039
   * - SRAM lead on the registers
     - 0.92 to 1.17
     - 0.62 to 0.74
     - 0.42 to 0.50
   * - ``clk_pix`` mean insertion
     - 1.390
     - 0.889
     - 0.599
   * - ``clk_pix`` skew
     - 0.182
     - 0.109
     - 0.073

Shift-mode hold between the clocks
----------------------------------

The flow's shift-mode reports on eco-2 show hold of -2.441 ns at the slow
corner and -1.125 ns at the fast one. Each failing path is a functional
crossing from ``clk_pix`` to ``clk_core``, such as
``u_pix_fifo.write_gray[*]`` to ``g_pointer_sync[*].u_write.meta_reg`` and the
FIFO entries to ``beat_data``. The shift constraints gave both clocks a 40 ns
period and left the crossing synchronous. The ``clk_core`` tree is the later
one (means of 4.45 and 1.39 ns at the slow corner), and the difference read as
a hold miss. The functional constraints already bound these paths with
``set_max_delay -ignore_clock_latency`` and drop their hold check with
``set_false_path -hold``.

The shift constraints now carry the same two lines for both directions. Each
flop is a scan flop, and while ``scan_en`` is high none captures its
functional input. The paths between the clocks therefore end on deselected D
pins, and no scan chain crosses between the clocks. The kit's hold checks on D
do not depend on SCE, and the constraints drop the hold check while keeping the
functional bound of 8.333 ns. That bound sets the worst shift-mode setup slack
in sign-off.

.. list-table:: Shift-mode hold (ns)
   :header-rows: 1

   * - Corner
     - Crossing timed for hold (flow report)
     - Crossing hold dropped (sign-off)
   * - slow
     - -2.441 (TNS -37.93)
     - -0.302 (3 endpoints)
   * - fast
     - -1.125 (TNS -17.80)
     - -0.204 (4 endpoints)

The flow's shift-mode reports predate the change, and ``make timing`` at commit
b1976d2 reads the new constraints. The misses that remain are on the scan
inputs (see Sign-off on the first routed database).

Not checked
-----------

* No timing of drt-1 is recorded. Its extraction first hung, and its SPEF
  then met the clash of clock net names.
* The router's checker skips LEF58_ENCLOSURE rules that have no cut class
  (DRT-0349), and the marker counts do not cover them. The kit's DRC deck
  checks the GDS instead, and it passes in sign-off.
* The Metal5 blockage over the strips stays, and cross-channel signal nets
  still detour over the comb top.
* The ECO as committed (SRAM-input buffering and comb-top placement) has not
  been run.
