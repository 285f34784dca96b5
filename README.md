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

![Routed design: seven rotated SRAM strips in a comb along the south edge, LUMA in the north-west, logic above the comb](runs/pde_final.png)

Release 1.1 is commit 823437e. `make signoff` from a clean checkout of that
commit, with an empty build folder, rebuilt every stage and gave
`SIGNOFF PASS pde: 30 passed; not applicable: frozen, rebuilt, levels, record` with the lock compared (signoff-14), and every
own check passed; `signoff run --release` on the same build gave `SIGNOFF PASS pde: 31 passed; not applicable: frozen, rebuilt, levels` (signoff-15). Both runs are recorded in
`runs/release_1_1.rst`. Release 1.1 keeps the RTL, placement and outline of
release 1.0 (commit 09bd68b, `runs/release_1_0.rst`) and rebuilds the clock
tree for power: the coarse clock gates below the core clock stop are kept
whole, so the long runs across each unit stop with its gate, and full-load
standard-cell power falls from 7.774 to 5.280 mW. On the routed tree
the ECO stage delays a clock's early branches to meet the skew budget
(`runs/fourth_pass.rst`).
The block sits in the outline that the specification's utilization gives at
the frozen RTL (die 3.535 mm2, under the locked goal of 3.54 mm2). The clock
tree meets its insertion delay and skew budgets at the slow corner; the open
items are listed, with their reasons, in the release notes. The RTL was frozen at commit e49f81f, and one change has been
made since, with its reason (see the specification, RTL freeze): a clock gate
that stops the whole core clock tree while every unit is quiet.

## Targets and results

Figures are from signoff-14, the clean-checkout `make signoff` of commit
823437e, and from the own checks, timing, clock and cell count reports of the
same run, at the slow corner with extracted parasitics unless a row says
otherwise. Run records are in `runs/`.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 120 MHz at the slow corner, 5% OCV, 250 ps setup uncertainty | WNS +0.312 ns, TNS 0, both modes | signoff-14 |
| Hold | met at both corners, 50 ps uncertainty | WNS +0.078 ns at the fast corner | signoff-14 |
| Clock tree | insertion delay 3.6 ns and skew 0.4 ns at the slow corner (specification, Clocking) | `clk_core` 2.95 to 3.28 ns, skew 0.33 ns | signoff-14, `make clocks` |
| SRAM clock lead | about 1 ns ahead of the registers | 0.88 to 1.04 ns at the slow corner | signoff-14, `make clocks` |
| Full-load power | at most 5.9 mW of standard cells (specification, Clocking) | 5.280 mW, of which the clock network 2.828 mW | signoff-14, `make own-checks` |
| Lane cycles a window position | at most 77 | 31 | signoff-14, bench workload |
| Pixel stalls inside frames | 0 | 0 | signoff-14, bench workload |
| Outline | die at most 3.54 mm2 (locked goal), 1.3:1 | die 2,143.68 x 1,648.98 um (3.535 mm2), 1.300:1 | signoff-14, `make own-checks` |
| Utilization | 56% (cells and macros over the core) | 55.2% of a 3.340 mm2 core | signoff-14, `make own-checks` |
| Placed standard cells | about 30,000 | 30,318 after placement, 34,654 in the final database without fill | signoff-14, `make cell-counts` |
| Flops behind clock gates | at least 90% | 99.3% (6,050 of 6,091) | signoff-14, `make own-checks` |
| Static IR drop | within 3% per rail | 0.068% (VSS), 0.056% (VDD) | signoff-15 (the release run on the same build) |
| Idle power | at most 15% of full load | 7.2% (0.382 of 5.280 mW) | signoff-14, `make own-checks` |
| Power at quarter frame rate | at most 40% of full load | 36.8% (1.945 of 5.280 mW) | signoff-14, `make own-checks` |
| Scan chains | 8, chain 0 on clk_pix, 1 to 7 within 10% | 230 and 837 to 838 flops, shift simulation passes on the final netlist | signoff-14, `make own-checks` |
| Four-state reset check | no control output unknown after reset | passes on the RTL and the final netlist | signoff-14, `make own-checks` |
| Routing layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2 | signals on Metal2 to Metal5, nothing on TopMetal2 in the database or the GDS | signoff-14, `make own-checks` |
| Coverage | 90% of lines and branches | 100% and 100% (1,419 lines, 762 branches) | signoff-14 |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | signoff-14 |

The design is one flat level, so flat timing across a hierarchy does not apply.
The SDC sets no slew limit on clock paths, so no clock-slew script is needed;
`make clocks` reports the worst clock pin slew (0.176 ns at the slow corner, 0.107 ns at the typical corner, where the sign-off limit of 0.150 ns applies).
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
| `make signoff` | Builds everything from the RTL to GDS and the hand-off views, runs the own checks on the final database and the whole sign-off run with `--record`, and prints where each result is (about 145 minutes on 8 cores from a clean checkout, signoff-14; not run in CI) |
| `make synth`, `floorplan`, `scan`, `pdn`, `place`, `cts`, `grt`, `route`, `eco`, `slew`, `mend`, `final` | One stage each, into `build/pde/`; a stage reruns when the content of its inputs changes |
| `make views` | GDS, LEF, netlist, a resolved SDC for each mode, Liberty and SPEF at the slow and fast corners (one corner a session) in `build/pde/views/`; `make power-figures` adds the three power figures after `make own-checks` |
| `make readback` | Reads the hand-off set back as a chip team would (links, pin labels, Liberty arcs against the block's own timing) |
| `make cell-counts` | Standard cells after each stage, by the step that added them |
| `make timing`, `make clocks` | Timing of both modes at both corners, and clock insertion delay and skew at every corner, on the final database |
| `make clock-power` | The clock network's power split by part, cell and level, on the final database with the `workload` run's activity (after `make own-checks`) |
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
| `tests/cases/` | Generated test cases (do not edit by hand) |
| `tests/faults/` | Bad inputs for the own checks' faults |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | Synthesis script and the OpenROAD stages |
| `scripts/` | The project's own checks, the hand-off read-back, cell counts, pin tables and tool versions |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `runs/` | Table of runs, run records, sign-off figures and the layout picture |
