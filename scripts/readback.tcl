# Hand-off read-back

set step $::env(READBACK_STEP)
set views $::env(READBACK_VIEWS)
set work $::env(READBACK_WORK)
set design $::env(DESIGN_NAME)
set corners $::env(CORNERS)

proc need {path} {
    if {![file readable $path]} {
        puts "MISSING $path"
        exit 1
    }
    return $path
}

proc ns {seconds} {
    return [format %.5f [sta::time_sta_ui $seconds]]
}

# Stream ports of the block, by name
proc stream_ports {direction} {
    set ports {}
    foreach port [get_ports -filter "direction == $direction" {pix_* det_*}] {
        lappend ports [get_full_name $port]
    }
    return [lsort -dictionary $ports]
}

# Print each input's worst setup and hold value at every corner
# The value is the data delay from the port, less the capture clock's delay
# from its port, plus the register's own setup, or the reverse for hold.
# Both delays start at the ports' driving cells, so a model and the block
# are compared with the same drivers.
proc report_input_checks {side} {
    foreach corner $::corners {
        foreach port [stream_ports input] {
            foreach edge {rise fall} {
                foreach {check path_delay} {setup max hold min} {
                    set worst ""
                    foreach end [find_timing_paths -${edge}_from [get_ports $port] -path_delay $path_delay \
                        -corner $corner -group_path_count 100000 -endpoint_path_count 1] {
                        if {[$end target_clk_edge] eq "NULL"} {
                            continue
                        }
                        set path [$end path]
                        set data [expr {[$path arrival] - [[$path start_path] arrival]}]
                        set clock [$end target_clk_delay]
                        set value [expr {($check eq "setup" ? $data - $clock : $clock - $data) + [$end margin]}]
                        if {$worst eq "" || $value > $worst} {
                            set worst $value
                        }
                    }
                    if {$worst eq ""} {
                        puts "NOARC $side $corner $port $check $edge"
                    } else {
                        puts "ARC $side $corner $port $check $edge [ns $worst]"
                    }
                }
            }
        }
    }
}

# Print each output's latest and earliest clock-to-output delay at every corner
# Paths are launched by the clock's first rising edge, which every clock of
# the block has at time zero.
proc report_output_delays {side} {
    foreach clock [all_clocks] {
        if {[lindex [$clock waveform] 0] != 0} {
            error "[get_name $clock] does not rise at time zero"
        }
    }
    foreach corner $::corners {
        foreach port [stream_ports output] {
            foreach edge {rise fall} {
                foreach {check path_delay} {late max early min} {
                    set values {}
                    foreach end [find_timing_paths -${edge}_to [get_ports $port] -path_delay $path_delay \
                        -corner $corner -group_path_count 100000 -endpoint_path_count 100] {
                        lappend values [[$end path] arrival]
                    }
                    if {![llength $values]} {
                        puts "NOARC $side $corner $port $check $edge"
                        continue
                    }
                    set value [tcl::mathfunc::[expr {$check eq "late" ? "max" : "min"}] {*}$values]
                    puts "ARC $side $corner $port clock_to_output_$check $edge [ns $value]"
                }
            }
        }
    }
}

# Print the worst setup and hold slack and the total negative slack at every corner
proc report_slacks {source mode} {
    foreach corner $::corners {
        foreach {check side} {setup max hold min} {
            set worst [worst_slack -corner $corner -$side]
            set total [total_negative_slack -corner $corner -$side]
            puts [format "SLACK %s %s %s %s %.4f %.4f" $source $mode $corner $check $worst $total]
        }
    }
}

proc read_corners {files_of} {
    define_corners {*}$::corners
    foreach corner $::corners {
        foreach lib [$files_of $corner] {
            read_liberty -corner $corner [need $lib]
        }
    }
}

proc kit_libs {corner} {
    return $::env([string toupper $corner]_LIB_FILES)
}

# The chip reads the block's model beside the kit's cells
proc model_libs {corner} {
    return [concat [kit_libs $corner] [list [file join $::views ${::design}_$corner.lib]]]
}

proc read_kit_lefs {} {
    read_lef [need $::env(TECH_LEF)]
    read_lef [need $::env(SC_LEF)]
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef [need $lef]
    }
}

# Link the hand-off netlist with the kit's views
proc read_netlist {} {
    read_corners kit_libs
    read_kit_lefs
    read_verilog [need [file join $::views $::design.v]]
    link_design $::design
    foreach corner $::corners {
        read_spef -corner $corner [need [file join $::views ${::design}_$corner.spef]]
    }
}

switch $step {
    model {
        # Link a top that instantiates the block by its LEF and both models
        read_corners model_libs
        read_kit_lefs
        read_lef [need [file join $views $design.lef]]
        read_verilog [need [file join $work top.v]]
        link_design top
        set master [[[ord::get_db_block] findInst u_$design] getMaster]
        puts "LINK master [$master getName] [$master getWidth] [$master getHeight]"
        puts "LINK instance [llength [get_pins -of_objects [get_cells u_$design]]]"

        # Time the top as the chip will, then read back the model's arcs
        read_sdc [need [file join $work top.sdc]]
        report_input_checks model
        report_output_delays model
    }
    netlist {
        # Read a resolved SDC alone on the hand-off netlist and parasitics
        set mode $::env(READBACK_MODE)
        read_netlist
        puts "SDC reading ${design}_$mode.sdc"
        read_sdc [need [file join $views ${design}_$mode.sdc]]
        puts "SDC read"
        report_slacks handoff $mode
    }
    database {
        # Time the final database with the project's own SDC
        set mode $::env(READBACK_MODE)
        read_corners kit_libs
        read_db [need [file join $::env(STAGE_DIR) 6_final.odb]]
        foreach corner $corners {
            read_spef -corner $corner [need [file join $::env(STAGE_DIR) 6_final_$corner.spef]]
        }
        set ::clock_tree_built 1
        read_sdc [need [file join [file dirname [info script]] .. constraints $mode.sdc]]
        report_slacks project $mode
        if {$mode eq "func"} {
            report_input_checks block
            report_output_delays block

            # Print the transitions at the ports, which the models do not see,
            # and the cells that each port drives
            foreach port [concat [stream_ports input] {clk_core clk_pix}] {
                set slew [expr {max([get_property [get_ports $port] slew_max_rise], \
                    [get_property [get_ports $port] slew_max_fall])}]
                set cells {}
                foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
                    lappend cells [[[$iterm getInst] getMaster] getName]
                }
                puts [format "SLEW %s %.5f %s" $port $slew [lsort -unique $cells]]
            }
        }
    }
    default {
        error "unknown read-back step $step"
    }
}
puts "STEP $step done"
