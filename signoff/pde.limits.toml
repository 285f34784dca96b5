# Pedestrian detection engine: limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 30,000 placed cells; the ceiling is twice that
cells = 60000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Core clock, functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

# Pixel clock, functional mode, asynchronous to the core clock
[[timing.clock]]
name = "clk_pix"
modes = ["func"]
period_ns = 41.667
uncertainty_ns = [0.05, 1.0]

# Scan shift at 25 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Pixel stream, west edge
[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 17.0]
output_ns = [0.0, 17.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Detection stream, north edge
[[timing.port]]
name = "det_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_2"
load_ff = 20

# Lane cycles per window position, from the workload run, at most the rate
# budget that the specification derives from the peak after block row 11
[[goal]]
figure = "bench_window_cycles"
max = 76

# Pixel stalls inside frames at VGA 60 frames/s, from a run whose cascade
# loads the lanes at the rate budget through the release of all three octaves
[[goal]]
figure = "bench_pixel_stall_cycles"
max = 0

# Outline at the frozen RTL: cells and macros at 56% of the core, die 1.3:1
# (0.731 mm2 of cells and 1.144 mm2 of macros give a 3.348 mm2 core and a
# die of about 2,144 x 1,649 um with 25 um margins)
[[goal]]
figure = "die_area_um2"
max = 3540000
