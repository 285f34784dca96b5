Release 1.3 runs
================

Release 1.3 mends two defects at the pixel port of release 1.2 (specification,
RTL freeze) and is laid out anew from that RTL in release 1.2's outline. The
runs below led to it, in order. Each ``make signoff`` ran in a fresh clone with
an empty build folder of its own. Up to signoff-26 the clone stood beside the
source of the locked limits; signoff-27's did not, so its ``lock`` group was
not applicable, and signoff-28 compared the lock on the same build.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What ran
     - Result
   * - fn-1
     - 8c3c7a7
     - ``signoff run --only lock,design,bench,coverage,mutants -j 4``
     - PASS: bench 16 of 16 (42 s of runs), coverage 1,448 of 1,448 lines and
       777 of 777 branches, mutants 26 of 30 and 17 of 20
   * - layout-21
     - cc8cbad
     - ``make gds views timing clocks cell-counts data-slew`` at 8 threads
     - die 2,148.48 x 1,652.68 um (3.551 mm2); worst data slew 1.310 ns,
       8 pins over 1.20 ns
   * - layout-22
     - 546c111
     - the same clone and build, so the slew stage and the stages after it
       ran again
     - worst data slew 1.078 ns, none over 1.20 ns
   * - check-22
     - 546c111
     - ``signoff run -j 6`` on layout-22's build, with a folder of its own
     - ``SIGNOFF FAIL pde (not signed off): 26 passed; failed: rtl,
       crossings, goals, record``
   * - cross-22
     - b187eeb
     - ``signoff run --only crossings`` on layout-22's build
     - PASS, 8 of 8 items
   * - signoff-21 to signoff-24
     - 8c3c7a7, 546c111, 4bc3b8e, b187eeb
     - ``make signoff``
     - each stopped once a later commit changed its inputs (in ``eco2``,
       ``drt``, ``synth`` and ``drt``); no result
   * - rtl-place-25
     - 876b438
     - ``signoff run --only rtl,equiv -D stage=3_place`` on signoff-25's
       placed database
     - see below
   * - signoff-25
     - 876b438
     - ``make signoff`` at 14 threads
     - see below
   * - signoff-26
     - f869078
     - ``make signoff`` in signoff-25's clone and build folder
     - see below
   * - signoff-27
     - 44a4d00
     - ``make signoff`` at 14 threads in a fresh clone with an empty build
       folder, with no lock beside it
     - see below
   * - ci-27
     - 44a4d00
     - ``.ci/run`` in a fresh clone with an empty ``HOME``
     - status 0 in 9 minutes: bench 16 of 16, coverage 3 of 3, mutants 2 of 2,
       the early sign-off run (exceptions, constrained, sdc) and the
       floorplan check (11 checks, 0 failed)
   * - short-1
     - 44a4d00
     - a copy of the testbench that counts waits, on cases written for it
     - see below
   * - fifo-1
     - 44a4d00
     - core resets with the FIFO full, on a copy of the generator and the
       testbench
     - see below
   * - stopmut-27
     - 44a4d00
     - the core clock stop check (idle run, limit 2%) on signoff-27's mutated
       netlist, once without a mutant and once for each survivor
     - see the verification guide, Coverage and mutants
   * - signoff-29
     - 0358bd7
     - ``make signoff`` in signoff-27's clone and build folder, with the lock
       beside it
     - see below
   * - ci-28
     - 0358bd7
     - ``.ci/run`` in a fresh clone beside the lock, with an empty ``HOME``
     - status 0 in 9 minutes: lock 3 of 3, bench 16 of 16, coverage 3 of 3,
       mutants 2 of 2 with the seven survivors of signoff-27, the early
       sign-off run and the floorplan check (11 checks, 0 failed)
   * - signoff-28
     - a35975b
     - ``signoff run --release -j 8`` on signoff-27's build, with the lock
       beside the clone and a folder of its own
     - see below
   * - readback-28
     - a35975b
     - ``make readback NUM_CORES=6`` on signoff-27's hand-off set
     - ``READBACK PASS: 57 passed, 0 failed``
   * - density-28
     - a35975b
     - the kit's density deck on signoff-27's GDS
     - 13 rules below their minimum, as release 1.2 (see below)

Data transitions after the electrical ECO (layout-21, layout-22)
----------------------------------------------------------------

layout-21's ``make data-slew`` on the final database:

.. code-block:: text

   Data pins: 76166 at the slow corner
       1.310 ns  u_dctacc.rdata[0]_reg/SCE                          net net13907
       1.310 ns  ANTENNA_636/A                                      net net13907
       1.307 ns  fanout2685/A                                       net net13907
   FIGURE worst_data_slew_ns 1.310
   Pins over 1.20 ns: 8

The slew stage had found two nets over 1.20 ns on the routed database and
buffered them. Routing them again raised net13907, a ``buf_1`` that drives
eight scan-enable pins, from 1.163 ns on ``5_4_eco.odb`` to 1.307 ns on
``5_5_slew.odb`` at the driver's output, with the driver's input unchanged
(0.043 ns), so the change is in the net's load. Commit 546c111 makes the stage
search with a transition limit of 1.08 ns (``SLEW_ECO_LIMIT``), 10% under the
SDC's. layout-22 buffered 18 nets (net13907 among them), and its
``make data-slew`` printed ``FIGURE worst_data_slew_ns 1.078`` and ``Pins
over 1.20 ns: 0``.

layout-22's timing (``make timing``): functional slow setup WNS +0.957 ns,
hold +0.143 ns; functional fast +3.144 ns and +0.064 ns; shift slow +5.823
ns and +0.143 ns; shift fast +7.446 ns and +0.064 ns; TNS 0 everywhere.

The sign-off run on layout-22 (check-22)
----------------------------------------

check-22 passed 26 groups, the kit's DRC deck (1,840 s), LVS, gatesim (24 of
24, 986 s), mutants and faults among them, and failed four:

.. code-block:: text

   FAIL  crossings    6 of 7 items passed, 140 s
           fail reset/u_core_reset.u_release.q_reg: u_core_reset.u_release.q_reg to u_pix_fifo.accepted_reg: stage 1 of 2 (u_pix_fifo.accepted_reg) must feed one flip-flop of its own clock and nothing else, ...
   FAIL  rtl          4 of 6 items passed, 1886 s
           fail registers: 3 of 6793 registers' next states differ from the RTL: u_channel.cell_state[0], u_channel.cell_state[1], u_channel.flush_open
           fail macros: 448 of 2270 macro inputs differ from the RTL: u_tree2.u_macro/A_BM[0], ...
   FAIL  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 3.5507e+06 (at most 3.54e+06)
   FAIL  record       14 of 17 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_rate_window_cycles

* **crossings.** The core reset now clears ``pix_tready`` and ``accepted``
  at once. The reset scheme takes only two-flop synchronizers, and these
  two flops are not one. Their release is safe because ``u_core_released``,
  the synchronizer of the same reset, holds both flops' D low for two more
  ``clk_pix`` edges. Commit b187eeb lists the crossing with scheme
  ``other`` and that reason, which the check prints as listed and not
  verified; ``reset_core`` is its test. cross-22 passed with it.
* **rtl.** ``flush_last``'s low five bits are always ones, synthesis made
  them constants, and the RTL's five flops, with no partner in the netlist,
  left the flush's end free in the proof. Through the core clock stop's
  enable the difference reached the SRAM inputs. Commit 876b438 keeps the
  width code instead (``flush_width``), so every flop has a partner.
* **goals.** The floorplan stage sized the core from the larger netlist and
  widened it by ten sites. Commit 4bc3b8e holds the core width of the
  frozen outline (``CORE_WIDTH`` = 2,093.76 um, die 2,143.68 x 1,648.98 um).
* **record.** The run was made without ``--record``; ``make signoff``
  records the new figure.

The placed database of the mended RTL (rtl-place-25)
----------------------------------------------------

Before routing, ``signoff run --only rtl,equiv -D stage=3_place`` on
signoff-25's placed database passed both groups (``rtl 6 of 6 items passed,
180 s``), so the ``flush_width`` change gives every RTL flop a partner.

signoff-25: a setup failure after the second ECO round
------------------------------------------------------

signoff-25 built every stage from an empty folder at 14 threads (synth 124 s,
place 160 s, cts 131 s, grt 347 s, drt 2,048 s, eco 1,073 s, eco2 745 s, slew
593 s) and wrote its timing report with a setup failure at the slow corner:

.. code-block:: text

   setup WNS -0.188 TNS -1.426, hold WNS 0.133 TNS 0.000 ns

   Startpoint: u_channel.cell_valid_reg
   Endpoint: _36653__clone_8
             (rising clock gating-check end-point clocked by clk_core)
       8    0.152    0.254    0.361    6.685 ^ _36653__enable/X (sg13g2_buf_4)
       2    0.111    0.703    0.669    7.367 ^ fanout13932/X (sg13g2_buf_1)
       8    0.115    0.728    0.792    8.165 ^ fanout14224/X (sg13g2_buf_1)
       6    0.141    0.892    0.714    9.201 ^ fanout13929/X (sg13g2_buf_1)
       8    0.162    1.021    1.039   10.243 ^ fanout13461/X (sg13g2_buf_1)
                                    -0.188   slack (VIOLATED)

The second ECO round had started from +0.69 ns. The same path is at -0.188 ns
on its own result (``5_4_eco.odb`` with its slow SPEF), so its rerouting made
it, and the slew and mend stages do not time the design. The run was stopped
in its own checks. Commit f869078 adds a third round of the same ECO
(``eco3``) between the second round and the electrical ECO. Its repair
reported ``final ... 0.222 ... _36653__clone_8/GATE`` before routing.

early-25, the sign-off run on signoff-25's build with a folder of its own,
was stopped after its ``drc`` group had passed (3 of 3 items, 2,573 s, the
extra rules included), with lock, crossings (8 of 8), lvs, gatesim and ir
among the groups passed before it.

signoff-26
----------

``make signoff`` at commit f869078 in signoff-25's clone found the stages up
to the second ECO round unchanged by the content of their inputs, and ran
eco3 (693 s), slew (578 s, 1.08 ns search), mend (5 s) and finish (10 s),
the hand-off set, the reports, the own checks (own-power 431 s) and the
sign-off command with ``--record``. Its final database:

.. code-block:: text

   setup WNS 0.198 TNS 0.000, hold WNS 0.149 TNS 0.000 ns     func slow
   setup WNS 2.963 TNS 0.000, hold WNS 0.080 TNS 0.000 ns     func fast
   setup WNS 6.160 TNS 0.000, hold WNS 0.150 TNS 0.000 ns     shift slow
   setup WNS 7.523 TNS 0.000, hold WNS 0.080 TNS 0.000 ns     shift fast
   FIGURE worst_data_slew_ns 1.071
   Pins over 1.20 ns: 0
   PASS utilization: 56.0% of a 3.340 mm2 core, -0.0 points from the 56% target (limit 1.0)
   PASS outline: die 2143.7 x 1649.0 um, 1.300:1, +0.00% from 1.30:1 landscape (limit 1%)
   PASS gated flops: 6157 of 6198 flops (99.3%) behind a clock gate, target at least 90%
   PASS idle power: 0.338 mW, 6.3% of full load (5.407 mW), limit 15%
   PASS quarter power: 1.949 mW, 36.0% of full load (5.407 mW), limit 40%
   own checks PASS

Clocks (``make clocks``): ``clk_core`` 3.061 to 3.399 ns at the slow corner
(mean 3.173, skew 0.338 ns), 1.907 to 2.124 ns typical (skew 0.217 ns),
1.256 to 1.413 ns fast (skew 0.157 ns); the SRAMs lead the registers' mean by
0.84 to 0.98 ns; ``clk_pix`` 1.352 to 1.408 ns (skew 0.056 ns).

Clock power (``make clock-power``, typical corner, workload activity):
2.874 mW in all. In the parts of the specification's clock power budget:
port, stop and the registers ahead of it 0.199 mW (budget 0.25); trunk and
SRAM branch 0.310 (0.35); tap to the coarse gates and the ungated registers
0.531 (0.50); gates and clones 0.291 (0.30); trees below the gates 1.545
(2.00).

The sign-off run's last lines (signoff-26, 30 groups passed, among them
drc with 862 rules of the main deck and the extra rules in 1,540 s, lvs, rtl,
gatesim 24 of 24, mutants 26 of 30 and 17 of 20, crossings 8 of 8 with the
core reset's clear listed and not verified, goals 3 of 3):

.. code-block:: text

   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_window_cycles=31 bench_rate_window_cycles=75.4 bench_pixel_stall_cycles=0 synth_cells=25174 die_area_um2=3.5349e+06 core_area_um2=3.3399e+06 cell_area_um2=7.2535e+05 wire_length_um=2.9057e+06 power_mw=5.4737 period_ns=8.333 setup_slack_ns=0.19772 hold_slack_ns=0.080357 timed_endpoints=27759 exceptions=16 excepted_endpoints=108 max_delays_ns=8.333
   SIGNOFF PASS pde: 30 passed; not applicable: frozen, rebuilt, levels, record

``make signoff`` ended with status 0 after 62 minutes. Static IR drop 0.039%
(VSS) and 0.043% (VDD). Not run for release 1.3: ``signoff run --release``,
``make readback``, the kit's density deck and ``make eco-trial``.

signoff-27
----------

``make signoff`` from a fresh clone of commit 44a4d00 (release 1.3's RTL and
flow with its records) with an empty build folder at 14 threads: synth 91 s,
place 209 s, cts 114 s, grt 297 s, drt 1,559 s, eco 736 s, eco2 572 s, eco3
539 s, slew 448 s, mend 4 s, finish 8 s, then the hand-off set, the reports,
the own checks (own-power 283 s) and the sign-off command with ``--record``;
109 minutes in all, make status 0. Every figure, the timing reports of both
modes at both corners, the clock and clock power reports and
``runs/signoff.csv`` came out as signoff-26's, and its layout picture is the
same file (same MD5 sum). The clone had no lock beside it. A selection of the run's last
lines:

.. code-block:: text

   own checks PASS
   PASS  drc          3 of 3 items passed, 1232 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       8 of 8 items passed, 48 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_window_cycles=31 bench_rate_window_cycles=75.4 bench_pixel_stall_cycles=0 synth_cells=25174 die_area_um2=3.5349e+06 core_area_um2=3.3399e+06 cell_area_um2=7.2535e+05 wire_length_um=2.9057e+06 power_mw=5.4737 period_ns=8.333 setup_slack_ns=0.19772 hold_slack_ns=0.080357 timed_endpoints=27759 exceptions=16 excepted_endpoints=108 max_delays_ns=8.333
   SIGNOFF PASS pde: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

The ``drc`` group ran 862 rules with the kit's extra rules on and found no
marker. Static IR drop 0.039% (VSS) and 0.043% (VDD).

A frame that ends inside its first line (short-1)
-------------------------------------------------

short-1 measured what a frame that ends soon after a flushed frame costs the
frame after it, at commit 44a4d00 with Verilator. The stimulus came from the
project's case generator (``model/gen_cases.py``, class ``Case``): the full
model, frame size 128x128, records of every window; a frame of 64 complete
lines, so that its end passes on cell row 15; then a frame of ``k`` beats of
its first line and no TLAST; then a full 128x128 frame, each start by TUSER
in the ``clk_pix`` cycle after the last beat before it. The testbench was a
copy of ``tb/pde_tb.sv`` in which a beat that waits inside a frame is counted
instead of failing the run. Every record matched the reference model.

.. code-block:: text

   k (beats of the short frame)      1    8   32   64   96
   clk_pix cycles of pix_tready low  76   69   46   15    0
   (inside the third frame's first line, after 17 beats had been taken)

The short frame's end beat waits in the FIFO until the flushed frame's end
record has left, about ``0.6 W`` ``clk_pix`` cycles after that frame's end,
and the third frame's first beats wait behind it. The specification (Frames)
states this wait. No case of the project's bench covers it.

Core resets with the FIFO full (fifo-1)
---------------------------------------

fifo-1 asserted ``rst_core_n`` alone while the FIFO was full, which no case of
the bench does. A copy of the case generator added to ``reset_core``, after
its six core resets under traffic, a 128x64 frame whose second line has one
beat, which the front end pads, followed at once by the third line; the core
reset fell a fraction of a ``clk_pix`` cycle after the third line's 17th beat
was taken, with the next beats offered. A copy of the testbench printed
``pix_tready`` at each assertion: it was low (the FIFO full) at every one of
these. The run fails on any beat taken while ``rst_core_n`` is low.

.. code-block:: text

   RTL                              phases of clk_pix                 result
   44a4d00                          0.04 0.2 0.4 0.6 0.8 0.97          BENCH PASS in each
   44a4d00, pix_fifo cleared        0.04 0.2 0.4 0.6 0.8 0.97,         BENCH PASS in each
   by rst_pix_n alone (the          and 0.97 at seeds 1, 2 and 3
   release 1.2 clear), without
   the six other core resets

The release 1.2 clear took no beat in this state either: the write side sees
the cleared read pointer through its synchronizer no sooner than the core
reset's own synchronizer clears ``pix_tready``. With the FIFO full behind a
model packet that waits for the lanes (a 128x64 frame with every leaf at -1
and the threshold at -200, so that each window runs about 200 trees and gives no
record, then the model packet's first 17 beats, then the reset at 0.5 of a
cycle), 44a4d00's
RTL also passed, with the waiting frame's trailer removed from the expected
records by hand, since the reset takes it from the lanes. The padded-line case
joined ``reset_core`` afterwards at phases 0.2 and 0.8, with a check that
``pix_tready`` is low at the assertion; with one beat fewer before the reset
that check failed (``pix_tready is not low at a core reset that the stimulus
places with the FIFO full``), as it should. The model-packet case is not in the
bench.

Hand-off set and release run of signoff-27's build
--------------------------------------------------

signoff-28 is ``signoff run signoff/pde.toml --release -j 8 --out`` a folder
of its own on signoff-27's build, at commit a35975b (documents only after
44a4d00), in the same clone with the lock beside it; 29 minutes. Its last
lines, with the notes left out but for the one on the extra DRC rules:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  crossings    8 of 8 items passed, 74 s
   PASS  drc          3 of 3 items passed, 603 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       19 of 19 items passed, 1007 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pde: 31 passed; not applicable: frozen, rebuilt, levels

readback-28 (``make readback`` on the same build) read the hand-off set back:
``READBACK PASS: 57 passed, 0 failed``, with functional setup +0.1977 ns at
the slow corner and hold +0.0804 ns at the fast corner from the resolved SDC
on the netlist, as on the database, and every Liberty arc within its
tolerance of the block's own timing.

density-28 ran the kit's density deck on signoff-27's GDS
(``run_drc.py --density_only --density_thr=4``, top cell ``pde``, 412 s). The
block holds no fill, and as in release 1.2 it reports 13 rules below their
minimum and none over a maximum:

.. code-block:: text

   AFil.g   Activ       31.22 %  (at least 35)
   M1.j     Metal1      25.51 %  (at least 35)
   M2.j     Metal2      18.46 %  (at least 35)
   M3.j     Metal3      19.91 %  (at least 35)
   M4.j     Metal4      18.51 %  (at least 35)
   M5.j     Metal5       5.87 %  (at least 35)
   TM1.c    TopMetal1    8.44 %  (at least 25)
   TM2.c    TopMetal2    0.00 %  (at least 25)
   windows under 25% (M1Fil.h to M5Fil.h): Metal1 5, Metal2 15, Metal3 15, Metal4 15, Metal5 20
   GatPoly  23.42 %  (at least 15), passes

The clock stop check on the mutants (stopmut-27)
------------------------------------------------

The clock stop testbench (``tb/clock_stop_tb.sv`` on ``tb/pde_tb.sv``) was
built with Verilator on the files of the sign-off command's mutant bench in
signoff-27's working folder (its mutated netlist and models), with
``-DNETLIST``, and run with ``+case=idle +limit_pct=2`` and
``+signoff_mutant=N``:

.. code-block:: text

   none  BENCH PASS  CLOCK STOP PASS 2 of 93357 core clock edges passed the stop
   8     BENCH PASS  CLOCK STOP FAIL 93357 of 93357
   10    BENCH PASS  CLOCK STOP FAIL 93357 of 93357
   12    BENCH PASS  CLOCK STOP FAIL 93357 of 93357
   28    BENCH PASS  CLOCK STOP FAIL 93357 of 93357
   96    BENCH PASS  CLOCK STOP PASS 2 of 93319
   101   BENCH PASS  CLOCK STOP PASS 2 of 93357
   111   BENCH PASS  CLOCK STOP PASS 2 of 93357

signoff-29
----------

Commit 0358bd7 adds two core resets with the FIFO full to ``reset_core``
(fifo-1 above) and changes only the testbench, the case generator, the case
files and documents after 44a4d00. ``make signoff`` at 0358bd7 in
signoff-27's clone and build folder, with the lock now beside the clone,
found every stage unchanged by the content of its inputs, ran the reports,
the own checks and the sign-off command with ``--record`` again, and ended
with make status 0 after 33 minutes. ``runs/signoff.csv`` did not change.

.. code-block:: text

   own checks PASS
   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 22 s
   PASS  mutants      2 of 2 items passed, 451 s
   PASS  drc          3 of 3 items passed, 1314 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       8 of 8 items passed, 58 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pde: 30 passed; not applicable: frozen, rebuilt, levels, record
