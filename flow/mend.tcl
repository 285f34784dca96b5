# Reroute open nets

source [file join [file dirname [info script]] common.tcl]
open_stage [file join $::env(STAGE_DIR) 5_5_slew.odb]
set block [ord::get_db_block]
set reports [file join $::env(STAGE_DIR) reports]

# Read the nets that extraction found split
# The detailed router can leave a net in two parts without a marker; on a
# tie net to u_psum's BIST pins that showed only as an open in the
# parasitics.
set list_file $::env(OPEN_NETS)
if {![file readable $list_file]} {
    error "cannot read $list_file"
}
set channel [open $list_file]
set names [split [string trim [read $channel]] "\n"]
close $channel
set names [lsearch -all -inline -not -exact $names ""]
puts "Open nets to route again: [llength $names]"

# Clear their wires and route them again
if {[llength $names]} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    global_route -start_incremental
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "no net $name"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "Cleared $name"
    }
    global_route -end_incremental -congestion_report_file [file join $reports 5_6_congestion.rpt]
    detailed_route -output_drc [file join $reports 5_6_mend_drc.rpt] \
        -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1
    check_antennas -report_file [file join $reports 5_6_antennas.rpt]
}
if {![design_is_routed]} {
    error "the design has unrouted nets"
}

save_stage [file join $::env(STAGE_DIR) 5_6_mend.odb]
