Third pass: the derived outline and a rebuilt clock tree
========================================================

The third pass keeps the frozen RTL with the core clock stop (commit 3cff730)
and builds it again in the outline that the specification's utilization gives,
with a clock tree rebuilt to a budget. Figures are at the slow corner with 5%
derates unless a row says otherwise.

Outline
-------

The core is now sized with the cell growth measured on the signoff-5 database
(31.1%) instead of the 38% allowance (see the specification, Floorplan). The
floorplan stage printed:

.. code-block:: text

   Logic: 23362 cells, 462605 um2, 6091 flops, macros 1143897 um2
   Scan twins add 88412 um2, tie cells 6539 um2
   Cells after scan and repair: 730956 um2, core 3347952 um2
   Core 2093.76 x 1595.16 um (3.340 mm2), die 2143.68 x 1648.98 um
   Expected utilization 56.1%
   Channels ch1 200.4, ch2 200.4, ch3 200.4, ch4 123.3 um

The die is 3,534,896 um2, under the outline goal of 3,540,000 um2. Placement in
the smaller core closed as before (worst slack +0.99 ns, TNS 0).

Clock tree
----------

The signoff-5 tree put ``clk_core`` at 4.52 to 5.29 ns. Reading the arrivals
branch by branch on its database showed where the depth came from:

.. list-table:: Deepest ``clk_core`` branch of signoff-5 (ns, slow corner, placement parasitics)
   :header-rows: 1

   * - Part
     - Arrival at its end
   * - Port net, split by a buffer in front of the stop gate
     - 0.235
   * - Core clock stop
     - 0.448
   * - Trunk, four ``sg13g2_buf_16`` up ch2 to the band's centre
     - 1.288
   * - Tree from the tap to a unit gate, six levels with chains of
       ``sg13g2_buf_8`` every 150 um
     - 2.409
   * - Unit gate (``u_channel``), balancing cells and its own tree of four
       levels across 900 um
     - 3.905
   * - Bank gate and its own tree of five levels across 1,400 um
     - 4.940

A bank gate served up to 184 registers wherever placement put them, up to
1,800 um apart (20 gates over 800 um), so each gate needed a deep tree of its
own, and every shallower branch was then delayed to match the deepest. The
spread before balancing was 1.13 to 4.80 ns.

The clock stage now clones every clock gate once for each region of its loads
no wider than ``CLOCK_CLONE_SPAN`` (width plus height), from the deepest gate
up, and places each clone in the middle of its region. The long distances are
then covered by the one tree above the gates, and the trees below the gates
stay local. The port net no longer gets a buffer in front of the stop gate,
the tree builder places no dummy loads (``-dont_use_dummy_load``), a branch
that starts at a tree buffer is delayed without a buffer of its own, the
balancing tolerance is 0.08 ns, and the tree builder places buffers every
300 um instead of 150.

Each step was judged at the clock tree stage on the same placed database of
the new outline (placement parasitics, after balancing and repair):

.. list-table::
   :header-rows: 1

   * - Tree
     - Registers (ns)
     - Mean (ns)
     - Balancing cells
     - Hold cells
     - Setup WNS (ns)
     - Cells
   * - signoff-5 tree in the new outline
     - 4.528 to 5.227
     - 4.705
     - 575 delay cells and the dummy loads (not counted)
     - not read
     - +0.72
     - not read
   * - Gates cloned, regions of 250 um
     - 3.918 to 4.197
     - 3.999
     - 1,442 (874 delay, 568 dummy loads)
     - 170
     - +0.01
     - 35,785
   * - and no dummy loads, no buffer ahead of delay cells, tolerance 0.08
     - 3.885 to 4.154
     - 4.003
     - 707
     - not read
     - +0.03
     - not read
   * - and buffers every 300 um
     - 3.397 to 3.630
     - 3.487
     - 718
     - 171
     - +0.07
     - 35,026
   * - and regions of 400 um (kept)
     - 3.412 to 3.673
     - 3.532
     - 604
     - 163
     - +0.27
     - 34,054
   * - and regions of 600 um
     - 3.652 to 4.059
     - 3.854
     - 459
     - 168
     - +0.42
     - 33,617
   * - Regions of 250 um fed through 30 regional drivers
     - 3.685 to 3.981
     - 3.821
     - 517
     - 278
     - +0.05
     - 34,939

At 150 um the tree over the gates strung up to eleven ``sg13g2_buf_8`` from
the tap, wandering down a channel and back (1.5 ns from the tap to a gate). At
300 um it has five levels (1.0 ns). Wider regions mean fewer clones, which
drive the enables' fanout down and give setup back, but deeper trees below
each gate: 600 um spread the registers over 0.41 ns, so 400 um was kept.
Regional drivers in front of the gates saved balancing cells and added a level
(0.3 ns of insertion) and hold cells.
