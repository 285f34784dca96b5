Second pass: frozen RTL to GDS
==============================

The second pass starts from the frozen RTL (commit e49f81f, with the SRAM
wrappers' clock gates) and runs the whole flow again with the changes that the
first routed pass and its sign-off run asked for. Figures are at the slow
corner with 5% derates unless a row says otherwise.

Changes and their reasons
-------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Asked for by
   * - Each SRAM wrapper's registers behind a clock gate (RTL)
     - Idle power: the tree of the ungated registers took 1.30 mW of 4.52 mW
       (``runs/power.rst``)
   * - Balancing delay below the clock gates, trees of ``sg13g2_buf_4`` and
       ``sg13g2_buf_8`` only
     - Idle power: 211 delay cells above the gates ran at idle (1.02 mW), and
       every tree buffer was a ``sg13g2_buf_16``
   * - Die held to 1.3:1 and a growth allowance of 38%
     - Outline 1.287:1 and utilization 59% on the first routed database
   * - Hold budget for the scan ports in the flow's SDC
     - signoff-1: shift-mode hold -0.302 ns from ``scan_in[4]`` to the first
       flop of its chain
   * - Hold check dropped between the clocks in shift mode
     - signoff-1 with the older shift SDC: -2.44 ns on the ``clk_pix`` to
       ``clk_core`` FIFO pointers, whose D pins are deselected in shift
   * - Clock gates moved onto their loads before the trees are built
     - Global route of the second pass: a bank gate of ``u_tree0`` sat in ch4
       with its registers in ch3 (0.66 ns edge, hold -0.37 ns at the slow
       corner)
   * - A second timing ECO round
     - eco of the second pass: fast-corner hold -0.041 ns on ``u_tree0.data_q``
       after the first round's rerouting and antenna repair
   * - Nets over their capacitance limit buffered in the ECO, then an
       electrical ECO stage after the second round
     - signoff-2 and signoff-3: the ``scan_out`` gates' enable at 3.3 to 3.5 ns
       against 2.51, and a hold buffer at 316 fF against 300

Stages
------

The floorplan gave a core of 2,114.88 x 1,610.28 um inside a die of
2,164.80 x 1,665.23 um (1.300:1, expected utilization 56.2%). Placement took
98 s.

The clock stage moved 123 clock gates onto their loads, put the registers of
23 mixed nets behind their own buffer, split 101 clock nets with 344 buffers,
and balanced the register tree from 2.213 to 4.320 ns (mean 3.137) to 3.998 to
4.545 ns (mean 4.216) with 502 cells. The SRAM clocks lead the register mean by
0.98 to 1.07 ns. Slack after repair was +0.98 ns (setup) and +0.05 ns (hold).

.. code-block:: text

   Moved 123 clock gates to their loads
   Split 101 clock nets with 344 buffers
   After balancing clock_trunk_3_net: 5860 registers from 3.998 to 4.545 ns, mean 4.216 ns
   Balancing added 502 cells

Global routing had no overflow (Metal2 33.7%, Metal3 27.3%, Metal4 9.3%,
Metal5 5.2%) and took 962 s with repair. Detailed routing converged to 0
markers in 1,673 s, with one round of antenna repair for 31 nets.

.. list-table:: Slack through the second pass
   :header-rows: 1

   * - Point
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Hold, fast (ns)
   * - Clock tree, placement parasitics
     - +0.98
     - +0.05
     - +0.04
   * - Global route, before repair
     - -0.66
     - -0.78
     - -0.63
   * - Global route, after repair and diodes
     - +0.40
     - -0.37
     - -0.48
   * - Detailed route, extracted
     - -0.57
     - -0.25
     - -0.15
   * - First ECO round (make timing, one corner a session)
     - +0.938
     - +0.061
     - -0.041
   * - Second ECO round (make timing)
     - +0.938
     - +0.132
     - +0.051

The first ECO round put 21 strong buffers on slow routed nets, inserted 139
hold buffers, changed 221 cells and routed 428 nets again with two rounds of
antenna repair.

Sign-off runs of the pass
-------------------------

signoff-2 ran on the database of the first ECO round, signoff-3 on that of the
second round. Both passed every check but these:

.. code-block:: text

   signoff-2  FAIL slack       hold/func/fast_1p32V_m40C: -0.040616 ns, u_decoder.model_bytes[35]_reg/Q to u_tree0.data_q[35]_reg/D
              OPEN electrical  slew/func/slow_1p08V_125C: 10 pins over; worst scan_out_gate_5/B 3.513 ns (at most 2.507)
                               capacitance/func/slow_1p08V_125C: 1 pins over; worst hold15518/X 316.3 fF (at most 300)
   signoff-3  PASS slack       36 of 36 items passed
              FAIL electrical  slew/func/slow_1p08V_125C: 10 pins over; worst ANTENNA_595/A 3.317 ns (at most 2.507)

The ``scan_out`` gates' enable reaches six gates at both ends of the comb. The
first ECO round buffered it beside its driver, and its own ``repair_design``
then split the nine loads (three of them antenna diodes) behind a small
fanout buffer sized for its wire estimate, which the route around the comb
made 0.53 pF. The electrical ECO stage after the second round buffers each net
that is over a limit on the extracted wires and runs no ``repair_design``.

Final database
--------------

The electrical ECO stage (slew-1) found one net over a limit on the extracted
wires and buffered it beside its driver.

.. code-block:: text

   Nets over a slew or capacitance limit: 1
   Buffered net16051 (9 loads) at 937 112
   Nets to route again: 2

The whole sign-off run on the final database (signoff-4, ``signoff run
signoff/pde.toml --record``, commit bbe0cc0) passed:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 77 s
   PASS  slack        36 of 36 items passed, 78 s
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   SIGNOFF PASS pde: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures are in ``runs/signoff.csv``: setup slack +0.939 ns, hold slack
+0.051 ns, 0.730 mm2 of standard cells, 2.78 m of wire and 6.26 mW. The own
checks (``make own-checks`` on the same database) pass except the two power
ratios, 32.7% at idle and 54.8% at a quarter of the frame rate
(``runs/power.rst``).

.. list-table:: Clocks on the final database (``make clocks``)
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - ``clk_core`` mean insertion delay (ns)
     - 4.450
     - 2.768
     - 1.846
   * - ``clk_core`` skew, late (ns)
     - 1.200
     - 0.775
     - 0.534
   * - SRAM clock lead on the register mean (ns)
     - 0.97 to 1.35
     - 0.59 to 0.80
     - 0.37 to 0.49

The register skew grew from 0.79 ns in the first pass to 1.20 ns at the slow
corner. Timing closed with it, but the latest registers (5.34 ns) sit in the
branches whose delay now follows the gate, and the next tree pass should look
at them before any change that costs setup margin.

What was not run: ``make signoff`` from a clean checkout (the pass was built
stage by stage in one build folder with the same Makefile), and the kit's
stricter antenna deck on the GDS.
