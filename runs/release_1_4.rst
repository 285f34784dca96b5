Release 1.4 runs
================

Release 1.4 mends the rest of the wait at a frame start that release 1.3
left: a frame that ends inside its first line held the frame after it. The
RTL change is in the channel unit and the window scheduler (specification,
RTL freeze), and the design is laid out anew from it in release 1.3's
outline, with the same flow. The runs below led to it, in order.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What ran
     - Result
   * - short-2
     - 61fbb7b, 24250dd, 4a1940e
     - Verilator builds of the bench on each RTL, on cases written for the
       run (below)
     - see below
   * - bench-30
     - 24250dd
     - ``signoff run --only bench -j 4``
     - PASS, 16 of 16 items
   * - fn-3
     - 24250dd
     - ``signoff run --only lock,design,coverage,mutants -j 4``
     - PASS: coverage 3 of 3, mutants 2 of 2, survivors 8, 10, 12, 28, 95
       and 111
   * - signoff-30
     - 24250dd
     - ``make signoff`` in a fresh clone
     - stopped in the clock tree stage once deep-1 had shown the second
       wait; no result
   * - deep-1
     - 61fbb7b, 24250dd, 4a1940e
     - the bench's own build on each RTL, with a frame whose windows run
       deep before the short frame (below)
     - see below
   * - bench-31
     - 4a1940e
     - ``signoff run --only bench -j 6``
     - PASS, 16 of 16 items; ``bench_window_cycles`` 31,
       ``bench_rate_window_cycles`` 75.4, ``bench_pixel_stall_cycles`` 0
   * - fn-4
     - 4a1940e
     - ``signoff run --only mutants -j 4``
     - PASS: 26 of 30, 18 of 20; survivors 8, 10, 12, 27, 95 and 111
   * - stopmut-4
     - 4a1940e
     - the core clock stop check (idle run, limit 2%) on fn-4's mutated
       netlist, once without a mutant and once for each survivor
     - see below
   * - geometry-1
     - 61fbb7b, 24250dd, 4a1940e
     - ``+case=geometry`` of 340349b, built on each RTL
     - see below
   * - signoff-31
     - 4a1940e
     - ``make signoff`` at 14 threads in a fresh clone with an empty build
       folder, beside the lock
     - see below
   * - signoff-32
     - 92dc33c
     - ``make signoff`` in signoff-31's clone and build folder
     - see below
   * - ci-29
     - 92dc33c
     - ``.ci/run`` in a fresh clone beside the lock, with an empty ``HOME``
     - status 0 in 563 s: lock 3 of 3, bench 16 of 16, coverage 3 of 3,
       mutants 2 of 2, the early sign-off run (exceptions, constrained, sdc)
       and the floorplan check (11 checks, 0 failed)
   * - signoff-33
     - 92dc33c
     - ``signoff run --release -j 6`` on signoff-31's build, with a folder of
       its own
     - ``SIGNOFF PASS pde: 31 passed; not applicable: frozen, rebuilt,
       levels`` (record 18 of 18, faults 19 of 19), 1,911 s
   * - readback-33
     - 92dc33c
     - ``make readback NUM_CORES=6`` on signoff-31's hand-off set
     - ``READBACK PASS: 57 passed, 0 failed``

A frame that ends inside its first line (short-2)
-------------------------------------------------

short-2 played cases written with the project's case generator
(``model/gen_cases.py``, class ``Case``), each with the watch of the
testbench on, so that a beat that waits inside a frame fails the run. Each
placement is a frame, then a short frame whose TUSER beat comes in the
``clk_pix`` cycle after that frame's last beat, then a full frame in the cycle
after the short frame's last beat, all at the frame size named, with the
default threshold and a model loaded:

.. list-table::
   :header-rows: 1

   * - Case
     - Placements (frame before, beats of the short frame)
     - 61fbb7b
     - 24250dd
     - 4a1940e
   * - s128
     - 128x64: complete then 1, 70, 76 and 2 beats; cut after 32 lines then
       1 and 70 beats
     - FAIL at the first
     - PASS
     - PASS
   * - s256
     - 256x64: complete then 1 and 150 beats; cut after 32 lines then 1 and
       39 beats
     - FAIL at the first
     - PASS
     - PASS
   * - s640
     - 640x64: complete then 1 and 370 beats; cut after 32 lines then 1 beat
     - FAIL at the first
     - PASS
     - PASS
   * - two
     - 128x64: complete, then two frames of 1 beat in a row
     - not run
     - FAIL
     - FAIL
   * - two70
     - 128x64: complete, then two frames of 30 beats in a row
     - not run
     - FAIL
     - not run

The failures are the watch's own line, for example on 61fbb7b:

.. code-block:: text

   BENCH FAIL pix_tready is low with a beat offered inside a frame, at line 0 of the frame started at 896.737 us (case s128 at 897.444 us)

Two short frames in a row still wait, as the specification now states
(Frames).

The frame before still decided (deep-1)
---------------------------------------

deep-1 counted the ``clk_pix`` cycles with ``pix_tready`` low inside frames
(the bench's stall count, with the watch off) for a 128x128 frame with a
person at (40, 64) and the default threshold, then a short frame, then a
128x128 frame, each start in the cycle after the last beat before it:

.. list-table::
   :header-rows: 1

   * - Short frame
     - 61fbb7b
     - 24250dd
     - 4a1940e
   * - none
     - not run
     - 0
     - 0
   * - 1 beat
     - 658
     - 660
     - 0
   * - 85 beats
     - not run
     - 577
     - 0
   * - 1, 2 and 4 whole lines
     - not run
     - not run
     - 0, 0, 0

At 128x64 with a person at (40, 0), short frames of 85 and 200 beats gave 0
on 4a1940e. With 24250dd's RTL the wait fell at line 4 of the frame after
the short frame. The short frame's start and end records filled the window
scheduler's second frame context while the frame before was still decided,
so the compressor held the next frame's start record, and the channel unit
held that frame's first cells of line 4 behind it. 4a1940e gives the
scheduler a third context.

The bench case (geometry-1)
---------------------------

``geometry`` of commit 340349b ends with the seven early-end placements that
the verification guide lists. Built on each RTL with the bench's own build
command:

.. code-block:: text

   61fbb7b  BENCH FAIL pix_tready is low with a beat offered inside a frame, at line 0 of the frame started at 11690.156 us (case geometry at 11690.864 us)
   24250dd  BENCH FAIL pix_tready is low with a beat offered inside a frame, at line 4 of the frame started at 13827.673 us (case geometry at 13852.923 us)
   4a1940e  BENCH PASS

With 24250dd's RTL and the watch off, the last placement holds
``pix_tready`` low for 1,111 ``clk_pix`` cycles, and for none with
4a1940e's.

The clock stop check on the mutants (stopmut-4)
-----------------------------------------------

The clock stop testbench (``tb/clock_stop_tb.sv`` on ``tb/pde_tb.sv``) was
built with Verilator on the files of fn-4's mutant bench (its mutated netlist
and models), with ``-DNETLIST``, and run with ``+case=idle +limit_pct=2`` and
``+signoff_mutant=N``:

.. code-block:: text

   none  BENCH PASS  CLOCK STOP PASS 2 of 93357 core clock edges passed the stop
   8     BENCH PASS  CLOCK STOP FAIL 93357 of 93357
   10    BENCH PASS  CLOCK STOP FAIL 93357 of 93357
   12    BENCH PASS  CLOCK STOP FAIL 93357 of 93357
   27    BENCH PASS  CLOCK STOP FAIL 93357 of 93357
   95    BENCH PASS  CLOCK STOP PASS 2 of 93319
   111   BENCH PASS  CLOCK STOP PASS 2 of 93357

signoff-31
----------

``make signoff`` in a fresh clone of commit 4a1940e, with an empty build
folder, 14 threads and the lock beside the clone, built every stage (synth
101 s, place 207 s, cts 94 s, grt 186 s, drt 1,290 s, the three ECO rounds
636, 543 and 479 s, slew 489 s), the hand-off views and reports, passed the
own checks and ended with make status 0 after 6,085 s. Setup read +0.08 ns
at global route and +0.35 ns before the second ECO round. The sign-off run's
groups, in the order they ended:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 16 s
   PASS  crossings    8 of 8 items passed, 59 s
   PASS  slack        36 of 36 items passed, 60 s
   PASS  coverage     3 of 3 items passed, 71 s
   PASS  clocks       16 of 16 items passed, 104 s
   PASS  gatesim      24 of 24 items passed, 301 s
   PASS  rtl          6 of 6 items passed, 450 s
   PASS  mutants      2 of 2 items passed, 466 s
   PASS  lvs          11 of 11 items passed, 496 s
   PASS  drc          3 of 3 items passed, 1276 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       8 of 8 items passed, 52 s
   SIGNOFF PASS pde: 30 passed; not applicable: frozen, rebuilt, levels, record

(selected lines; the 17 groups left out passed too). The worst setup path is
``u_channel.cell_x[1]_reg/Q`` to ``u_compressor.buffer_s1[95]_reg/D``,
+0.352 ns at the slow corner; the worst hold is ``u_tree0.data_q[19]_reg/Q``
to ``u_band_fetch.tail[30]_reg/SCD``, +0.080 ns at the fast corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-27 (release 1.3)
     - signoff-31
   * - Synthesized cells, flops
     - 25,174, 6,198
     - 25,372, 6,305
   * - Setup, functional, slow corner
     - +0.198 ns
     - +0.352 ns
   * - Hold, fast corner
     - +0.080 ns
     - +0.080 ns
   * - ``clk_core`` insertion delay, skew (slow)
     - 3.061 to 3.399 ns, 0.338 ns
     - 3.115 to 3.462 ns, 0.347 ns
   * - Worst data transition (slow)
     - 1.071 ns
     - 1.077 ns
   * - Cells placed, in the final database
     - 31,372, 35,945
     - 31,422, 36,120
   * - Standard-cell power, full load, idle, quarter
     - 5.407 mW, 6.3%, 36.0%
     - 5.503 mW, 6.6%, 36.3%
   * - Clock power (``make clock-power``), tap to the coarse gates
     - 2.874 mW, 0.531 mW
     - 2.960 mW, 0.530 mW
   * - Wire length
     - 2.906 m
     - 2.881 m
   * - IR drop, VSS and VDD
     - 0.039%, 0.043%
     - 0.051%, 0.062%

Clock power (``make clock-power``, typical corner, workload activity):
2.960 mW in all. In the parts of the specification's clock power budget:
port, stop and the registers ahead of it 0.200 mW (budget 0.25); trunk and
SRAM branch 0.336 (0.35); tap to the coarse gates and the ungated registers
0.530 (0.50); gates and clones 0.282 (0.30); trees below the gates 1.611
(2.00).

The coverage check reported 1,457 of 1,475 lines and 790 of 798 branches at
4a1940e, whose bench did not yet hold the early-end placements of
``geometry``. The first lines that it names as not reached are the loads of
the channel unit's second context (``rtl/channel_unit.sv`` lines 502 to 505).

signoff-32
----------

Commit 92dc33c adds the ``geometry`` placements, the documents and
signoff-31's record after 4a1940e, and changes no input of a stage. ``make
signoff`` at 92dc33c in signoff-31's clone and build folder found every stage
unchanged by the content of its inputs, ran the reports, the own checks and
the sign-off command with ``--record`` again, and ended with make status 0
after 1,660 s in ``SIGNOFF PASS pde: 30 passed; not applicable: frozen,
rebuilt, levels, record``. ``runs/signoff.csv`` did not change. With the
early-end placements in the bench, coverage reached 1,475 of 1,475 lines and
797 of 798 branches; the branch left is ``rtl/channel_unit.sv`` line 527
(``cond_else``). The mutant check gave the same six survivors as signoff-31
and fn-4, and the twelve bench runs added up to 27.4 s of simulation.
