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

![Placed design: seven rotated SRAM strips in a comb along the south edge, LUMA in the north-west, logic above the comb](runs/pde_placed.png)

The design is **not signed off**. It is placed, its clock tree is built and it is
globally routed without overflow. Detailed routing, the GDS, the hand-off views
and a whole sign-off run are not done yet.

## Targets and results

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Core clock | 120 MHz at the slow corner, 5% OCV, 250 ps setup uncertainty | WNS +0.27 ns, TNS 0, propagated clocks, global-route parasitics | grt-3, dfa1708 |
| Hold | met at the fast corner, 50 ps uncertainty | -0.11 ns at the fast corner, TNS -2.57 ns, global-route parasitics | grt-3, dfa1708 |
| SRAM clock lead | about 1 ns ahead of the registers | 0.93 to 1.03 ns at the slow corner | cts-7, dfa1708 |
| Pixel clock | 24 MHz, asynchronous, ports at 17 ns | met at placement | place-4, 0650cc4 |
| Lane cycles a window position | at most 77 | 31 | bench workload, f61dbf5 |
| Pixel stalls inside frames | 0 | 0 | bench workload, f61dbf5 |
| Placed standard cells | about 30,000 | 30,206 | place-4, 0650cc4 |
| Utilization, outline | 56% at 1.3:1 | 59% after the tree and repair; die 2,101 x 1,633 um (1.287:1) | grt-3, dfa1708 |
| Flops behind clock gates | at least 90% | 98.6% after synthesis | synthesis, c437051 |
| Static IR drop | within 3% per rail | not measured | |
| Idle power | at most 15% of full load | 41.0% (clock-tree database, placement parasitics) | own check on cts-7 |
| Power at quarter frame rate | at most 40% of full load | 60.0% (same) | own check on cts-7 |
| Scan chains | 8, chain 0 on clk_pix, 1 to 7 within 10% | 230 and 837 to 838 flops, shift simulation passes | own check on cts-7 |
| Routing layers | signals Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2 | met in the placed database (no signal routing yet) | place-4, 0650cc4 |
| Coverage | 90% of lines and branches | 100% and 100% | signoff coverage, f61dbf5 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | signoff mutants, f61dbf5 |

The sign-off checks that pass so far: lock, design, bench, coverage and mutants
on the RTL; size, structure, crossings, gatesim, equiv and rtl on the placed
netlist; and the early run's sdc, constrained and exceptions on the placed
database. The idle and quarter-rate power ratios miss because the clock tree's
balancing delay cells sit above the clock gates (`runs/power.rst`). Open items
stand in `signoff/pending`. The design is one flat level, so flat timing across a
hierarchy does not apply.

## Tools

The project's sign-off is the installed `signoff` command, which this project
needs and does not contain. The build also needs OpenROAD-flow-scripts, Yosys
(with read_slang), OpenROAD, Verilator, KLayout and the IHP SG13G2 PDK, found
through `FLOW_HOME` and `PDK_ROOT`. The reference model and its case generator
need Python 3 with NumPy.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, coverage and mutants on the RTL, the flow through placement, the early sign-off run and the floorplan check |
| `make synth`, `floorplan`, `scan`, `pdn`, `place` | One stage each, into `build/pde/`; a stage reruns when the content of its inputs changes |
| `make cts`, `grt` | Clock tree and global route |
| `make check-floorplan` | Holds the placed design to the floorplan and scan targets |
| `make own-checks` | The project's own checks (reset X check, utilization and outline, clock gating, layers, scan shift, power ratios) on `OWN_ODB` |
| `python3 model/gen_cases.py` | Writes `tests/cases/` from the reference model |

CI runs `.ci/run`, which installs its packages and calls `make ci`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, unit interfaces, verification, reference model, design review |
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | Self-checking top-level testbench |
| `model/` | Bit-exact reference model, synthetic cascade and scenes, case generator |
| `tests/cases/` | Generated test cases (do not edit by hand) |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | Synthesis script and the OpenROAD stages |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `runs/` | Table of runs, run records and the layout picture |
