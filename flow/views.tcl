# Hand-off views

source [file join [file dirname [info script]] common.tcl]

# Load one corner only, so that its timing model holds that corner alone
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
file mkdir $views
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
}
set odb [file join $::env(STAGE_DIR) 6_final.odb]
puts "Reading $odb"
read_db $odb
set spef [file join $::env(STAGE_DIR) 6_final_$corner.spef]
puts "Reading $spef"
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Copy the corner's parasitics
file copy -force $spef [file join $views $::env(DESIGN_NAME)_$corner.spef]

# Write the views that do not depend on the corner, once
if {$corner eq [lindex $::env(CORNERS) 0]} {
    set lef [file join $views $::env(DESIGN_NAME).lef]
    write_abstract_lef -bloat_occupied_layers $lef
    puts "Wrote $lef"

    set netlist [file join $views $::env(DESIGN_NAME).v]
    write_verilog -remove_cells $::env(VIEW_PHYSICAL_CELLS) $netlist
    puts "Wrote $netlist"

    set sdc [file join $views $::env(DESIGN_NAME).sdc]
    write_sdc -no_timestamp -digits 4 $sdc
    puts "Wrote $sdc"

    set gds [file join $::env(STAGE_DIR) 6_final.gds]
    file copy -force $gds [file join $views $::env(DESIGN_NAME).gds]
    puts "Copied $gds"
}

# Write the timing model
# Drop the ports' driving cells first, since the model would otherwise
# count their delay into every arc and the chip's own drivers come on top.
set_drive 0 [all_inputs]
set liberty [file join $views $::env(DESIGN_NAME)_$corner.lib]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) $liberty
puts "Wrote $liberty"
