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

![Routed design of release 1.2 (signoff-19): seven rotated SRAM strips in a comb along the south edge, LUMA in the north-west, logic above the comb](runs/pde_final.png)

Release 1.2 is commit 77dcbcf. `make signoff` from a clean checkout of
that commit, with an empty build folder, rebuilt every stage at 8 threads,
ran the own checks and the sign-off run with the kit's extra DRC rules on and
the lock compared, and renewed `runs/signoff.csv`:
`SIGNOFF PASS pde: 30 passed; not applicable: frozen, rebuilt, levels, record` (signoff-19). `signoff run --release` on that build, with a
report folder of its own, gave `SIGNOFF PASS pde: 31 passed; not applicable: frozen, rebuilt, levels` (signoff-20), and `make
readback` on its hand-off set gave `READBACK PASS: 57 passed, 0 failed`. An earlier clean
checkout, of commit bb0b1fc (signoff-16), had failed on one Metal2 notch
(`M2.b`) that the router's checker does not see and on a fault script that
tied a pin to a spare cell's tie net; commits f417957 and 77dcbcf fixed the
mend stage, the fault script and the clock power report. The
runs are recorded in `runs/release_1_2.rst`. Release 1.2 keeps the RTL,
outline and clock architecture of release 1.1 (commit 823437e,
`runs/release_1_1.rst`) and adds:

- 336 spare cells in 24 clusters (inverters, NAND2, NOR2, AOI21, OAI21,
  XOR2, XNOR2, MUX2, `buf_4` and reset flip-flops) with 96 tie cells, placed
  before the clock tree, tied off, fixed and `dont_touch`, for fixes that
  change only the metal and via masks (specification, Floorplan, Spare
  cells);
- a metal-only ECO stage, `make metal-eco`, that applies a change file with
  spare cells alone, and `signoff/metal_eco.toml`, which judges such a
  change with `[frozen]` and `equiv` (integration guide, Metal-only fixes);
- a 1.20 ns data transition limit in both modes' SDC (specification,
  Clocking, Data transition): the worst data edge at the slow corner fell
  from 2.446 ns (266 pins over 1.20 ns) to 1.192 ns, and setup slack rose
  from +0.312 to +0.859 ns;
- the kit's extra DRC rules in the sign-off run of `make signoff` (the
  command leaves them out of a `--release` run of over 10,000 cells).

The trial change in `tests/cases/eco_trial.*` tests the metal-only ECO stage
and is not part of the release (`runs/eco_trial.rst`).
The block sits in the outline that the specification's utilization gives at
the frozen RTL (die 3.535 mm2, under the locked goal of 3.54 mm2). The clock
tree meets its insertion delay and skew budgets at the slow corner; the open
items are listed, with their reasons, in the release notes. The RTL was frozen at commit e49f81f, and one change has been
made since, with its reason (see the specification, RTL freeze): a clock gate
that stops the whole core clock tree while every unit is quiet.

## Targets and results

Figures are from signoff-19, the clean-checkout `make signoff` of commit
77dcbcf, and from the own checks, timing, clock and cell count reports of the
same run, at the slow corner with extracted parasitics unless a row says
otherwise. Run records are in `runs/`.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 120 MHz at the slow corner, 5% OCV, 250 ps setup uncertainty | WNS +0.859 ns, TNS 0 (functional); +6.116 ns (shift) | signoff-19 |
| Hold | met at both corners, 50 ps uncertainty | WNS +0.077 ns at the fast corner | signoff-19 |
| Clock tree | insertion delay 3.6 ns and skew 0.4 ns at the slow corner (specification, Clocking) | `clk_core` 3.14 to 3.48 ns, skew 0.34 ns | signoff-19, `make clocks` |
| SRAM clock lead | about 1 ns ahead of the registers | 0.88 to 1.10 ns at the slow corner | signoff-19, `make clocks` |
| Data transition | at most 1.20 ns (specification, Clocking) | worst 1.192 ns at the slow corner | signoff-19, `make data-slew` |
| Full-load power | at most 5.9 mW of standard cells (specification, Clocking) | 5.340 mW, of which the clock network 2.847 mW | signoff-19, `make own-checks` |
| Lane cycles a window position | at most 76 over the positions of the peak after block row 11 (specification, Rate budget) | 75.8 over the peak and 75.4 over the frame, every window rejected after 61 trees (`workload`: 31) | bench `rate` on the RTL |
| Pixel stalls inside frames | 0 at VGA 60 frames/s | 0 in a 640x480 frame at the line timing, with the lanes at the budget | bench `rate` on the RTL |
| Outline | die at most 3.54 mm2 (locked goal), 1.3:1 | die 2,143.68 x 1,648.98 um (3.535 mm2), 1.300:1 | signoff-19, `make own-checks` |
| Utilization | 56% (cells and macros over the core) | 55.6% of a 3.340 mm2 core, spare cells 0.18 points of it | signoff-19, `make own-checks` |
| Placed standard cells | about 30,000 | 31,188 after placement (30,756 without spare cells), 35,604 in the final database without fill (35,172 without spare cells) | signoff-19, `make cell-counts` |
| Spare cells | about 1% to 2% of the logic cells | 336 (1.4% of 23,281) in 24 clusters, and 96 tie cells | signoff-19, `make cell-counts` |
| Flops behind clock gates | at least 90% | 99.3% (6,050 of 6,091; spare flip-flops have no clock and are left out) | signoff-19, `make own-checks` |
| Static IR drop | within 3% per rail | 0.041% (VSS), 0.059% (VDD) | signoff-19 |
| Idle power | at most 15% of full load | 7.1% (0.380 of 5.340 mW) | signoff-19, `make own-checks` |
| Power at quarter frame rate | at most 40% of full load | 36.7% (1.961 of 5.340 mW) | signoff-19, `make own-checks` |
| Scan chains | 8, chain 0 on clk_pix, 1 to 7 within 10% | 230 and 837 to 838 flops, shift simulation passes on the final netlist | signoff-19, `make own-checks` |
| Four-state reset check | no control output unknown after reset | passes on the RTL and the final netlist | signoff-19, `make own-checks` |
| Routing layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2 | signals on Metal2 to Metal5, nothing on TopMetal2 in the database or the GDS | signoff-19, `make own-checks` |
| DRC | the kit's main and extra rules, no marker | no marker of the main deck or of the extra rules (`drc` 1,814 s); signoff-16, the clean checkout of bb0b1fc, had one `M2.b` notch that the router does not see | signoff-19 |
| Coverage | 90% of lines and branches | 100% and 100% (1,419 lines, 762 branches) | signoff-19 |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | signoff-19 |

The design is one flat level, so flat timing across a hierarchy does not apply.
The SDC's 1.20 ns transition limit holds on clock paths too, under the
sign-off command's own clock slew limit, so no clock-slew script is needed;
`make clocks` reports the worst clock pin slew (0.174 ns at the slow corner, 0.106 ns at the typical corner, where the sign-off limit of 0.150 ns applies; signoff-19).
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
| `make signoff` | Builds everything from the RTL to GDS and the hand-off views, runs the own checks on the final database and the whole sign-off run with `--record`, and prints where each result is (165 minutes on 8 cores from a clean checkout with the extra DRC rules, signoff-19; not run in CI) |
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

CI runs `.ci/run`, which installs its packages and calls `make ci`.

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
