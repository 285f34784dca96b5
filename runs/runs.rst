Runs
====

Each row is one run of the flow on the full-size design (``LANES = 6``, eight
SRAMs). Figures are at the slow corner (1.08 V, 125 C) with 5% derates and the
specification's uncertainty. Before the clock tree the clocks are ideal and the
parasitics are placement estimates, so hold, overflow and DRC are not measured
yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Cell area (mm2)
     - Utilization
   * - place-1 (plain repair)
     - c437051 (before)
     - placement
     - -3.24
     - -517
     - not run
     - not run
     - not run
     - not read
     - not read
     - not read
   * - place-2 (input registers pulled)
     - c437051 (before)
     - placement
     - -0.61
     - -7.1
     - not run
     - not run
     - not run
     - not read
     - not read
     - not read
   * - place-3
     - c437051
     - placement
     - +0.99
     - 0
     - not run
     - not run
     - not run
     - 36,399
     - 0.69
     - 54.9%
   * - place-4 (shared ties)
     - 0650cc4
     - placement
     - +0.99
     - 0
     - not run
     - not run
     - not run
     - 30,206
     - 0.642
     - 55.1%

   * - cts-7
     - dfa1708
     - clock tree
     - +1.02
     - 0
     - +0.03 (slow), +0.04 (fast)
     - not run
     - not run
     - not read
     - 1.90 with macros
     - 58.7%
   * - grt-3
     - dfa1708
     - global route
     - +0.27
     - 0
     - -0.11 (fast), TNS -2.57
     - 0
     - not run
     - 34,994
     - 1.914 with macros
     - 59%
   * - drt-1
     - b1976d2 (before)
     - detailed route
     - not read
     - not read
     - not read
     - not read
     - 0 markers
     - not read
     - 1.914 with macros
     - 59%
   * - drt-2
     - b1976d2 (before)
     - detailed route
     - +0.651
     - 0
     - -0.117 (slow), -0.148 (fast), TNS -1.80 (slow)
     - 0
     - 0 markers
     - not read
     - 1.914 with macros
     - 59%
   * - eco-1
     - b1976d2 (before)
     - timing ECO
     - +0.653
     - 0
     - -0.023 (slow), -0.031 (fast)
     - not read
     - 0 markers
     - not read
     - 1.916 with macros
     - 59%
   * - grt-4
     - b1976d2
     - global route
     - +0.27
     - 0
     - +0.05 (slow), -0.10 (fast), TNS -0.18
     - 0
     - not run
     - not read
     - 1.916 with macros
     - 59%
   * - drt-3
     - b1976d2
     - detailed route
     - +0.36
     - 0
     - -0.08 (slow), -0.05 (fast), TNS -0.29
     - 0
     - 0 markers
     - not read
     - 1.916 with macros
     - 59%
   * - eco-2
     - b1976d2
     - timing ECO
     - +0.577
     - 0
     - +0.035 (slow), +0.032 (fast)
     - not read
     - 0 markers
     - not read
     - 1.919 with macros
     - 59%
   * - signoff-1
     - b1976d2
     - sign-off
     - +0.577
     - 0
     - +0.035 (func), -0.302 (shift)
     - not run
     - 0 (kit deck)
     - not read
     - 0.775
     - not read
   * - place-5
     - 4114469
     - placement
     - +0.99
     - 0
     - not run
     - not run
     - not run
     - not read
     - 0.643
     - 52%
   * - cts-8
     - 4114469
     - clock tree
     - +0.98
     - 0
     - +0.05 (slow), +0.04 (fast)
     - not run
     - not run
     - not read
     - not read
     - not read
   * - grt-5
     - 4114469
     - global route
     - +0.40
     - 0
     - -0.37 (slow), -0.48 (fast) after diodes
     - 0
     - not run
     - not read
     - not read
     - not read
   * - drt-4
     - 4114469
     - detailed route
     - -0.57
     - not read
     - -0.25 (slow), -0.15 (fast)
     - 0
     - 0 markers
     - not read
     - not read
     - not read
   * - eco-3
     - 4114469
     - timing ECO
     - +0.938
     - 0
     - +0.061 (slow), -0.041 (fast)
     - not read
     - 0 markers
     - not read
     - not read
     - not read
   * - signoff-2
     - 4114469
     - sign-off
     - +0.938
     - 0
     - -0.041 (fast)
     - not run
     - 0 (kit deck)
     - 23,322 synthesized
     - not read
     - not read
   * - eco-4, eco-5
     - a8b6012
     - timing ECO, two rounds
     - +0.938
     - 0
     - +0.132 (slow), +0.051 (fast)
     - not read
     - 0 markers
     - not read
     - 0.730
     - 55.0%
   * - signoff-3
     - a8b6012
     - sign-off
     - +0.938
     - 0
     - +0.051 (fast)
     - not run
     - 0 (kit deck)
     - 23,322 synthesized
     - 0.730
     - 55.0%
   * - eco-6, eco-7, slew-1
     - bbe0cc0
     - timing ECO, two rounds, electrical ECO
     - +0.939
     - 0
     - +0.133 (slow), +0.051 (fast)
     - not read
     - 0 markers
     - not read
     - 0.730
     - 55.0%
   * - signoff-4
     - bbe0cc0
     - sign-off
     - +0.939
     - 0
     - +0.051 (fast)
     - not run
     - 0 (kit deck)
     - 23,322 synthesized
     - 0.730
     - 55.0%
   * - cts-9 (core clock stop)
     - 3cff730
     - clock tree
     - +0.35
     - 0
     - +0.07 (slow), +0.02 (fast)
     - not run
     - not run
     - not read
     - 1.87 with macros
     - 55%
   * - signoff-5 (clean checkout)
     - 3cff730
     - sign-off
     - +0.257
     - 0
     - +0.051 (fast)
     - not run
     - 0 (kit deck)
     - 35,699 placed
     - 0.731
     - 55.0%
   * - signoff-6 (same database, lock compared)
     - 1155796
     - sign-off
     - +0.257
     - 0
     - +0.051 (fast)
     - not run
     - 0 (kit deck)
     - 35,699 placed
     - 0.731
     - 55.0%
   * - place-6 (derived outline)
     - 3a602e3
     - placement
     - +0.99
     - 0
     - not run
     - not run
     - not run
     - 30,318
     - 0.645
     - 53.6%
   * - cts-10 (signoff-5 tree)
     - 3a602e3
     - clock tree
     - +0.72
     - 0
     - +0.04 (fast)
     - not run
     - not run
     - not read
     - 0.721
     - 55.8%
   * - cts-11 (gates cloned, 250 um)
     - 06d8fab (before)
     - clock tree
     - +0.01
     - 0
     - +0.03 (fast)
     - not run
     - not run
     - 35,785
     - not read
     - not read
   * - cts-12 (no dummy loads)
     - 06d8fab (before)
     - clock tree
     - +0.03
     - 0
     - +0.04 (fast)
     - not run
     - not run
     - not read
     - not read
     - not read
   * - cts-13 (buffers every 300 um)
     - 06d8fab (before)
     - clock tree
     - +0.07
     - 0
     - +0.04 (fast)
     - not run
     - not run
     - 35,026
     - 0.744
     - 56.5%
   * - cts-14 (regional drivers)
     - 06d8fab (before)
     - clock tree
     - +0.05
     - 0
     - +0.04 (fast)
     - not run
     - not run
     - 34,939
     - 0.744
     - 56.5%
   * - cts-15 (clone regions 400 um)
     - 06d8fab
     - clock tree
     - +0.27
     - 0
     - +0.03 (fast)
     - not run
     - not run
     - 34,054
     - 0.723
     - 55.9%
   * - cts-16 (clone regions 600 um)
     - 06d8fab (before)
     - clock tree
     - +0.42
     - 0
     - +0.04 (fast)
     - not run
     - not run
     - 33,617
     - 0.712
     - 55.6%
   * - grt-6 (clone regions 250 um)
     - 06d8fab (before)
     - global route
     - +0.19
     - 0
     - +0.04 (fast)
     - 0
     - not run
     - not read
     - not read
     - not read
   * - grt-7
     - 06d8fab
     - global route
     - -0.55
     - -3.59
     - -0.15 (fast), TNS -4.38
     - 0
     - not run
     - not read
     - not read
     - not read
   * - final-1
     - 06d8fab
     - final
     - -0.192
     - -0.200
     - +0.032 (fast)
     - not read
     - not read
     - not read
     - not read
     - not read
   * - cts-17 (RTL gates not cloned)
     - ec5b9e2 (before)
     - clock tree
     - +0.33
     - 0
     - +0.04 (fast)
     - not run
     - not run
     - 33,856
     - 0.715
     - 55.7%
   * - grt-8 (RTL gates not cloned)
     - ec5b9e2 (before)
     - global route
     - +0.12
     - 0
     - -0.01 (fast), TNS -0.007
     - 0
     - not run
     - not read
     - not read
     - not read
   * - cts-18 (clones' own enables)
     - ec5b9e2
     - clock tree
     - +0.16
     - 0
     - +0.03 (fast)
     - not run
     - not run
     - 34,125
     - 0.724
     - 55.9%
   * - grt-9
     - ec5b9e2
     - global route
     - +0.12
     - 0
     - +0.01 (fast)
     - 0
     - not run
     - not read
     - not read
     - not read
   * - final-2
     - ec5b9e2
     - final
     - +0.183
     - 0
     - +0.078 (fast)
     - 0
     - 0
     - 35,624 placed
     - not read
     - not read
   * - signoff-7 (mend stage, lock compared)
     - c0b3a19
     - sign-off
     - +0.183
     - 0
     - +0.078 (fast)
     - 0
     - 0 (kit deck)
     - 35,624 placed
     - 0.737
     - 56.3%
   * - signoff-8 (clean checkout, lock compared)
     - 09bd68b
     - sign-off
     - +0.183
     - 0
     - +0.078 (fast)
     - 0
     - 0 (kit deck)
     - 35,624 placed
     - 0.737
     - 56.3%
   * - signoff-9 (``--release`` on signoff-8's build)
     - 09bd68b
     - release
     - +0.183
     - 0
     - +0.078 (fast)
     - 0
     - 0 (kit deck)
     - 35,624 placed
     - 0.737
     - 56.3%
   * - cts-19 (release 1.0 tree, power read)
     - b67fdae (tree of 09bd68b)
     - clock tree
     - +0.16
     - 0
     - +0.03 (fast)
     - not run
     - not run
     - not read
     - 0.724
     - 55.9%
   * - cts-20 (tree builder's small buffers)
     - e11ba74 (before)
     - clock tree
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - not read
     - not read
   * - cts-21 (coarse gates kept whole)
     - e11ba74 (before)
     - clock tree
     - +0.84
     - 0
     - +0.05 (fast)
     - not run
     - not run
     - not read
     - 0.716
     - 55.7%
   * - cts-22 (registers by region)
     - e11ba74 (before)
     - clock tree
     - +0.87
     - 0
     - +0.05 (fast)
     - not run
     - not run
     - not read
     - 0.717
     - 55.7%
   * - cts-23 (bank clones by 600 um)
     - e11ba74 (before)
     - clock tree
     - +0.85
     - 0
     - +0.03 (fast)
     - not run
     - not run
     - not read
     - 0.710
     - 55.5%
   * - cts-24 (gates not split as registers)
     - e11ba74 (before)
     - clock tree
     - +0.79
     - 0
     - +0.04 (fast)
     - not run
     - not run
     - not read
     - 0.716
     - 55.7%
   * - cts-25 (drivers strengthened)
     - e11ba74 (before)
     - clock tree
     - +0.88
     - 0
     - +0.04 (fast)
     - not run
     - not run
     - not read
     - 0.714
     - 55.6%
   * - cts-26 (SRAM branch off the trunk)
     - e11ba74 (before)
     - clock tree
     - +0.87
     - 0
     - +0.04 (fast)
     - not run
     - not run
     - not read
     - 0.712
     - 55.6%
   * - cts-27 (leaves downsized)
     - e11ba74
     - clock tree
     - +0.78
     - 0
     - +0.04 (fast)
     - not run
     - not run
     - not read
     - 0.692
     - 55.0%
   * - grt-11 (cts-22)
     - e11ba74 (before)
     - global route
     - +0.16
     - 0
     - +0.01 (fast)
     - 0
     - not run
     - not read
     - 0.724
     - 55.9%
   * - grt-12 (cts-26)
     - e11ba74 (before)
     - global route
     - +0.18
     - 0
     - +0.02 (fast)
     - 0
     - not run
     - not read
     - 0.718
     - 55.7%
   * - grt-15 (clock wires as Metal3)
     - cd72cf2 (before)
     - global route
     - +0.11
     - 0
     - -0.04 (fast)
     - 0
     - not run
     - not read
     - 0.697
     - 55.1%
   * - grt-16 (clock wires as Metal4)
     - cd72cf2 (before)
     - global route
     - +0.06
     - 0
     - +0.00 (fast)
     - 0
     - not run
     - not read
     - 0.696
     - 55.1%
   * - grt-13 (signoff-10's stage)
     - e11ba74
     - global route
     - +0.05
     - 0
     - +0.05 (fast)
     - 0
     - not run
     - 34,330
     - 0.697
     - 55.1%
   * - grt-14 (leaves padded on the routes)
     - e11ba74 (after)
     - global route
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - not read
     - not read
   * - signoff-10 (clean checkout, lock compared)
     - e11ba74
     - sign-off
     - +0.327
     - 0
     - +0.076 (fast)
     - 0
     - 0 (kit deck); antenna check failed on one net
     - 34,659 placed
     - 0.701
     - 55.2%
   * - signoff-11 (clean checkout, lock compared)
     - cd72cf2
     - sign-off
     - +0.326
     - 0
     - +0.075 (fast)
     - 0
     - 0 (kit deck)
     - 34,660 placed
     - 0.701
     - 55.2%
   * - signoff-12 (``--release`` on signoff-11's build)
     - cd72cf2
     - release
     - +0.326
     - 0
     - +0.075 (fast)
     - 0
     - 0 (kit deck)
     - 34,660 placed
     - 0.701
     - 55.2%
   * - eco-8 (ECO stages with the skew step, on a copy of signoff-11's routed database)
     - 714a444
     - final
     - +0.312
     - 0
     - +0.078 (fast)
     - 0
     - see signoff-13
     - 34,654 placed
     - 0.701
     - 55.2%
   * - signoff-13 (make signoff on eco-8's build, lock compared)
     - 714a444
     - sign-off
     - +0.312
     - 0
     - +0.078 (fast)
     - 0
     - 0 (kit deck)
     - 34,654 placed
     - 0.701
     - 55.2%
   * - signoff-14 (clean checkout, lock compared)
     - 823437e
     - sign-off
     - +0.312
     - 0
     - +0.078 (fast)
     - 0
     - 0 (kit deck)
     - 34,654 placed
     - 0.701
     - 55.2%
   * - signoff-15 (``--release`` on signoff-14's build)
     - 823437e
     - release
     - +0.312
     - 0
     - +0.078 (fast)
     - 0
     - 0 (kit deck)
     - 34,654 placed
     - 0.701
     - 55.2%
   * - place-7 (spare cells and the 1.20 ns limit; the repeater list stripped 6,200 buffers)
     - 6c7858a (before)
     - placement
     - not read
     - not read
     - not run
     - not run
     - not run
     - 27,887 total
     - not read
     - 53%
   * - place-8 (repeaters bypassed one by one; signoff-16's placement)
     - 6c7858a
     - placement
     - not read
     - not read
     - not run
     - not run
     - not run
     - 31,188 placed
     - not read
     - 54%
   * - grt-rc-layers (place-8, clock wire RC of the routed layers)
     - 6c7858a (before)
     - global route
     - +0.453
     - 0
     - +0.003 (fast)
     - not read
     - not run
     - not read
     - not read
     - 56%
   * - grt-rc-platform (place-8, the platform's clock wire RC)
     - 6c7858a
     - global route
     - +0.423
     - 0
     - -0.075 (fast)
     - not read
     - not run
     - 35,147 placed
     - not read
     - 55%
   * - drc-extra-11 (``--only drc`` with the extra rules, on signoff-14's build)
     - 823437e
     - DRC
     - see signoff-14
     - see signoff-14
     - see signoff-14
     - see signoff-14
     - 0 (kit deck and extra rules, 1,653 s)
     - 34,654 placed
     - 0.701
     - 55.2%
   * - ecotest-1 (metal-only ECO, reconnecting two pins, on a copy of signoff-14's final database)
     - 6c7858a
     - final
     - +0.311
     - 0
     - +0.113 (slow)
     - 0
     - frozen: 0 changes
     - 34,654 placed
     - 0.701
     - 55.2%
   * - signoff-16 (clean checkout, lock compared, extra DRC rules on; failed)
     - bb0b1fc
     - sign-off
     - +0.856
     - 0
     - +0.077 (fast)
     - 0
     - 1 (``M2.b``, kit deck)
     - 35,604 placed
     - 0.715
     - 55.6%
   * - eco-trial-1 (the trial change on a copy of signoff-16's final database)
     - ca8c47e
     - metal-only ECO
     - +0.859
     - 0
     - +0.077 (fast)
     - 0
     - 1 (signoff-16's ``M2.b``)
     - 35,604 placed
     - 0.715
     - 55.6%
   * - signoff-17 (``make signoff`` continued in signoff-16's clone, mend and later stages rebuilt)
     - f417957
     - sign-off
     - +0.859
     - 0
     - +0.077 (fast)
     - 0
     - 0 (kit deck and extra rules)
     - 35,604 placed
     - 0.715
     - 55.6%
   * - signoff-18 (``--release`` on signoff-17's build)
     - f417957
     - release
     - +0.859
     - 0
     - +0.077 (fast)
     - 0
     - 0 (kit deck; a release leaves the extra rules out)
     - 35,604 placed
     - 0.715
     - 55.6%
   * - signoff-19 (clean checkout, lock compared, extra DRC rules on)
     - 77dcbcf
     - sign-off
     - +0.859
     - 0
     - +0.077 (fast)
     - 0
     - 0 (kit deck and extra rules)
     - 35,604 placed
     - 0.715
     - 55.6%
   * - signoff-20 (``--release`` on signoff-19's build)
     - 77dcbcf
     - release
     - +0.859
     - 0
     - +0.077 (fast)
     - 0
     - 0 (kit deck; a release leaves the extra rules out)
     - 35,604 placed
     - 0.715
     - 55.6%
   * - eco-trial-3 (the trial change on a copy of signoff-19's final database)
     - c44e574
     - metal-only ECO
     - +0.859
     - 0
     - +0.078 (fast)
     - 0
     - 0 (kit deck)
     - 35,604 placed
     - 0.715
     - 55.6%
   * - layout-21 (release 1.3 RTL, 8 threads, outline sized from the netlist)
     - cc8cbad
     - final
     - +0.969
     - 0
     - +0.064 (fast)
     - 0
     - not run
     - not counted
     - not measured
     - not measured
   * - layout-22 (layout-21 from the slew stage on, search at 1.08 ns)
     - 546c111
     - final
     - +0.957
     - 0
     - +0.064 (fast)
     - 0
     - 0 (kit deck and extra rules, check-22)
     - 35,827 placed
     - 0.724
     - not measured
   * - signoff-25 (clean checkout, 14 threads, held outline)
     - 876b438
     - final
     - -0.188
     - -1.426
     - +0.075 (fast)
     - 0
     - 0 (early-25, kit deck and extra rules)
     - 35,932 placed
     - not measured
     - 56.0%
   * - signoff-26 (signoff-25 continued from the third ECO round on)
     - f869078
     - sign-off
     - +0.198
     - 0
     - +0.080 (fast)
     - 0
     - 0 (kit deck and extra rules)
     - 35,945 placed
     - 0.725
     - 56.0%
   * - signoff-27 (clean checkout, 14 threads)
     - 44a4d00
     - sign-off
     - +0.198
     - 0
     - +0.080 (fast)
     - 0
     - 0 (kit deck and extra rules)
     - 35,945 placed
     - 0.725
     - 56.0%
   * - signoff-31 (clean checkout, 14 threads)
     - 4a1940e
     - sign-off
     - +0.352
     - 0
     - +0.080 (fast)
     - 0
     - 0 (kit deck and extra rules)
     - 36,120 placed
     - 0.733
     - 56.2%

Rows cts-7 and grt-3 have propagated clocks, after repair at both corners,
with placement and global-route parasitics. The global-route stage was still
being changed when they ran (layer adjustments and clock-leaf splitting), so
``make grt`` at the commit named can differ from grt-3 in detail.

The rows from drt-1 on belong to the first routed pass. The detailed-route
and ECO rows are in the functional mode with extracted parasitics, and the drt
rows are before the ECO. Their timing loads one corner a session, except for
drt-3, whose figures come from the ECO's session with both corners loaded.
drt-1 ran before the clock nets got their ``_net`` names and has no timing
recorded. drt-2 and eco-1 ran before the SRAM clock branch was moved off the
strips and before the ECO's slew buffers. The ECO at commit b1976d2 is newer
than the one that ran eco-2, so ``make eco`` there can differ from eco-2 in
detail. signoff-1 is the sign-off run on the database of eco-2, and its hold
column gives the worst slack of each mode at the slow corner.

The rows from place-5 on belong to the second pass (``runs/second_pass.rst``).
eco-4 and eco-5 are the two ECO rounds at commit a8b6012. At commit bbe0cc0 the
same two rounds ran again (eco-6 and eco-7), since the ECO stages had hashed the
first round's SPEFs, whose date line changed when they were extracted again.
Their figures equal those of eco-4 and eco-5 within 1 ps. cts-9 is the clock-tree stage with the core clock stop (commit 3cff730), with
placement parasitics. signoff-5 is ``make signoff`` from a clean clone of commit
3cff730: every stage from synthesis to GDS, the hand-off views, the own checks
and the whole sign-off run with ``--record`` (SIGNOFF PASS, 28 passed; the lock
comparison did not apply outside the working checkout). It took 100 minutes on
8 threads. The layout picture ``runs/pde_final.png`` is written by
``make final`` (``build/pde/reports/6_final.png``) and copied here from that run.

The rows from place-6 on belong to the third pass (``runs/third_pass.rst``),
in the outline derived from the measured growth. The clock tree rows cts-11 to
cts-16 and cts-17 to cts-18 ran on the same placed database (place-6) with
placement parasitics, and the global route rows with global-route
parasitics. final-1 and final-2 are read by ``make timing`` on the final
database with extracted parasitics, one corner a session. signoff-7 is the
whole sign-off run with ``--record`` on final-2's database after the mend
stage (commit c0b3a19), in the working checkout with the lock compared:
``SIGNOFF PASS pde: 30 passed``. Its timing equals final-2's.

signoff-8 is ``make signoff`` from a clean clone of commit 09bd68b (the flow
of c0b3a19, with records and a read-back fix), with the lock compared: ``SIGNOFF PASS pde: 30
passed``, in about 145 minutes on 8 threads. Its databases are byte for byte
those of signoff-7, its GDS and SPEFs differ only in their date records, and
``runs/signoff.csv`` came out unchanged. signoff-9 is ``signoff run
--release`` on the same build. Both are recorded in ``runs/release_1_0.rst``.
The layout picture ``runs/pde_final.png`` is now signoff-8's.

The fourth pass starts from release 1.0's placement. cts-19 to cts-27 are
clock tree stages on that placed database, and grt-11 to grt-16 global route
stages after some of them (see the fourth pass record). signoff-10 is ``make
signoff`` from a clean clone of commit e11ba74, whose antenna check failed on
one net. signoff-11 is ``make signoff`` from a clean clone of commit cd72cf2,
which routes such a net again in the mend stage; signoff-12 is ``signoff run
--release`` on its build, and both passed, with a ``clk_core`` skew of
0.453 ns at the slow corner. eco-8 ran the ECO stages of commit 714a444, which
delay a clock's early branches on the extracted routes, and the stages after
them on a copy of signoff-11's routed database; signoff-13 is ``make
signoff`` continued on that build in its clone. signoff-14 is ``make
signoff`` from a clean clone of commit 823437e, which names the skew cells as
balancing cells, and signoff-15 is ``signoff run --release`` on its build; both are recorded in ``runs/release_1_1.rst``. The layout picture ``runs/pde_final.png`` is now
signoff-14's.

Release 1.2 adds spare cells at placement. place-7 ran with them and the
1.20 ns transition limit in the working build; its placement stage passed
the capture flops' repeater list to ``remove_buffers`` as one argument, which
removed 6,200 other buffers, and place-8 bypasses the repeaters one by one.
grt-rc-layers and grt-rc-platform ran the clock tree and global route stages
on place-8's database with the clock wire RC of release 1.1's routed clock
layers and with the platform's; the platform's value stays (release notes,
Release 1.2). drc-extra-11 ran the kit's extra DRC rules on release 1.1's
build with a report folder of its own. ecotest-1 ran the metal-only ECO
stage with a change that breaks and makes two connections of existing
cells, and ``signoff run signoff/metal_eco.toml --only frozen`` on it
(cells_added, cells_moved 0, nets_rerouted 657). signoff-16 is ``make
signoff`` from a clean clone of commit bb0b1fc; it failed on one Metal2 notch
of the kit's deck and on a fault script that tied a pin to a spare cell's tie
net. eco-trial-1 is ``make eco-trial`` on a copy of signoff-16's final
database (``runs/eco_trial.rst``). signoff-17 is ``make signoff`` at commit
f417957, which routes the notched net again in the mend stage, continued in
signoff-16's clone, and signoff-18 ``signoff run --release`` on its build with
a report folder of its own. signoff-19 is ``make signoff`` from a clean
clone of the release commit 77dcbcf with an empty build folder; its final
database is signoff-17's byte for byte. signoff-20 is ``signoff run
--release`` on its build with a report folder of its own, and readback-19
``make readback`` on its hand-off set. density-19 ran the kit's density deck
(``run_drc.py --density_only``) on signoff-19's GDS: the block, which holds
no fill, misses the minimum density of Activ and Metal1 to TopMetal1.
eco-trial-3 is ``make eco-trial`` at commit c44e574 on a copy of
signoff-19's final database: every group that it runs passed, the kit's DRC
deck included (``runs/eco_trial.rst``); eco-trial-2, the same at 77dcbcf,
stopped on a fault of the stage that c44e574 fixes. clock-above-19 is ``make clock-above-gates`` on signoff-14's and signoff-19's
final databases: the clock power part from the tap to the gates grew with
the pixel clock's tree (35 cells against 12). The sign-off runs of release 1.2 are
recorded in ``runs/release_1_2.rst``. The layout picture
``runs/pde_final.png`` is signoff-17's and signoff-19's (the same file), and
``runs/spare_cells.png`` is ``make spare-picture`` on the same database.

Release 1.3 is laid out anew from the mended RTL. layout-21 and layout-22 ran
in a clone of their own at 8 threads; check-22 is the sign-off run on
layout-22's build, and cross-22 its crossing check again with the new
crossing entry. fn-1 and fn-2 are the function checks at 8c3c7a7 and
876b438. signoff-21 to signoff-24 were clean-checkout ``make signoff`` runs
stopped when a later commit changed their inputs. signoff-25 is ``make
signoff`` from a clean clone of commit 876b438 with an empty build folder at
14 threads, stopped in its own checks after its timing report showed a setup
failure, and early-25 the sign-off run on its build. signoff-26 is ``make
signoff`` at commit f869078 in signoff-25's clone and build folder, which
reran the stages from the new third ECO round on. signoff-27 is ``make
signoff`` from a clean clone of commit 44a4d00 with an empty build folder at
14 threads, signoff-28 the ``--release`` run on its build, readback-28 and
density-28 the read-back and the kit's density deck on its hand-off set, and
ci-27 ``.ci/run`` at 44a4d00. signoff-29 is ``make signoff`` at 0358bd7 on
signoff-27's build and ci-28 ``.ci/run`` at 0358bd7. short-1, fifo-1 and stopmut-27 are testbench runs outside
the bench. They are recorded in ``runs/release_1_3.rst``. The layout picture
``runs/pde_final.png`` is signoff-26's and signoff-27's (the same file), and
``runs/spare_cells.png`` is ``make spare-picture`` on either database (the
same file).

Release 1.4 is laid out anew from the RTL that mends the wait after a frame
that ends inside its first line. signoff-30 was ``make signoff`` from a clean
clone of commit 24250dd, stopped in its clock tree stage once a second cause
of the wait had been found. signoff-31 is ``make signoff`` from a clean clone
of commit 4a1940e with an empty build folder at 14 threads, beside the lock,
and signoff-32 ``make signoff`` at commit 92dc33c on the same build, which
rebuilt no stage. short-2, deep-1 and geometry-1 are testbench runs on cases
and RTL versions outside the bench, bench-30, bench-31, fn-3 and fn-4 the
function checks at 24250dd and 4a1940e, and stopmut-4 the clock stop check on
fn-4's mutants. signoff-33 is ``signoff run --release`` on signoff-31's build, readback-33 ``make readback`` on its hand-off set, and ci-29 ``.ci/run`` at 92dc33c. They are recorded in ``runs/release_1_4.rst``.
The layout picture ``runs/pde_final.png`` is signoff-31's.

The records below cover the runs that decided something.

.. toctree::
   :maxdepth: 1

   sizing
   placement
   mutants_netlist
   power
   clock_tree
   routing
   signoff_pass1
   second_pass
   clean_signoff
   third_pass
   handoff
   release_1_0
   fourth_pass
   release_1_1
   release_1_2
   release_1_3
   release_1_4
   eco_trial
