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

The installed sign-off command passes on the routed GDS built by `make signoff`
from a clean checkout of commit 3cff730 (signoff-5: `SIGNOFF PASS pde: 28
passed`, both modes, all corners). Every target of the specification is met,
including the standard-cell power at idle and at a quarter of the frame rate,
which the project's own check measures. The RTL was frozen at commit e49f81f,
and one change has been made since, with its reason (see the specification,
RTL freeze): a clock gate that stops the whole core clock tree while every
unit is quiet.

## Targets and results

Figures are from signoff-5 and from the own checks of the same `make signoff`
run (commit 3cff730, clean checkout), at the slow corner with extracted
parasitics unless a row says otherwise. Run records are in `runs/`.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 120 MHz at the slow corner, 5% OCV, 250 ps setup uncertainty | WNS +0.257 ns (input `det_tready`), TNS 0, both modes | signoff-5 |
| Hold | met at both corners, 50 ps uncertainty | WNS +0.051 ns at the fast corner | signoff-5 |
| SRAM clock lead | about 1 ns ahead of the registers | 0.99 to 1.28 ns at the slow corner | `make clocks` |
| Lane cycles a window position | at most 77 | 31 | bench workload |
| Pixel stalls inside frames | 0 | 0 | bench workload |
| Placed standard cells | about 30,000 | 35,699 placed without fill (23,370 in synthesis before buffering) | final database |
| Utilization | 56% (cells and macros over the core) | 55.0% of a 3.406 mm2 core | `make own-checks` |
| Outline | 1.3:1 | die 2,165.28 x 1,665.60 um, 1.300:1 | `make own-checks` |
| Flops behind clock gates | at least 90% | 99.3% (6,050 of 6,091) | `make own-checks` |
| Static IR drop | within 3% per rail | 0.071% (VSS), 0.038% (VDD) | signoff-5 |
| Idle power | at most 15% of full load | 8.0% (0.472 of 5.890 mW) | `make own-checks` |
| Power at quarter frame rate | at most 40% of full load | 37.5% (2.209 of 5.890 mW) | `make own-checks` |
| Scan chains | 8, chain 0 on clk_pix, 1 to 7 within 10% | 230 and 837 to 838 flops, shift simulation passes on the final netlist | `make own-checks` |
| Four-state reset check | no control output unknown after reset | passes on the RTL and the final netlist | `make own-checks` |
| Routing layers | signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2 | signals on Metal2 to Metal5, nothing on TopMetal2 in the database or the GDS | `make own-checks` |
| Coverage | 90% of lines and branches | 100% and 100% | signoff-5 |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | signoff-5 |

The design is one flat level, so flat timing across a hierarchy does not apply.
The SDC sets no slew limit on clock paths, so no clock-slew script is needed;
`make clocks` reports the worst clock pin slew (0.087 ns at the slow corner).
The clean checkout stood apart from the source of the locked limits, so
signoff-5 did not compare them (not applicable). The whole run repeated on the
same database in the working checkout (signoff-6) compares them and gives
`SIGNOFF PASS pde: 29 passed` with the same figures.
The core clock stop check (`make own-clock-stop-netlist`) came after
commit 3cff730 and was run on the same final database separately: 2 of the
idle run's 93,357 core clock edges pass the stop. Four mutants of the stop's
enables survive the testbench, which cannot see a clock inside the block, and
that check catches each of them (see the verification guide). Nothing stands
open in `signoff/pending`.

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
| `make signoff` | Builds everything from the RTL to GDS and the hand-off views, runs the own checks on the final database and the whole sign-off run with `--record`, and prints where each result is (about two hours on 8 cores from a clean checkout; not run in CI) |
| `make synth`, `floorplan`, `scan`, `pdn`, `place`, `cts`, `grt`, `route`, `eco`, `slew`, `final` | One stage each, into `build/pde/`; a stage reruns when the content of its inputs changes |
| `make views` | GDS, LEF, Liberty at the slow and fast corners (one corner a session), netlist, SPEF and SDC in `build/pde/views/` |
| `make timing`, `make clocks` | Timing of both modes at both corners, and clock insertion delay and skew at every corner, on the final database |
| `make own-checks OWN_ODB=...` | The project's own checks (four-state reset check, utilization and outline, clock gating, layers, scan shift, core clock stop, power ratios) on one database |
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
