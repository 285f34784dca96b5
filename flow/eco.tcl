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

proc sta_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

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

# Delay the early branches of each clock
# The clock stage balances its branches on the platform's clock wire
# estimate, which is close to Metal2's resistance, while the router takes the
# long clock runs on Metal3 to Metal5. On the extracted routes a branch that
# runs far from its driver comes out early, and the clock's skew at the slow
# corner can pass its budget. Each register that arrives more than
# ECO_SKEW_TARGET before the latest register of its clock is found, with the
# highest branch above it whose registers all arrive that early and which
# holds no SRAM clock pin. Delay cells go in front of that branch, or after
# it where it is a clock gate with one load, so that they stop with the gate,
# until its earliest register meets the target. No cell may take the
# branch's latest register past ECO_SKEW_CEILING before the clock's latest.
# The cells are named clock_delay_skew, so that the cell counts and the clock
# power split count them with the balancing cells.
proc clock_input {inst} {
    foreach name {CLK A} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

proc clock_parent {inst} {
    set input [clock_input $inst]
    if {$input eq ""} {
        return ""
    }
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    return [$driver getInst]
}

set skew_cells 0
set skew_delay_estimate {sg13g2_dlygate4sd3_1 0.62 sg13g2_dlygate4sd2_1 0.36 sg13g2_dlygate4sd1_1 0.27
    sg13g2_buf_1 0.10 sg13g2_buf_2 0.10 sg13g2_buf_4 0.12}
set gate_cell $::env(CLOCK_GATE_CELL)
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    # Register and SRAM clock pins of this clock, with their late arrivals
    set registers {}
    set macros {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {!([$master isSequential] || [$master isBlock]) || [$master getName] eq $gate_cell} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isClocked] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            if {[lsearch -exact [lmap c [get_property $pin clocks] {get_name $c}] $clock_name] < 0} {
                continue
            }
            if {[$master isBlock]} {
                lappend macros $iterm
            } else {
                lappend registers [list $iterm $pin]
            }
        }
    }
    if {[llength $registers] < 2} {
        continue
    }
    set arrivals [lmap row $registers {get_property [lindex $row 1] arrival_max_rise}]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set floor [expr {$latest - $::env(ECO_SKEW_TARGET)}]
    set ceiling [expr {$latest - $::env(ECO_SKEW_CEILING)}]
    puts [format "Clock %s: %d registers from %.3f to %.3f ns at the slow corner, skew %.3f ns" \
        $clock_name [llength $registers] $earliest $latest [expr {$latest - $earliest}]]
    if {$earliest >= $floor} {
        continue
    }

    # The earliest and latest register below each tree cell, and whether an
    # SRAM clock pin hangs below it
    set lowest [dict create]
    set highest [dict create]
    set holds_macro [dict create]
    foreach row $registers arrival $arrivals {
        set inst [[[lindex $row 0] getNet] getFirstOutput]
        set inst [expr {$inst eq "NULL" ? "" : [$inst getInst]}]
        for {set depth 0} {$inst ne "" && $depth < 64} {incr depth} {
            set name [$inst getName]
            if {![dict exists $lowest $name] || $arrival < [dict get $lowest $name]} {
                dict set lowest $name $arrival
            }
            if {![dict exists $highest $name] || $arrival > [dict get $highest $name]} {
                dict set highest $name $arrival
            }
            set inst [clock_parent $inst]
        }
    }
    foreach iterm $macros {
        set inst [[$iterm getNet] getFirstOutput]
        set inst [expr {$inst eq "NULL" ? "" : [$inst getInst]}]
        for {set depth 0} {$inst ne "" && $depth < 64} {incr depth} {
            dict set holds_macro [$inst getName] 1
            set inst [clock_parent $inst]
        }
    }

    # The highest early branch above each early register
    set branches [dict create]
    foreach row $registers arrival $arrivals {
        if {$arrival >= $floor} {
            continue
        }
        set inst [[[lindex $row 0] getNet] getFirstOutput]
        set inst [expr {$inst eq "NULL" ? "" : [$inst getInst]}]
        set chosen ""
        while {$inst ne ""} {
            set name [$inst getName]
            if {[dict exists $holds_macro $name] || [dict get $highest $name] >= $floor} {
                break
            }
            set chosen $inst
            set inst [clock_parent $inst]
        }
        if {$chosen ne ""} {
            dict set branches [$chosen getName] $chosen
        } else {
            puts "Warning: no early branch above [get_full_name [lindex $row 1]]"
        }
    }

    # Delay each branch
    dict for {name inst} $branches {
        set head ""
        if {[[$inst getMaster] getName] eq $gate_cell} {
            set output [$inst findITerm GCLK]
            set loads {}
            foreach iterm [[$output getNet] getITerms] {
                if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
                    lappend loads $iterm
                }
            }
            if {[llength $loads] == 1 && ![[[[lindex $loads 0] getInst] getMaster] isSequential]} {
                set head [lindex $loads 0]
            }
        }
        if {$head eq ""} {
            set head [clock_input $inst]
        }
        lassign [$inst getLocation] x y
        set location [list [microns $x] [microns $y]]
        set members {}
        foreach row $registers {
            set driver [[[lindex $row 0] getNet] getFirstOutput]
            set up [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
            while {$up ne ""} {
                if {[$up getName] eq $name} {
                    lappend members [lindex $row 1]
                    break
                }
                set up [clock_parent $up]
            }
        }
        set before_low [dict get $lowest $name]
        set before_high [dict get $highest $name]
        set head_pin [sta_pin $head]
        for {set round 0} {$round < 4} {incr round} {
            set low [tcl::mathfunc::min {*}[lmap pin $members {get_property $pin arrival_max_rise}]]
            set high [tcl::mathfunc::max {*}[lmap pin $members {get_property $pin arrival_max_rise}]]
            set gap [expr {$floor - $low}]
            set room [expr {$ceiling - $high}]
            if {$gap <= 0} {
                break
            }
            # The smallest delay that closes the gap, else the largest that fits
            set choice ""
            foreach cell [lreverse $::env(CLOCK_DELAY_CELLS)] {
                set estimate [dict get $skew_delay_estimate $cell]
                if {$estimate >= $gap && $estimate <= $room} {
                    set choice $cell
                    break
                }
            }
            if {$choice eq ""} {
                foreach cell $::env(CLOCK_DELAY_CELLS) {
                    if {[dict get $skew_delay_estimate $cell] <= $room} {
                        set choice $cell
                        break
                    }
                }
            }
            if {$choice eq ""} {
                puts "Warning: no delay cell fits branch $name ([format %.3f $room] ns of room)"
                break
            }
            set added [insert_buffer -buffer_cell $choice -load_pins [list $head_pin] -location $location \
                -buffer_name clock_delay_skew -net_name clock_delay_skew_net]
            incr skew_cells
            set now [tcl::mathfunc::min {*}[lmap pin $members {get_property $pin arrival_max_rise}]]
            dict set skew_delay_estimate $choice [expr {$now - $low}]
            set head_pin [get_pins [get_full_name $added]/A]
        }
        set after [lmap pin $members {get_property $pin arrival_max_rise}]
        puts [format "Delayed branch %s (%d registers) from %.3f to %.3f ns to %.3f to %.3f ns" $name \
            [llength $members] $before_low $before_high [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after]]
    }
    set arrivals [lmap row $registers {get_property [lindex $row 1] arrival_max_rise}]
    puts [format "Clock %s after the delays: %.3f to %.3f ns, skew %.3f ns" $clock_name \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
        [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
}
puts "Clock skew delay cells: $skew_cells"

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
