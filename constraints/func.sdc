# Functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_core -period 8.333 [get_ports clk_core]
create_clock -name clk_pix -period 41.667 [get_ports clk_pix]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -setup 1.0 [get_clocks clk_pix]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# Outside test the chip holds scan_en, test_mode and the scan inputs low.
# The flow sets test_controls_free so that repair also sees the shift paths.
if {![info exists ::test_controls_free] || !$::test_controls_free} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_in*]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_pix}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {pix_tdata* pix_tdest* pix_tuser pix_tlast pix_tvalid det_tready}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {rst_core_n rst_pix_n scan_en test_mode scan_in*}]
set_load 0.020 [all_outputs]

# Data transition (specification, Clocking, Data transition)
# The kit's delay tables step from 1.263 ns to their last point, 2.507 ns,
# the library's default limit. 1.20 ns keeps every edge inside the tables'
# finer steps, at 14% of the 8.333 ns period.
set_max_transition 1.20 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Pixel stream, west edge
set pixel_edge [at_mean_arrival clk_pix]
set_input_delay {*}$pixel_edge -max 17.0 [get_ports {pix_tdata* pix_tdest* pix_tuser pix_tlast pix_tvalid}]
set_input_delay {*}$pixel_edge -min 0.0 [get_ports {pix_tdata* pix_tdest* pix_tuser pix_tlast pix_tvalid}]
set_output_delay {*}$pixel_edge -max 17.0 [get_ports pix_tready]
set_output_delay {*}$pixel_edge -min 0.0 [get_ports pix_tready]

# Detection stream, north edge
set core_edge [at_mean_arrival clk_core]
set_input_delay {*}$core_edge -max 3.8 [get_ports det_tready]
set_input_delay {*}$core_edge -min 0.0 [get_ports det_tready]
set_output_delay {*}$core_edge -max 3.8 [get_ports {det_tdata* det_tlast det_tvalid}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {det_tdata* det_tlast det_tvalid}]

# Scan ports in the flow
# The flow loads only this file, so give repair the shift mode's hold
# budget on the scan ports. It then buffers the first flop of each chain,
# whose clock can arrive later than the mean edge that the tester follows.
if {[info exists ::test_controls_free] && $::test_controls_free} {
    set_input_delay {*}$pixel_edge -min 0.0 [get_ports {scan_in[0]}]
    set_output_delay {*}$pixel_edge -min 0.0 [get_ports {scan_out[0]}]
    set core_scan_in {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
    set core_scan_out {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
    set_input_delay {*}$core_edge -min 0.0 [get_ports $core_scan_in]
    set_output_delay {*}$core_edge -min 0.0 [get_ports $core_scan_out]
}

# Resets
# Both resets are asserted asynchronously and released through reset_sync,
# so they get a bound instead of a budget. One core period keeps the
# assertion inside the cycle in which the synchronizers sample it.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports {rst_core_n rst_pix_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_pix_n}]

# The core reset also clears pix_tready and accepted in pix_fifo at once. Its
# release reaches them asynchronously to clk_pix and is harmless, because
# u_core_released holds their D low for two more clk_pix edges. The crossing
# bound below gives that recovery path its limit.

# Clock domain crossings
# clk_core and clk_pix are asynchronous and meet only in pix_fifo and the
# synchronizers. Bound every crossing to one core period so that the Gray
# pointer bits and the FIFO entries settle before the core samples them.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks clk_core]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_pix]
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_pix]
