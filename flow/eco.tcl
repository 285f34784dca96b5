# Timing ECO on the routed design

source [file join [file dirname [info script]] common.tcl]
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
open_stage [file join $::env(STAGE_DIR) $from.odb]
foreach corner $::env(CORNERS) {
    set spef [file join $::env(STAGE_DIR) ${from}_$corner.spef]
    puts "Reading $spef"
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set reports [file join $::env(STAGE_DIR) reports]
set_dont_use $::env(DONT_USE_CELLS)

proc report_slack {title} {
    puts $title
    foreach corner $::env(CORNERS) {
        puts "Worst slack at the $corner corner"
        report_checks -path_delay max -scenes $corner -format slack_only
        report_checks -path_delay min -scenes $corner -format slack_only
    }
    report_tns -max -digits 3
    report_tns -min -digits 3
}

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

report_slack "Slack before the ECO"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Record the routed state
set before [net_pins]
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair at both corners
global_route -start_incremental

# Buffer slow routed nets
# repair_design judges a wire by its own estimate and misses the nets that
# the router took around the comb, up to 2 mm for 500 um apart. Each net
# whose extracted slew or capacitance breaks a limit, or whose slew at an
# SRAM input passes ECO_MACRO_SLEW, gets a strong buffer. A net from one channel to another gets
# it at the comb top, where its route turns, and any other beside its
# driver.
set comb_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] in {R90 R270 MXR90 MYR90}} {
        set comb_top [expr {max($comb_top, [microns [[$inst getBBox] yMax]])}]
    }
}
set slew_report [file join $reports ${to}_slew.rpt]
report_check_types -max_slew -max_capacitance -violators > $slew_report
set file [open $slew_report]
set slow_pins {}
foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line - name]} {
        lappend slow_pins [get_pins -quiet $name]
    }
}
close $file
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            if {[get_property $pin slew_max] > $::env(ECO_MACRO_SLEW)} {
                lappend slow_pins $pin
            }
        }
    }
}
set slow_nets {}
foreach pin $slow_pins {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [[sta::sta_to_db_net $net] getSigType] ni {CLOCK POWER GROUND}} {
        dict set slow_nets [get_full_name $net] $net
    }
}

proc centre_of {pins} {
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
        set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
        set sum_x [expr {$sum_x + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
        set sum_y [expr {$sum_y + [microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    }
    return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

dict for {name net} $slow_nets {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $driver] != 1 || [llength $loads] == 0} {
        continue
    }
    lassign [centre_of $driver] driver_x driver_y
    lassign [centre_of $loads] load_x load_y
    if {abs($driver_x - $load_x) > $::env(ECO_CROSSING) && max($driver_y, $load_y) < $comb_top} {
        set location [list [expr {($driver_x + $load_x) / 2}] [expr {$comb_top + $::env(MACRO_HALO) + 5}]]
    } else {
        set location [list $driver_x $driver_y]
    }
    insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -net $net -load_pins $loads -location $location \
        -buffer_name slew_buffer -net_name slew_buffer_net
    puts [format "Buffered %s at %.0f %.0f" $name {*}$location]
}

repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
repair_design

# Legalize only what the repair added or resized
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "Changed or new cells: [expr {[llength [$block getInsts]] - [llength $locked]}]"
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
global_route -end_incremental -congestion_report_file [file join $reports ${to}_congestion.rpt]
set drc_report [file join $reports ${to}_drc.rpt]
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
check_antennas -report_file [file join $reports 5_3_antennas.rpt]
if {![design_is_routed]} {
    error "the design has unrouted nets"
}

report_design_area
save_stage [file join $::env(STAGE_DIR) $to.odb]
