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
