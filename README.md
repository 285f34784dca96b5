# uklun-pde: pedestrian detection engine

`pde` finds pedestrians in the luma image of a truck's blind-spot camera. It
takes VGA luma at 60 frames/s on an AXI4-Stream (8 bits a beat on the 24 MHz
pixel clock), builds aggregated channel features (luma, gradient magnitude and
six orientation bins over 4x4-pixel cells) at three octaves, compresses each 8x8
block of each channel to five transform coefficients, and runs a soft cascade of
512 depth-3 trees over every 32x64-pixel window position with six lockstep lanes.
Detections leave as 64-bit records on a second AXI4-Stream, and every frame ends
with a trailer. The block is one flat level on IHP SG13G2 at 120 MHz, with eight
SRAM macros and about 30,000 placed standard cells.

![Routed design of release 1.3 (signoff-27): seven rotated SRAM strips in a comb along the south edge, LUMA in the north-west, logic above the comb](runs/pde_final.png)

Release 1.3 is commit f869078. `make signoff` from a clean checkout of commit 44a4d00 (release 1.3's RTL and flow with its records), with an empty build folder, at 14 threads (signoff-27), built every stage, ran the own checks (`own checks PASS`) and the sign-off run with the kit's extra DRC rules on and `--record`, ended with make status 0 after 109 minutes and printed `SIGNOFF PASS pde: 29 passed; not applicable: lock, frozen, rebuilt, levels, record`; its clone had no lock beside it. `signoff run --release` on its build with the lock compared (signoff-28) printed `SIGNOFF PASS pde: 31 passed; not applicable: frozen, rebuilt, levels`, and `make readback` on its hand-off set (readback-28) printed `READBACK PASS: 57 passed, 0 failed`. signoff-27's figures, reports and layout picture equal those of signoff-26, the earlier `make signoff` at f869078 that continued a clean checkout of 876b438. Commit 0358bd7 then added two core resets with the FIFO full to the testbench; `make signoff` at 0358bd7 in signoff-27's clone and build folder, with the lock beside it (signoff-29), found no stage changed by the content of its inputs, ran the own checks and the sign-off run again, ended with make status 0 after 33 minutes and printed `SIGNOFF PASS pde: 30 passed; not applicable: frozen, rebuilt, levels, record`. The runs are recorded in
`runs/release_1_3.rst`. Release 1.3 keeps the outline, the clock
architecture and the spare cells of release 1.2 (commit 77dcbcf,
`runs/release_1_2.rst`) and changes:

- the pixel port: a frame's first line no longer waits while the channel
  unit passes on the previous frame's last cell row and end record, after a
  complete frame or an early end; the channel unit takes the new frame's
  pixels beside that work and holds its context until its start record goes
  out. With release 1.2, 128x64 frames back to back held `pix_tready` low
  for about 70 `clk_pix` cycles at each frame start (about 0.6 W cycles);
  the `config` run now fails on any such wait. A frame that ends inside its
  first line, right after a frame whose end passes on a cell row, still
  holds the frame after it for up to about 0.6 W cycles (specification,
  Frames; short-1 measured 76 at W = 128), and no bench case covers that;
- the pixel port in a core reset: `pix_tready` and `accepted` are cleared at
  once by either reset, so no beat completes while `rst_core_n` is low; their
  release still waits for the core reset's synchronizer into `clk_pix`.
  `reset_core` asserts `rst_core_n` alone at six phases of `clk_pix` with
  beats offered, and twice with the FIFO full, and fails on a beat taken in
  reset. The crossing check takes
  this clear as listed with its reason and not verified (scheme `other` in
  `signoff/pde.toml`);
- the rate budget: 76 lane cycles a window position, derived from the peak
  after block row 11 (specification, Rate budget), and a bench run, `rate`,
  at that budget through a whole 640x480 frame, which gives the
  `pixel_stall_cycles` figure. The locked goal for `window_cycles` stays at
  77, above the derived budget; `signoff/pending` lists that;
- the flow: the floorplan holds the core width of the frozen outline
  (`CORE_WIDTH`), a third timing ECO round (`eco3`) mends the paths that the
  second round's rerouting slowed, the electrical ECO buffers every net over
  1.08 ns, 10% under the SDC's 1.20 ns transition limit, and the flow runs at
  14 threads;
- the documents: the gaps and the wrong sentence on the model packet's wait
  that the interface and specification had, and a reference model that now
  keeps a line with all `W` pixels and no TLAST when a frame ends early, as
  the RTL does.

The trial change of the metal-only ECO stage (`tests/cases/eco_trial.*`,
`make eco-trial`) names nets of release 1.2's netlist, so it runs at commit
cadad0d on release 1.2's final database (eco-trial-3, `runs/eco_trial.rst`)
and not on release 1.3's. It stays in the tree, outside the build and CI.

The block sits in the outline that the specification's utilization gives at
the frozen RTL (die 3.535 mm2, under the locked goal of 3.54 mm2). The clock
tree meets its insertion delay and skew budgets at the slow corner; the open
items are listed, with their reasons, in the release notes. The RTL was
frozen at commit e49f81f, and three changes have been made since, each with
its reason (specification, RTL freeze): a clock gate that stops the whole
core clock tree while every unit is quiet, and the two pixel-port mends of
release 1.3.

## Targets and results

Figures are from signoff-27, the `make signoff` from a clean checkout of
commit 44a4d00 (signoff-29 at 0358bd7 on the same build gave the same), and
from the own checks, timing, clock and cell count reports of the same run, at the slow corner with extracted parasitics unless a row says
otherwise. Run records are in `runs/`.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 120 MHz at the slow corner, 5% OCV, 250 ps setup uncertainty | WNS +0.198 ns, TNS 0 (functional); +6.160 ns (shift) | signoff-27 |
| Hold | met at both corners, 50 ps uncertainty | WNS +0.080 ns at the fast corner | signoff-27 |
| Clock tree | insertion delay 3.6 ns and skew 0.4 ns at the slow corner (specification, Clocking) | `clk_core` 3.06 to 3.40 ns, skew 0.34 ns | signoff-27, `make clocks` |
| SRAM clock lead | about 1 ns ahead of the registers | 0.84 to 0.98 ns at the slow corner | signoff-27, `make clocks` |
| Data transition | at most 1.20 ns (specification, Clocking) | worst 1.071 ns at the slow corner | signoff-27, `make data-slew` |
| Full-load power | at most 5.9 mW of standard cells (specification, Clocking) | 5.407 mW, of which the clock network 2.899 mW | signoff-27, `make own-checks` |
| Lane cycles a window position | at most 76 over the positions of the peak after block row 11 (specification, Rate budget) | 75.4 over a 640x480 frame with every window rejected after 61 trees (the peak's positions are not measured apart); `workload`: 31 | signoff-27, bench `rate` |
| Pixel stalls inside frames | 0 at VGA 60 frames/s | 0 in a 640x480 frame at the line timing, with the lanes at the budget | signoff-27, bench `rate` |
| Outline | die at most 3.54 mm2 (locked goal), 1.3:1 | die 2,143.68 x 1,648.98 um (3.535 mm2), 1.300:1 | signoff-27, `make own-checks` |
| Utilization | 56% (cells and macros over the core) | 56.0% of a 3.340 mm2 core, spare cells 0.18 points of it | signoff-27, `make own-checks` |
| Placed standard cells | about 30,000 | 31,372 after placement (30,940 without spare cells), 35,945 in the final database without fill (35,513 without spare cells) | signoff-27, `make cell-counts` |
| Spare cells | about 1% to 2% of the logic cells | 336 in 24 clusters (about 1.4% of the logic cells), and 96 tie cells | signoff-27, `make cell-counts` |
| Flops behind clock gates | at least 90% | 99.3% (6,157 of 6,198; spare flip-flops have no clock and are left out) | signoff-27, `make own-checks` |
| Static IR drop | within 3% per rail | 0.039% (VSS), 0.043% (VDD) | signoff-27 |
| Idle power | at most 15% of full load | 6.3% (0.338 of 5.407 mW) | signoff-27, `make own-checks` |
| Power at quarter frame rate | at most 40% of full load | 36.0% (1.949 of 5.407 mW) | signoff-27, `make own-checks` |
| Scan chains | 8, chain 0 on clk_pix, 1 to 7 within 10% | 230 and 852 to 853 flops, shift simulation passes on the final netlist | signoff-27, `make own-checks` |
| Four-state reset check | no control output unknown after reset | passes on the RTL and the final netlist | signoff-27, `make own-checks` |
| Routing layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2 | signals on Metal2 to Metal5, nothing on TopMetal2 in the database or the GDS | signoff-27, `make own-checks` |
| DRC | the kit's main and extra rules, no marker | no marker of the main deck or of the extra rules (`drc` 1,232 s, 862 rules) | signoff-27 |
| Coverage | 90% of lines and branches | 100% and 100% (1,448 lines, 777 branches) | signoff-27 |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | signoff-27 |

The design is one flat level, so flat timing across a hierarchy does not apply.
The SDC's 1.20 ns transition limit holds on clock paths too, under the
sign-off command's own clock slew limit, so no clock-slew script is needed;
`make clocks` reports the worst clock pin slew (0.178 ns at the slow corner, 0.110 ns at the typical corner, where the sign-off limit of 0.150 ns applies; signoff-27).
The core clock stop check passes on the RTL and the final netlist (2 of the
idle run's 93,357 core clock edges pass the stop). Four mutants of the stop's
enables survive the testbench, which cannot see a clock inside the block, and
that check catches each of them (see the verification guide). Each own check
has a fault in `signoff/pde.toml` that makes it fail.

## Tools

The project's sign-off is the installed `signoff` command, which this project
needs and does not contain. The build also needs OpenROAD-flow-scripts, Yosys
(with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout and the IHP
SG13G2 PDK, found through `FLOW_HOME` and `PDK_ROOT`. The reference model and
its case generator need Python 3 with NumPy.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, coverage and mutants on the RTL, the flow through placement, the early sign-off run and the floorplan check |
| `make signoff` | Builds everything from the RTL to GDS and the hand-off views, runs the own checks on the final database and the whole sign-off run with `--record`, and prints where each result is (signoff-27 took 109 minutes on 14 threads from a clean checkout to the verdict, with the extra DRC rules; not run in CI) |
| `make synth`, `floorplan`, `scan`, `pdn`, `place`, `cts`, `grt`, `route`, `eco`, `slew`, `mend`, `final` | One stage each, into `build/pde/`; a stage reruns when the content of its inputs changes |
| `make views` | GDS, LEF, netlist, a resolved SDC for each mode, Liberty and SPEF at the slow and fast corners (one corner a session) in `build/pde/views/`; `make power-figures` adds the three power figures after `make own-checks` |
| `make readback` | Reads the hand-off set back as a chip team would (links, pin labels, Liberty arcs against the block's own timing) |
| `make cell-counts` | Standard cells after each stage, by the step that added them |
| `make timing`, `make clocks` | Timing of both modes at both corners, and clock insertion delay and skew at every corner, on the final database |
| `make clock-power` | The clock network's power split by part, cell and level, on the final database with the `workload` run's activity (after `make own-checks`) |
| `make clock-above-gates` | Each clock port's cells above the clock gates (all of `clk_pix`'s tree), by kind, with the half-perimeter of the nets that they drive; `CLOCK_ABOVE_ODB` picks another database |
| `make data-slew` | The worst data transitions at the slow corner on the final database, against the SDC's 1.20 ns |
| `make spare-picture` | A picture of the spare clusters on the final database (`build/pde/reports/spare_cells.png`) |
| `make metal-eco METAL_ECO_CHANGE=... METAL_ECO_BUILD=...` | A metal-only fix from a change file on a copy of the final database, with timing, clocks and hand-off views in its own build folder (integration guide, Metal-only fixes) |
| `make eco-trial` | The trial change of the metal-only ECO stage in a scratch copy, judged by `signoff/metal_eco.toml` (a test of the stage, not part of the release) |
| `make own-checks OWN_ODB=...` | The project's own checks (four-state reset check, utilization and outline, clock gating, layers, scan shift, core clock stop, power ratios) on one database |
| `python3 model/gen_cases.py` | Writes `tests/cases/` from the reference model |

CI runs `.ci/run`, which installs its packages and calls `make ci`
(ci-28: status 0 in 9 minutes at commit 0358bd7, in a fresh clone with an
empty `HOME`).

## Contents

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, unit interfaces, verification, reference model, design review, integration guide, release notes; `doc/generated/` holds the outline and pin tables written by `scripts/pin_table.tcl` |
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | Self-checking top-level testbench and the own checks' testbenches |
| `model/` | Bit-exact reference model, synthetic cascade and scenes, case generator |
| `tests/cases/` | Generated test cases (do not edit by hand), and the metal-only ECO trial's RTL patch and change file |
| `tests/faults/` | Bad inputs for the own checks' faults |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | Synthesis script and the OpenROAD stages |
| `scripts/` | The project's own checks, the hand-off read-back, cell counts, pin tables and tool versions |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `runs/` | Table of runs, run records, sign-off figures and the layout picture |
