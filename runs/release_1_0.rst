Release 1.0 from a clean checkout
=================================

``make signoff`` ran in a fresh clone of commit 09bd68b, with a build folder
inside the clone that started empty and nothing taken from an earlier build,
at 8 threads. The clone sat beside the source of the locked limits, so the
sign-off run compared the lock. This is signoff-8 in the table of runs. The
sign-off command then ran again on the same build with ``--release``
(signoff-9). Commit 09bd68b holds the flow of commit c0b3a19; it adds
records, the renewed ``runs/signoff.csv`` and the read-back's premise for the
core clock stop gate, so the release database is the one that signoff-7
judged.

Stage times
-----------

Each stage's time as printed by ``make signoff`` (``X took N s``). The views,
timing, clock and cell count reports have no time line of their own; the log
files' dates put them at about 3 minutes together, and the sign-off run at
about 27 minutes. The whole ``make signoff`` took about 145 minutes, from
15:56 to 18:21.

.. code-block:: text

   synth took 95 s          eco took 1483 s             own-xcheck-rtl took 0 s
   floorplan took 1 s       eco2 took 862 s             own-xcheck-netlist took 8 s
   scan took 2 s            slew took 525 s             own-utilization took 1 s
   pdn took 3 s             mend took 437 s             own-gating took 2 s
   place took 110 s         finish took 8 s             own-layers took 7 s
   cts took 132 s                                       own-scan took 27 s
   grt took 398 s                                       own-clock-stop-rtl took 7 s
   drt took 2357 s                                      own-clock-stop-netlist took 60 s
                                                        own-power took 387 s

Detailed routing took 2,357 s, against 1,638 s in signoff-5 in the larger
outline of the second pass; the cause of the difference was not analysed.

Equal to the working build
--------------------------

Every database of the clean build is byte for byte equal to that of signoff-7
in the working checkout: ``1_synth.v``, ``3_place.odb``, ``4_cts.odb``,
``5_2_route.odb``, ``5_3_eco.odb``, ``5_6_mend.odb`` and ``6_final.odb`` were
compared with ``cmp``. ``6_final.gds`` has the same length; of its records only
the 269 BGNLIB and BGNSTR records differ, which hold the date it was written.
In the hand-off set the LEF, netlist, both Liberty models, both SDCs and the
power figures are equal; the two SPEFs differ only in their ``*DATE`` line.
The layout picture ``runs/pde_final.png`` is this run's.

The sign-off run (signoff-8)
----------------------------

The sign-off command's lines, in the order printed:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 3 s
   PASS  structure    6 of 6 items passed, 10 s
   PASS  bench        16 of 16 items passed, 16 s
   PASS  placement    3 of 3 items passed, 18 s
   PASS  coverage     3 of 3 items passed, 20 s
   PASS  antenna      1 of 1 items passed, 39 s
   PASS  crossings    7 of 7 items passed, 51 s
   PASS  grid         7 of 7 items passed, 53 s
   PASS  equiv        6 of 6 items passed, 58 s
   PASS  parasitics   3 of 3 items passed, 62 s
   PASS  corners      12 of 12 items passed, 63 s
   PASS  electrical   19 of 19 items passed, 64 s
   PASS  slack        36 of 36 items passed, 64 s
   PASS  clocks       16 of 16 items passed, 106 s
   PASS  constrained  19 of 19 items passed, 106 s
   PASS  exceptions   3 of 3 items passed, 106 s
   PASS  sdc          21 of 21 items passed, 106 s
   PASS  macros       11 of 11 items passed, 206 s
   PASS  routing      6 of 6 items passed, 278 s
   PASS  power        4 of 4 items passed, 305 s
   PASS  gatesim      24 of 24 items passed, 362 s
   PASS  ir           2 of 2 items passed, 370 s
   PASS  lvs          11 of 11 items passed, 463 s
   PASS  rtl          6 of 6 items passed, 642 s
   PASS  mutants      2 of 2 items passed, 670 s
   PASS  drc          3 of 3 items passed, 1208 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       8 of 8 items passed, 43 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_window_cycles=31 bench_pixel_stall_cycles=0 synth_cells=24990 die_area_um2=3.5349e+06 core_area_um2=3.3399e+06 cell_area_um2=7.3746e+05 wire_length_um=2.8592e+06 power_mw=7.755 period_ns=8.333 setup_slack_ns=0.18331 hold_slack_ns=0.077656 timed_endpoints=27536 exceptions=16 excepted_endpoints=112 max_delays_ns=8.333
   SIGNOFF PASS pde: 30 passed; not applicable: frozen, rebuilt, levels, record

``runs/signoff.csv`` came out of the run byte for byte equal to the committed
one, which signoff-7 wrote. The notes that the command printed with its lines
say what each check left out: the SRAMs are black boxes in DRC and LVS, the
kit's extra DRC rules were not run (a design of over 10,000 cells), metal
density was not checked, the slow and fast parasitics are the nominal
extraction scaled by 1.12 and 0.88, equivalence and the RTL comparison hold
``scan_en`` and ``test_mode`` at 0, power activity comes from a run without
cell delays, and six mutants survive (8, 10, 12, 29, 95 and 110, the same as
in signoff-5 and signoff-7).

The own checks
--------------

The own checks of the same run, on the clean build's final database:

.. code-block:: text

   XCHECK PASS pix_tready 1, det_tvalid 0, det_tlast 0, scan_out 00000000   (RTL)
   XCHECK PASS pix_tready 1, det_tvalid 0, det_tlast 0, scan_out 00000000   (netlist)
   PASS utilization: 56.3% of a 3.340 mm2 core, +0.3 points from the 56% target (limit 1.0)
   PASS outline: die 2143.7 x 1649.0 um, 1.300:1, +0.00% from 1.30:1 landscape (limit 1%)
   PASS gated flops: 6050 of 6091 flops (99.3%) behind a clock gate, target at least 90%
   PASS signal layers: 0 signal shapes above Metal5
   PASS supply layers: 0 supply shapes on TopMetal2 in the database
   PASS chip layers: 0 shapes on TopVia2 or TopMetal2 in 6_final.gds
   SCAN PASS
   CLOCK STOP PASS 2 of 93357 core clock edges passed the stop (0.0%, limit 2.0%)   (RTL)
   CLOCK STOP PASS 2 of 93357 core clock edges passed the stop (0.0%, limit 2.0%)   (netlist)
   PASS idle power: 0.392 mW, 5.0% of full load (7.774 mW), limit 15%
   PASS quarter power: 2.698 mW, 34.7% of full load (7.774 mW), limit 40%
   own checks PASS

Timing, clocks and cells
------------------------

``make timing`` in the same run, one corner a session, with extracted
parasitics:

.. code-block:: text

   Mode func, slow corner    setup WNS 0.183 TNS 0.000, hold WNS 0.201 TNS 0.000 ns
   Mode func, fast corner    setup WNS 3.156 TNS 0.000, hold WNS 0.078 TNS 0.000 ns
   Mode shift, slow corner   setup WNS 6.099 TNS 0.000, hold WNS 0.201 TNS 0.000 ns
   Mode shift, fast corner   setup WNS 7.513 TNS 0.000, hold WNS 0.078 TNS 0.000 ns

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
     - 3.471 to 3.992
     - 3.694
     - 0.520
     - 0.918 to 1.131
   * - typical
     - 2.176 to 2.526
     - 2.303
     - 0.351
     - 0.570 to 0.679
   * - fast
     - 1.455 to 1.698
     - 1.524
     - 0.243
     - 0.376 to 0.429

The budget of the specification (Clocking: 3.60 ns of insertion delay and
0.40 ns of skew at the slow corner) is missed by 0.39 ns and 0.12 ns; the third
pass record says what limits it. ``clk_pix`` has 230 registers at 1.304 to
1.381 ns (skew 0.077 ns) at the slow corner.

``make cell-counts``: 30,318 placed cells after placement, 34,125 after the
clock tree, 35,072 after global route, 35,129 after detailed routing, 35,597
after the first ECO, 35,623 after the second and 35,624 in the final database
(fill cells not counted). The final database holds 23,298 logic cells, 950
ties, 6,501 repair buffers, 2,417 tree buffers, 316 gate clones, 604 balancing
cells, 593 hold buffers, 923 antenna diodes and 22 ECO cells.

The hand-off set
----------------

``make views`` in the same run wrote, in ``build/pde/views``:

.. code-block:: text

   pde.gds          52,511,132 bytes
   pde.lef              20,974 bytes
   pde.v             4,636,734 bytes
   pde_slow.lib         82,454 bytes
   pde_fast.lib         82,454 bytes
   pde_slow.spef    42,407,320 bytes
   pde_fast.spef    42,407,320 bytes
   pde_func.sdc         35,149 bytes
   pde_shift.sdc        39,553 bytes
   pde_power.txt         1,010 bytes

``make readback`` then read the set back in the clone, with 8 threads, in
56 s (the method and the tolerance are in the hand-off record). Every line of
its verdict passed; a selection, with the worst arc of each corner:

.. code-block:: text

   PASS hand-off set: 10 files in build/pde/views
   PASS link: top links pde from pde.lef (2143680 x 1648980 database units) and the slow, fast models, 103 pins connected
   PASS pins slow: 103 signal pins alike in the netlist, the LEF and pde_slow.lib
   PASS pins fast: 103 signal pins alike in the netlist, the LEF and pde_fast.lib
   PASS GDS top cell: pde, 268 cells
   PASS GDS pins: a label on the shape of each of the 105 LEF pins
   PASS SDC func read back: pde_func.sdc alone on the netlist, no error or warning
   PASS SDC func slow setup: worst slack 0.1833 ns (TNS 0.0000) from the resolved SDC on the netlist, 0.1833 ns (TNS 0.0000) from constraints/func.sdc on the database
   PASS SDC func fast hold: worst slack 0.0777 ns (TNS 0.0000) from the resolved SDC on the netlist, 0.0777 ns (TNS 0.0000) from constraints/func.sdc on the database
   PASS SDC shift read back: pde_shift.sdc alone on the netlist, no error or warning
   PASS SDC shift slow setup: worst slack 6.0988 ns (TNS 0.0000) from the resolved SDC on the netlist, 6.0988 ns (TNS 0.0000) from constraints/shift.sdc on the database
   PASS SDC shift fast hold: worst slack 0.0777 ns (TNS 0.0000) from the resolved SDC on the netlist, 0.0777 ns (TNS 0.0000) from constraints/shift.sdc on the database
   PASS arc slow det_tready hold: 2 arcs, worst det_tready fall: model 2.88778 ns, block 2.91142 ns, difference -0.02364 ns, tolerance 0.12416 ns
   PASS arc fast det_tdata[*] clock_to_output_late: 128 arcs, worst det_tdata[28] rise: model 1.84907 ns, block 1.82813 ns, difference +0.02094 ns, tolerance 0.09631 ns
   PASS power figures: full load 7.774 mW, idle 0.392 mW, quarter frame rate 2.698 mW
   READBACK PASS: 57 passed, 0 failed

The largest difference between a model arc and the block's own timing is
0.024 ns, against tolerances of 0.079 to 0.124 ns.

The release run (signoff-9)
---------------------------

``signoff run signoff/pde.toml --release -j 14`` on the clean build, in the
clone, with the lock compared. The notes are left out here; they are the same
as in signoff-8, except that DRC's note now also says that the kit's extra
rules were not run for a release of over 10,000 cells.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 3 s
   PASS  structure    6 of 6 items passed, 10 s
   PASS  bench        16 of 16 items passed, 14 s
   PASS  placement    3 of 3 items passed, 14 s
   PASS  coverage     3 of 3 items passed, 15 s
   PASS  antenna      1 of 1 items passed, 40 s
   PASS  parasitics   3 of 3 items passed, 49 s
   PASS  crossings    7 of 7 items passed, 50 s
   PASS  electrical   19 of 19 items passed, 51 s
   PASS  slack        36 of 36 items passed, 51 s
   PASS  corners      12 of 12 items passed, 51 s
   PASS  grid         7 of 7 items passed, 54 s
   PASS  equiv        6 of 6 items passed, 57 s
   PASS  macros       11 of 11 items passed, 86 s
   PASS  constrained  19 of 19 items passed, 93 s
   PASS  clocks       16 of 16 items passed, 93 s
   PASS  sdc          21 of 21 items passed, 93 s
   PASS  exceptions   3 of 3 items passed, 93 s
   PASS  gatesim      24 of 24 items passed, 241 s
   PASS  power        4 of 4 items passed, 251 s
   PASS  routing      6 of 6 items passed, 278 s
   PASS  ir           2 of 2 items passed, 308 s
   PASS  rtl          6 of 6 items passed, 375 s
   PASS  mutants      2 of 2 items passed, 383 s
   PASS  drc          3 of 3 items passed, 444 s
   PASS  lvs          11 of 11 items passed, 446 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       19 of 19 items passed, 1140 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_window_cycles=31 bench_pixel_stall_cycles=0 synth_cells=24990 die_area_um2=3.5349e+06 core_area_um2=3.3399e+06 cell_area_um2=7.3746e+05 wire_length_um=2.8592e+06 power_mw=7.755 period_ns=8.333 setup_slack_ns=0.18331 hold_slack_ns=0.077656 timed_endpoints=27536 exceptions=16 excepted_endpoints=112 max_delays_ns=8.333
   SIGNOFF PASS pde: 31 passed; not applicable: frozen, rebuilt, levels

The run took about 26 minutes, of which the faults check took 19. Each of the
19 faults in ``signoff/pde.toml``, planted in a copy of the project, made the
command that it names fail with the line that it expects (from the run's
report):

.. list-table::
   :header-rows: 1

   * - Fault
     - Release only
     - Line printed by the failing check
   * - ``det_tlast_unreset``
     - no
     - ``XCHECK FAIL first: det_tlast is x``
   * - ``die_stretched``
     - yes
     - ``FAIL outline:``
   * - ``outline_grown``
     - yes
     - ``FAIL utilization:``
   * - ``gates_bypassed``
     - yes
     - ``FAIL gated flops:``
   * - ``channel_unblocked``
     - no
     - ``FAIL channels: ch3 has no partial placement blockage``
   * - ``strip_turned``
     - no
     - ``FAIL comb: u_coef0 faces its pins west, not east``
   * - ``placed_pin_raised``
     - no
     - ``FAIL layers: det_tvalid has a pin on TopMetal1``
   * - ``chain_cut``
     - no
     - ``FAIL scan_chains: chain``
   * - ``pin_moved_south``
     - no
     - ``FAIL pin_sides: det_tvalid is on the south edge, not north``
   * - ``row_in_halo``
     - no
     - ``FAIL halos: row``
   * - ``signal_on_topmetal1``
     - yes
     - ``FAIL signal layers:``
   * - ``supply_on_topmetal2``
     - yes
     - ``FAIL supply layers:``
   * - ``gds_on_topmetal2``
     - yes
     - ``FAIL chip layers:``
   * - ``det_tlast_reset_tied``
     - yes
     - ``XCHECK FAIL first: det_tlast is x``
   * - ``output_awake_on_ready``
     - no
     - ``CLOCK STOP FAIL``
   * - ``scan_enable_tied``
     - yes
     - ``SCAN FAIL``
   * - ``core_stop_open``
     - yes
     - ``CLOCK STOP FAIL``
   * - ``idle_clock_running``
     - yes
     - ``FAIL idle power:``
   * - ``quarter_at_full_rate``
     - yes
     - ``FAIL quarter power:``

The record check compared the run's 17 figures with ``runs/signoff.csv`` and
found each within its bound. Nothing was left on the pending list, and
``signoff/pending`` is empty.

Tool versions
-------------

``scripts/tool_versions.sh`` in the clone, after the run (the compiler's
install path is left out of the Yosys line):

.. code-block:: text

   OpenROAD-flow-scripts      no checkout or version file, content 2570f82796428bba
   OpenROAD                   26Q2
   Yosys                      Yosys 0.69+post (git sha1 v0.69, Release, GNU c++ 14.2.0)
   Verilator                  Verilator 5.046 2026-02-28 rev conda-forge build 0
   Icarus Verilog             Icarus Verilog version 13.0 (stable) (v13_0)
   KLayout                    KLayout 0.30.8
   signoff                    signoff 1.6d
   Python                     Python 3.11.7
   NumPy                      2.4.6
   IHP SG13G2                 no checkout or version file, cells rev0.1.4, content 9ff9c15c6819bb42
   tool versions PASS
