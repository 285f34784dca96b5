Sign-off from a clean checkout
==============================

``make signoff`` ran in a fresh clone of commit 3cff730 with an empty build
folder and 8 threads. It built every stage from synthesis to GDS, wrote the
hand-off views and the timing and clock reports, ran the own checks on the
final database and then the whole sign-off run with ``--record``. The run took
100 minutes. This is signoff-5 in the table of runs.

.. code-block:: text

   synth took 77 s          grt took 494 s           slew took 358 s
   place took 69 s          drt took 1638 s          own-power took 401 s
   cts took 151 s           eco took 707 s
                            eco2 took 670 s

The sign-off tool's lines, in the order printed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 65 s
   PASS  electrical   19 of 19 items passed, 64 s
   PASS  power        4 of 4 items passed, 273 s
   PASS  gatesim      24 of 24 items passed, 286 s
   PASS  ir           2 of 2 items passed, 325 s
   PASS  lvs          11 of 11 items passed, 461 s
   PASS  rtl          6 of 6 items passed, 584 s
   PASS  mutants      2 of 2 items passed, 636 s
   PASS  drc          3 of 3 items passed, 1210 s
   figures: bench_window_cycles=31 bench_pixel_stall_cycles=0 synth_cells=24990 die_area_um2=3.6065e+06 core_area_um2=3.4063e+06 cell_area_um2=7.3115e+05 wire_length_um=2.8399e+06 power_mw=5.9623 period_ns=8.333 setup_slack_ns=0.25671 hold_slack_ns=0.050795 timed_endpoints=26901 exceptions=16 excepted_endpoints=106 max_delays_ns=8.333
   SIGNOFF PASS pde: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The other 18 checks passed as well (design, size, structure, bench, placement,
antenna, coverage, crossings, equiv, grid, parasitics, corners, constrained,
clocks, sdc, exceptions, macros, routing, goals). The clone stood apart from the source of the locked limits, so the lock
check reported not applicable there. The final database was then copied into
the working checkout's build folder, and the whole run repeated there
(signoff-6, commit 1155796) gave the same figures with the lock compared:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS pde: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks of the clean run all passed:

.. code-block:: text

   XCHECK PASS pix_tready 1, det_tvalid 0, det_tlast 0, scan_out 00000000
   PASS utilization: 55.0% of a 3.406 mm2 core, -1.0 points from the 56% target (limit 2.0)
   PASS outline: die 2165.3 x 1665.6 um, 1.300:1, +0.00% from 1.30:1 landscape (limit 1%)
   PASS gated flops: 6050 of 6091 flops (99.3%) behind a clock gate, target at least 90%
   PASS chip layers: 0 shapes on TopVia2 or TopMetal2 in 6_final.gds
   SCAN PASS
   PASS idle power: 0.472 mW, 8.0% of full load (5.890 mW), limit 15%
   PASS quarter power: 2.209 mW, 37.5% of full load (5.890 mW), limit 40%
   own checks PASS

The core clock stop check was added after commit 3cff730, so the clone's own
checks did not hold it. It ran afterwards on the clone's final database:

.. code-block:: text

   CLOCK STOP PASS 2 of 93357 core clock edges passed the stop (0.0%, limit 2.0%)

``make clocks`` on the final database gives a ``clk_core`` insertion delay of
4.52 to 5.29 ns (mean 4.83 ns) and a skew of 0.763 ns at the slow corner, and
the SRAM clock pins 0.99 to 1.28 ns ahead of the registers' mean. The
second pass had a skew of 1.200 ns there.
