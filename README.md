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

![Routed design of release 1.4 (signoff-31): seven rotated SRAM strips in a comb along the south edge, LUMA in the north-west, logic above the comb](runs/pde_final.png)

## Release

Release 1.4 is commit 92dc33c, and it is signed off. `make signoff` from a clean checkout of its RTL and flow (commit 4a1940e) ended in `SIGNOFF PASS pde: 30 passed; not applicable: frozen, rebuilt, levels, record` with the lock compared (signoff-31). The same command at 92dc33c on that build and the `--release` run also ended in SIGNOFF PASS (signoff-32 and signoff-33), and the hand-off set reads back (`READBACK PASS: 57 passed, 0 failed`, readback-33). The release notes (`doc/release.rst`) hold the release record, and the runs are recorded in `runs/release_1_4.rst` and `runs/runs.rst`.

Release 1.4 changes release 1.3 (commit f869078) at the pixel port. A frame that ends inside its first line no longer makes the frame after it wait, whether the frame before it was complete or cut, at every width. The channel unit queues such a frame's end behind its start record and holds a second frame context, and the window scheduler holds the contexts of three frames. The `geometry` run fails on any wait after such frames. The design is laid out anew from that RTL in the same outline, with the same flow, clock architecture and spare cells. The locked limits hold `bench_window_cycles` at most 76, the rate budget, and `signoff/pending` is empty.

Open items, with their reasons in the release notes:

- Two or more frames in a row that end inside their first line can still make the frame after them wait (specification, Frames).
- The crossing check takes the core reset's direct clear of `pix_tready` and `accepted` as listed with its reason (scheme `other` in `signoff/pde.toml`), not verified.
- Six mutants survive the testbench, and no run reaches one branch of the channel unit (verification guide).
- The clock network's tree from the tap to the coarse gates draws 0.530 mW against its 0.50 mW part of the clock power budget.
- The block holds no fill.
- The trial change of the metal-only ECO stage (`tests/cases/eco_trial.*`, `make eco-trial`) names nets of release 1.2's netlist, so it runs at commit cadad0d on release 1.2's final database (eco-trial-3, `runs/eco_trial.rst`). It stays in the tree, outside the build and CI.

The block sits in the outline that the specification's utilization gives at
the frozen RTL (die 3.535 mm2, under the locked goal of 3.54 mm2). The RTL was
frozen at commit e49f81f, and the changes since are listed with their reasons
in the specification's RTL freeze table.

## Targets and results

Figures are from signoff-31, the `make signoff` from a clean checkout of
commit 4a1940e, and from the own checks, timing, clock and cell count reports
of the same run, at the slow corner with extracted parasitics unless a row
says otherwise. Run records are in `runs/`.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 120 MHz at the slow corner, 5% OCV, 250 ps setup uncertainty | WNS +0.352 ns, TNS 0 (functional); +6.234 ns (shift) | signoff-31 |
| Hold | met at both corners, 50 ps uncertainty | WNS +0.080 ns at the fast corner | signoff-31 |
| Clock tree | insertion delay 3.6 ns and skew 0.4 ns at the slow corner (specification, Clocking) | `clk_core` 3.12 to 3.46 ns, skew 0.35 ns | signoff-31, `make clocks` |
| SRAM clock lead | about 1 ns ahead of the registers | 0.77 to 1.00 ns at the slow corner | signoff-31, `make clocks` |
| Data transition | at most 1.20 ns (specification, Clocking) | worst 1.077 ns at the slow corner | signoff-31, `make data-slew` |
| Full-load power | at most 5.9 mW of standard cells (specification, Clocking) | 5.503 mW, of which the clock network 2.984 mW | signoff-31, `make own-checks` |
| Lane cycles a window position | at most 76 over the positions of the peak after block row 11 (specification, Rate budget) | 75.4 over a 640x480 frame with every window rejected after 61 trees (the peak's positions are not measured apart); `workload`: 31 | signoff-31, bench `rate` |
| Pixel stalls inside frames | 0 at VGA 60 frames/s | 0 in a 640x480 frame at the line timing, with the lanes at the budget | signoff-31, bench `rate` |
| Outline | die at most 3.54 mm2 (locked goal), 1.3:1 | die 2,143.68 x 1,648.98 um (3.535 mm2), 1.300:1 | signoff-31, `make own-checks` |
| Utilization | 56% (cells and macros over the core) | 56.2% of a 3.340 mm2 core, spare cells 0.18 points of it | signoff-31, `make own-checks` |
| Placed standard cells | about 30,000 | 31,422 after placement (30,990 without spare cells), 36,120 in the final database without fill (35,688 without spare cells) | signoff-31, `make cell-counts` |
| Spare cells | about 1% to 2% of the logic cells | 336 in 24 clusters (about 1.4% of the logic cells), and 96 tie cells | signoff-31, `make cell-counts` |
| Flops behind clock gates | at least 90% | 99.3% (6,264 of 6,305; spare flip-flops have no clock and are left out) | signoff-31, `make own-checks` |
| Static IR drop | within 3% per rail | 0.051% (VSS), 0.062% (VDD) | signoff-31 |
| Idle power | at most 15% of full load | 6.6% (0.366 of 5.503 mW) | signoff-31, `make own-checks` |
| Power at quarter frame rate | at most 40% of full load | 36.3% (1.999 of 5.503 mW) | signoff-31, `make own-checks` |
| Scan chains | 8, chain 0 on clk_pix, 1 to 7 within 10% | 230 and 867 to 868 flops, shift simulation passes on the final netlist | signoff-31, `make own-checks` |
| Four-state reset check | no control output unknown after reset | passes on the RTL and the final netlist | signoff-31, `make own-checks` |
| Routing layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2 | signals on Metal2 to Metal5, nothing on TopMetal2 in the database or the GDS | signoff-31, `make own-checks` |
| DRC | the kit's main and extra rules, no marker | no marker of the main deck or of the extra rules (`drc` 1,276 s, 862 rules) | signoff-31 |
| Coverage | 90% of lines and branches | 100% and 99.9% (1,475 of 1,475 lines, 797 of 798 branches) | signoff-32 |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | signoff-31 |

The design is one flat level, so flat timing across a hierarchy does not apply.
The SDC's 1.20 ns transition limit holds on clock paths too, under the
sign-off command's own clock slew limit, so no clock-slew script is needed;
`make clocks` reports the worst clock pin slew (0.179 ns at the slow corner, 0.111 ns at the typical corner, where the sign-off limit of 0.150 ns applies; signoff-31).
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
| `make signoff` | Builds everything from the RTL to GDS and the hand-off views, runs the own checks on the final database and the whole sign-off run with `--record`, and prints where each result is (signoff-31 took 101 minutes on 14 threads from a clean checkout to the verdict, with the extra DRC rules; not run in CI) |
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
(ci-29: status 0 in 9 minutes at commit 92dc33c, in a fresh clone beside the
lock with an empty `HOME`).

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
