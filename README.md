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

The installed sign-off command passes on the routed GDS (signoff-4:
`SIGNOFF PASS pde: 29 passed`, both modes, both corners). The block still
misses two targets of the specification that the command does not measure: the
standard-cell power at idle and at a quarter of the frame rate, measured by the
project's own check (32.7% and 54.8% against 15% and 40%). Both stand open in
`signoff/pending`. The RTL is frozen at commit e49f81f (see the specification,
RTL freeze).

## Targets and results

Figures are from the second pass, commit bbe0cc0, at the slow corner with
extracted parasitics unless a row says otherwise. Run records are in `runs/`.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 120 MHz at the slow corner, 5% OCV, 250 ps setup uncertainty | WNS +0.939 ns, TNS 0, both modes | signoff-4 |
| Hold | met at both corners, 50 ps uncertainty | WNS +0.051 ns at the fast corner, +0.133 ns at the slow corner | signoff-4 |
| SRAM clock lead | about 1 ns ahead of the registers | 0.97 to 1.35 ns at the slow corner | `make clocks` |
| Lane cycles a window position | at most 77 | 31 | bench workload |
| Pixel stalls inside frames | 0 | 0 | bench workload |
| Placed standard cells | about 30,000 | 35,460 placed without fill (23,322 synthesized) | final database |
| Utilization | 56% (cells and macros over the core) | 55.0% of a 3.406 mm2 core | `make own-checks` |
| Outline | 1.3:1 | die 2,164.80 x 1,665.23 um, 1.300:1 | `make own-checks` |
| Flops behind clock gates | at least 90% | 99.0% (6,028 of 6,090) | `make own-checks` |
| Static IR drop | within 3% per rail | passes | signoff-4 |
| Idle power | at most 15% of full load | 32.7% (2.00 of 6.11 mW), not met | `make own-checks` |
| Power at quarter frame rate | at most 40% of full load | 54.8% (3.35 of 6.11 mW), not met | `make own-checks` |
| Scan chains | 8, chain 0 on clk_pix, 1 to 7 within 10% | 230 and 837 to 838 flops, shift simulation passes on the final netlist | `make own-checks` |
| Four-state reset check | no control output unknown after reset | passes on the RTL and the final netlist | `make own-checks` |
| Routing layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2 | signals on Metal2 to Metal5, nothing on TopMetal2 in the database or the GDS | `make own-checks` |
| Coverage | 90% of lines and branches | 100% and 100% | signoff-4 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | signoff-4 |

The design is one flat level, so flat timing across a hierarchy does not apply.
The SDC sets no slew limit on clock paths, so no clock-slew script is needed;
`make clocks` reports the worst clock pin slew (0.083 ns at the slow corner).
`make signoff` has not been run from a clean checkout yet. The second pass was
built stage by stage in one build folder with the same Makefile, and a clean
checkout's `make ci` placed the same 30,180 instances with the same 643,038 um2
of cells.
Open items and their causes stand in `signoff/pending`. The standard-cell power
ratios miss because the clock trunk, the SRAM clock branch with its delay
chains, and the tree of the ungated wake-up and synchronizer registers run at
idle (`runs/power.rst`).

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
| `make signoff` | Builds everything from the RTL to GDS and the hand-off views, runs the own checks on the final database and the whole sign-off run, and prints where each result is (about two and a half hours on 8 cores; not run in CI, and not yet run from a clean checkout) |
| `make synth`, `floorplan`, `scan`, `pdn`, `place`, `cts`, `grt`, `route`, `eco`, `slew`, `final` | One stage each, into `build/pde/`; a stage reruns when the content of its inputs changes |
| `make views` | GDS, LEF, Liberty at the slow and fast corners (one corner a session), netlist, SPEF and SDC in `build/pde/views/` |
| `make timing`, `make clocks` | Timing of both modes at both corners, and clock insertion delay and skew at every corner, on the final database |
| `make own-checks OWN_ODB=...` | The project's own checks (four-state reset check, utilization and outline, clock gating, layers, scan shift, power ratios) on one database |
| `python3 model/gen_cases.py` | Writes `tests/cases/` from the reference model |

CI runs `.ci/run`, which installs its packages and calls `make ci`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, unit interfaces, verification, reference model, design review, integration notes |
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | Self-checking top-level testbench and the own checks' testbenches |
| `model/` | Bit-exact reference model, synthetic cascade and scenes, case generator |
| `tests/cases/` | Generated test cases (do not edit by hand) |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | Synthesis script and the OpenROAD stages |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `runs/` | Table of runs, run records, sign-off figures and the layout picture |
