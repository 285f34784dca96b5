# Placement

source [file join [file dirname [info script]] common.tcl]
open_stage [file join $::env(STAGE_DIR) 2_3_pdn.odb]
read_constraints
set block [ord::get_db_block]
set reports [file join $::env(STAGE_DIR) reports]
file mkdir $reports

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# Place globally
set placement_args [list -density $::env(PLACE_DENSITY)]
if {$::env(GPL_TIMING_DRIVEN)} {
    lappend placement_args -timing_driven
}
global_placement {*}$placement_args

# Soften the channel blockages
# The detailed placer treats a partial blockage as a hard one and cannot
# legalize the channel registers. Global placement has already spread them.
foreach blockage [$block getBlockages] {
    $blockage setSoft
}

# Pull the capture flops to the SRAM pins
# A read leaves under a nanosecond between clock-to-DOUT and the capture
# flop's setup, but global placement draws the flops toward their fanout
# in the band. Put every capture flop beside its DOUT pin, just outside the
# halo, and drop the repeaters between them. Input registers stay where
# timing-driven placement puts them, since the macro's address and data
# setup leave several nanoseconds while the logic in front of them has none.
proc single_load {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
            lappend loads $iterm
        }
    }
    return [expr {[llength $loads] == 1 && [llength [$net getBTerms]] == 0 ? [lindex $loads 0] : ""}]
}

set repeaters {}
set pulled 0
set halo [dbu $::env(MACRO_HALO)]
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set box [$macro getBBox]
    set edge [pin_edge $macro]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getIoType] ne "OUTPUT"} {
            continue
        }
        while {[set load [single_load $net]] ne "" && [string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
            lappend repeaters [[$load getInst] getName]
            set net [[[$load getInst] findITerm X] getNet]
        }
        if {$load eq "" || ![[[$load getInst] getMaster] isSequential]} {
            continue
        }
        set flop [$load getInst]
        set pin [$iterm getBBox]
        switch $edge {
            east {$flop setLocation [expr {[$box xMax] + $halo}] [$pin yMin]}
            west {$flop setLocation [expr {[$box xMin] - $halo - [[$flop getMaster] getWidth]}] [$pin yMin]}
            south {$flop setLocation [$pin xMin] [expr {[$box yMin] - $halo - [[$flop getMaster] getHeight]}]}
        }
        incr pulled
    }
}
if {[llength $repeaters]} {
    remove_buffers $repeaters
}
puts "Pulled $pulled capture flops to their DOUT pins, removed [llength $repeaters] repeaters"

# Stitch the scan chains
source [file join [file dirname [info script]] stitch.tcl]

# Share tie cells between nearby pins
# One cell per tied pin (reset-less flops, SRAM test inputs) would add about
# 7,000 cells. Up to the kit's fanout limit of 8 pins share one instead.
repair_tie_fanout -max_fanout $::env(TIE_FANOUT) sg13g2_tielo/L_LO
repair_tie_fanout -max_fanout $::env(TIE_FANOUT) sg13g2_tiehi/L_HI

# Buffer the ports and repair slew, capacitance and fanout
# Gain-based buffering sizes the trees that the fanout limit of 8 forces
# on every wide net, where plain repair strings sg13g2_buf_1 cells.
buffer_ports
repair_design -buffer_gain $::env(BUFFER_GAIN)

# Connect the supply pins of the cells added since the grid
global_connect

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
report_design_area

# Report setup at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout input_pin} -digits 3 > [file join $reports 3_place_setup.rpt]
report_checks -path_delay max -scenes slow -format end -group_path_count 200 > [file join $reports 3_place_endpoints.rpt]
report_checks -path_delay max -scenes slow -digits 3
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Take a picture without the supply nets
save_image -resolution 2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    [file join $reports 3_place.png]

save_stage [file join $::env(STAGE_DIR) 3_place.odb]
