Releases
========

Each release hands over ``pde``, the pedestrian detection engine of the truck
camera chip, as one hard block on IHP SG13G2. It takes VGA luma at 60 frames/s on
an AXI4-Stream, runs a soft cascade of 512 trees over every 32x64-pixel window
at three octaves with six lockstep lanes, and sends detections as 64-bit records
on a second stream. The block is one flat level with eight SRAM macros, closed at
120 MHz at the slow corner (1.08 V, 125 C) with 5% OCV, and at hold at the fast
corner. How you connect it is described in the integration guide.

Release 1.4
-----------

Release 1.4 is commit 92dc33c. It mends the rest of the wait at a frame
start that release 1.3 left, and is laid out anew from that RTL in release
1.3's outline, with the same flow, clock architecture and spare cells.

* **A frame that ends inside its first line no longer holds the next
  frame.** The channel unit queues the end of a frame that ends inside its
  first cell row behind that frame's start record, and a second context slot
  lets the next frame open meanwhile. The window scheduler holds the contexts
  of three frames, so such a frame and the frame after it are both taken
  while the frame before them is still decided. This holds after a complete
  frame and after an early end, at every width. Two or more such frames in a
  row can still make the frame after them wait (specification, Frames).
  ``geometry`` fails on any wait after seven such frames (verification
  guide).
* **The rate goal.** The locked limits hold ``bench_window_cycles`` at most
  76, the rate budget that the specification derives, and
  ``signoff/pending`` is empty.

``make signoff`` in a fresh clone of commit 4a1940e (the mended RTL and the
flow), beside the lock and with an empty build folder, rebuilt every stage
at 14 threads (signoff-31). Commit 92dc33c adds the ``geometry`` placements,
the documents and signoff-31's record, and ``make signoff`` at 92dc33c in
the same clone and build folder (signoff-32) rebuilt no stage and ran the
own checks and the sign-off command again.

.. list-table:: Release record
   :header-rows: 1

   * - Item
     - Value
   * - Commit
     - 92dc33c
   * - Build
     - signoff-31: ``make signoff`` from a clean checkout of 4a1940e, empty
       build folder, 14 threads, 101 minutes, make status 0
   * - Sign-off verdict
     - ``SIGNOFF PASS pde: 30 passed; not applicable: frozen, rebuilt,
       levels, record`` (signoff-31, ``--record``, lock and goals compared,
       extra DRC rules on; ``drc`` 1,276 s, 862 rules, no marker).
       ``SIGNOFF PASS pde: 30 passed; not applicable: frozen, rebuilt, levels,
       record`` (signoff-32 at 92dc33c on the same build, 28 minutes,
       ``runs/signoff.csv`` unchanged). ``SIGNOFF PASS pde: 31 passed; not
       applicable: frozen, rebuilt, levels`` (signoff-33, ``--release`` on
       signoff-31's build, lock and record compared, extra DRC rules left out
       by the command at a release)
   * - Hand-off set
     - ``READBACK PASS: 57 passed, 0 failed`` (readback-33, ``make readback``
       on signoff-31's build)
   * - Own checks
     - ``own checks PASS`` in signoff-31 and signoff-32
   * - Open sign-off items
     - none (``signoff/pending`` is empty)
   * - Die
     - 2,143.68 x 1,648.98 um (3.535 mm2), as in releases 1.0 to 1.3

.. list-table:: Targets and results of releases 1.3 and 1.4
   :header-rows: 1

   * - Target
     - Specification or limit
     - Release 1.3 (signoff-27)
     - Release 1.4 (signoff-31)
   * - Full-load standard-cell power
     - at most 5.9 mW
     - 5.407 mW, clock 2.899 mW (54%)
     - 5.503 mW, clock 2.984 mW (54%)
   * - Idle power
     - at most 15% of full load
     - 6.3% (0.338 mW)
     - 6.6% (0.366 mW)
   * - Power at a quarter of the frame rate
     - at most 40% of full load
     - 36.0% (1.949 mW)
     - 36.3% (1.999 mW)
   * - Core clock, functional mode, slow corner
     - 120 MHz, 5% OCV
     - WNS +0.198 ns, TNS 0
     - WNS +0.352 ns, TNS 0
   * - Core clock, functional mode, fast corner
     - met
     - WNS +2.963 ns, TNS 0
     - WNS +3.230 ns, TNS 0
   * - Scan shift, slow and fast corners
     - 25 MHz
     - WNS +6.160 and +7.523 ns
     - WNS +6.234 and +7.549 ns
   * - Hold, fast corner (both modes)
     - at least +0.05 ns
     - +0.080 ns, TNS 0
     - +0.080 ns, TNS 0
   * - ``clk_core`` insertion delay and skew, slow corner
     - at most 3.60 and 0.40 ns
     - 3.061 to 3.399 ns, skew 0.338 ns
     - 3.115 to 3.462 ns, skew 0.347 ns
   * - Worst data transition, slow corner
     - at most 1.20 ns
     - 1.071 ns, none over
     - 1.077 ns, none over
   * - Utilization, spare cells included
     - within a point of 56%
     - 56.0%
     - 56.2%
   * - Placed standard cells after placement, in the final database
     - about 30,000
     - 31,372, 35,945
     - 31,422, 36,120
   * - Flops behind clock gates
     - at least 90%
     - 99.3% (6,157 of 6,198)
     - 99.3% (6,264 of 6,305)
   * - Pixel stalls inside frames at VGA 60 frames/s
     - none
     - 0 (``rate``, 75.4 lane cycles a position)
     - 0 (``rate``, 75.4 lane cycles a position)
   * - Mutants
     - 26 of 30, 14 of 20
     - 26 of 30, 17 of 20
     - 26 of 30, 18 of 20

The power figures are the own checks' (typical corner, ``workload``
activity). The two RTL changes add 107 flops (6,305 against 6,198) and 198
synthesized cells. Setup at the slow corner is 0.15 ns better than release
1.3's. The worst path runs from the channel unit's output register to the
compressor's flush buffer, and the clock gate enables that bound release
1.3 are no longer worst. The twelve bench runs add up to 27.4 s of simulation
in signoff-32, under the 40 s that the sign-off command advises.

Open items of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~

* Two or more frames in a row that end inside their first line can make the
  frame after them wait (specification, Frames), and no run covers that.
* The ``rate`` run measures the frame's average; the average over the
  peak's positions alone is not measured.
* ``reset_core`` asserts a core reset with the FIFO full only behind a
  padded short line, and neither that case nor a core reset behind a
  waiting model packet (fifo-1) fails with release 1.2's clear, so the bench
  has no case that only the mended clear passes with the FIFO full.
* The crossing check takes the core reset's direct clear of ``pix_tready``
  and ``accepted`` on its reason (scheme ``other``), not verified.
* The clock network's third part, the tree from the tap to the coarse gates,
  draws 0.530 mW against 0.50 (``make clock-power`` in signoff-31: 0.200,
  0.336, 0.530, 0.282 and 1.611 mW in the order of the specification's
  table, 2.960 mW in all).
* Six mutants survive the testbench (verification guide).
* No run reaches one branch of the channel unit: the flags of a frame whose
  end is queued in the same cycle as its start record leaves
  (``rtl/channel_unit.sv`` line 527). Coverage is 1,475 of 1,475 lines and
  797 of 798 branches (signoff-32).
* The metal-only ECO trial (``make eco-trial``) names nets of release 1.2's
  netlist, so it runs at commit cadad0d on release 1.2's final database, not
  on this release's. It stays in the tree, outside the build and CI. The
  block holds no fill, and the open items of release 1.2 on fill, spare
  cells in ch2 to ch4, antennas in the metal-only ECO and the skew step
  stand.

Release 1.3
-----------

Release 1.3 is commit f869078. It mends two defects at the pixel port of
release 1.2 and is laid out anew from that RTL, in the same outline, with the
same clock architecture and spare cells.

* **A frame's first line no longer waits.** The channel unit took a frame's
  first pixel only once it was idle, so the previous frame's last cell row
  and end record (about 12 core cycles a cell) fell on the new frame's first
  line, after a complete frame and after an early end alike, and
  ``pix_tready`` fell for about 0.6 W ``clk_pix`` cycles after 18 beats. The
  unit now takes the new frame's pixels beside that work: a new cell writes a
  partial-sum slot only once the flush has read it, the new frame's context
  waits in its own registers, and its start record follows the previous end
  record. ``config`` fails on any wait inside a frame after an early end and
  after frames back to back.
* **No beat is taken in a core reset.** ``pix_tready`` and ``accepted`` were
  cleared only through the core reset's synchronizer into ``clk_pix``, so up
  to three beats completed after ``rst_core_n`` fell and were dropped. Either
  reset now clears both at once, and their release still waits for the
  synchronizer. ``reset_core`` asserts ``rst_core_n`` alone at six phases of
  ``clk_pix`` with beats offered, and twice with the FIFO full. The crossing check takes this clear as
  listed with its reason and not verified.
* **A run at the rate budget.** The rate budget is now derived from the peak
  after block row 11: 76 lane cycles a position (specification, Rate budget).
  The ``rate`` run sends a 640x480 frame at the 60 frames/s line timing with
  every window rejected after 61 trees and gives the stall figure:
  no stall at 75.4 lane cycles a position (signoff-27).
* **The flow.** The floorplan holds the core width of the frozen outline
  (``CORE_WIDTH``), since the larger netlist would have widened the die to
  3.551 mm2, over the locked goal. The electrical ECO buffers every net over
  1.08 ns, since its own rerouting raised a neighbour from 1.163 to 1.307 ns
  in layout-21. A third timing ECO round (``eco3``) mends what the second
  round's rerouting slowed: signoff-25's second round left setup at -0.188
  ns on a clock gate's enable tree. The flow runs at 14 threads.

``make signoff`` in a fresh clone of commit 876b438, with a build folder that
started empty, rebuilt every stage at 14 threads (signoff-25), and its timing
report showed setup at -0.188 ns on a clock gate's enable tree, which the
second ECO round's rerouting had slowed. Commit f869078, the release, adds a
third ECO round. ``make signoff`` at f869078 in the same clone and build
folder (signoff-26) found every stage up to the second ECO round unchanged by
the content of its inputs, ran the third round and the stages after it, the
hand-off set, the reports and the own checks, and the sign-off command with
``--record``, the lock compared and the extra DRC rules on.

``make signoff`` in a fresh clone of commit 44a4d00 (signoff-27), with an
empty build folder, then built every stage again at 14 threads and came to
the same figures, reports, layout picture and verdict with the lock left out, since
its clone had none beside it. signoff-28 is the ``--release`` run on that
build with the lock compared, and readback-28 reads its hand-off set back.
Commit 0358bd7 adds two core resets with the FIFO full to the testbench, and
``make signoff`` at 0358bd7 in the same clone and build folder (signoff-29)
rebuilt no stage and ran the own checks and the sign-off command again, with
the lock compared.

.. list-table:: Release record
   :header-rows: 1

   * - Item
     - Value
   * - Commit
     - f869078
   * - Build
     - signoff-27: ``make signoff`` from a clean checkout of 44a4d00 (f869078
       with its records), empty build folder, 14 threads, 109 minutes. Its
       figures, reports and layout picture equal those of signoff-26, which
       continued signoff-25's clean checkout of 876b438 at f869078
   * - Sign-off verdict
     - ``SIGNOFF PASS pde: 29 passed; not applicable: lock, frozen, rebuilt, levels, record`` (signoff-27, ``--record``, goals compared, extra DRC rules on; ``drc`` 1,232 s, 862 rules, no marker; no lock beside its clone). ``SIGNOFF PASS pde: 31 passed; not applicable: frozen, rebuilt, levels`` (signoff-28, ``--release`` on signoff-27's build, lock and record compared, extra DRC rules left out by the command at a release). ``SIGNOFF PASS pde: 30 passed; not applicable: frozen, rebuilt, levels, record`` (signoff-29 at 0358bd7 on the same build, lock compared, extra DRC rules on)
   * - Hand-off set
     - ``READBACK PASS: 57 passed, 0 failed`` (readback-28, ``make readback``
       on signoff-27's build)
   * - Own checks
     - ``own checks PASS`` in signoff-27
   * - Open sign-off items
     - one ``signoff/pending`` row, on the locked goal for
       ``window_cycles``, which release 1.4 removes
   * - Die
     - 2,143.68 x 1,648.98 um (3.535 mm2), as in releases 1.0 to 1.2

.. list-table:: Targets and results of releases 1.2 and 1.3
   :header-rows: 1

   * - Target
     - Specification or limit
     - Release 1.2 (signoff-19)
     - Release 1.3 (signoff-27)
   * - Full-load standard-cell power
     - at most 5.9 mW
     - 5.340 mW, clock 2.847 mW (53%)
     - 5.407 mW, clock 2.899 mW (54%)
   * - Idle power
     - at most 15% of full load
     - 7.1% (0.380 mW)
     - 6.3% (0.338 mW)
   * - Power at a quarter of the frame rate
     - at most 40% of full load
     - 36.7% (1.961 mW)
     - 36.0% (1.949 mW)
   * - Core clock, functional mode, slow corner
     - 120 MHz, 5% OCV
     - WNS +0.859 ns, TNS 0
     - WNS +0.198 ns, TNS 0
   * - Core clock, functional mode, fast corner
     - met
     - WNS +3.147 ns, TNS 0
     - WNS +2.963 ns, TNS 0
   * - Scan shift, slow and fast corners
     - 25 MHz
     - WNS +6.116 and +7.517 ns
     - WNS +6.160 and +7.523 ns
   * - Hold, fast corner (both modes)
     - at least +0.05 ns
     - +0.077 ns, TNS 0
     - +0.080 ns, TNS 0
   * - ``clk_core`` insertion delay and skew, slow corner
     - at most 3.60 and 0.40 ns
     - 3.136 to 3.475 ns, skew 0.339 ns
     - 3.061 to 3.399 ns, skew 0.338 ns
   * - Worst data transition, slow corner
     - at most 1.20 ns
     - 1.192 ns, none over
     - 1.071 ns, none over
   * - Utilization, spare cells included
     - within a point of 56%
     - 55.6%
     - 56.0%
   * - Placed standard cells after placement, in the final database
     - about 30,000
     - 31,188, 35,604
     - 31,372, 35,945
   * - Flops behind clock gates
     - at least 90%
     - 99.3% (6,050 of 6,091)
     - 99.3% (6,157 of 6,198)
   * - Pixel stalls inside frames at VGA 60 frames/s
     - none
     - not measured at the rate budget
     - 0 (``rate``, 75.4 lane cycles a position)
   * - Mutants
     - 26 of 30, 14 of 20
     - 26 of 30, 18 of 20
     - 26 of 30, 17 of 20

Setup at the slow corner is 0.66 ns thinner than release 1.2's: the new
layout's worst paths are clock gate enables behind chains of small fanout
buffers, which the ECO rounds mend only to their margin.

Open items of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

* The ``rate`` run measures the frame's average; the average over the
  peak's positions alone is not measured.
* A frame that ends inside its first line, within about ``0.6 W``
  ``clk_pix`` cycles of the end of a frame whose last cell row is passed on,
  makes the next frame's first line wait (short-1 measured 76 ``clk_pix``
  cycles at ``W`` = 128 after a frame of one beat, ``runs/release_1_3.rst``).
  Release 1.4 mends it.
* ``reset_core`` asserts a core reset with the FIFO full only behind a
  padded short line, twice. Behind a waiting model packet it was run once,
  outside the bench (fifo-1), and no beat was taken in reset. Neither case
  fails with release 1.2's clear (``runs/release_1_3.rst``), so the bench
  has no case that only the mended clear passes with the FIFO full.
* The crossing check takes the core reset's direct clear of ``pix_tready``
  and ``accepted`` on its reason (scheme ``other``), not verified.
* The twelve bench runs take 42 to 44 s together, over the 40 s that the
  sign-off command advises, because of the 640x480 ``rate`` frame.
* The clock network's third part, the tree from the tap to the coarse gates,
  draws 0.531 mW against 0.50 (release 1.2: 0.544); the cause found in
  release 1.2, the pixel clock's tree, was not traced further.
* Seven mutants survive the testbench (verification guide).
* The metal-only ECO trial runs on release 1.2's database only. The kit's
  density deck on release 1.3's GDS (density-28) reports the 13 minimums
  that release 1.2's did, since the block holds no fill. The open items of
  release 1.2 on fill, spare cells in ch2 to ch4, antennas in the metal-only
  ECO and the skew step stand.

Release 1.2
-----------

Release 1.2 is commit 77dcbcf. It keeps the RTL, the outline and the clock
architecture of release 1.1 and adds what a fix after tape-out needs, with
two findings from reading release 1.1's hand-off set.

* **Spare cells.** A fix that changes only the metal and via masks needs
  cells in the base layers. The placement stage now adds 336 spare cells in
  24 clusters (two inverters, two NAND2, two NOR2, an AOI21, an OAI21, an
  XOR2, an XNOR2, a MUX2, a ``buf_4`` and two reset flip-flops each) with 96
  tie cells, on a grid over the logic band and in ch1 of the SRAM comb
  (specification, Floorplan, Spare cells). They are tied off, fixed in place
  and ``dont_touch``, in no scan chain and on no clock tree.
* **A metal-only ECO stage.** ``make metal-eco`` applies a change file to a
  copy of the final database with spare cells alone, routes only the changed
  nets, and writes the timing reports, the GDS and the hand-off views
  (integration guide, Metal-only fixes). ``signoff/metal_eco.toml`` judges
  such a change with ``[frozen]`` (base layers, placement, ports, pins, pin
  order and outline kept) and ``equiv`` against the changed RTL's netlist.
  The trial change (``make eco-trial``) is not part of the release
  (``runs/eco_trial.rst``). On a copy of release 1.2's final database
  (eco-trial-3, commit c44e574) every group that it runs passed, the kit's
  DRC deck included: ``SIGNOFF PARTIAL metal_eco (not signed off): 21
  passed``, with the bench and the other groups that do not apply to a
  metal-only change not run; frozen found no change, and 445 nets were
  rerouted. Its first run on that database (eco-trial-2) stopped on a fault
  of the stage, a neighbour's antenna net named with escaped brackets, which
  c44e574 fixes.
* **A data transition limit.** Release 1.1's SDC set none, so the library's
  2.507 ns bound was the only one: 266 data pins were over 1.20 ns at the
  slow corner, the worst at 2.446 ns, and the worst setup path crossed a
  1.51 ns edge into the bank gates' enable tree. Both modes' SDC now set
  1.20 ns (specification, Clocking, Data transition), every repair step of
  the flow repairs to it, and ``make data-slew`` reports the worst data edge.
  The bank gates' enable trees were repaired with the rest: the slowest edge
  into a clone's enable buffer was 2.266 ns on signoff-14's final database
  and is 1.124 ns on signoff-17's (slow corner, extracted, read at the input
  of each of the 74 and 72 ``*_enable`` buffers).
* **The kit's extra DRC rules.** The sign-off command leaves them out above
  10,000 cells unless asked; ``signoff/pde.toml`` now asks. On release 1.1's
  build they ran in 1,653 s at 6 cores with no marker (drc-extra-11), and
  they run in the sign-off run of ``make signoff`` from signoff-16 on (a
  ``--release`` run of over 10,000 cells leaves them out).
* **Placement.** The capture flops' repeaters were removed with
  ``remove_buffers`` and their names as one argument. In release 1.1 the list
  was empty; with spare cells it held six names, and the command removed
  6,200 other buffers too (place-7, 20% more wire after placement). The
  repeaters are now bypassed one by one.

The clock wire RC of the layers that release 1.1's routed clock nets use
(1.87 ohm/um and 0.171 fF/um by length, against the platform's 2.49 and
0.145) was tried on the same placed database (grt-rc-layers against
grt-rc-platform). The tree built with it came out later and wider at global
route (latest register 3.887 against 3.700 ns, skew 0.505 against 0.456 ns)
and needed 636 balancing cells against 607, so the platform's value stays.
Read on release 1.1's own tree against its extracted arrivals, the value had
cut the clock stage's bias between the comb's and the band's registers from
0.015 to 0.001 ns, but the tree that it builds is what counts. On the routed
release 1.2 tree the ECO's skew step delayed 24 branches (release 1.1: 3).

``make signoff`` in a fresh clone of commit bb0b1fc, with a build folder
that started empty, rebuilt every stage at 8 threads, wrote the hand-off set,
ran the own checks and then the installed sign-off command with ``--record``,
the lock compared and the extra DRC rules on (signoff-16). It failed on two
items: the kit's deck found one Metal2 notch (``M2.b`` at (1482.24, 890.28),
a 5 nm step between a jog of net ``_16384_`` and its via, which the router's
checker does not see), and the ``chain_cut`` fault's build tied a scan pin to
the first tie-low net that it found, a spare cluster's ``dont_touch`` net.
Commit f417957 routes the net again in the mend stage
(``flow/reroute_nets.txt``) and keeps the fault off the spare ties. In the
same clone, ``make signoff`` at f417957 found every stage up to the slew
stage unchanged by the content of its inputs, rebuilt the mend and finish
stages, the hand-off set and the reports, and ran the own checks and the
sign-off command again (signoff-17). The sign-off command then ran on that
build with ``--release`` and a report folder of its own (signoff-18). Both
``make signoff`` runs ended with status 2 after their sign-off runs, since
``make clock-power`` stopped on the spare flip-flops' clockless clock pins;
commit 77dcbcf, the release, fixes that report and changes no input of the
build, and its ``make clock-power`` on signoff-17's build gave the clock
power below.

``make signoff`` in a fresh clone of commit 77dcbcf, with a build folder that
started empty, then rebuilt every stage at 8 threads, the hand-off set, the
reports and the own checks, and ran the sign-off command with ``--record``,
the lock compared and the extra DRC rules on (signoff-19). Its synthesized netlist and stage databases, from
synthesis to the final database, are byte for byte those of signoff-16 and
signoff-17 (signoff-17's from the mend stage on), but for the global route
database, which has the same size and differs in 2,619 single bytes while the
detailed route read from it is the same; its GDS and SPEF files differ from
signoff-17's only in their date stamps, so the figures below are signoff-19's and signoff-17's alike. The sign-off command ran on that build
with ``--release`` and a report folder of its own (signoff-20), and ``make
readback`` read its hand-off set.

.. list-table:: Release record
   :header-rows: 1

   * - Item
     - Value
   * - Commit
     - 77dcbcf
   * - Build
     - signoff-19, ``make signoff`` from a clean checkout of 77dcbcf with an
       empty build folder, 8 threads, 165 minutes
   * - Sign-off verdict
     - ``SIGNOFF PASS pde: 30 passed; not applicable: frozen, rebuilt, levels, record`` (signoff-19, ``--record``, lock and goals compared,
       extra DRC rules on)
   * - Release verdict
     - ``SIGNOFF PASS pde: 31 passed; not applicable: frozen, rebuilt, levels`` (signoff-20, ``--release``, with the faults planted at
       a release and the record compared)
   * - Own checks
     - ``own checks PASS`` in signoff-19
   * - Read-back of the hand-off set
     - ``READBACK PASS: 57 passed, 0 failed`` on signoff-19's build
   * - Earlier runs
     - signoff-16, a clean checkout of bb0b1fc: ``SIGNOFF FAIL pde (not
       signed off): 28 passed; failed: drc, faults; not applicable: frozen,
       rebuilt, levels, record``; signoff-17, ``make signoff`` at f417957
       continued in signoff-16's build folder: ``SIGNOFF PASS pde: 30 passed;
       not applicable: frozen, rebuilt, levels, record``; signoff-18,
       ``--release`` on signoff-17's build: ``SIGNOFF PASS pde: 31 passed; not
       applicable: frozen, rebuilt, levels``
   * - Open sign-off items
     - none in ``signoff/pending``
   * - Die
     - 2,143.68 x 1,648.98 um (3.535 mm2), as in releases 1.0 and 1.1

.. list-table:: Targets and results of releases 1.1 and 1.2
   :header-rows: 1

   * - Target
     - Specification or limit
     - Release 1.1 (signoff-14)
     - Release 1.2 (signoff-19)
   * - Full-load standard-cell power
     - at most 5.9 mW
     - 5.280 mW, clock 2.828 mW (54%)
     - 5.340 mW, clock 2.847 mW (53%)
   * - Idle power
     - at most 15% of full load
     - 7.2% (0.382 mW, clock 0.266)
     - 7.1% (0.380 mW, clock 0.263)
   * - Power at a quarter of the frame rate
     - at most 40% of full load
     - 36.8% (1.945 mW, clock 1.045)
     - 36.7% (1.961 mW, clock 1.045)
   * - Sign-off power figure
     - none
     - ``power_mw=5.3558``
     - ``power_mw=5.4189``
   * - Core clock, functional mode, slow corner
     - 120 MHz, 5% OCV
     - WNS +0.312 ns, TNS 0
     - WNS +0.859 ns, TNS 0
   * - Core clock, functional mode, fast corner
     - met
     - WNS +3.204 ns, TNS 0
     - WNS +3.147 ns, TNS 0
   * - Scan shift, slow and fast corners
     - 25 MHz
     - WNS +6.111 and +7.517 ns
     - WNS +6.116 and +7.517 ns
   * - Hold, fast corner (both modes)
     - at least +0.05 ns
     - +0.078 ns, TNS 0
     - +0.077 ns, TNS 0
   * - Hold, slow corner (both modes)
     - met
     - +0.111 ns
     - +0.182 ns
   * - ``clk_core`` insertion delay and skew, slow corner
     - at most 3.60 and 0.40 ns
     - 2.954 to 3.283 ns, skew 0.329 ns
     - 3.136 to 3.475 ns, skew 0.339 ns
   * - ``clk_core``, typical corner
     - none
     - 1.845 to 2.044 ns, skew 0.199 ns
     - 1.958 to 2.159 ns, skew 0.201 ns
   * - ``clk_core``, fast corner
     - none
     - 1.215 to 1.366 ns, skew 0.151 ns
     - 1.289 to 1.438 ns, skew 0.149 ns
   * - Worst data transition, slow corner
     - at most 1.20 ns (from release 1.2)
     - 2.446 ns, 266 pins over 1.20 ns
     - 1.192 ns, none over
   * - Outline
     - die at most 3.54 mm2, 1.3:1
     - 3.535 mm2, 1.300:1
     - 3.535 mm2, 1.300:1
   * - Utilization, spare cells included
     - within a point of 56%
     - 55.2%
     - 55.6% (spare cells and their ties 0.18 points)
   * - Placed standard cells after placement, in the final database
     - about 30,000
     - 30,318, 34,654
     - 31,188, 35,604 (30,756 and 35,172 without spare cells)
   * - Spare cells
     - about 1% to 2% of the logic cells
     - none
     - 336 (1.4% of 23,281 logic cells) and 96 tie cells
   * - Flops behind clock gates
     - at least 90%
     - 99.3%
     - 99.3% (6,050 of 6,091; the 48 spare flip-flops, with no clock, are left out)
   * - Static IR drop
     - within 3% of each rail
     - 0.068% (VSS), 0.056% (VDD)
     - 0.041% (VSS), 0.059% (VDD)
   * - Kit's extra DRC rules
     - no marker
     - not run
     - no marker of the main deck or of the extra rules (``drc`` 1,814 s);
       signoff-16 had one marker of the main deck (``M2.b``) and none of the
       extra rules
   * - Mutants
     - 26 of 30, 14 of 20
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20

The spare cells switch nothing, so they add leakage only; it was not
measured apart. Setup at the slow corner gained 0.55 ns over release 1.1,
because the transition limit removed the slow edges on the critical paths
(the worst path of release 1.1 crossed a 1.51 ns edge into the bank gates'
enable tree); the worst path is now ``u_channel.cell_x[1]_reg`` to
``u_compressor.buffer_s1[23]_reg`` (+0.856 ns in signoff-16; +0.859 ns in signoff-17 and signoff-19).

Open items of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

* The clock network draws 2.823 mW at full load (``make clock-power`` in
  signoff-19), within the 3.40 mW of the clock power
  budget (specification, Clocking, Clock power budget), but its third part,
  the tree from the tap to the coarse gates, draws 0.544 mW against 0.50
  (release 1.1: 0.489): 42 buffers and 47 balancing cells above the gates
  against 30 and 33. The other parts: 0.218, 0.319, 0.273 and 1.467 mW.
  ``make clock-power`` counts the pixel clock's tree in this part, which
  the part's reason does not name, and the growth is there: ``make
  clock-above-gates`` on both final databases (clock-above-19: signoff-14's
  and signoff-19's) finds 35 cells on the ``clk_pix``
  tree against 12 (22 buffers, four of them antenna cells, and 13 balancing
  cells, against 9 and 3), 26 of its registers behind six register buffers
  (``clock_registers_2`` to ``_7``) against one, and 1,681 um of net
  half-perimeter against 1,185. The core clock's cells above the gates are 54
  against 51. The pixel clock's register buffers drive 26 flip-flops: in release 1.1
  one buffer held the pixel FIFO's 24 and the pixel reset synchronizer's 2,
  at 262 to 372 um by 593 to 880 um; in release 1.2 the synchronizer's two
  stand at y = 389 um, 450 um below the FIFO's (y 839 to 888 um), each behind
  a buffer of its own, and the FIFO's 24 hang behind four buffers (1, 3, 7
  and 13 flip-flops). The spare cells enter after global placement and
  cannot explain the synchronizer's move; why it moved, and why the clock
  stage split the FIFO's group, was not traced.
* A release run over 10,000 cells leaves the kit's extra DRC rules out
  whatever ``signoff/pde.toml`` asks, so signoff-16, signoff-17 and
  signoff-19 hold them, and the release runs signoff-18 and signoff-20 do
  not.

* Hold at the fast corner is +0.077 ns against +0.05 ns, and the
  quarter-rate share is 36.7% against 40%. Both are met, and both are thin.
* The comb's channels ch2 to ch4 hold no spare cells, since they are the
  fullest in the routing reports. A fix at the capture flops there pays up
  to 1,044 um of wire to the band's nearest cluster.
* The metal-only ECO stage mends an antenna on a changed net only by
  routing it again above Metal2; a net that still breaks the rule is
  reported, not repaired. The router also reroutes neighbours of the
  changed nets (657 nets in a two-net test on release 1.1, 548 in
  eco-trial-1 and 445 in eco-trial-3), which stays inside the metal masks,
  and may leave a neighbour over an antenna ratio, which the stage then
  routes again (``dctacc_rdata[15]`` in eco-trial-3).
* Six mutants survive the testbench, as in releases 1.0 and 1.1.
* The block holds no fill, and the sign-off command does not check density.
  The kit's density deck on signoff-19's GDS (density-19, ``run_drc.py
  --density_only``) finds every global and 800 um window minimum missed on
  Metal1 to Metal5 (global Metal1 25.4%, Metal2 18.4%, Metal3 19.7%, Metal4
  18.5%, Metal5 5.9% against 35%; windows as low as 1.3% on Metal4 over the
  north-east of the logic band against 25%), and the global minimums of
  Activ (31.2% against 35%) and TopMetal1 (8.4% against 25%). No maximum is
  exceeded. Fill is left to the chip (``runs/release_1_2.rst``, Metal
  density).
* The skew step only delays early branches; the latest register keeps the
  insertion delay that the tree estimate gave.

Rebuilding releases 1.1 and 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 is commit 823437e and release 1.0 commit 09bd68b. Clone the
repository, check out the commit (``git checkout 823437e`` or ``git checkout
09bd68b``) and run ``make signoff`` with an empty build folder. Each builds
as its release run did: signoff-14 for release 1.1 (``runs/release_1_1.rst``)
and signoff-8 for release 1.0 (``runs/release_1_0.rst``). Neither commit
holds spare cells, the transition limit or the metal-only ECO stage, and
their ``signoff/pde.toml`` leaves the extra DRC rules out.

Release 1.1
-----------

Release 1.1 is commit 823437e. It keeps the RTL, the placement and the
outline of release 1.0 and rebuilds the clock tree for power. At full load
release 1.0 drew 7.774 mW in its standard cells, 5.291 mW of it in the clock
network, against 5.890 mW in signoff-5, because every coarse clock gate was
cloned by region and a tree that switched in every cycle reached the 122
gates and clones across the band. In release 1.1 the 17 gates directly
below the core clock stop are kept whole, so the long runs across each unit
stop with its gate, and only the bank gates below them are cloned by region.
Leaf buffers are downsized where their slew allows, a driver of a few gates is
strengthened instead of split, the SRAM branch leaves the trunk through
buffers of its own, and branches are balanced to 0.04 ns. The mend stage also
routes again, with a diode, a net that still breaks an antenna rule. On the
routed tree, the ECO stage delays a clock's early branches until every
register arrives within 0.34 ns of the latest at the slow corner, since the
tree is balanced on an estimate of its wires. The fourth pass record holds the
reading of release 1.0, the ideas judged on the same placement, the skew
mend and the routed result. The specification (Clocking) gives the clock
power budget that the tree meets.

``make signoff`` in a fresh clone of commit 823437e, with a build folder that
started empty, rebuilt every stage at 8 threads, wrote the hand-off set, ran
the own checks and then the installed sign-off command with ``--record`` and
the lock compared (signoff-14). The sign-off command then ran on the same
build with ``--release`` (signoff-15). The release record in the run records
holds the lines of both runs. The first candidate, commit cd72cf2, passed the
same two runs (signoff-11 and signoff-12) with a skew of 0.453 ns.

.. list-table:: Release record
   :header-rows: 1

   * - Item
     - Value
   * - Commit
     - 823437e
   * - Build
     - signoff-14, ``make signoff`` from a clean checkout, 8 threads, about
       145 minutes
   * - Sign-off verdict
     - ``SIGNOFF PASS pde: 30 passed; not applicable: frozen, rebuilt, levels, record`` (signoff-14, ``--record``, lock and goals compared)
   * - Release verdict
     - ``SIGNOFF PASS pde: 31 passed; not applicable: frozen, rebuilt, levels`` (signoff-15, ``--release``, with the faults planted at a
       release and the record compared)
   * - Own checks
     - ``own checks PASS`` in the same build
   * - Read-back of the hand-off set
     - ``READBACK PASS: 57 passed, 0 failed`` in the same build
   * - Open sign-off items
     - none in ``signoff/pending``
   * - Die
     - 2,143.68 x 1,648.98 um (3.535 mm2), as in release 1.0

.. list-table:: Targets and results of both releases
   :header-rows: 1

   * - Target
     - Specification or limit
     - Release 1.0 (signoff-8)
     - Release 1.1 (signoff-14)
   * - Full-load standard-cell power
     - at most 5.9 mW (the 5.890 mW of signoff-5)
     - 7.774 mW, clock 5.291 mW (68%)
     - 5.280 mW, clock 2.828 mW (54%)
   * - Idle power
     - at most 15% of full load
     - 5.0% (0.392 mW, clock 0.276)
     - 7.2% (0.382 mW, clock 0.266)
   * - Power at a quarter of the frame rate
     - at most 40% of full load
     - 34.7% (2.698 mW, clock 1.789)
     - 36.8% (1.945 mW, clock 1.045)
   * - Sign-off power figure
     - none
     - ``power_mw=7.755``
     - ``power_mw=5.3558``
   * - Core clock
     - 120 MHz at the slow corner, 5% OCV
     - WNS +0.183 ns, TNS 0
     - WNS +0.312 ns, TNS 0
   * - Hold
     - met at both corners, at least +0.05 ns at the fast corner
     - +0.078 ns at the fast corner
     - +0.078 ns at the fast corner
   * - ``clk_core`` insertion delay, slow corner
     - at most 3.60 ns
     - 3.47 to 3.99 ns (missed)
     - 2.95 to 3.28 ns
   * - ``clk_core`` skew, slow corner
     - at most 0.40 ns
     - 0.52 ns (missed)
     - 0.33 ns
   * - Outline
     - die at most 3.54 mm2, 1.3:1
     - 3.535 mm2, 1.300:1
     - 3.535 mm2, 1.300:1
   * - Utilization
     - within a point of 56%
     - 56.3%
     - 55.2%
   * - Placed standard cells after placement, in the final database
     - about 30,000
     - 30,318, 35,624
     - 30,318, 34,654
   * - Flops behind clock gates
     - at least 90%
     - 99.3%
     - 99.3%
   * - Mutants
     - 26 of 30, 14 of 20
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20

Every other target of release 1.0 (static IR drop, routing layers, scan
chains, DRC and LVS, coverage, lane cycles and pixel stalls) is held by the
checks of signoff-14 and its own checks; their figures are in the release
record.

Open items of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

* The quarter-rate share is 36.8% against the limit of 40%
  (34.7% in release 1.0), since the fixed costs (registers, the trunk and the
  core clock stop's share) weigh more against a smaller full load. Hold at the
  fast corner is +0.078 ns against +0.05 ns.
* Six mutants survive the testbench, as in release 1.0 (see its open items).
* The specification does not divide the 3% static drop between the chip and
  the block, as in release 1.0.

Rebuilding release 1.0
~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 is commit 09bd68b. Clone the repository, check out that commit
(``git checkout 09bd68b``) and run ``make signoff`` with an empty build
folder. The build is the same as signoff-8, whose databases matched the
working build byte for byte, and ``runs/signoff.csv`` of that commit holds its
figures.

Release 1.0
-----------

Release run
~~~~~~~~~~~

Release 1.0 is commit 09bd68b. ``make signoff`` in a fresh clone of that
commit, with a build folder that started empty, rebuilt every stage from
synthesis to GDS at 8 threads, wrote the hand-off set, ran the own checks and
then the installed sign-off command with ``--record`` and the lock compared
(signoff-8). The sign-off command then ran on the same build with
``--release`` (signoff-9). Commit 09bd68b holds the flow of commit c0b3a19, on
whose database signoff-7 ran in the working checkout, and the clean build's
databases are byte for byte equal to that one. The release record in the run
records holds the lines of both runs.

.. list-table:: Release record
   :header-rows: 1

   * - Item
     - Value
   * - Commit
     - 09bd68b
   * - Build
     - signoff-8, ``make signoff`` from a clean checkout, 8 threads, about 145
       minutes
   * - Sign-off verdict
     - ``SIGNOFF PASS pde: 30 passed`` (signoff-8, ``--record``, lock and goals
       compared, both modes, every corner)
   * - Release verdict
     - ``SIGNOFF PASS pde: 31 passed; not applicable: frozen, rebuilt, levels``
       (signoff-9, ``--release``, with 19 of 19 faults failing as intended and
       the record compared)
   * - Own checks
     - ``own checks PASS`` in the same build
   * - Read-back of the hand-off set
     - ``READBACK PASS: 57 passed, 0 failed`` in the same build
   * - Open sign-off items
     - none in ``signoff/pending``
   * - Die
     - 2,143.68 x 1,648.98 um (3.535 mm2)

.. list-table:: Targets and results
   :header-rows: 1

   * - Target
     - Specification
     - Result
     - Run
   * - Core clock
     - 120 MHz at the slow corner, 5% OCV, 250 ps setup uncertainty
     - WNS +0.183 ns, TNS 0, both modes
     - signoff-8
   * - Hold
     - met at both corners, 50 ps uncertainty
     - WNS +0.078 ns at the fast corner
     - signoff-8
   * - Lane cycles a window position
     - at most 77
     - 31
     - signoff-8, bench workload
   * - Pixel stalls inside frames
     - 0
     - 0
     - signoff-8, bench workload
   * - Outline
     - die at most 3.54 mm2, 1.3:1
     - 3.535 mm2, 1.300:1
     - signoff-8, own checks
   * - Utilization
     - 56% (cells and macros over the core)
     - 56.3%
     - signoff-8, own checks
   * - Flops behind clock gates
     - at least 90%
     - 99.3% (6,050 of 6,091)
     - signoff-8, own checks
   * - Static IR drop
     - within 3% of each rail
     - 0.054% (VSS), 0.059% (VDD)
     - signoff-8
   * - Idle power
     - at most 15% of full load
     - 5.0% (0.392 of 7.774 mW)
     - signoff-8, own checks
   * - Power at a quarter of the frame rate
     - at most 40% of full load
     - 34.7% (2.698 of 7.774 mW)
     - signoff-8, own checks
   * - Scan chains
     - 8, chain 0 on ``clk_pix``, chains 1 to 7 within 10%
     - 230 and 837 to 838 flops, shift simulation passes
     - signoff-8, own checks
   * - Routing layers
     - signals on Metal1 to Metal5, nothing on TopMetal2
     - signals on Metal2 to Metal5, nothing on TopVia2 or TopMetal2
     - signoff-8, own checks
   * - DRC and LVS
     - clean, no waiver
     - 0 DRC markers (kit deck), LVS clean
     - signoff-8
   * - Coverage
     - 90% of lines and branches
     - 100% and 100% (1,419 lines, 762 branches)
     - signoff-8

The power figures in milliwatts and the clock arrivals that you need for your own
tree are tabled in the integration guide.

Open items
~~~~~~~~~~

* The clock tree misses its budget at the slow corner: 3.99 ns of insertion
  delay against 3.60 ns and 0.52 ns of skew against 0.40 ns (see the
  specification, Clocking).
* Six mutants survive the testbench, within the sign-off bars. Four of them
  only keep the core clock stop open, which no port shows, and the project's
  clock stop check catches each of them. The verification guide explains why
  the other two cannot be seen at the ports.
* The specification gives the chip 3% static drop on each rail and does not
  divide it between the chip and the block. The integration guide asks for
  0.1% for the block, while the block's own sign-off still checks against the
  whole 3%.

Hand-off set
------------

From a clean checkout, with ``FLOW_HOME`` and ``PDK_ROOT`` set, ``make signoff``
builds every stage from synthesis to GDS, writes the hand-off set, the timing
and clock reports, runs the project's own checks on the final database, and then
runs the sign-off command with ``--record``. ``make views`` alone writes the set
again from an existing final database. The set lands in ``build/pde/views``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``pde.gds``
     - Layout, with the kit's standard-cell and SRAM layouts merged in
   * - ``pde.lef``
     - Abstract with the signal pins, the VDD and VSS straps and the obstructions
   * - ``pde_slow.lib``, ``pde_fast.lib``
     - Timing models, each written in a session with its corner alone loaded
   * - ``pde.v``
     - Netlist without fill cells
   * - ``pde_slow.spef``, ``pde_fast.spef``
     - Extracted parasitics
   * - ``pde_func.sdc``, ``pde_shift.sdc``
     - Functional and scan-shift constraints, resolved so that they need no
       script of the sign-off command
   * - ``pde_power.txt``
     - The three power figures, each with its corner, workload and period

``make readback`` reads the set back as a chip team would and keeps its log in
``build/pde/readback``. Its record is in the run records (hand-off set).

Tools
-----

``scripts/tool_versions.sh`` prints the version of every tool that the build
needs, and fails when one is missing. Keep its output with the release record.
The versions below were printed in the clone of signoff-8 after its run, and
again in the clones of signoff-11 and signoff-14, with the same result.

.. list-table::
   :header-rows: 1

   * - Tool
     - Version
   * - OpenROAD-flow-scripts
     - no checkout or version file, content digest 2570f82796428bba
   * - OpenROAD
     - 26Q2
   * - Yosys
     - 0.69+post (v0.69)
   * - Verilator
     - 5.046
   * - Icarus Verilog
     - 13.0
   * - KLayout
     - 0.30.8
   * - signoff
     - 1.6d
   * - Python, NumPy
     - 3.11.7, 2.4.6
   * - IHP SG13G2 PDK
     - no checkout or version file, standard cells rev0.1.4, content digest
       9ff9c15c6819bb42

The flow scripts and the PDK carry no version, so they are named by a digest of
their files. Two installations with the same digest hold the same files.

Known limitations
-----------------

* The SRAMs' BIST ports are tied off inside the block, and the SRAMs are not in
  the scan chains, so the memories can be tested only through the streams.
* Only the scan shift is timed and simulated. Capture is neither timed nor
  simulated, and no test patterns exist.
* Metal and TopMetal1 density were not checked, and the block holds no metal
  fill.
* The timing models cover the functional mode at the slow and fast corners.
  There is no typical-corner model and no shift-mode model.
* Power and IR drop were computed at the typical corner only. The slow and fast
  parasitics are the kit's nominal extraction scaled by 1.12 and 0.88.
* DRC and LVS treat the kit's SRAMs as black boxes.
* The kit's extra DRC rules were not run: the sign-off command leaves them out
  at a release of over 10,000 cells, and says so in its DRC note.
* The clock tree is balanced on placement estimates. On the routed tree the
  ECO only delays early branches; a late branch is not sped up, so the
  latest register sets the insertion delay that the placement estimate gave.
* ``constraints/func.sdc`` and ``constraints/shift.sdc`` source the sign-off
  command's SDC helper from the place where that command is installed, as its
  help prescribes. The resolved SDCs of the hand-off set do not need it.
* The ECO sees the nets that it adds without wires. The mend stage routes
  again every net that extraction finds split.

The integration guide lists every item that was not signed off or rests on an
abstract or typical-only model.
