Release 1.1 from a clean checkout
=================================

``make signoff`` ran in a fresh clone of commit cd72cf2, with a build folder
inside the clone that started empty and nothing taken from an earlier build,
at 8 threads, beside the source of the locked limits, so the sign-off run
compared the lock. This is signoff-11 in the table of runs. The run with
``--release`` on the same build has not been made yet.

A clean build of the commit before, e11ba74, had ended in ``SIGNOFF FAIL``
on the antenna check alone (signoff-10): one net, ``coef0_wdata[61]``, kept a
Metal2 ratio of 307 (limit 200) at ``u_coef0.data_q[61]_reg/D``, because the
ECO rounds had added a diode six times without protecting the pin. Commit
cd72cf2 makes the mend stage route such a net afresh with a diode. Up to the
slew stage the two builds run the same commands on the same inputs.

Stage times
-----------

Each stage's time as printed by ``make signoff`` (``X took N s``).

.. code-block:: text

   synth took 97 s
   floorplan took 1 s
   scan took 2 s
   pdn took 3 s
   place took 83 s
   cts took 97 s
   grt took 235 s
   drt took 2309 s
   eco took 2330 s
   eco2 took 1649 s
   slew took 27 s
   mend took 529 s
   finish took 9 s
   own-xcheck-rtl took 1 s
   own-xcheck-netlist took 9 s
   own-utilization took 1 s
   own-gating took 2 s
   own-layers took 9 s
   own-scan took 37 s
   own-clock-stop-rtl took 10 s
   own-clock-stop-netlist took 67 s
   own-power took 526 s
   make signoff exit 0 after 9959 s

The sign-off run (signoff-11)
-----------------------------

The sign-off command's lines and notes, in the order printed:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 5 s
           note: the design has 23360 of the 60000 cells planned
   PASS  structure    6 of 6 items passed, 11 s
   PASS  bench        16 of 16 items passed, 42 s
   PASS  placement    3 of 3 items passed, 48 s
   PASS  coverage     3 of 3 items passed, 75 s
   PASS  grid         7 of 7 items passed, 88 s
   PASS  antenna      1 of 1 items passed, 89 s
   PASS  crossings    7 of 7 items passed, 98 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  equiv        6 of 6 items passed, 100 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  parasitics   3 of 3 items passed, 154 s
   PASS  electrical   19 of 19 items passed, 155 s
           note: antenna diodes count as capacitance, and not as fanout
   PASS  slack        36 of 36 items passed, 161 s
   PASS  corners      12 of 12 items passed, 161 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  macros       11 of 11 items passed, 166 s
   PASS  constrained  19 of 19 items passed, 223 s
           note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_pix_n
   PASS  clocks       16 of 16 items passed, 223 s
   PASS  sdc          21 of 21 items passed, 225 s
   PASS  exceptions   3 of 3 items passed, 225 s
   PASS  routing      6 of 6 items passed, 423 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  power        4 of 4 items passed, 459 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  gatesim      24 of 24 items passed, 489 s
   PASS  ir           2 of 2 items passed, 520 s
           note: static, with ideal supplies: VSS over its 41 pin shapes on TopMetal1; VDD over its 44 pin shapes on TopMetal1
   PASS  lvs          11 of 11 items passed, 607 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
   PASS  rtl          6 of 6 items passed, 836 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  mutants      2 of 2 items passed, 896 s
           note: survivor 8 (all): rtl/pde.sv:222: u_lanes.quiet inverted in 'assign core_quiet = fifo_quiet & decoder_quiet & channel_quiet & compressor_quiet & scheduler_quiet', in the logic of core_quiet
           note: survivor 10 (all): rtl/lane_array.sv:79: '~backend_enable' inverted in '~backend_enable & ~|running', in the logic of u_lanes.quiet
           note: survivor 12 (all): rtl/core_sleep.sv:26: u_core_sleep.u_gate.en stuck at 1
           note: survivor 29 (all): rtl/det_output.sv:86: u_output.count[0] stuck at 1 in 'count != '0', in the logic of u_output.awake_next (Yosys's $reduce_bool, pin A, bit 0 of 4)
           note: survivor 95 (control): rtl/window_scheduler.sv:350: u_band_fetch.group_done stuck at 0 in '~active | group_done', in the logic of u_scheduler.start
           note: survivor 110 (control): rtl/channel_unit.sv:233: u_channel.active stuck at 0 in '~active', in the logic of u_channel.quiet
   PASS  drc          3 of 3 items passed, 1605 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       8 of 8 items passed, 48 s
           note: 11 faults are planted only at a release
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_window_cycles=31 bench_pixel_stall_cycles=0 synth_cells=24990 die_area_um2=3.5349e+06 core_area_um2=3.3399e+06 cell_area_um2=7.0052e+05 wire_length_um=2.7958e+06 power_mw=5.3551 period_ns=8.333 setup_slack_ns=0.3263 hold_slack_ns=0.074994 timed_endpoints=27326 exceptions=16 excepted_endpoints=112 max_delays_ns=8.333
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
   PASS quarter power: 1.944 mW, 36.8% of full load (5.280 mW), limit 40%
   own checks PASS

``make timing``, one corner a session, with extracted parasitics:

.. code-block:: text

   Mode func, slow corner    setup WNS 0.326 TNS 0.000, hold WNS 0.104 TNS 0.000 ns
   Mode func, fast corner    setup WNS 3.205 TNS 0.000, hold WNS 0.075 TNS 0.000 ns
   Mode shift, slow corner   setup WNS 6.111 TNS 0.000, hold WNS 0.104 TNS 0.000 ns
   Mode shift, fast corner   setup WNS 7.517 TNS 0.000, hold WNS 0.075 TNS 0.000 ns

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
     - 2.834 to 3.287
     - 3.120
     - 0.453
     - 0.875 to 1.034
   * - typical
     - 1.803 to 2.038
     - 1.945
     - 0.235
     - 0.562 to 0.641
   * - fast
     - 1.208 to 1.357
     - 1.281
     - 0.149
     - 0.380 to 0.421

The insertion delay meets the specification's 3.60 ns at the slow corner
(3.287 ns). The skew of 0.453 ns misses its 0.40 ns by 0.053 ns; the fourth
pass record says what limits it. ``clk_pix`` has 230 registers at 1.354 to
1.427 ns (skew 0.074 ns) at the slow corner.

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
     - 1.944
     - 0.669
     - 0.231
     - 1.044
     - 53.7%
     - 36.8%
   * - Idle (``idle``)
     - 0.382
     - 0.112
     - 0.004
     - 0.266
     - 69.6%
     - 7.2%

The sign-off command's own power figure is ``power_mw=5.3551``. ``make clock-power``
on the final database (typical corner, propagated clocks, ``workload`` activity):

.. code-block:: text

   Clock group of the timer 2.804 mW, cells found on the tree 2.804 mW (3080 cells)
   clk_core registers 5861, mean clock activity 0.039 of the port's
   
   Part                          Cells   Cells mW   Wires mW   Total mW  Activity
   SRAM branch                      11      0.098      0.108      0.206     0.861
   balancing, above the gates       33      0.099      0.007      0.106     0.801
   balancing, before the stop        5      0.023      0.002      0.025     1.000
   balancing, below the gates      506      0.078      0.006      0.084     0.048
   buffers, above the gates         30      0.195      0.188      0.383     0.634
   buffers, before the stop         20      0.093      0.117      0.210     0.700
   buffers, below the gates       2053      0.938      0.464      1.403     0.052
   clock gates                     206      0.165      0.001      0.167     0.037
   core clock stop                   1      0.006      0.000      0.006     0.861
   gate clones                     211      0.104      0.001      0.104     0.020
   trunk                             4      0.072      0.037      0.109     0.861
   total                          3080      1.872      0.932      2.804
   
   Cell                      Count   Total mW
   sg13g2_antennanp             12     -0.000
   sg13g2_buf_1                339      0.040
   sg13g2_buf_16                23      0.409
   sg13g2_buf_2               1352      0.361
   sg13g2_buf_4                151      0.098
   sg13g2_buf_8                612      1.483
   sg13g2_dlygate4sd1_1        162      0.099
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
     - 34,644
     - 2,106
     - 211
     - 544
     - 390
     - 736
     - 12
   * - ``5_4_eco``
     - 34,659
     - 2,106
     - 211
     - 544
     - 393
     - 741
     - 14
   * - ``5_5_slew``
     - 34,659
     - 2,106
     - 211
     - 544
     - 393
     - 741
     - 14
   * - ``5_6_mend``
     - 34,660
     - 2,106
     - 211
     - 544
     - 393
     - 742
     - 14
   * - ``6_final``
     - 34,660
     - 2,106
     - 211
     - 544
     - 393
     - 742
     - 14

The final database holds 23,283 logic cells, 950 ties and 6,417 repair buffers besides the
clock, hold, antenna and ECO cells above.

The hand-off set
----------------

``make views`` in the same run wrote, in ``build/pde/views``:

.. code-block:: text

   pde.gds          51,813,874 bytes
   pde.lef              20,980 bytes
   pde.v             4,496,707 bytes
   pde_slow.lib         82,454 bytes
   pde_fast.lib         82,454 bytes
   pde_slow.spef    41,605,888 bytes
   pde_fast.spef    41,605,888 bytes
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
   PASS SDC func fast hold: worst slack 0.0750 ns (TNS 0.0000) from the resolved SDC on the netlist, 0.0750 ns (TNS 0.0000) from constraints/func.sdc on the database
   PASS SDC func slow setup: worst slack 0.3263 ns (TNS 0.0000) from the resolved SDC on the netlist, 0.3263 ns (TNS 0.0000) from constraints/func.sdc on the database
   PASS SDC shift fast hold: worst slack 0.0750 ns (TNS 0.0000) from the resolved SDC on the netlist, 0.0750 ns (TNS 0.0000) from constraints/shift.sdc on the database
   PASS SDC shift slow setup: worst slack 6.1108 ns (TNS 0.0000) from the resolved SDC on the netlist, 6.1108 ns (TNS 0.0000) from constraints/shift.sdc on the database
   PASS power figures: full load 5.280 mW, idle 0.382 mW, quarter frame rate 1.944 mW
   READBACK PASS: 57 passed, 0 failed

The release run
---------------

``signoff run --release`` on this build has not been run yet.

