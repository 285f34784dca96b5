# Hand-off views

source [file join [file dirname [info script]] common.tcl]

# One part a session: design (GDS, LEF, netlist), a mode's SDC, or a
# corner's timing model and SPEF
set part $::env(VIEW_PART)
set design $::env(DESIGN_NAME)
set views $::env(VIEW_DIR)
file mkdir $views
set mode_sdc [file join [file dirname [info script]] .. constraints $part.sdc]
if {$part ni [concat design $::env(CORNERS)] && ![file readable $mode_sdc]} {
    error "$part is neither a corner nor a mode with constraints"
}

# Load the corners that the part needs, the final database and its parasitics
# A mode's SDC is resolved with every corner loaded, so that its port budgets
# refer to the register nearest the mean clock arrival at every corner.
set corners [expr {$part in $::env(CORNERS) ? [list $part] : $::env(CORNERS)}]
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
set odb [file join $::env(STAGE_DIR) 6_final.odb]
puts "Reading $odb"
read_db $odb
if {$part ne "design"} {
    foreach corner $corners {
        set spef [file join $::env(STAGE_DIR) 6_final_$corner.spef]
        puts "Reading $spef"
        read_spef -corner $corner $spef
    }
}
set ::clock_tree_built 1

# Write the views that hold no timing
if {$part eq "design"} {
    set lef [file join $views $design.lef]
    write_abstract_lef -bloat_occupied_layers $lef
    puts "Wrote $lef"

    # Refuse a cell without a timing view that the netlist would keep
    set physical $::env(VIEW_PHYSICAL_CELLS)
    set unknown {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni $physical && [get_lib_cells -quiet $master] eq "" && $master ni $unknown} {
            lappend unknown $master
        }
    }
    if {[llength $unknown]} {
        error "cells without Liberty would stay in the netlist: $unknown"
    }
    set netlist [file join $views $design.v]
    write_verilog -remove_cells $physical $netlist
    puts "Wrote $netlist"

    set gds [file join $::env(STAGE_DIR) 6_final.gds]
    file copy -force $gds [file join $views $design.gds]
    puts "Copied $gds"
    exit
}

# Resolve a mode's constraints
# The mode's SDC calls the sign-off tool's own procedures, which the chip team does
# not have. write_sdc keeps only what they set, with each port budget tied to
# its reference register.
if {$part ni $::env(CORNERS)} {
    read_sdc $mode_sdc
    set sdc [file join $views ${design}_$part.sdc]
    write_sdc -no_timestamp -digits 4 $sdc
    puts "Wrote $sdc"
    exit
}

# Copy the corner's parasitics
set corner $part
set spef [file join $::env(STAGE_DIR) 6_final_$corner.spef]
file copy -force $spef [file join $views ${design}_$corner.spef]
puts "Copied $spef"

# Read the functional constraints without the inputs' driving cells
# The chip's own drivers take their place, and the model would otherwise
# count a driver's delay into every arc. set_drive 0 does not do this,
# since OpenSTA keeps a driving cell over a drive resistance.
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FILE)

# Write the model as OpenSTA derives it
# write_timing_model sets the derates aside, so its setup and hold values
# lack the block's own OCV.
set liberty [file join $views ${design}_$corner.lib]
close [file tempfile draft ${design}_$corner.lib]
write_timing_model -library_name ${design}_$corner -cell_name $design $draft

# The worst setup or hold value of each input port, edge and clock, as
# write_timing_model forms it: data delay from the port, less the capture
# clock's delay, plus the register's own setup, or the reverse for hold
proc check_values {} {
    set sources {}
    foreach clock [all_clocks] {
        lappend sources [get_full_name [get_property $clock sources]]
    }
    set values {}
    foreach port [get_ports -filter "direction == input"] {
        set name [get_full_name $port]
        if {$name in $sources} {
            continue
        }
        foreach edge {rise fall} {
            foreach {check side} {setup max hold min} {
                set ends [find_timing_paths -${edge}_from $port -path_delay $side \
                    -group_path_count 100000 -endpoint_path_count 1]
                foreach end $ends {
                    if {[$end target_clk_edge] eq "NULL"} {
                        continue
                    }
                    set clock [get_full_name [get_property [$end target_clk] sources]]
                    if {[[$end target_clk_edge] transition] ne "^"} {
                        error "$name is checked on a falling edge of $clock"
                    }
                    set path [$end path]
                    set data [expr {[$path arrival] - [[$path start_path] arrival]}]
                    set clock_delay [$end target_clk_delay]
                    set value [expr {$side eq "max" ? $data - $clock_delay : $clock_delay - $data}]
                    set value [sta::time_sta_ui [expr {$value + [$end margin]}]]
                    set key [list $name $clock $check $edge]
                    if {![dict exists $values $key] || $value > [dict get $values $key]} {
                        dict set values $key $value
                    }
                }
            }
        }
    }
    return $values
}

set derated [check_values]
unset_timing_derate
set plain [check_values]

# Put the derated values into the model
# The underated values must be exactly those of the draft, which shows that
# both are formed alike. The delays stay underated, since the chip derates
# every cell it times.
set input [open $draft r]
set output [open $liberty w]
set pin ""
set related ""
set check ""
set edge ""
set replaced 0
while {[gets $input line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set related ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
        set check ""
    } elseif {[regexp {^\s*timing_type\s*:\s*(setup|hold)_rising;} $line -> check]} {
    } elseif {[regexp {^\s*timing_type\s*:} $line]} {
        set check ""
    } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge]} {
    } elseif {$check ne "" && [regexp {^(\s*values\(")([-0-9.]+)("\);)$} $line -> head value tail]} {
        set key [list $pin $related $check $edge]
        if {![dict exists $plain $key] || ![dict exists $derated $key]} {
            error "the draft model has a $check arc of $pin ($edge) that the timer does not find"
        }
        if {abs([dict get $plain $key] - $value) > 2e-5} {
            error [format "the draft's %s of %s (%s) is %s, the timer gives %.5f" \
                $check $pin $edge $value [dict get $plain $key]]
        }
        set line [format "%s%.5f%s" $head [dict get $derated $key] $tail]
        dict unset plain $key
        incr replaced
    }
    puts $output $line
}
close $input
close $output
file delete $draft
if {[dict size $plain]} {
    error "the draft model lacks the arcs [dict keys $plain]"
}
puts "Derated $replaced setup and hold values"
puts "Wrote $liberty"
