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
