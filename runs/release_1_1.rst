Release 1.1 from a clean checkout
=================================

``make signoff`` ran in a fresh clone of commit 823437e, with a build folder
inside the clone that started empty and nothing taken from an earlier build,
at 8 threads, beside the source of the locked limits, so the sign-off run
compared the lock. This is signoff-14 in the table of runs. The sign-off
command then ran again on the same build with ``--release`` (signoff-15).

The first candidate, commit cd72cf2, passed both runs on its clean build
(signoff-11 with ``--record``, signoff-12 with ``--release``:
``SIGNOFF PASS pde: 31 passed; not applicable: frozen, rebuilt, levels``),
but its ``clk_core`` skew at the slow corner was 0.453 ns against the
specification's 0.40 ns. Commit 714a444 makes the ECO stage delay the early
branches of a clock on the extracted routes, and 823437e names those cells as
balancing cells; the fourth pass record gives the reading and the trial on a
copy of signoff-11's routed database (eco-8). Up to detailed routing the
release build runs the same commands on the same inputs as signoff-11, and its
routed database (``5_2_route.odb``) is byte for byte signoff-11's.

Stage times
-----------

Each stage's time as printed by ``make signoff`` (``X took N s``).

.. code-block:: text

   synth took 74 s
   floorplan took 0 s
   scan took 1 s
   pdn took 3 s
   place took 70 s
   cts took 91 s
   grt took 273 s
   drt took 2832 s
   eco took 1322 s
   eco2 took 829 s
   slew took 27 s
   mend took 7 s
   finish took 12 s
   own-xcheck-rtl took 0 s
   own-xcheck-netlist took 8 s
   own-utilization took 2 s
   own-gating took 1 s
   own-layers took 7 s
   own-scan took 27 s
   own-clock-stop-rtl took 8 s
   own-clock-stop-netlist took 86 s
   own-power took 555 s

``make signoff`` ended with status 0 after 8724 s (145 minutes), counted from the clone to the last line of its log.

The sign-off run (signoff-14)
-----------------------------

The sign-off command's lines and notes, in the order printed:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 4 s
           note: the design has 23360 of the 60000 cells planned
   PASS  structure    6 of 6 items passed, 13 s
   PASS  bench        16 of 16 items passed, 24 s
   PASS  placement    3 of 3 items passed, 32 s
   PASS  coverage     3 of 3 items passed, 35 s
   PASS  antenna      1 of 1 items passed, 61 s
   PASS  grid         7 of 7 items passed, 103 s
   PASS  equiv        6 of 6 items passed, 123 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  crossings    7 of 7 items passed, 126 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  parasitics   3 of 3 items passed, 141 s
   PASS  electrical   19 of 19 items passed, 142 s
           note: antenna diodes count as capacitance, and not as fanout
   PASS  slack        36 of 36 items passed, 145 s
   PASS  corners      12 of 12 items passed, 146 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  macros       11 of 11 items passed, 178 s
   PASS  exceptions   3 of 3 items passed, 232 s
   PASS  constrained  19 of 19 items passed, 244 s
           note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_pix_n
   PASS  clocks       16 of 16 items passed, 245 s
   PASS  sdc          21 of 21 items passed, 246 s
   PASS  power        4 of 4 items passed, 452 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  routing      6 of 6 items passed, 698 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  gatesim      24 of 24 items passed, 762 s
   PASS  ir           2 of 2 items passed, 789 s
           note: static, with ideal supplies: VSS over its 41 pin shapes on TopMetal1; VDD over its 44 pin shapes on TopMetal1
   PASS  lvs          11 of 11 items passed, 1023 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
   PASS  rtl          6 of 6 items passed, 1259 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  mutants      2 of 2 items passed, 1319 s
           note: survivor 8 (all): rtl/pde.sv:222: u_lanes.quiet inverted in 'assign core_quiet = fifo_quiet & decoder_quiet & channel_quiet & compressor_quiet & scheduler_quiet', in the logic of core_quiet
           note: survivor 10 (all): rtl/lane_array.sv:79: '~backend_enable' inverted in '~backend_enable & ~|running', in the logic of u_lanes.quiet
           note: survivor 12 (all): rtl/core_sleep.sv:26: u_core_sleep.u_gate.en stuck at 1
           note: survivor 29 (all): rtl/det_output.sv:86: u_output.count[0] stuck at 1 in 'count != '0', in the logic of u_output.awake_next (Yosys's $reduce_bool, pin A, bit 0 of 4)
           note: survivor 95 (control): rtl/window_scheduler.sv:350: u_band_fetch.group_done stuck at 0 in '~active | group_done', in the logic of u_scheduler.start
           note: survivor 110 (control): rtl/channel_unit.sv:233: u_channel.active stuck at 0 in '~active', in the logic of u_channel.quiet
   PASS  drc          3 of 3 items passed, 2141 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       8 of 8 items passed, 54 s
           note: 11 faults are planted only at a release
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_window_cycles=31 bench_pixel_stall_cycles=0 synth_cells=24990 die_area_um2=3.5349e+06 core_area_um2=3.3399e+06 cell_area_um2=7.0052e+05 wire_length_um=2.7953e+06 power_mw=5.3558 period_ns=8.333 setup_slack_ns=0.31182 hold_slack_ns=0.077567 timed_endpoints=27326 exceptions=16 excepted_endpoints=112 max_delays_ns=8.333
   SIGNOFF PASS pde: 30 passed; not applicable: frozen, rebuilt, levels, record

Own checks, timing and clocks
-----------------------------

The own checks on the clean build's final database:

.. code-block:: text

   XCHECK PASS pix_tready 1, det_tvalid 0, det_tlast 0, scan_out 00000000
   XCHECK PASS pix_tready 1, det_tvalid 0, det_tlast 0, scan_out 00000000
   PASS utilization: 55.2% of a 3.340 mm2 core, -0.8 points from the 56% target (limit 1.0)
   PASS outline: die 2143.7 x 1649.0 um, 1.300:1, +0.00% from 1.30:1 landscape (limit 1%)
   PASS gated flops: 6050 of 6091 flops (99.3%) behind a clock gate, target at least 90%
   PASS signal layers: 0 signal shapes above Metal5
   PASS supply layers: 0 supply shapes on TopMetal2 in the database
   PASS chip layers: 0 shapes on TopVia2 or TopMetal2 in 6_final.gds
   SCAN PASS
   CLOCK STOP PASS 2 of 93357 core clock edges passed the stop (0.0%, limit 2.0%)
   CLOCK STOP PASS 2 of 93357 core clock edges passed the stop (0.0%, limit 2.0%)
   PASS idle power: 0.382 mW, 7.2% of full load (5.280 mW), limit 15%
   PASS quarter power: 1.945 mW, 36.8% of full load (5.280 mW), limit 40%
   own checks PASS

``make timing``, one corner a session, with extracted parasitics:

.. code-block:: text

   Mode func, slow corner    setup WNS 0.312 TNS 0.000, hold WNS 0.111 TNS 0.000 ns
   Mode func, fast corner    setup WNS 3.204 TNS 0.000, hold WNS 0.078 TNS 0.000 ns
   Mode shift, slow corner   setup WNS 6.111 TNS 0.000, hold WNS 0.111 TNS 0.000 ns
   Mode shift, fast corner   setup WNS 7.517 TNS 0.000, hold WNS 0.078 TNS 0.000 ns

``make clocks``, late arrival at the clock pins of the 5,861 ``clk_core``
registers (ns):

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion delay
     - Mean
     - Skew
     - SRAM lead on the register mean
   * - slow
     - 2.954 to 3.283
     - 3.121
     - 0.329
     - 0.876 to 1.036
   * - typical
     - 1.845 to 2.044
     - 1.946
     - 0.199
     - 0.563 to 0.642
   * - fast
     - 1.215 to 1.366
     - 1.281
     - 0.151
     - 0.380 to 0.420

The insertion delay meets the specification's 3.60 ns at the slow corner
(3.283 ns), and the skew of 0.329 ns meets its 0.40 ns. ``clk_pix`` has 230 registers at 1.356 to
1.427 ns (skew 0.072 ns) at the slow corner.

The own power check, typical corner, extracted typical parasitics, each
run's own activity (mW):

.. list-table::
   :header-rows: 1

   * - Run
     - Standard cells
     - Sequential
     - Combinational
     - Clock group
     - Clock share
     - Share of full load
   * - Full load (``workload``)
     - 5.280
     - 1.752
     - 0.700
     - 2.828
     - 53.6%
     - 100%
   * - Quarter rate (``quarter``)
     - 1.945
     - 0.669
     - 0.231
     - 1.045
     - 53.7%
     - 36.8%
   * - Idle (``idle``)
     - 0.382
     - 0.112
     - 0.004
     - 0.266
     - 69.6%
     - 7.2%

The sign-off command's own power figure is ``power_mw=5.3558``. ``make clock-power``
on the final database (typical corner, propagated clocks, ``workload`` activity):

.. code-block:: text

   Clock group of the timer 2.805 mW, cells found on the tree 2.805 mW (3083 cells)
   clk_core registers 5861, mean clock activity 0.039 of the port's
   
   Part                          Cells   Cells mW   Wires mW   Total mW  Activity
   SRAM branch                      11      0.098      0.109      0.206     0.861
   balancing, above the gates       33      0.099      0.007      0.106     0.801
   balancing, before the stop        5      0.023      0.002      0.025     1.000
   balancing, below the gates      509      0.078      0.006      0.085     0.048
   buffers, above the gates         30      0.195      0.188      0.383     0.634
   buffers, before the stop         20      0.093      0.117      0.211     0.700
   buffers, below the gates       2053      0.938      0.464      1.402     0.052
   clock gates                     206      0.165      0.001      0.167     0.037
   core clock stop                   1      0.006      0.000      0.006     0.861
   gate clones                     211      0.104      0.001      0.105     0.020
   trunk                             4      0.072      0.037      0.109     0.861
   total                          3083      1.872      0.932      2.805
   
   Cell                      Count   Total mW
   sg13g2_antennanp             12     -0.000
   sg13g2_buf_1                341      0.040
   sg13g2_buf_16                23      0.409
   sg13g2_buf_2               1352      0.361
   sg13g2_buf_4                151      0.098
   sg13g2_buf_8                612      1.483
   sg13g2_dlygate4sd1_1        163      0.100
   sg13g2_dlygate4sd3_1         11      0.037
   sg13g2_slgcp_1              418      0.277

``make cell-counts``, placed standard cells after each stage (fill cells not counted):

.. list-table::
   :header-rows: 1

   * - Stage
     - Placed
     - Tree buffers
     - Gate clones
     - Balancing
     - Hold
     - Antenna
     - ECO
   * - ``3_place``
     - 30,318
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``4_cts``
     - 33,582
     - 2,106
     - 211
     - 544
     - 157
     - 0
     - 0
   * - ``5_1_grt``
     - 34,330
     - 2,106
     - 211
     - 544
     - 251
     - 644
     - 0
   * - ``5_2_route``
     - 34,405
     - 2,106
     - 211
     - 544
     - 251
     - 719
     - 0
   * - ``5_3_eco``
     - 34,642
     - 2,106
     - 211
     - 547
     - 389
     - 732
     - 12
   * - ``5_4_eco``
     - 34,654
     - 2,106
     - 211
     - 547
     - 395
     - 732
     - 14
   * - ``5_5_slew``
     - 34,654
     - 2,106
     - 211
     - 547
     - 395
     - 732
     - 14
   * - ``5_6_mend``
     - 34,654
     - 2,106
     - 211
     - 547
     - 395
     - 732
     - 14
   * - ``6_final``
     - 34,654
     - 2,106
     - 211
     - 547
     - 395
     - 732
     - 14

The final database holds 23,283 logic cells, 950 ties and 6,416 repair buffers besides the
clock, hold, antenna and ECO cells above.

The clock skew step
-------------------

The skew step of the two ECO rounds (``build/pde/logs/eco.log`` and
``eco2.log``), on the extracted routes at the slow corner:

.. code-block:: text

   Clock clk_core: 5861 registers from 2.822 to 3.285 ns at the slow corner, skew 0.464 ns
   Delayed branch clkbuf_1_0__f_u_tree1.gated_clk (76 registers) from 2.822 to 2.888 ns to 3.120 to 3.186 ns
   Delayed branch clkbuf_2_3__f__36562__clone_67_net (4 registers) from 2.941 to 2.941 ns to 3.012 to 3.013 ns
   Delayed branch clkbuf_2_0__f__36562__clone_67_net (4 registers) from 2.943 to 2.944 ns to 3.013 to 3.013 ns
   Clock clk_core after the delays: 2.932 to 3.285 ns, skew 0.353 ns
   Clock clk_pix: 230 registers from 1.352 to 1.426 ns at the slow corner, skew 0.075 ns
   Clock skew delay cells: 3

.. code-block:: text

   Clock clk_core: 5861 registers from 2.960 to 3.289 ns at the slow corner, skew 0.330 ns
   Clock clk_pix: 230 registers from 1.356 to 1.427 ns at the slow corner, skew 0.072 ns
   Clock skew delay cells: 0

The hand-off set
----------------

``make views`` in the same run wrote, in ``build/pde/views``:

.. code-block:: text

   pde.gds          51,813,844 bytes
   pde.lef              20,980 bytes
   pde.v             4,496,700 bytes
   pde_slow.lib         82,454 bytes
   pde_fast.lib         82,454 bytes
   pde_slow.spef    41,618,552 bytes
   pde_fast.spef    41,618,552 bytes
   pde_func.sdc         37,187 bytes
   pde_shift.sdc        42,015 bytes
   pde_power.txt         1,010 bytes

``make readback`` then read the set back in the clone (the method and the
tolerance are in the hand-off record). A selection of its lines:

.. code-block:: text

   PASS hand-off set: 10 files in build/pde/views
   PASS link: top links pde from pde.lef (2143680 x 1648980 database units) and the slow, fast models, 103 pins connected
   PASS GDS top cell: pde, 268 cells
   PASS GDS pins: a label on the shape of each of the 105 LEF pins
   PASS SDC func fast hold: worst slack 0.0776 ns (TNS 0.0000) from the resolved SDC on the netlist, 0.0776 ns (TNS 0.0000) from constraints/func.sdc on the database
   PASS SDC func slow setup: worst slack 0.3118 ns (TNS 0.0000) from the resolved SDC on the netlist, 0.3118 ns (TNS 0.0000) from constraints/func.sdc on the database
   PASS SDC shift fast hold: worst slack 0.0776 ns (TNS 0.0000) from the resolved SDC on the netlist, 0.0776 ns (TNS 0.0000) from constraints/shift.sdc on the database
   PASS SDC shift slow setup: worst slack 6.1108 ns (TNS 0.0000) from the resolved SDC on the netlist, 6.1108 ns (TNS 0.0000) from constraints/shift.sdc on the database
   PASS power figures: full load 5.280 mW, idle 0.382 mW, quarter frame rate 1.945 mW
   READBACK PASS: 57 passed, 0 failed

The release run (signoff-15)
----------------------------

``signoff run signoff/pde.toml --release -j 12`` on the clean build, in the
clone, with the lock compared. It wrote its report into the folder of
signoff-14's, so the static IR drop figures quoted from a report for this
build are this run's. The notes are left out here.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 4 s
   PASS  structure    6 of 6 items passed, 15 s
   PASS  bench        16 of 16 items passed, 15 s
   PASS  coverage     3 of 3 items passed, 19 s
   PASS  placement    3 of 3 items passed, 21 s
   PASS  antenna      1 of 1 items passed, 46 s
   PASS  crossings    7 of 7 items passed, 94 s
   PASS  parasitics   3 of 3 items passed, 95 s
   PASS  electrical   19 of 19 items passed, 97 s
   PASS  grid         7 of 7 items passed, 101 s
   PASS  slack        36 of 36 items passed, 101 s
   PASS  corners      12 of 12 items passed, 102 s
   PASS  equiv        6 of 6 items passed, 108 s
   PASS  clocks       16 of 16 items passed, 157 s
   PASS  constrained  19 of 19 items passed, 157 s
   PASS  sdc          21 of 21 items passed, 158 s
   PASS  exceptions   3 of 3 items passed, 159 s
   PASS  macros       11 of 11 items passed, 278 s
   PASS  gatesim      24 of 24 items passed, 365 s
   PASS  power        4 of 4 items passed, 384 s
   PASS  routing      6 of 6 items passed, 426 s
   PASS  ir           2 of 2 items passed, 449 s
   PASS  rtl          6 of 6 items passed, 555 s
   PASS  mutants      2 of 2 items passed, 556 s
   PASS  drc          3 of 3 items passed, 610 s
   PASS  lvs          11 of 11 items passed, 626 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       19 of 19 items passed, 1475 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_window_cycles=31 bench_pixel_stall_cycles=0 synth_cells=24990 die_area_um2=3.5349e+06 core_area_um2=3.3399e+06 cell_area_um2=7.0052e+05 wire_length_um=2.7953e+06 power_mw=5.3558 period_ns=8.333 setup_slack_ns=0.31182 hold_slack_ns=0.077567 timed_endpoints=27326 exceptions=16 excepted_endpoints=112 max_delays_ns=8.333
   SIGNOFF PASS pde: 31 passed; not applicable: frozen, rebuilt, levels

