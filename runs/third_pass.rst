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

Enables of the cloned gates
---------------------------

The first routed build with clone regions of 400 um (commit 06d8fab) ended at
-0.192 ns (final-1):

.. code-block:: text

   Startpoint: u_channel.active_reg
   Endpoint: u_channel.flush_i[7]_reg
     2    0.114    0.723    0.592    5.238 ^ fanout14257/X (sg13g2_buf_1)
     9    0.211    1.335    1.177    6.423 ^ fanout14462/X (sg13g2_buf_1)
     6    0.138    0.874    0.728    7.539 ^ fanout14237/X (sg13g2_buf_1)
     8    0.164    1.036    1.045    8.588 ^ fanout13916/X (sg13g2_buf_1)
                                    -0.192   slack (VIOLATED)

``u_channel``'s active flag enables its unit gate, which had 16 clones across
the band, and the fanout tree that repair built to them from
``sg13g2_buf_1`` also carried the flag's logic loads (4.3 ns). The SRAM
wrappers' enables reached the core clock stop's flag the same way. A variant
that left the RTL's own gates uncloned (cts-17, grt-8) put the registers at
3.65 to 4.00 ns, 0.27 ns later than with clones. Instead, each gate with clones
now drives its clones' enables through a ``sg13g2_buf_4`` of its own, so the
logic keeps the original net (cts-18, grt-9: +0.12 ns setup and +0.01 ns hold
at global route, against -0.55 and -0.15 ns).

The ECO had closed final-1's path at +0.04 ns in its own view, because the
nets that it adds have no wires until they are routed again. Its margins are
now 0.10 ns for setup and 0.08 ns for hold, which also keeps hold at the fast
corner from falling below the +0.051 ns of signoff-5 (final-1: +0.032 ns).

Results
-------

The routed build of commit ec5b9e2 (final-2) closed in both modes. The
same commit built from a clean checkout gave the same database, which is the
release database (see the release record).

.. list-table:: ``clk_core`` arrivals at the registers, ``make clocks`` (ns, extracted parasitics)
   :header-rows: 1

   * - Corner
     - signoff-5 (min, mean, max)
     - Skew
     - final-2 (min, mean, max)
     - Skew
   * - slow
     - 4.524, 4.829, 5.287
     - 0.763
     - 3.471, 3.695, 3.991
     - 0.520
   * - typical
     - 2.831, 3.001, 3.273
     - 0.443
     - 2.175, 2.303, 2.526
     - 0.351
   * - fast
     - 1.916, 1.990, 2.174
     - 0.259
     - 1.455, 1.525, 1.697
     - 0.242

The SRAM clock pins lead the registers' mean by 0.92 to 1.13 ns at the slow
corner. The port registers lie within 0.036 ns of the mean.

The tree missed its budget of 3.60 ns and 0.40 ns at the slow corner by
0.39 ns and 0.12 ns. At the clock tree stage, with placement parasitics, the
registers spanned 3.41 to 3.67 ns. The routed tree is 0.3 ns slower and
spreads 0.26 ns wider, mostly in the tree above the gates, whose long runs to
the channels' feet were estimated as straight wires and routed around the
comb. The skew that remains comes from the balancing tolerance (0.08 ns at
three gate levels) and from these detours; balancing on the routed tree was
not tried.

.. list-table:: Standard cells after each stage, ``make cell-counts``
   :header-rows: 1

   * - Stage
     - Placed
     - Repair
     - Tree
     - Gate clones
     - Balancing
     - Hold
     - Antenna
   * - placement
     - 30,318
     - 6,229
     - 0
     - 0
     - 0
     - 0
     - 0
   * - clock tree
     - 34,125
     - 6,377
     - 2,417
     - 316
     - 604
     - 163
     - 0
   * - global route
     - 35,072
     - 6,386
     - 2,417
     - 316
     - 604
     - 266
     - 835
   * - detailed route
     - 35,129
     - 6,386
     - 2,417
     - 316
     - 604
     - 266
     - 892
   * - first ECO
     - 35,597
     - 6,493
     - 2,417
     - 316
     - 604
     - 584
     - 917
   * - final
     - 35,624
     - 6,501
     - 2,417
     - 316
     - 604
     - 593
     - 923

The placed design holds 23,209 synthesized cells, 880 ties and 6,229 repair
buffers (30,318). The fanout limit of 8 forces a buffer tree on every wide
net, and those buffers are most of the repair column. The 5,306 cells added
after placement are the tree (2,417 buffers, 316 gate clones, 89 enable
buffers counted with the logic), 604 balancing cells, 593 hold buffers, 923
antenna diodes, 294 repair and ECO buffers and 70 tie cells beside the
SRAMs. signoff-5 had 1,009 balancing
cells (524 delay cells and 485 dummy loads of the tree builder) and 736 hold
buffers.

.. list-table:: Timing of final-2, ``make timing`` (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - func
     - slow
     - +0.183
     - 0
     - +0.201
   * - func
     - fast
     - +3.156
     - 0
     - +0.078
   * - shift
     - slow
     - +6.099
     - 0
     - +0.201
   * - shift
     - fast
     - +7.514
     - 0
     - +0.078

Hold at the fast corner is +0.078 ns (signoff-5: +0.051 ns). Setup is
+0.183 ns (signoff-5: +0.257 ns on ``det_tready``).

.. list-table:: Standard-cell power, ``make own-checks`` (mW, typical corner)
   :header-rows: 1

   * - Run
     - signoff-5
     - Of which clock
     - final-2
     - Of which clock
   * - Full load
     - 5.890
     - 3.446
     - 7.774
     - 5.291
   * - Quarter frame rate
     - 2.209 (37.5%)
     - 1.310
     - 2.698 (34.7%)
     - 1.789
   * - Idle
     - 0.472 (8.0%)
     - 0.356
     - 0.392 (5.0%)
     - 0.276

Both shares moved away from their limits (idle 5.0% against 15%, quarter rate
34.7% against 40%), but the full-load power rose by 1.88 mW, all of it in the
clock. The tree above the gates switches every cycle while the core runs, and
it now reaches 405 gates and their root buffers instead of 207 gates. The
specification sets no limit on full-load power; the region size of the clones
trades this power against the depth of the gated trees.

The routed build also left one tie net split (``tie_u_psum_90_net`` to
``u_psum``'s BIST pins): its extracted resistors kept ``A_BIST_ADDR[0]`` and
``[1]`` apart from the tie cell, although the detailed router reported no
marker, and the sign-off parasitics check failed on it. A mend stage (commit
c0b3a19) now reads the extracted parasitics after the electrical ECO, clears
every split net and routes it again (690 s); the final database then has no
split net and the same timing.

Sign-off
--------

``make signoff`` in the working checkout at commit c0b3a19 took the final
database after the mend stage, wrote the views and reports, ran the own checks
and the whole sign-off run with ``--record`` (signoff-7):

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed, 1874 s
   PASS  goals        2 of 2 items passed
   figures: bench_window_cycles=31 bench_pixel_stall_cycles=0 synth_cells=24990 die_area_um2=3.5349e+06 core_area_um2=3.3399e+06 cell_area_um2=7.3746e+05 wire_length_um=2.8592e+06 power_mw=7.755 period_ns=8.333 setup_slack_ns=0.18331 hold_slack_ns=0.077656 timed_endpoints=27536 exceptions=16 excepted_endpoints=112 max_delays_ns=8.333
   SIGNOFF PASS pde: 30 passed; not applicable: frozen, rebuilt, levels, record

The own checks of the same run:

.. code-block:: text

   XCHECK PASS pix_tready 1, det_tvalid 0, det_tlast 0, scan_out 00000000
   PASS utilization: 56.3% of a 3.340 mm2 core, +0.3 points from the 56% target (limit 1.0)
   PASS outline: die 2143.7 x 1649.0 um, 1.300:1, +0.00% from 1.30:1 landscape (limit 1%)
   PASS gated flops: 6050 of 6091 flops (99.3%) behind a clock gate, target at least 90%
   PASS chip layers: 0 shapes on TopVia2 or TopMetal2 in 6_final.gds
   SCAN PASS
   CLOCK STOP PASS 2 of 93357 core clock edges passed the stop (0.0%, limit 2.0%)
   PASS idle power: 0.392 mW, 5.0% of full load (7.774 mW), limit 15%
   PASS quarter power: 2.698 mW, 34.7% of full load (7.774 mW), limit 40%
   own checks PASS

The same six mutants as in signoff-5 survive (8, 10, 12, 29, 95 and 110).
A first clean-checkout ``make signoff`` of commit c0b3a19 rebuilt the
synthesized netlist and the placed and clock-tree databases byte for byte
equal to those above and was stopped in detailed routing to leave the cores
to the sign-off run. The clean-checkout ``make signoff`` of commit 09bd68b,
which holds the same flow, then ran to the end (signoff-8, ``SIGNOFF PASS
pde: 30 passed`` with the lock compared) and rebuilt every database byte for
byte equal to this one; ``signoff run --release`` on its build passed
(signoff-9). Both are in the release record.
