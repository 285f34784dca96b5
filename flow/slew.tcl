# Electrical ECO on the routed design

source [file join [file dirname [info script]] common.tcl]
open_stage [file join $::env(STAGE_DIR) 5_4_eco3.odb]
foreach corner $::env(CORNERS) {
    set spef [file join $::env(STAGE_DIR) 5_4_eco3_$corner.spef]
    puts "Reading $spef"
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set reports [file join $::env(STAGE_DIR) reports]
set_dont_use $::env(DONT_USE_CELLS)

# Each net's pins and their places
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set list {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend list [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
        }
        dict set pins [$net getName] [lsort $list]
    }
    return $pins
}

# Find the nets over a limit on the extracted wires
# The timing ECO's repair_design splits a net with more than eight loads
# behind a small buffer sized for its own wire estimate, so a control net
# that runs around the comb (the scan_out gates' enable) can end over its
# slew limit after that ECO. Each net whose extracted slew or capacitance is
# over a limit gets one strong buffer beside its driver. The search uses a
# tighter transition limit than the SDC, because routing the buffered nets
# again changes the coupling of the nets beside them.
set_max_transition $::env(SLEW_ECO_LIMIT) [current_design]
set violators_report [file join $reports 5_5_slew_before.rpt]
report_check_types -max_slew -max_capacitance -violators > $violators_report
set file [open $violators_report]
set slow_nets {}
foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line - name]} {
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
        if {[llength $net] && [[sta::sta_to_db_net $net] getSigType] ni {CLOCK POWER GROUND}} {
            dict set slow_nets [get_full_name $net] $net
        }
    }
}
close $file
puts "Nets over a slew or capacitance limit: [dict size $slow_nets]"

set before [net_pins]
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

dict for {name net} $slow_nets {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $driver] != 1 || [llength $loads] == 0} {
        puts "Skipped $name: [llength $driver] drivers, [llength $loads] loads"
        continue
    }
    set box [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -net $net -load_pins $loads -location [list $x $y] \
        -buffer_name slew_buffer -net_name slew_buffer_net
    puts [format "Buffered %s (%d loads) at %.0f %.0f" $name [llength $loads] $x $y]
}

# Legalize only the new cells
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Clear the wires of every net whose pins changed or moved
set after [net_pins]
set changed 0
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr changed
    }
}
puts "Nets to route again: $changed"

# Route the changed nets on Metal2 to Metal5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -end_incremental -congestion_report_file [file join $reports 5_5_slew_congestion.rpt]
set drc_report [file join $reports 5_5_slew_drc.rpt]
set route_args [list -output_drc $drc_report -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1]
if {$changed} {
    detailed_route {*}$route_args
    set round 0
    while {[check_antennas] && $round < $::env(DRT_ANTENNA_ITERATIONS)} {
        incr round
        puts "Antenna repair, round $round"
        repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
        detailed_route {*}$route_args
    }
}
check_antennas -report_file [file join $reports 5_5_antennas.rpt]
if {![design_is_routed]} {
    error "the design has unrouted nets"
}

report_design_area
save_stage [file join $::env(STAGE_DIR) 5_5_slew.odb]
