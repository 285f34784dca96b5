Fourth pass: the clock network's power
======================================

Release 1.0 met every sign-off check, but at full load its standard cells drew
7.774 mW, of which the clock group took 5.291 mW (own power check, typical
corner, ``workload`` run). The block drew 5.890 mW in signoff-5, before the
clock gates were cloned by region. This pass finds where the clock network's
power goes, sets a budget for it, and rebuilds the tree to meet both that
budget and the insertion and skew budget of the specification (Clocking).

Reading release 1.0
-------------------

``make clock-power`` walks the clock network from each clock port, reads the
timer's power for every cell on it with the ``workload`` run's activity, and
splits each cell's switching power between its output wire and the pins that
it drives. On the release 1.0 database (signoff-8's, byte for byte) it found
the timer's whole clock group:

.. code-block:: text

   Clock group of the timer 5.254 mW, cells found on the tree 5.254 mW (3547 cells)
   clk_core registers 5861, mean clock activity 0.039 of the port's

   Part                          Cells   Cells mW   Wires mW   Total mW  Activity
   SRAM branch                       9      0.077      0.065      0.142     0.861
   balancing, above the gates       43      0.138      0.009      0.147     0.815
   balancing, before the stop        5      0.025      0.002      0.027     1.000
   balancing, below the gates      556      0.330      0.029      0.359     0.173
   buffers, above the gates        150      1.036      0.632      1.668     0.804
   buffers, before the stop         14      0.109      0.103      0.212     1.000
   buffers, below the gates       2243      1.690      0.318      2.008     0.068
   clock gates                     206      0.168      0.002      0.169     0.037
   core clock stop                   1      0.006      0.000      0.006     0.861
   gate clones                     316      0.351      0.007      0.358     0.091
   trunk                             4      0.076      0.082      0.158     0.861
   total                          3547      4.007      1.247      5.254

   Cell                      Count   Total mW
   sg13g2_buf_1                253      0.106
   sg13g2_buf_16                 4      0.158
   sg13g2_buf_4                173      0.466
   sg13g2_buf_8               2313      3.641
   sg13g2_dlygate4sd1_1        201      0.192
   sg13g2_dlygate4sd3_1         77      0.159
   sg13g2_slgcp_1              523      0.533

"Cells" holds internal power, leakage and the switching of the pins driven,
"Activity" the part's mean toggle rate against the ``clk_core`` port's. The
script reads the clocks as propagated; the own power check reads them as
ideal and gave 5.291 mW for the same group. Counted by depth from the port,
the trunk ends at level 4, and 2,098 of the 2,313 ``sg13g2_buf_8`` sit deep in
the tree, at levels 15 to 21.

Two things stand out. The 150 buffers above the gates draw a third of the
group although they are 4% of its cells, because they run in 80% of the
cycles while a register's clock runs in 4%. They reach the 17 coarse gates
and their 105 clones across the whole band. And the gated trees are built
from ``sg13g2_buf_8`` throughout, although a leaf drives at most eight
registers over 50 um. Against the budget in the specification (Clocking,
Clock power budget) the part above the gates is 2.36 mW for 1.10 mW, the
gates and clones 0.53 mW for 0.30 mW, and the gated trees 2.37 mW for
2.00 mW.

Ideas judged at the clock tree stage
------------------------------------

Every row below starts from the same placed database (the release's
``3_place.odb``) and ends after the clock tree stage's balancing, repair and
legalization. Arrivals are ``clk_core``'s registers at the slow corner on
placement estimates, power is at the typical corner with each netlist's own
``workload`` activity. "Own" is the own power check's full load, "group" the
clock group from ``make clock-power``.

.. list-table::
   :header-rows: 1

   * - Run
     - After balancing (ns)
     - End of stage: min, mean, max (ns)
     - Balancing cells
     - Hold cells
     - Setup WNS (ns)
     - Own, full load (clock) mW
     - Group (mW)
   * - cts-19 (release 1.0 tree)
     - 3.412 to 3.673
     - 3.544, 3.716, 3.890
     - 568
     - 163
     - +0.16
     - 6.483 (4.017)
     - 5.128
   * - cts-20 (tree builder's buffers ``sg13g2_buf_4``, leaves ``sg13g2_buf_2``)
     - 3.749 to 4.014
     - not read
     - 585
     - 179
     - not read
     - 6.357 (3.892)
     - 5.009
   * - cts-21 (coarse gates kept whole)
     - 3.379 to 3.706
     - 3.463, 3.687, 3.870
     - 542
     - 252
     - +0.84
     - 4.860 (2.423)
     - 3.326
   * - cts-22 (and registers beside gates by 400 um region)
     - 3.362 to 3.622
     - 3.465, 3.681, 3.849
     - 612
     - 211
     - +0.87
     - 5.152 (2.717)
     - 3.612
   * - cts-23 (and bank gates cloned by 600 um)
     - 3.537 to 3.890
     - 3.647, 3.876, 4.078
     - 521
     - 265
     - +0.85
     - 4.952 (2.522)
     - 3.381
   * - cts-24 (cts-22, gates not split as registers)
     - 3.316 to 3.568
     - 3.465, 3.624, 3.769
     - 601
     - 204
     - +0.79
     - 5.012 (2.577)
     - 3.466
   * - cts-25 (and a few gates' driver strengthened)
     - 3.219 to 3.485
     - 3.378, 3.558, 3.727
     - 623
     - 189
     - +0.88
     - 4.934 (2.500)
     - 3.381
   * - cts-26 (and SRAM branch off the trunk, tolerance 0.04 ns, one branch for the tap's registers)
     - 3.075 to 3.347
     - 3.103, 3.237, 3.380
     - 557
     - 147
     - +0.87
     - 4.700 (2.266)
     - 3.150
   * - cts-27 (and leaves downsized, commit e11ba74)
     - 3.116 to 3.296
     - 3.115, 3.232, 3.387
     - 517
     - 157
     - +0.78
     - 4.305 (1.871)
     - 2.758

Keeping the coarse gates whole carries most of the saving (cts-21). Each
unit's gate serves its unit from the middle of its registers, the long runs
across the unit hang below it, and the tree that runs in every cycle shrinks
from 147 buffers to 47. Setup at the end of the stage rises from +0.16 to
+0.84 ns, because the unit gates' enables no longer fan out to clones.
Cloning the bank gates over 600 um instead of 400 um (cts-23) saves 0.23 mW
and adds 0.2 ns of insertion, so 400 um stays. Splitting the registers beside
gates by region (cts-22) removes the run to a unit's middle and back, but
splitting the 30 ungated registers on the tap the same way raised the clock
group by 0.29 mW, 0.21 mW of it in the part that runs in every cycle, so those
keep one branch (cts-26). The splitting step treated the
gates as registers and put a buffer in front of each far gate, which added a
level to every branch below. Counting only registers, and strengthening the
driver of a few gates instead (cts-24, cts-25), gives 0.12 ns. The SRAM branch
loaded the trunk with its wire. Taken off through buffers of its own, with
balancing to 0.04 ns instead of 0.08 ns and one branch for the tap's
registers, the registers' mean arrival fell by a further 0.32 ns and 42 fewer
hold cells were needed (cts-26). The tree builder's own buffer choice (cts-20)
made every level slower and saved only 0.12 mW, while downsizing the leaves after
the tree is built, keeping each leaf's slew within 0.15 ns at the slow corner,
saves 0.39 mW and costs no insertion (cts-27).

Global route
------------

Three of the new trees were taken through the global route stage, which
repairs setup and hold on the global routes; grt-11 and grt-12 ran at 4
threads. The first row is the release 1.0 build's own stage. Arrivals are
estimated on the global routes at the slow corner. Slack is after the
stage's repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Registers: min, mean, max (ns)
     - Setup WNS slow, fast (ns)
     - Hold WNS slow, fast (ns)
     - Hold cells added
   * - release 1.0
     - release 1.0's own stage (cts-19's placement and tree)
     - 3.629, 3.829, 4.120
     - +0.12, +2.99
     - +0.15, +0.01
     - 1
   * - grt-11
     - cts-22
     - not read
     - +0.16, +2.77
     - +0.06, +0.01
     - 189
   * - grt-12
     - cts-26
     - 3.057, 3.370, 3.581
     - +0.18, +2.98
     - +0.06, +0.02
     - 100
   * - grt-13
     - cts-27 (signoff-10's stage)
     - 2.958, 3.317, 3.526
     - +0.05, +3.01
     - +0.10, +0.05
     - 94

The global routes move the registers by up to 0.27 ns against the placement
estimate, and not alike: on grt-13 the 76 registers of ``u_tree1`` in the comb
come out earliest (2.96 to 3.10 ns), and ``u_dctacc``'s read capture flops,
lined up along the DOUT pins of their strip over 350 um, latest (3.52 ns).
On release 1.0 the same estimate read 0.49 ns of skew against 0.52 ns after
extraction, so the routed skew of the new tree was expected near 0.55 ns
before detailed routing. A step that padded the early leaves on the global
routes (grt-14, on cts-27) found the leaves' mean arrivals within 3.14 to
3.67 ns and padded 71 of 1,439 leaves with 37 cells toward 3.30 ns, but the
earliest registers stayed at 3.06 ns, since a whole gate's branch is early
rather than single leaves. It was left out.

The cause is in the estimate that the clock stage balances on. The platform
gives clock wires a resistance of 2.49 ohm/um, close to Metal2's 2.54, while
the router puts the long runs on Metal3 to Metal5 (1.54, 0.63 and
0.68 ohm/um). On the extracted route of signoff-10 (``5_2_route``), the
registers next to the SRAMs at the ends of long branches came out 0.17 to
0.29 ns earlier than the clock stage had them, and those of the logic units
0.03 to 0.15 ns earlier. Two runs from cts-27's settings balanced on another
layer's values (``set_wire_rc -clock -layer``):

.. list-table::
   :header-rows: 1

   * - Run
     - Clock wires estimated as
     - Registers on the global routes: min, mean, max (ns)
     - Skew (ns)
     - Earliest, latest
   * - grt-13
     - platform (Metal2)
     - 2.958, 3.317, 3.526
     - 0.569
     - ``u_tree1``, ``u_dctacc``
   * - grt-15
     - Metal3
     - 3.072, 3.315, 3.576
     - 0.504
     - ``u_tree1``, ``u_output``
   * - grt-16
     - Metal4
     - 3.202, 3.418, 3.756
     - 0.554
     - ``u_output``, ``u_coef1``

Metal4 turns the error round, and Metal3 leaves part of it. A resistance
between the two would have to be checked on a routed and extracted build for
each placement; it was not taken, and the skew was mended on the routed tree
instead (below).

Skew on the routed tree
-----------------------

The clean build of commit cd72cf2 (signoff-11) passed every sign-off check
with the tree of cts-27, and its ``clk_core`` skew at the slow corner was
0.453 ns on the extracted final database. Its 5,861 register arrivals, read
one by one at the slow corner and sorted by the clock gate or buffer above
each, show that the skew has one early side and a broad late side:

.. list-table::
   :header-rows: 1

   * - Registers
     - Arrival at the slow corner (ns)
     - Below
   * - 76
     - 2.834 to 2.898
     - one buffer of ``u_tree1``'s gated clock
       (``clkbuf_1_0__f_u_tree1.gated_clk``): three bank gates and the
       wrapper's own branch, next to the ``u_tree1`` SRAM in the comb
   * - 2
     - 2.900 to 2.956
     -
   * - 5,584
     - 2.956 to 3.234
     -
   * - 199
     - 3.234 to 3.287
     - 21 gates and clones across the logic band

Bringing the late side in would take changes to 21 branches; delaying the one
early branch by 0.06 to 0.38 ns meets the budget.
The ECO stage now does this on the extracted routes (commit 714a444, with the
cells renamed in 823437e). For each clock it finds the registers that arrive
more than ``ECO_SKEW_TARGET`` (0.34 ns, which leaves 0.06 ns of the budget to
the stages after it) before the latest one, walks up from each to the highest
tree cell whose registers all arrive that early and that feeds no SRAM, and
puts delay cells in front of that cell (after it, where it is a clock gate
with one load, so that the cells stop with the gate). Each cell is the
smallest of ``CLOCK_DELAY_CELLS`` that closes the gap, as long as the
branch's latest register stays ``ECO_SKEW_CEILING`` (0.02 ns) ahead of the
clock's latest; the timing repair that follows in the same stage sees the
new arrivals. The SRAM lead is left as it is.

eco-8 ran the ECO stages of commit 714a444 and the stages after them on a
copy of signoff-11's routed database (``5_2_route``, which the clean build of
the release commit, signoff-14, made again byte for byte). Its first round
found:

.. code-block:: text

   Clock clk_core: 5861 registers from 2.822 to 3.285 ns at the slow corner, skew 0.464 ns
   Delayed branch clkbuf_1_0__f_u_tree1.gated_clk (76 registers) from 2.822 to 2.888 ns to 3.120 to 3.186 ns
   Delayed branch clkbuf_2_3__f__36562__clone_67_net (4 registers) from 2.941 to 2.941 ns to 3.012 to 3.013 ns
   Delayed branch clkbuf_2_0__f__36562__clone_67_net (4 registers) from 2.943 to 2.944 ns to 3.013 to 3.013 ns
   Clock clk_core after the delays: 2.932 to 3.285 ns, skew 0.353 ns
   Clock clk_pix: 230 registers from 1.352 to 1.426 ns at the slow corner, skew 0.075 ns
   Clock skew delay cells: 3

One ``sg13g2_dlygate4sd1_1`` moved the ``u_tree1`` branch by 0.30 ns, and
one ``sg13g2_buf_1`` each moved two leaves of a bank gate clone by 0.07 ns.
The summary line after the delays reads the changed nets without their
wires, which puts the branch beside the delayed one early by about 0.02 ns.
The second round read the re-extracted routes and added nothing:

.. code-block:: text

   Clock clk_core: 5861 registers from 2.960 to 3.289 ns at the slow corner, skew 0.330 ns
   Clock skew delay cells: 0

On eco-8's final database ``make clocks`` read ``clk_core`` at 2.954 to
3.283 ns at the slow corner (skew 0.329 ns, mean 3.121 ns), 1.845 to
2.044 ns at the typical corner (0.199 ns) and 1.215 to 1.366 ns at the fast
corner (0.151 ns), and ``make timing`` read setup +0.312 ns and hold
+0.111 ns at the slow corner, and hold +0.078 ns at the fast corner, both
modes, TNS 0. The first ECO round changed 234 cells and routed 423 nets again,
against 232 and 420 in signoff-11. ``make signoff`` then ran on eco-8's build
in its clone, with the lock compared (signoff-13): ``SIGNOFF PASS pde: 30
passed; not applicable: frozen, rebuilt, levels, record``, own checks PASS,
full load 5.280 mW with 2.828 mW in the clock group (5.280 and 2.828 mW in
signoff-11), quarter rate 1.945 mW (36.8%), idle 0.382 mW (7.2%), and
``power_mw=5.3558``. The clean build of commit 823437e is the release 1.1
build (below).

Routed result
-------------

The tree of cts-27 went through routing unchanged, and the ECO stage
delayed its early branches on the extracted routes. The clean build of commit
823437e (signoff-14) is the release 1.1 build; its record holds every figure.
Against release 1.0 and the first candidate, cd72cf2, whose tree was not
mended on the routes:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (signoff-8)
     - cd72cf2 (signoff-11)
     - Release 1.1 (signoff-14)
   * - Full load, standard cells (mW)
     - 7.774
     - 5.280
     - 5.280
   * - of which the clock group (mW)
     - 5.291 (68%)
     - 2.828 (54%)
     - 2.828 (54%)
   * - Idle (mW, share, clock group)
     - 0.392, 5.0%, 0.276
     - 0.382, 7.2%, 0.266
     - 0.382, 7.2%, 0.266
   * - Quarter rate (mW, share, clock group)
     - 2.698, 34.7%, 1.789
     - 1.944, 36.8%, 1.044
     - 1.945, 36.8%, 1.045
   * - ``clk_core`` slow (ns)
     - 3.471 to 3.992 (skew 0.520)
     - 2.834 to 3.287 (skew 0.453)
     - 2.954 to 3.283 (skew 0.329)
   * - ``clk_core`` typical (ns)
     - 2.176 to 2.526 (skew 0.351)
     - 1.803 to 2.038 (skew 0.235)
     - 1.845 to 2.044 (skew 0.199)
   * - ``clk_core`` fast (ns)
     - 1.455 to 1.698 (skew 0.243)
     - 1.208 to 1.357 (skew 0.149)
     - 1.215 to 1.366 (skew 0.151)
   * - Setup WNS func slow, fast (ns)
     - +0.183, +3.156
     - +0.326, +3.205
     - +0.312, +3.204
   * - Hold WNS func slow, fast (ns)
     - +0.201, +0.078
     - +0.104, +0.075
     - +0.111, +0.078
   * - Setup, hold WNS shift slow (ns)
     - +6.099, +0.201
     - +6.111, +0.104
     - +6.111, +0.111
   * - Setup, hold WNS shift fast (ns)
     - +7.513, +0.078
     - +7.517, +0.075
     - +7.517, +0.078
   * - TNS, every mode and corner
     - 0
     - 0
     - 0
   * - Tree buffers, gate clones, balancing cells
     - 2,417, 316, 604
     - 2,106, 211, 544
     - 2,106, 211, 547
   * - Hold buffers, antenna diodes
     - 593, 923
     - 393, 742
     - 395, 732
   * - Placed cells, final
     - 35,624
     - 34,660
     - 34,654
   * - Utilization
     - 56.3%
     - 55.2%
     - 55.2%

The two thin margins of release 1.0 moved as follows: hold at the fast corner
is +0.078 ns, as in release 1.0, and the quarter-rate share rose from 34.7%
to 36.8%, since the fixed costs (registers, the trunk and the core clock
stop's share) now weigh more against a smaller full load. The placed cells per
stage were 30,318 after placement, 33,582 after the clock tree,
34,330 after global route, 34,405 after detailed routing,
34,642 after the first ECO, 34,654 after the second,
34,654 after the mend stage and 34,654 in the final database.

The path that limited release 1.0 (+0.183 ns) ran from
``u_compressor.step[2]_reg`` through four buffer levels to the enable of
``u_dctacc.u_gate.u_cell_clone_265``, whose clock arrived 1.7 ns before the
launching register's. The ``u_dctacc`` gate now has no clones, its enable
drives one gate, and the same path ends at ``u_dctacc.u_gate.u_cell`` with
+1.891 ns of slack (signoff-14). The worst setup path of release 1.1 (+0.312 ns at the slow corner) is the one that limited cd72cf2 (+0.326 ns in signoff-11): from ``u_compressor.coef_wr_bank_reg``, whose clock arrives at 3.237 ns, through an ``sg13g2_inv_1`` that drives 0.24 pF at a 1.51 ns edge, the enable buffer of bank gate ``_36627_`` and two levels of ``sg13g2_buf_1`` to the enable of that gate's clone 156, whose clock arrives at 2.216 ns after the next edge (both with the clock derates). A bank gate's clones still fan their enable out over the unit, so resizing that enable tree is where the next setup margin lies.

Detailed routing took 2,832 s in signoff-14 and 2,309 s in signoff-11, both
with other builds on the machine, against 2,357 s in signoff-8
and 1,638 s in signoff-5. The routing logs of signoff-5 and signoff-8 were
read side by side. The derived outline raised the global route's usage by
half a point (17.58% to 18.10%, Metal2 33.6% to 34.3%, no overflow in
either), the violations after each iteration were within 9% of each other
(20,164 and 20,227 after the first, 0 after the seventh in both), and both ran
two antenna rounds at 8 threads. The extra time went into iterations 1 and 2
(+170 s and +166 s at the same violation counts) and pin access, and the same
signoff-8 database routed three times took 2,357 to 2,441 s. The outline
therefore did not leave the channels tight; the logs cannot separate a harder
placement from other jobs on the machine, and the two databases were not
routed back to back on an idle machine. Nothing in the floorplan was changed
for it.
