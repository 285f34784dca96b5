include = "signoff/pde.limits.toml"
design = "design.json"
patience = 4

[vars]
build = "build/pde"
stage = "6_final"

[files]
synth = "$build/1_synth.v"
odb = "$build/$stage.odb"
gds = "$build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The data transition limit that both modes' SDC set (specification,
# Clocking, Data transition)
[timing]
max_slew_ns = 1.2

# Clock and reset ports, which the specification gives no budget
[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_8"
load_ff = 20

[[timing.port]]
name = "rst_*"
driver = "sg13g2_buf_2"
load_ff = 20

# Scan shift, a quarter of the 40 ns shift period from the tester's edge
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "pix_*"
modes = ["shift"]
input_ns = [0.0, 17.0]
output_ns = [0.0, 17.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "det_*"
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_2"
load_ff = 20

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Clock-domain crossings, all inside pix_fifo and the reset synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_pix_fifo.read_gray[*]_reg", "u_pix_fifo.write_gray[*]_reg"]
reason = "Gray-coded FIFO pointers, one bit changes per transfer"

[[crossing]]
scheme = "qualified"
from = ["u_pix_fifo.entries[*][*]_reg"]
to = ["u_pix_fifo.beat_data[*]_reg", "u_pix_fifo.beat_dest[*]_reg", "u_pix_fifo.beat_last_reg", "u_pix_fifo.beat_user_reg"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_pix_n"]
to = ["u_pix_reset.u_release.meta_reg", "u_pix_reset.u_release.q_reg"]
reason = "pixel-side reset port, asserted asynchronously and released through reset_sync"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_core_reset.u_release.meta_reg", "u_core_reset.u_release.q_reg"]
reason = "core reset port, asserted asynchronously and released through reset_sync"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_core_reset.u_release.q_reg"]
to = ["u_pix_fifo.accepted_reg", "u_pix_fifo.pix_tready_reg"]
reason = "the core reset clears the pixel port's handshake flops at once, so that no beat is taken in a core reset. Their D inputs hold low through u_core_released, the synchronizer of the same reset, for two clk_pix edges after its release, so the release may fall anywhere in the clk_pix cycle. The reset_core run asserts rst_core_n alone at six phases of clk_pix with beats offered"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_core_reset.u_release.q_reg", "u_pix_reset.u_release.q_reg"]
reason = "each side's reset reaches the other side of pix_fifo through a two-flop synchronizer, so it asserts and releases on that side's clock edges"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[power]
workload = "case=workload"

# Faults in the own checks
# Where a target depends on the database, the command names that file with
# -o, so that make takes it as built and leaves the stages behind it alone.
# Where a check builds a netlist or testbench, the command runs with -B, so
# that they are made again from the damaged file. The faults run side by
# side on one core each, so every tool gets one thread.

# Utilization and outline
[[fault]]
name = "outline_grown"
build = "FAULT_ODB=$build/6_final.odb FAULT_SCALE=1.05 openroad -no_splash -exit -threads 1 tests/faults/scale_outline.tcl"
command = "make own-utilization OWN_ODB=$build/6_final.odb OWN_THREADS=1"
says = "FAIL utilization:"
release = true
needs = ["$build/6_final.odb"]

[[fault]]
name = "die_stretched"
build = "FAULT_ODB=$build/6_final.odb openroad -no_splash -exit -threads 1 tests/faults/stretch_die.tcl"
command = "make own-utilization OWN_ODB=$build/6_final.odb OWN_THREADS=1"
says = "FAIL outline:"
release = true
needs = ["$build/6_final.odb"]

# Floorplan on the placed database
[[fault]]
name = "pin_moved_south"
build = "FAULT_ODB=$build/3_place.odb openroad -no_splash -exit -threads 1 tests/faults/move_pin.tcl"
command = "make -o $build/3_place.odb check-floorplan CHECK_ODB=$build/3_place.odb NUM_CORES=1"
says = "FAIL pin_sides: det_tvalid is on the south edge, not north"
needs = ["$build/3_place.odb"]

[[fault]]
name = "strip_turned"
build = "FAULT_ODB=$build/3_place.odb openroad -no_splash -exit -threads 1 tests/faults/turn_strip.tcl"
command = "make -o $build/3_place.odb check-floorplan CHECK_ODB=$build/3_place.odb NUM_CORES=1"
says = "FAIL comb: u_coef0 faces its pins west, not east"
needs = ["$build/3_place.odb"]

[[fault]]
name = "row_in_halo"
build = "FAULT_ODB=$build/3_place.odb openroad -no_splash -exit -threads 1 tests/faults/row_in_halo.tcl"
command = "make -o $build/3_place.odb check-floorplan CHECK_ODB=$build/3_place.odb NUM_CORES=1"
says = "FAIL halos: row"
needs = ["$build/3_place.odb"]

[[fault]]
name = "channel_unblocked"
build = "FAULT_ODB=$build/3_place.odb openroad -no_splash -exit -threads 1 tests/faults/drop_blockage.tcl"
command = "make -o $build/3_place.odb check-floorplan CHECK_ODB=$build/3_place.odb NUM_CORES=1"
says = "FAIL channels: ch3 has no partial placement blockage"
needs = ["$build/3_place.odb"]

[[fault]]
name = "placed_pin_raised"
build = "FAULT_ODB=$build/3_place.odb openroad -no_splash -exit -threads 1 tests/faults/raise_pin.tcl"
command = "make -o $build/3_place.odb check-floorplan CHECK_ODB=$build/3_place.odb NUM_CORES=1"
says = "FAIL layers: det_tvalid has a pin on TopMetal1"
needs = ["$build/3_place.odb"]

[[fault]]
name = "chain_cut"
build = "FAULT_ODB=$build/3_place.odb FAULT_INSTANCE=u_output.skid_valid_reg FAULT_PIN=SCD FAULT_TIE=sg13g2_tielo openroad -no_splash -exit -threads 1 tests/faults/tie_pin.tcl"
command = "make -o $build/3_place.odb check-floorplan CHECK_ODB=$build/3_place.odb NUM_CORES=1"
says = "FAIL scan_chains: chain"
needs = ["$build/3_place.odb"]

# Clock gating
[[fault]]
name = "gates_bypassed"
build = "FAULT_ODB=$build/6_final.odb openroad -no_splash -exit -threads 1 tests/faults/bypass_gates.tcl"
command = "make own-gating OWN_ODB=$build/6_final.odb OWN_THREADS=1"
says = "FAIL gated flops:"
release = true
needs = ["$build/6_final.odb"]

# Routing layers
[[fault]]
name = "signal_on_topmetal1"
build = "FAULT_ODB=$build/6_final.odb openroad -no_splash -exit -threads 1 tests/faults/raise_pin.tcl"
command = "make own-layers OWN_ODB=$build/6_final.odb OWN_GDS=$build/6_final.gds OWN_THREADS=1"
says = "FAIL signal layers:"
release = true
needs = ["$build/6_final.odb", "$build/6_final.gds"]

[[fault]]
name = "supply_on_topmetal2"
build = "FAULT_ODB=$build/6_final.odb openroad -no_splash -exit -threads 1 tests/faults/topmetal2_strap.tcl"
command = "make own-layers OWN_ODB=$build/6_final.odb OWN_GDS=$build/6_final.gds OWN_THREADS=1"
says = "FAIL supply layers:"
release = true
needs = ["$build/6_final.odb", "$build/6_final.gds"]

[[fault]]
name = "gds_on_topmetal2"
build = "python3 tests/faults/topmetal2_shape.py $build/6_final.gds"
command = "make own-layers OWN_ODB=$build/6_final.odb OWN_GDS=$build/6_final.gds OWN_THREADS=1"
says = "FAIL chip layers:"
release = true
needs = ["$build/6_final.odb", "$build/6_final.gds"]

# Scan shift
[[fault]]
name = "scan_enable_tied"
build = "FAULT_ODB=$build/6_final.odb FAULT_INSTANCE=u_output.skid_valid_reg FAULT_PIN=SCE FAULT_TIE=sg13g2_tielo openroad -no_splash -exit -threads 1 tests/faults/tie_pin.tcl"
command = "make -B -o $build/6_final.odb own-scan OWN_ODB=$build/6_final.odb OWN_THREADS=1"
says = "SCAN FAIL"
release = true
needs = ["$build/6_final.odb"]

# Four-state reset
[[fault]]
name = "det_tlast_unreset"
patch = "tests/faults/det_tlast_unreset.patch"
command = "make -B own-xcheck-rtl OWN_THREADS=1"
says = "XCHECK FAIL first: det_tlast is x"

[[fault]]
name = "det_tlast_reset_tied"
build = "FAULT_ODB=$build/6_final.odb FAULT_INSTANCE=u_output.det_tlast_reg FAULT_PIN=RESET_B FAULT_TIE=sg13g2_tiehi openroad -no_splash -exit -threads 1 tests/faults/tie_pin.tcl"
command = "make -B -o $build/6_final.odb own-xcheck-netlist OWN_ODB=$build/6_final.odb OWN_THREADS=1"
says = "XCHECK FAIL first: det_tlast is x"
release = true
needs = ["$build/6_final.odb"]

# Core clock stop
[[fault]]
name = "output_awake_on_ready"
patch = "tests/faults/output_awake_on_ready.patch"
command = "make -B own-clock-stop-rtl OWN_THREADS=1"
says = "CLOCK STOP FAIL"

[[fault]]
name = "core_stop_open"
build = "FAULT_ODB=$build/6_final.odb FAULT_INSTANCE=u_core_sleep.u_gate.u_cell FAULT_PIN=GATE FAULT_TIE=sg13g2_tiehi openroad -no_splash -exit -threads 1 tests/faults/tie_pin.tcl"
command = "make -B -o $build/6_final.odb own-clock-stop-netlist OWN_ODB=$build/6_final.odb OWN_THREADS=1"
says = "CLOCK STOP FAIL"
release = true
needs = ["$build/6_final.odb"]

# Power shares
# The quarter run is about a third full load and two thirds idle. Power that
# a fault adds at all times fails the quarter share before the idle share,
# and power added under load lowers the quarter share, so no design fault
# fails the quarter share alone on every database. Giving the quarter run
# the full-rate case stands in for one.
[[fault]]
name = "idle_clock_running"
build = "FAULT_ODB=$build/6_final.odb FAULT_INSTANCE=u_core_sleep.u_gate.u_cell FAULT_PIN=GATE FAULT_TIE=sg13g2_tiehi openroad -no_splash -exit -threads 1 tests/faults/tie_pin.tcl"
command = "make -B -o $build/6_final.odb own-power OWN_ODB=$build/6_final.odb OWN_SPEF=$build/6_final_typ.spef OWN_THREADS=1"
says = "FAIL idle power:"
release = true
needs = ["$build/6_final.odb", "$build/6_final_typ.spef"]

[[fault]]
name = "quarter_at_full_rate"
build = "cp tests/cases/workload.stim.hex tests/cases/quarter.stim.hex && cp tests/cases/workload.exp.hex tests/cases/quarter.exp.hex"
command = "make -B -o $build/6_final.odb own-power OWN_ODB=$build/6_final.odb OWN_SPEF=$build/6_final_typ.spef OWN_THREADS=1"
says = "FAIL quarter power:"
release = true
needs = ["$build/6_final.odb", "$build/6_final_typ.spef"]

# The kit's extra DRC rules, which a run of over 10,000 cells leaves out
# unless asked
[decks]
extra_rules = true
