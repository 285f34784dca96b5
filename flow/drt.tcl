# Detailed routing

source [file join [file dirname [info script]] common.tcl]
open_stage [file join $::env(STAGE_DIR) 5_1_grt.odb]
set ::clock_tree_built 1
read_constraints
set reports [file join $::env(STAGE_DIR) reports]
file mkdir $reports
if {![grt::have_routes]} {
    error "5_1_grt.odb holds no global routes"
}

# Route signals and clocks on Metal2 to Metal5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Route
set drc_report [file join $reports 5_2_route_drc.rpt]
set route_args [list -output_drc $drc_report -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1]
detailed_route {*}$route_args

# Repair the antennas that the router's own check finds, and route again
set round 0
while {[check_antennas] && $round < $::env(DRT_ANTENNA_ITERATIONS)} {
    incr round
    puts "Antenna repair, round $round"
    repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_route {*}$route_args
}
check_antennas -report_file [file join $reports 5_2_antennas.rpt]

# Count the router's markers
set markers 0
if {[file exists $drc_report]} {
    set file [open $drc_report]
    foreach line [split [read $file] \n] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $file
}
puts "Router markers: $markers"
if {![design_is_routed]} {
    error "the design has unrouted nets"
}

global_connect
report_design_area
save_stage [file join $::env(STAGE_DIR) 5_2_route.odb]
