# Global routing

source [file join [file dirname [info script]] common.tcl]
open_stage [file join $::env(STAGE_DIR) 4_cts.odb]
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set reports [file join $::env(STAGE_DIR) reports]
file mkdir $reports
set_dont_use $::env(DONT_USE_CELLS)

# Route signals and clocks on Metal2 to Metal5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Leave part of each layer's tracks to the detailed router
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

proc route_picture {name} {
    save_image -resolution 2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        -display_option {{Heat Maps/Routing Congestion} true} [file join $::reports $name]
}

# Route
pin_access
set congestion [file join $reports 5_1_congestion.rpt]
if {[catch {global_route -congestion_report_file $congestion \
        -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) -verbose} message]} {
    route_picture 5_1_congestion.png
    save_stage [file join $::env(STAGE_DIR) 5_1_grt_failed.odb]
    error "global routing failed, see $congestion: $message"
}
route_picture 5_1_congestion.png

proc report_slack {title} {
    puts "$title"
    foreach corner $::env(CORNERS) {
        puts "Worst slack at the $corner corner"
        report_checks -path_delay max -scenes $corner -format slack_only
        report_checks -path_delay min -scenes $corner -format slack_only
    }
    report_tns -max -digits 3
    report_tns -min -digits 3
}

# Reroute what moved
proc settle {} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file [file join $::reports 5_1_congestion_incremental.rpt]
}

estimate_parasitics -global_routing
report_slack "Slack after global routing"

# Repair slew, capacitance and fanout on the routed wires
repair_design
settle

# Repair setup and hold at both corners
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
settle

estimate_parasitics -global_routing
report_slack "Slack after timing repair"

# Repair antennas
# Diodes only, since jumpers move long nets to other layers after timing
# repair has seen them. This comes last, because the resizer's parasitics
# are inconsistent after it (EST-0104). The hold that the diodes cost on
# clock leaves is repaired on the routed design.
repair_antennas $::env(ANTENNA_CELL) -iterations $::env(GRT_ANTENNA_ITERATIONS) \
    -ratio_margin $::env(ANTENNA_MARGIN) -diode_only
check_placement -verbose
check_antennas -report_file [file join $reports 5_1_antennas.rpt]
global_connect

# Report
estimate_parasitics -global_routing
report_slack "Slack after repair"
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout input_pin} -digits 3 > [file join $reports 5_1_grt_setup.rpt]
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout input_pin} -digits 3 > [file join $reports 5_1_grt_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage [file join $::env(STAGE_DIR) 5_1_grt.odb]
