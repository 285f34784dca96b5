Trial of the metal-only ECO stage
=================================

The trial tests the metal-only ECO stage on release 1.2's final database
(eco-trial-3, at the end of this record; eco-trial-1 ran on the database
of signoff-16, before the release's mend stage fix). It is a test input, not part of the release: the release's RTL, databases and
hand-off set do not hold it.

The change
----------

``tests/cases/eco_trial.patch`` adds trailer flag 5 to ``det_output``: the
detection stream was held by ``det_tready`` since the last trailer. It is
the kind of change that a block like this needs after tape-out, a status
bit that a chip team asks for once the block sits in a system, in a few
lines of one module and with no new port::

   stall_seen <= (stall_seen & ~trailer_push) | (det_tvalid & ~det_tready)
   flags of a trailer |= {2'b00, stall_seen, 5'b00000}

``tests/cases/eco_trial.change`` writes it against release 1.2's netlist with
one spare flip-flop, clocked from the nearest leaf below ``det_output``'s
clock gate, and six spare gates of four kinds:

.. code-block:: text

   next           = o21ai(~stall_seen, trailer_push, nand2(det_tvalid, ~det_tready))
   push_data[37]  = inv(a21oi(trailer_push, stall_seen, old push_data[37]))

Record bit 37 is flag 5 of a trailer. The change breaks the output of the
gate that drove it (``_26574_``), and the spare inverter drives its net
instead.

How it ran
----------

``make eco-trial`` at commit ca8c47e, on a copy of signoff-16's final
database (eco-trial-1, 2,841 s at 6 threads beside other runs):

1. a scratch copy of the commit (``git archive``) with the patch applied;
2. ``make synth`` there, the changed RTL's netlist;
3. ``make metal-eco`` there on a copy of signoff-16's ``6_final.odb``, in a
   build folder of its own: mapping, routing, extraction, ``make timing``,
   ``make clocks`` and ``make views``;
4. ``signoff run signoff/metal_eco.toml -D build=build/metal_eco --only
   frozen,equiv,rtl,structure,layout,decks,timing`` with its own ``--out``.

The bench, coverage and mutants do not apply: they judge the design against
the reference model, which does not hold a change made after the release.

The stage
---------

``build/metal_eco/reports/metal_eco.rpt``, the stage's own report, whole:

.. code-block:: text

   Change file tests/cases/eco_trial.change: 7 gates, 7 new nets, 1 breaks, 21 connections, 1 clock connections
   Gate f_stall    dff    -> spare_b11_dfrbpq_1_0         at (1388.4, 1226.6) um, 112.3 um from the mean of the pins it joins (Manhattan)
   Gate g_nready   inv    -> spare_b18_inv_1_0            at (1367.3, 1487.4) um, 164.6 um from the mean of the pins it joins (Manhattan)
   Gate g_set_n    nand2  -> spare_b11_nand2_1_0          at (1370.4, 1222.8) um, 147.0 um from the mean of the pins it joins (Manhattan)
   Gate g_nstall   inv    -> spare_b11_inv_1_0            at (1367.3, 1222.8) um, 94.5 um from the mean of the pins it joins (Manhattan)
   Gate g_next     o21ai  -> spare_b11_o21ai_1_0          at (1364.4, 1226.6) um, 111.2 um from the mean of the pins it joins (Manhattan)
   Gate g_flag_n   a21oi  -> spare_b11_a21oi_1_0          at (1362.0, 1226.6) um, 73.1 um from the mean of the pins it joins (Manhattan)
   Gate g_flag     inv    -> spare_b11_inv_1_1            at (1368.7, 1222.8) um, 189.0 um from the mean of the pins it joins (Manhattan)
   Broke _26574_/Y from u_output.push_data\[37\]
   Connected f_stall/Q (spare_b11_dfrbpq_1_0/Q) to eco_stall
   Connected f_stall/D (spare_b11_dfrbpq_1_0/D) to eco_next
   Connected f_stall/RESET_B (spare_b11_dfrbpq_1_0/RESET_B) to net9339
   Connected g_nready/A (spare_b18_inv_1_0/A) to net9618
   Connected g_nready/Y (spare_b18_inv_1_0/Y) to eco_nready
   Connected g_set_n/A (spare_b11_nand2_1_0/A) to net6811
   Connected g_set_n/B (spare_b11_nand2_1_0/B) to eco_nready
   Connected g_set_n/Y (spare_b11_nand2_1_0/Y) to eco_set_n
   Connected g_nstall/A (spare_b11_inv_1_0/A) to eco_stall
   Connected g_nstall/Y (spare_b11_inv_1_0/Y) to eco_nstall
   Connected g_next/A1 (spare_b11_o21ai_1_0/A1) to eco_nstall
   Connected g_next/A2 (spare_b11_o21ai_1_0/A2) to _14928_
   Connected g_next/B1 (spare_b11_o21ai_1_0/B1) to eco_set_n
   Connected g_next/Y (spare_b11_o21ai_1_0/Y) to eco_next
   Connected _26574_/Y (_26574_/Y) to eco_push_data37
   Connected g_flag_n/A1 (spare_b11_a21oi_1_0/A1) to net7495
   Connected g_flag_n/A2 (spare_b11_a21oi_1_0/A2) to eco_stall
   Connected g_flag_n/B1 (spare_b11_a21oi_1_0/B1) to eco_push_data37
   Connected g_flag_n/Y (spare_b11_a21oi_1_0/Y) to eco_flag_n
   Connected g_flag/A (spare_b11_inv_1_1/A) to eco_flag_n
   Connected g_flag/Y (spare_b11_inv_1_1/Y) to u_output.push_data\[37\]
   Clock f_stall/CLK -> leaf clknet_1_1__leaf_clock_registers_25_net (below gate u_output.u_gate.u_cell, 7 loads with it), its nearest register 26.4 um away
   Nets to route: _14928_, clknet_1_1__leaf_clock_registers_25_net, eco_flag_n, eco_next, eco_nready, eco_nstall, eco_push_data37, eco_set_n, eco_stall, net6811, net7495, net9339, net9618, spare_b11_lo0, spare_b11_lo1, spare_b11_lo3, spare_b18_lo0, u_output.push_data\[37\]
   Antenna rule broken after the change: none
   Cells added, moved, resized or removed: 0
   Net u_output.push_data\[37\]                 Metal2 60.6 um, Metal3 123.4 um
   Net eco_stall                                Metal2 5.9 um, Metal3 21.1 um
   Net spare_b11_lo3                            Metal3 35.5 um, Metal2 5.0 um
   Net eco_next                                 Metal3 29.3 um
   Net net9339                                  Metal2 154.7 um, Metal3 144.0 um
   Net spare_b18_lo0                            Metal2 11.4 um, Metal3 15.4 um
   Net net9618                                  Metal2 10.5 um, Metal3 198.7 um, Metal4 297.2 um, Metal5 48.5 um
   Net eco_nready                               Metal3 3.8 um, Metal2 1.7 um, Metal4 262.1 um
   Net spare_b11_lo0                            Metal2 5.4 um, Metal3 11.5 um
   Net net6811                                  Metal2 1.3 um, Metal4 97.0 um, Metal3 53.6 um
   Net eco_set_n                                Metal3 5.8 um, Metal2 2.9 um
   Net eco_nstall                               Metal3 3.4 um, Metal2 3.4 um
   Net spare_b11_lo1                            Metal2 5.9 um, Metal3 5.2 um
   Net _14928_                                  Metal2 142.4 um, Metal3 168.8 um, Metal4 49.6 um
   Net eco_push_data37                          Metal3 119.4 um, Metal2 78.1 um
   Net net7495                                  Metal3 37.9 um, Metal2 155.1 um
   Net eco_flag_n                               Metal3 6.2 um, Metal2 2.9 um
   Net clknet_1_1__leaf_clock_registers_25_net  Metal2 68.0 um, Metal3 85.0 um
   Wire of the changed nets on Metal2: 811.7 um before, 715.3 um after, -96.4 um
   Wire of the changed nets on Metal3: 639.8 um before, 1067.9 um after, +428.1 um
   Wire of the changed nets on Metal4: 0.0 um before, 705.9 um after, +705.9 um
   Wire of the changed nets on Metal5: 0.0 um before, 48.5 um after, +48.5 um

The distance is from each spare to the mean of the existing pins on the
nets that it joins, Manhattan. The router also rerouted neighbours of the
changed nets; the sign-off command counts them under ``nets_rerouted``.

Timing and clocks, before and after
-----------------------------------

``make timing`` (one corner a session, extracted) on signoff-16's final
database and on the trial's (ns):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS before
     - Setup WNS after
     - Hold WNS before
     - Hold WNS after
     - TNS after (setup, hold)
   * - func, slow
     - +0.856
     - +0.859
     - +0.183
     - +0.182
     - 0.000, 0.000
   * - func, fast
     - +3.147
     - +3.123
     - +0.077
     - +0.077
     - 0.000, 0.000
   * - shift, slow
     - +6.116
     - +6.116
     - +0.183
     - +0.182
     - 0.000, 0.000
   * - shift, fast
     - +7.517
     - +7.517
     - +0.077
     - +0.077
     - 0.000, 0.000

``make clocks``, ``clk_core`` at the clock pins of the registers (ns; the
spare flip-flop is a register after the change):

.. list-table::
   :header-rows: 1

   * - Corner
     - Before: insertion (min, mean, max), skew
     - After: insertion (min, mean, max), skew
   * - slow
     - 3.138, 3.259, 3.477; 0.339
     - 3.136, 3.258, 3.475; 0.339
   * - typ
     - 1.962, 2.034, 2.160; 0.198
     - 1.958, 2.033, 2.159; 0.201
   * - fast
     - 1.291, 1.341, 1.439; 0.148
     - 1.289, 1.340, 1.438; 0.149

Sign-off
--------

``signoff run signoff/metal_eco.toml -D build=build/metal_eco --only
frozen,equiv,rtl,structure,layout,decks,timing --out build/signoff/metal_eco``
in the scratch copy, every verdict line and note as printed:

.. code-block:: text

   PASS  structure    6 of 6 items passed, 29 s
   PASS  antenna      1 of 1 items passed, 67 s
   PASS  placement    3 of 3 items passed, 93 s
   PASS  grid         7 of 7 items passed, 98 s
   PASS  parasitics   3 of 3 items passed, 123 s
   PASS  electrical   19 of 19 items passed, 125 s
           note: antenna diodes count as capacitance, and not as fanout
   PASS  slack        36 of 36 items passed, 129 s
   PASS  corners      12 of 12 items passed, 130 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  macros       11 of 11 items passed, 136 s
   PASS  equiv        6 of 6 items passed, 141 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  constrained  19 of 19 items passed, 176 s
           note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_pix_n
   PASS  clocks       16 of 16 items passed, 176 s
   PASS  exceptions   3 of 3 items passed, 177 s
   PASS  sdc          23 of 23 items passed, 178 s
   PASS  frozen       6 of 6 items passed, 204 s
   PASS  power        4 of 4 items passed, 283 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  ir           2 of 2 items passed, 395 s
           note: static, with ideal supplies: VSS over its 41 pin shapes on TopMetal1; VDD over its 44 pin shapes on TopMetal1
   PASS  routing      6 of 6 items passed, 492 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  rtl          6 of 6 items passed, 665 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  lvs          11 of 11 items passed, 803 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
   FAIL  drc          3 of 4 items passed, 1832 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF FAIL metal_eco (not signed off): 20 passed; failed: drc; not run: lock, design, bench, coverage, mutants, gatesim, size, crossings, rebuilt, levels, goals, faults, record

``[frozen]``'s items and figures from the run's ``report.json``:

.. code-block:: text

   pass  base_layers: 0 changes
   pass  placement: 0 changes
   pass  ports: 0 changes
   pass  pins: 0 changes
   pass  pin_order: 0 changes
   pass  outline: 0 changes
   cells_added = 0
   cells_removed = 0
   cells_resized = 0
   cells_moved = 0
   nets_rerouted = 548


Verdict
-------

Every check that the trial asked for passed except ``drc``, whose one item
failed with the same marker as signoff-16 itself:

.. code-block:: text

   fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (1482.24, 890.28) in pde

It is the 5 nm notch of net ``_16384_`` in the base layout, a net that the
change does not touch.
Commit f417957 routes that net again in the mend stage of the release flow
(``flow/reroute_nets.txt``); the trial ran on signoff-16's database, before
that fix, so the ECO stage itself is judged by the other 20 checks:
``equiv`` proved the layout against the changed RTL's netlist, ``rtl``
against the changed RTL, and ``frozen`` found no change to the base layers,
the placement, the ports, the pins, their order or the outline. The change
added no cell (the stage's own proof and ``cells_added`` = 0) and used seven
spare cells of five kinds from two clusters, b11 and b18.

The stage was first seen to fail on two bad change files: an unknown
function (``gate g1 nand3``) stopped it with ``expected 'gate NAME
FUNCTION' with FUNCTION one of inv nand2 ...``, and a connection that would
give a net a ninth load stopped it with ``net net9770 would drive 9 loads,
over the fanout limit of 8``. Two faults of the stage itself were found by
the trial and fixed before eco-trial-1: the spare tie nets were made
``dont_touch`` again before routing (7ff30e1), and the new nets were made
before the incremental global route began, so that it left them without
wires (ca8c47e).

Trial on the release's final database (eco-trial-3)
---------------------------------------------------

eco-trial-1 ran on signoff-16's database, which the mend stage of the
release later changed. The trial was therefore run again, as ``make
eco-trial`` on a copy of signoff-19's final database (the release's, byte
for byte signoff-17's), in a clone of its own.

The first attempt, eco-trial-2 at commit 77dcbcf, stopped in the stage: the
router, rerouting neighbours of the changed nets, left net
``dctacc_rdata[15]`` (not part of the change) over an antenna ratio by
OpenROAD's check, and the stage, mending it, stripped the escapes from the
report's name, found no such net and stopped on ``invalid command name
"NULL"``. Commit c44e574 looks the name up as written, then unescaped, and
stops with the name if the database holds neither. eco-trial-3 is ``make
eco-trial`` at c44e574 on the same database. The stage's report differs
from eco-trial-1's only in these lines:

.. code-block:: text

   Antenna rule broken on: dctacc_rdata[15]; routing them again above Metal2 where their pins allow
   Antenna rule broken after the change: none
   Wire of the changed nets on Metal2: 811.7 um before, 714.3 um after, -97.4 um
   Wire of the changed nets on Metal3: 639.8 um before, 1068.0 um after, +428.2 um
   Wire of the changed nets on Metal4: 0.0 um before, 705.9 um after, +705.9 um
   Wire of the changed nets on Metal5: 0.0 um before, 48.5 um after, +48.5 um

and the same seven spares at the same distances. ``make timing`` and ``make
clocks`` before (signoff-19) and after (eco-trial-3), in ns:

.. code-block:: text

   func slow    setup +0.859 -> +0.859   hold +0.182 -> +0.183
   func fast    setup +3.147 -> +3.122   hold +0.077 -> +0.078
   shift slow   setup +6.116 -> +6.116   hold +0.182 -> +0.183
   shift fast   setup +7.517 -> +7.517   hold +0.077 -> +0.078
   clk_core slow  3.136 to 3.475, skew 0.339 -> 3.138 to 3.477, skew 0.339
   clk_core typ   1.958 to 2.159, skew 0.201 -> 1.962 to 2.160, skew 0.199
   clk_core fast  1.289 to 1.438, skew 0.149 -> 1.291 to 1.439, skew 0.148

All TNS are 0. The sign-off run, as eco-trial-1's, every verdict line and
note as printed:

.. code-block:: text

   PASS  structure    6 of 6 items passed, 13 s
   PASS  antenna      1 of 1 items passed, 40 s
   PASS  placement    3 of 3 items passed, 54 s
   PASS  parasitics   3 of 3 items passed, 62 s
   PASS  electrical   19 of 19 items passed, 64 s
           note: antenna diodes count as capacitance, and not as fanout
   PASS  corners      12 of 12 items passed, 66 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  slack        36 of 36 items passed, 67 s
   PASS  grid         7 of 7 items passed, 73 s
   PASS  equiv        6 of 6 items passed, 100 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  constrained  19 of 19 items passed, 101 s
           note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_pix_n
   PASS  clocks       16 of 16 items passed, 102 s
   PASS  sdc          23 of 23 items passed, 102 s
   PASS  exceptions   3 of 3 items passed, 105 s
   PASS  macros       11 of 11 items passed, 110 s
   PASS  frozen       6 of 6 items passed, 157 s
   PASS  power        4 of 4 items passed, 301 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  ir           2 of 2 items passed, 384 s
           note: static, with ideal supplies: VSS over its 41 pin shapes on TopMetal1; VDD over its 44 pin shapes on TopMetal1
   PASS  routing      6 of 6 items passed, 395 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  rtl          6 of 6 items passed, 501 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  lvs          11 of 11 items passed, 589 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
   PASS  drc          3 of 3 items passed, 1581 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL metal_eco (not signed off): 21 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, crossings, rebuilt, levels, goals, faults, record

``[frozen]``'s items and figures from the run's ``report.json``:

.. code-block:: text

   pass  base_layers: 0 changes
   pass  placement: 0 changes
   pass  ports: 0 changes
   pass  pins: 0 changes
   pass  pin_order: 0 changes
   pass  outline: 0 changes
   cells_added = 0
   cells_removed = 0
   cells_resized = 0
   cells_moved = 0
   nets_rerouted = 445

Every check that the trial asked for passed, ``drc`` with the kit's deck
included. The verdict is PARTIAL, not PASS, because the trial runs only the
groups that judge a metal-only change; the bench, coverage and mutants do not
apply to a change that the reference model does not hold, and the other
groups that were not run (lock, design, size, gatesim, crossings, rebuilt,
levels, goals, faults, record) were not asked for. The router rerouted 445
nets (eco-trial-1: 548); ``frozen`` found no change to the base layers, the
placement, the pins or the outline, and no cell was added, moved, resized or
removed. eco-trial-3 took 2,942 s at 8 threads (make's start to its end).
