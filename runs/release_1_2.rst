Release 1.2 sign-off runs
=========================

Release 1.2 is commit 77dcbcf. Three runs make it:

* signoff-19: ``make signoff`` in a fresh clone of commit 77dcbcf, with a
  build folder inside the clone that started empty and nothing taken from an
  earlier build, at 8 threads, beside the source of the locked limits, so the
  sign-off run compared the lock, with the kit's extra DRC rules on and
  ``--record``. It rebuilt every stage, the hand-off set and the reports, ran
  the own checks and the sign-off command, and ended with status 0 after
  9,871 s (165 minutes), counted from the start of ``make`` to its last line.
  The ``runs/signoff.csv`` that it renewed holds the same 15 figures as the
  one committed before it.
* signoff-20: ``signoff run signoff/pde.toml --release -j 8 --out`` a folder
  of its own, on signoff-19's build in the clone.
* readback-19: ``make readback`` on signoff-19's hand-off set, run beside
  signoff-20.

density-19, the kit's density deck on signoff-19's GDS, is recorded below
(Metal density); it is not a sign-off run.

Three earlier runs led to it:

* signoff-16: ``make signoff`` in a fresh clone of commit bb0b1fc, set up as
  signoff-19 was. It failed on one marker of the kit's deck and on one
  fault's build.
* signoff-17: ``make signoff`` at commit f417957 in the same clone and build
  folder. Commit f417957 routes the notched net again in the mend stage and
  keeps the fault off the spare ties. The stages up to the slew stage found
  the content of their inputs unchanged and did not run; the mend and finish
  stages, the hand-off set, the reports, the own checks and the sign-off run
  ran again. It passed, but ``make`` ended with status 2 since ``make
  clock-power`` stopped on the spare flip-flops (fixed in 77dcbcf).
* signoff-18: ``signoff run signoff/pde.toml --release -j 6`` on
  signoff-17's build, with a report folder of its own. It passed.

A first clean build of commit 6c7858a was stopped during detailed routing,
once the metal-only ECO stage had been corrected (commit bb0b1fc); it
produced no result.

signoff-19 against signoff-16 and signoff-17
--------------------------------------------

The build is repeatable at a fixed thread count. Compared by MD5 with the
files of signoff-16's clone (which holds signoff-17's results from the mend
stage on), signoff-19's synthesized netlist and each stage database from
``1_synth.odb`` to ``6_final.odb`` are the same byte for byte, but for
``5_1_grt.odb``: it has the same size (36,803,241 bytes) and differs in 2,619
single bytes, most of them 131 bytes apart, and the detailed route that the
next stage builds from it, ``5_2_route.odb``, is the same byte for byte. The GDS
differs only in the date stamps of its library and structure records (the
MD5 of the records with those stamps blanked is the same for both), and each
SPEF only in its ``*DATE`` line. The timing, data slew, clock power, cell
count and antenna reports are the same byte for byte, the clock reports
differ only in the paths of the files read, and the placement endpoint
report only in the order of two lines of equal slack. The layout picture
``runs/pde_final.png`` is the same file. The figures of this record are
therefore signoff-19's and signoff-17's alike.

Stage times
-----------

Each stage's time as printed by signoff-19's ``make signoff`` (``X took N s``):

.. code-block:: text

   synth took 112 s
   floorplan took 2 s
   scan took 3 s
   pdn took 5 s
   place took 166 s
   cts took 135 s
   grt took 408 s
   drt took 2898 s
   eco took 1195 s
   eco2 took 1040 s
   slew took 409 s
   mend took 402 s
   finish took 8 s
   own-xcheck-rtl took 1 s
   own-xcheck-netlist took 16 s
   own-utilization took 3 s
   own-gating took 4 s
   own-layers took 19 s
   own-scan took 64 s
   own-clock-stop-rtl took 16 s
   own-clock-stop-netlist took 102 s
   own-power took 699 s

signoff-16's ``make signoff`` took 10,373 s (drt 2,738 s, eco 1,495 s, eco2
1,483 s, slew 681 s, mend 10 s); signoff-17 rebuilt the mend stage in 510 s
and the finish stage in 8 s.

The sign-off run (signoff-19)
-----------------------------

The sign-off command's lines and notes, in the order printed:

.. code-block:: text

   signoff 1.6d: pde (block, ihp-sg13g2); logs in build/signoff/pde
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 5 s
           note: the design has 23360 of the 60000 cells planned
   PASS  structure    6 of 6 items passed, 13 s
   PASS  coverage     3 of 3 items passed, 26 s
   PASS  antenna      1 of 1 items passed, 56 s
   PASS  bench        16 of 16 items passed, 70 s
   PASS  placement    3 of 3 items passed, 80 s
   PASS  grid         7 of 7 items passed, 89 s
   PASS  crossings    7 of 7 items passed, 140 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  electrical   19 of 19 items passed, 146 s
           note: antenna diodes count as capacitance, and not as fanout
   PASS  parasitics   3 of 3 items passed, 147 s
   PASS  equiv        6 of 6 items passed, 156 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  slack        36 of 36 items passed, 156 s
   PASS  corners      12 of 12 items passed, 158 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  macros       11 of 11 items passed, 160 s
   PASS  exceptions   3 of 3 items passed, 227 s
   PASS  constrained  19 of 19 items passed, 227 s
           note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_pix_n
   PASS  clocks       16 of 16 items passed, 228 s
   PASS  sdc          23 of 23 items passed, 230 s
   PASS  power        4 of 4 items passed, 406 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  ir           2 of 2 items passed, 574 s
           note: static, with ideal supplies: VSS over its 41 pin shapes on TopMetal1; VDD over its 44 pin shapes on TopMetal1
   PASS  routing      6 of 6 items passed, 620 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  gatesim      24 of 24 items passed, 689 s
   PASS  lvs          11 of 11 items passed, 891 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
   PASS  rtl          6 of 6 items passed, 1069 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  mutants      2 of 2 items passed, 1088 s
           note: survivor 8 (all): rtl/pde.sv:222: u_lanes.quiet inverted in 'assign core_quiet = fifo_quiet & decoder_quiet & channel_quiet & compressor_quiet & scheduler_quiet', in the logic of core_quiet
           note: survivor 10 (all): rtl/lane_array.sv:79: '~backend_enable' inverted in '~backend_enable & ~|running', in the logic of u_lanes.quiet
           note: survivor 12 (all): rtl/core_sleep.sv:26: u_core_sleep.u_gate.en stuck at 1
           note: survivor 29 (all): rtl/det_output.sv:86: u_output.count[0] stuck at 1 in 'count != '0', in the logic of u_output.awake_next (Yosys's $reduce_bool, pin A, bit 0 of 4)
           note: survivor 95 (control): rtl/window_scheduler.sv:350: u_band_fetch.group_done stuck at 0 in '~active | group_done', in the logic of u_scheduler.start
           note: survivor 110 (control): rtl/channel_unit.sv:233: u_channel.active stuck at 0 in '~active', in the logic of u_channel.quiet
   PASS  drc          3 of 3 items passed, 1814 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       8 of 8 items passed, 64 s
           note: 11 faults are planted only at a release
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_window_cycles=31 bench_pixel_stall_cycles=0 synth_cells=24990 die_area_um2=3.5349e+06 core_area_um2=3.3399e+06 cell_area_um2=7.1466e+05 wire_length_um=2.8738e+06 power_mw=5.4186 period_ns=8.333 setup_slack_ns=0.85907 hold_slack_ns=0.077179 timed_endpoints=27320 exceptions=16 excepted_endpoints=104 max_delays_ns=8.333
   SIGNOFF PASS pde: 30 passed; not applicable: frozen, rebuilt, levels, record

The drc item ran the main deck and the six extra decks (``extra0`` to
``extra5``); each report holds no marker.

The sign-off run of signoff-16
------------------------------

signoff-16's failed items and its verdict, as printed (the other 28 checks
passed, with the same notes as signoff-19's above):

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1826 s
           fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (1482.24, 890.28) in pde
   ERROR faults       7 of 8 items passed, 61 s
           error chain_cut: the fault's build failed, which is no catch (where the build itself must refuse the fault, give it as command, with says): [ERROR ODB-0373] Attempt to connect iterm to dont_touch net spare_b2_lo0; see build/signoff/pde/faults/chain_cut/build.log
   SIGNOFF FAIL pde (not signed off): 28 passed; failed: drc, faults; not applicable: frozen, rebuilt, levels, record
   figures: bench_window_cycles=31 bench_pixel_stall_cycles=0 synth_cells=24990 die_area_um2=3.5349e+06 core_area_um2=3.3399e+06 cell_area_um2=7.1466e+05 wire_length_um=2.8739e+06 power_mw=5.4189 period_ns=8.333 setup_slack_ns=0.85622 hold_slack_ns=0.076795 timed_endpoints=27320 exceptions=16 excepted_endpoints=104 max_delays_ns=8.333

The marker is a 5 nm notch where net ``_16384_``'s Metal2 jog at
x = 1482.235 um meets its Via1 at x = 1482.24 um, in the routes of
signoff-16's database:

.. code-block:: text

   - _16384_ ( _34167_ A ) ( _34165_ A ) ( _34164_ Y ) + USE SIGNAL
     + ROUTED Metal2 ( 1481760 890400 ) ( 1482240 * )
     NEW Metal2 ( 1481760 872340 ) ( * 890400 )
     NEW Metal2 ( 1483200 890155 ) ( * 893760 )
     NEW Metal2 ( 1482235 890155 ) ( 1483200 * )
     NEW Metal2 ( 1482235 890155 ) ( * 890400 )
     NEW Metal1 ( 1482240 890400 ) Via1_YY

Routed again alone on a copy of the mend stage's database, the net took a
straight Metal2 run from its via, with no jog. The signoff-16 drc run's
extra decks (extra0 to extra5) held no marker.

The sign-off run of signoff-17
------------------------------

``SIGNOFF PASS pde: 30 passed; not applicable: frozen, rebuilt, levels,
record``, with the same figures line as signoff-19's and the drc item in
1,756 s.

Own checks, timing and clocks
-----------------------------

The own checks on signoff-19's final database:

.. code-block:: text

   XCHECK PASS pix_tready 1, det_tvalid 0, det_tlast 0, scan_out 00000000
   XCHECK PASS pix_tready 1, det_tvalid 0, det_tlast 0, scan_out 00000000
   PASS utilization: 55.6% of a 3.340 mm2 core, -0.4 points from the 56% target (limit 1.0)
   PASS outline: die 2143.7 x 1649.0 um, 1.300:1, +0.00% from 1.30:1 landscape (limit 1%)
   PASS gated flops: 6050 of 6091 flops (99.3%) behind a clock gate, target at least 90%
   PASS signal layers: 0 signal shapes above Metal5
   PASS supply layers: 0 supply shapes on TopMetal2 in the database
   PASS chip layers: 0 shapes on TopVia2 or TopMetal2 in 6_final.gds
   SCAN PASS
   CLOCK STOP PASS 2 of 93357 core clock edges passed the stop (0.0%, limit 2.0%)
   CLOCK STOP PASS 2 of 93357 core clock edges passed the stop (0.0%, limit 2.0%)
   PASS idle power: 0.380 mW, 7.1% of full load (5.340 mW), limit 15%
   PASS quarter power: 1.961 mW, 36.7% of full load (5.340 mW), limit 40%
   own checks PASS

``make timing``, one corner a session, with extracted parasitics:

.. code-block:: text

   Mode func, slow corner    setup WNS 0.859 TNS 0.000, hold WNS 0.182 TNS 0.000 ns
   Mode func, fast corner    setup WNS 3.147 TNS 0.000, hold WNS 0.077 TNS 0.000 ns
   Mode shift, slow corner   setup WNS 6.116 TNS 0.000, hold WNS 0.182 TNS 0.000 ns
   Mode shift, fast corner   setup WNS 7.517 TNS 0.000, hold WNS 0.077 TNS 0.000 ns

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
     - 3.136 to 3.475
     - 3.258
     - 0.339
     - 0.878 to 1.102
   * - typical
     - 1.958 to 2.159
     - 2.033
     - 0.201
     - 0.568 to 0.685
   * - fast
     - 1.289 to 1.438
     - 1.340
     - 0.149
     - 0.383 to 0.441

The insertion delay meets the specification's 3.60 ns at the slow corner
(3.475 ns), and the skew of 0.339 ns meets its 0.40 ns. ``clk_pix`` has 230 registers at 1.377 to
1.508 ns (skew 0.131 ns) at the slow corner.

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
     - 5.340
     - 1.746
     - 0.747
     - 2.847
     - 53.3%
     - 100%
   * - Quarter rate (``quarter``)
     - 1.961
     - 0.667
     - 0.248
     - 1.045
     - 53.3%
     - 36.7%
   * - Idle (``idle``)
     - 0.380
     - 0.112
     - 0.005
     - 0.263
     - 69.2%
     - 7.1%

The sign-off command's own power figure is ``power_mw=5.4186``. ``make clock-power``
on the final database (typical corner, propagated clocks, ``workload`` activity):

.. code-block:: text

   Clock group of the timer 2.823 mW, cells found on the tree 2.823 mW (3177 cells)
   clk_core registers 5861, mean clock activity 0.039 of the port's
   
   Part                          Cells   Cells mW   Wires mW   Total mW  Activity
   SRAM branch                      11      0.098      0.113      0.211     0.861
   balancing, above the gates       47      0.117      0.008      0.124     0.678
   balancing, before the stop        7      0.027      0.005      0.031     1.000
   balancing, below the gates      577      0.089      0.007      0.096     0.046
   buffers, above the gates         42      0.201      0.220      0.420     0.475
   buffers, before the stop         20      0.093      0.088      0.181     0.700
   buffers, below the gates       2052      0.911      0.460      1.371     0.051
   clock gates                     206      0.164      0.001      0.165     0.037
   core clock stop                   1      0.006      0.000      0.006     0.861
   gate clones                     210      0.108      0.001      0.108     0.018
   trunk                             4      0.072      0.036      0.108     0.861
   total                          3177      1.884      0.939      2.823
   
   Cell                      Count   Total mW
   sg13g2_antennanp             12     -0.000
   sg13g2_buf_1                365      0.050
   sg13g2_buf_16                22      0.407
   sg13g2_buf_2               1373      0.373
   sg13g2_buf_4                165      0.088
   sg13g2_buf_8                594      1.463
   sg13g2_dlygate4sd1_1        203      0.113
   sg13g2_dlygate4sd3_1         26      0.049
   sg13g2_slgcp_1              417      0.279

The tree from the tap to the coarse gates draws 0.544 mW against its 0.50 mW
part (release 1.1: 0.489). ``make clock-above-gates`` lists the cells that
the clock power report counts there, for each clock port, on release 1.1's
final database (signoff-14) and on release 1.2's (signoff-19), as
clock-above-19. The report counts the whole ``clk_pix`` tree in this part:

.. code-block:: text

   release 1.1 (signoff-14)
   KIND buffer      21 cells, driven nets' half-perimeter   7128.2 um
   KIND balancing   30 cells, driven nets' half-perimeter   1035.7 um
   KIND trunk        4 cells, driven nets' half-perimeter   1742.7 um
   KIND sram        11 cells, driven nets' half-perimeter   4808.0 um
   TOTAL 66 cells above the gates below clk_core
   KIND buffer       9 cells, driven nets' half-perimeter   1159.7 um
   KIND balancing    3 cells, driven nets' half-perimeter     24.5 um
   KIND trunk        0 cells, driven nets' half-perimeter      0.0 um
   KIND sram         0 cells, driven nets' half-perimeter      0.0 um
   TOTAL 12 cells above the gates below clk_pix

   release 1.2 (signoff-19)
   KIND buffer      20 cells, driven nets' half-perimeter   7063.4 um
   KIND balancing   34 cells, driven nets' half-perimeter   1065.0 um
   KIND trunk        4 cells, driven nets' half-perimeter   1771.4 um
   KIND sram        11 cells, driven nets' half-perimeter   4816.4 um
   TOTAL 69 cells above the gates below clk_core
   KIND buffer      22 cells, driven nets' half-perimeter   1569.2 um
   KIND balancing   13 cells, driven nets' half-perimeter    111.7 um
   KIND trunk        0 cells, driven nets' half-perimeter      0.0 um
   KIND sram         0 cells, driven nets' half-perimeter      0.0 um
   TOTAL 35 cells above the gates below clk_pix

The core clock's part is nearly unchanged (54 buffer and balancing cells
against 51); the pixel clock's tree grew from 12 cells to 35, 26 of its
registers now behind six register buffers (``clock_registers_2`` to ``_7``)
against one. Following each pixel register buffer down to its flip-flops
(a query of the final databases): in release 1.1 one buffer held the pixel
FIFO's 24 flip-flops and the pixel reset synchronizer's 2, at x 262 to 372 um
and y 593 to 880 um; in release 1.2 the synchronizer's two stand at
y = 389 um, each behind a buffer of its own, 450 um below the FIFO's (y 839
to 888 um), whose 24 hang behind four buffers (1, 3, 7 and 13 flip-flops).
The spare cells enter after global placement and cannot explain the
synchronizer's move; why it moved, and why the clock stage split the FIFO's
group, was not traced.

``make cell-counts``, placed standard cells after each stage (fill cells not counted):

.. list-table::
   :header-rows: 1

   * - Stage
     - Placed
     - Without spare cells
     - Tree buffers
     - Gate clones
     - Balancing
     - Hold
     - Antenna
     - ECO
   * - ``3_place``
     - 31,188
     - 30,756
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - ``4_cts``
     - 34,463
     - 34,031
     - 2,117
     - 210
     - 607
     - 121
     - 0
     - 0
   * - ``5_1_grt``
     - 35,147
     - 34,715
     - 2,117
     - 210
     - 607
     - 187
     - 596
     - 0
   * - ``5_2_route``
     - 35,187
     - 34,755
     - 2,117
     - 210
     - 607
     - 187
     - 636
     - 0
   * - ``5_3_eco``
     - 35,563
     - 35,131
     - 2,117
     - 210
     - 631
     - 430
     - 664
     - 25
   * - ``5_4_eco``
     - 35,603
     - 35,171
     - 2,117
     - 210
     - 631
     - 437
     - 678
     - 39
   * - ``5_5_slew``
     - 35,604
     - 35,172
     - 2,117
     - 210
     - 631
     - 437
     - 678
     - 40
   * - ``5_6_mend``
     - 35,604
     - 35,172
     - 2,117
     - 210
     - 631
     - 437
     - 678
     - 40
   * - ``6_final``
     - 35,604
     - 35,172
     - 2,117
     - 210
     - 631
     - 437
     - 678
     - 40

The final database holds 23,281 logic cells, 951 ties, 6,827 repair buffers and 432 spare
cells and spare ties besides the clock, hold, antenna and ECO cells above.

Spare cells
-----------

A query of the final database (``get_cells spare_*``) finds every spare cell
where the placement stage put it, ``FIRM`` and ``dont_touch``:

.. code-block:: text

   sg13g2_a21oi_1 24
   sg13g2_buf_4 24
   sg13g2_dfrbpq_1 48
   sg13g2_inv_1 48
   sg13g2_mux2_1 24
   sg13g2_nand2_1 48
   sg13g2_nor2_1 48
   sg13g2_o21ai_1 24
   sg13g2_tielo 96
   sg13g2_xnor2_1 24
   sg13g2_xor2_1 24
   total 432 firm 432 dont_touch 432

The placement stage's log:

.. code-block:: text

   Spare cells: 336 cells and 96 tie cells in 24 clusters
   Spare cells held in place: 432
   Spare cluster b0     at (173.7, 957.6) um
   Spare cluster b1     at (473.1, 955.7) um
   Spare cluster b2     at (771.5, 955.1) um
   Spare cluster b3     at (1071.8, 956.3) um
   Spare cluster b4     at (1371.4, 954.7) um
   Spare cluster b5     at (1670.4, 953.2) um
   Spare cluster b6     at (1968.9, 956.3) um
   Spare cluster b7     at (174.6, 1224.7) um
   Spare cluster b8     at (472.5, 1222.6) um
   Spare cluster b9     at (773.1, 1224.7) um
   Spare cluster b10    at (1071.3, 1222.8) um
   Spare cluster b11    at (1370.6, 1224.7) um
   Spare cluster b12    at (1669.8, 1224.7) um
   Spare cluster b13    at (1968.9, 1224.7) um
   Spare cluster b14    at (173.8, 1469.2) um
   Spare cluster b15    at (472.6, 1470.0) um
   Spare cluster b16    at (772.7, 1474.2) um
   Spare cluster b17    at (1070.0, 1490.8) um
   Spare cluster b18    at (1371.4, 1492.5) um
   Spare cluster b19    at (1669.8, 1493.1) um
   Spare cluster b20    at (1968.9, 1493.1) um
   Spare cluster ch1_0  at (316.2, 162.5) um
   Spare cluster ch1_1  at (316.2, 423.4) um
   Spare cluster ch1_2  at (316.2, 683.5) um
   Spare reach in the band: mean 138.8 um, farthest 291.4 um (u_compressor.terms\[43\]_reg), Manhattan, over 27093 cells
   Spare reach in the comb: mean 512.0 um, farthest 1043.7 um (fanout3350), Manhattan, over 3663 cells

The utilization check (own checks):

.. code-block:: text

   Spare cells: 432, 5922 um2, 0.18 points of the utilization (counted in it)
   PASS utilization: 55.6% of a 3.340 mm2 core, -0.4 points from the 56% target (limit 1.0)
   Spare flip-flops, clock tied low, left out of the count: 48

Data transition
---------------

``make data-slew`` on the final database (slow corner, extracted, functional
mode), the first ten pins:

.. code-block:: text

   Data pins: 75488 at the slow corner
       1.192 ns  place8468/A                                        net tree1_rdata\[44\]
       1.185 ns  place7387/A                                        net _17205_
       1.170 ns  scan_out_gate_1/B                                  net net13750
       1.170 ns  ANTENNA_426/A                                      net net13750
       1.170 ns  ANTENNA_430/A                                      net net13750
       1.170 ns  ANTENNA_428/A                                      net net13750
       1.168 ns  ANTENNA_429/A                                      net net13750
       1.168 ns  scan_out_gate_0/B                                  net net13750
       1.168 ns  ANTENNA_427/A                                      net net13750
       1.161 ns  scan_out_gate_2/B                                  net net13750
   FIGURE worst_data_slew_ns 1.192
   Pins over 1.20 ns: 0

The same report on release 1.1's final database (signoff-14's build, run in
this session with release 1.2's SDC) gave ``FIGURE worst_data_slew_ns 2.446``
and ``Pins over 1.20 ns: 266``, the worst at ``u_tree2.active``.

The hand-off set
----------------

``make views`` in the same run wrote, in ``build/pde/views``:

.. code-block:: text

   pde.gds          52,582,294 bytes
   pde.lef              20,974 bytes
   pde.v             4,569,622 bytes
   pde_slow.lib         82,454 bytes
   pde_fast.lib         82,454 bytes
   pde_slow.spef    42,380,578 bytes
   pde_fast.spef    42,380,578 bytes
   pde_func.sdc         35,862 bytes
   pde_shift.sdc        40,406 bytes
   pde_power.txt         1,010 bytes

``make readback`` then read signoff-19's hand-off set back in the clone (readback-19) (the
method and the tolerance are in the hand-off record). A selection of its
lines:

.. code-block:: text

   PASS hand-off set: 10 files in build/pde/views
   PASS link: top links pde from pde.lef (2143680 x 1648980 database units) and the slow, fast models, 103 pins connected
   PASS GDS top cell: pde, 270 cells
   PASS GDS pins: a label on the shape of each of the 105 LEF pins
   PASS SDC func fast hold: worst slack 0.0772 ns (TNS 0.0000) from the resolved SDC on the netlist, 0.0772 ns (TNS 0.0000) from constraints/func.sdc on the database
   PASS SDC func slow setup: worst slack 0.8591 ns (TNS 0.0000) from the resolved SDC on the netlist, 0.8591 ns (TNS 0.0000) from constraints/func.sdc on the database
   PASS SDC shift fast hold: worst slack 0.0772 ns (TNS 0.0000) from the resolved SDC on the netlist, 0.0772 ns (TNS 0.0000) from constraints/shift.sdc on the database
   PASS SDC shift slow setup: worst slack 6.1161 ns (TNS 0.0000) from the resolved SDC on the netlist, 6.1161 ns (TNS 0.0000) from constraints/shift.sdc on the database
   PASS power figures: full load 5.340 mW, idle 0.380 mW, quarter frame rate 1.961 mW
   READBACK PASS: 57 passed, 0 failed

Metal density (density-19)
--------------------------

The sign-off command leaves density out (its drc note: "density was not
checked"), and the block holds no fill. To give the chip team figures, the
kit's own density deck ran on signoff-19's GDS with the kit's script
(``run_drc.py --density_only --density_thr=4``, top cell ``pde``), in 695 s.
It reports 13 rules below their minimum and none over a maximum: every
minimum of global density and every minimum of the 800 x 800 um windows
fails on Metal1 to Metal5, and the global minimums fail on Activ, TopMetal1
and TopMetal2 (the block draws nothing on TopMetal2, which is the chip's).
Global densities over the die, with the kit's minimum:

.. code-block:: text

   AFil.g   Activ       31.183 %  (at least 35)
   M1.j     Metal1      25.418 %  (at least 35)
   M2.j     Metal2      18.379 %  (at least 35)
   M3.j     Metal3      19.741 %  (at least 35)
   M4.j     Metal4      18.520 %  (at least 35)
   M5.j     Metal5       5.928 %  (at least 35)
   TM1.c    TopMetal1    8.442 %  (at least 25)
   TM2.c    TopMetal2    0.000 %  (at least 25)

The windows below 25% (rules M1Fil.h to M5Fil.h): Metal1 5 windows, lowest
16.8%; Metal2 15, lowest 4.8%; Metal3 15, lowest 5.3%; Metal4 15, lowest
1.3%; Metal5 20, lowest 2.8%. The lowest lie over the logic band in the north
and north-east of the die (Metal2 to Metal4, x 1,344 to 2,144 um, y 849 to
1,649 um); the windows over the SRAM comb in the south are the fullest. Gate poly
passes its rule (GFil.g). The block therefore needs fill on Activ and on
Metal1 to TopMetal1 before tape-out; release 1.2 leaves that to the chip's
fill step, and its parasitics were extracted without fill.

The release run (signoff-20)
----------------------------

``signoff run signoff/pde.toml --release -j 8 --out`` a folder of its own, on
signoff-19's build in the clone, with the lock compared, the faults planted
at a release and the record that signoff-19 renewed compared; 3,132 s from
start to end of its log. The notes are left out here, but for the one on the extra
DRC rules: a release of over 10,000 cells leaves them out whatever the
configuration asks, so signoff-19 is the run of the release that holds them.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    6 of 6 items passed, 18 s
   PASS  coverage     3 of 3 items passed, 51 s
   PASS  antenna      1 of 1 items passed, 69 s
   PASS  placement    3 of 3 items passed, 98 s
   PASS  bench        16 of 16 items passed, 107 s
   PASS  grid         7 of 7 items passed, 111 s
   PASS  crossings    7 of 7 items passed, 116 s
   PASS  equiv        6 of 6 items passed, 116 s
   PASS  parasitics   3 of 3 items passed, 163 s
   PASS  electrical   19 of 19 items passed, 166 s
   PASS  slack        36 of 36 items passed, 169 s
   PASS  corners      12 of 12 items passed, 169 s
   PASS  clocks       16 of 16 items passed, 339 s
   PASS  constrained  19 of 19 items passed, 339 s
   PASS  exceptions   3 of 3 items passed, 349 s
   PASS  sdc          23 of 23 items passed, 349 s
   PASS  macros       11 of 11 items passed, 530 s
   PASS  routing      6 of 6 items passed, 542 s
   PASS  power        4 of 4 items passed, 556 s
   PASS  gatesim      24 of 24 items passed, 642 s
   PASS  ir           2 of 2 items passed, 670 s
   PASS  lvs          11 of 11 items passed, 830 s
   PASS  drc          3 of 3 items passed, 843 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  rtl          6 of 6 items passed, 971 s
   PASS  mutants      2 of 2 items passed, 1036 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       19 of 19 items passed, 2090 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_window_cycles=31 bench_pixel_stall_cycles=0 synth_cells=24990 die_area_um2=3.5349e+06 core_area_um2=3.3399e+06 cell_area_um2=7.1466e+05 wire_length_um=2.8738e+06 power_mw=5.4186 period_ns=8.333 setup_slack_ns=0.85907 hold_slack_ns=0.077179 timed_endpoints=27320 exceptions=16 excepted_endpoints=104 max_delays_ns=8.333
   SIGNOFF PASS pde: 31 passed; not applicable: frozen, rebuilt, levels


The earlier release run (signoff-18)
------------------------------------

``signoff run signoff/pde.toml --release -j 6 --out`` a folder of its own, on
signoff-17's build in the clone, with the lock compared. The notes are left
out here, but for the one on the extra DRC rules: a release of over 10,000
cells leaves them out whatever the configuration asks, so signoff-16,
signoff-17 and signoff-19 are the runs that hold them.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    6 of 6 items passed, 17 s
   PASS  bench        16 of 16 items passed, 76 s
   PASS  antenna      1 of 1 items passed, 77 s
   PASS  placement    3 of 3 items passed, 81 s
   PASS  coverage     3 of 3 items passed, 86 s
   PASS  equiv        6 of 6 items passed, 87 s
   PASS  grid         7 of 7 items passed, 96 s
   PASS  crossings    7 of 7 items passed, 115 s
   PASS  parasitics   3 of 3 items passed, 135 s
   PASS  electrical   19 of 19 items passed, 138 s
   PASS  corners      12 of 12 items passed, 141 s
   PASS  slack        36 of 36 items passed, 141 s
   PASS  macros       11 of 11 items passed, 190 s
   PASS  constrained  19 of 19 items passed, 195 s
   PASS  clocks       16 of 16 items passed, 195 s
   PASS  sdc          23 of 23 items passed, 196 s
   PASS  exceptions   3 of 3 items passed, 196 s
   PASS  routing      6 of 6 items passed, 358 s
   PASS  power        4 of 4 items passed, 413 s
   PASS  lvs          11 of 11 items passed, 545 s
   PASS  ir           2 of 2 items passed, 607 s
   PASS  gatesim      24 of 24 items passed, 661 s
   PASS  drc          3 of 3 items passed, 701 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  rtl          6 of 6 items passed, 859 s
   PASS  mutants      2 of 2 items passed, 948 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       19 of 19 items passed, 1673 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_window_cycles=31 bench_pixel_stall_cycles=0 synth_cells=24990 die_area_um2=3.5349e+06 core_area_um2=3.3399e+06 cell_area_um2=7.1466e+05 wire_length_um=2.8738e+06 power_mw=5.4186 period_ns=8.333 setup_slack_ns=0.85907 hold_slack_ns=0.077179 timed_endpoints=27320 exceptions=16 excepted_endpoints=104 max_delays_ns=8.333
   SIGNOFF PASS pde: 31 passed; not applicable: frozen, rebuilt, levels

