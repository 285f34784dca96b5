Sizing and tie cells
====================

The first synthesis of the full design (commit c437051, ``flow/synth.tcl``)
gave 23,406 cells and 0.462 mm2 after the 1,656 buffers that ABC inserts were
removed, with 6,090 flops, 98.6% of them behind 198 clock gates.

.. code-block:: text

   Chip area for module '\pde': 1605592.831600
     of which used for sequential elements: 298341.792000 (18.58%)

(The chip area includes the eight SRAMs, 1.144 mm2.)

The first placed database held 36,399 standard cells, far above the planned
30,000. Of these, 7,033 were tie cells: ``repair_tie_fanout`` gives every tied
pin its own cell, and the kit has no scan flop without a reset, so every
reset-less flop ties its RESET_B high, and every SRAM test input is tied too.

.. code-block:: text

   [INFO RSZ-0042] Inserted 1135 tie sg13g2_tielo instances.
   [INFO RSZ-0042] Inserted 5898 tie sg13g2_tiehi instances.

Its ``-max_fanout`` option changed nothing on a net that synthesis ties once.
Placement now groups the tied pins itself, in 40 um bands and up to the kit's
fanout limit of 8, with one tie cell at the first pin of each group.

.. list-table::
   :header-rows: 1

   * - Run
     - Tie cells
     - Buffers
     - Placed cells
     - WNS (ns)
   * - place-3
     - 7,033
     - 5,954
     - 36,399
     - +0.99
   * - place-4
     - 880
     - 5,914
     - 30,206
     - +0.99

``LANES`` stays at 6. The lane array and the output buffer change by about 1,000
cells a lane pair (``lane_array`` and ``det_output`` synthesize to 5,840 and
2,941 cells at four lanes, 6,719 and 4,087 at six, 7,947 and 4,870 at eight),
so six lanes lie nearest 30,000 placed cells. On the workload the lanes need 31
core cycles a window position, well inside the budget of 77.
