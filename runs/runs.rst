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

Rows cts-7 and grt-3 have propagated clocks, after repair at both corners,
with placement and global-route parasitics. The global-route stage was still
being changed when they ran (layer adjustments and clock-leaf splitting), so
``make grt`` at the commit named can differ from grt-3 in detail.

The records below cover the runs that decided something.

.. toctree::
   :maxdepth: 1

   sizing
   placement
   mutants_netlist
   power
   clock_tree
