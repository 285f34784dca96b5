# Fill, final database and GDS

source [file join [file dirname [info script]] common.tcl]
open_stage [file join $::env(STAGE_DIR) 5_6_mend.odb]
set block [ord::get_db_block]
set reports [file join $::env(STAGE_DIR) reports]
file mkdir $reports

# Fill the rows
# Plain fill cells only, since the kit's decap cells break M1.b beside
# routed wires.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
report_design_area

# Write the final database and DEF
save_stage [file join $::env(STAGE_DIR) 6_final.odb]
set def [file join $::env(STAGE_DIR) 6_final.def]
write_def $def
puts "Wrote $def"

# Take a small picture without the supply nets
save_image -resolution 4 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    [file join $reports 6_final.png]

# Write a KLayout technology that finds the LEFs from the DEF's folder
set lyt [file join $::env(STAGE_DIR) klayout.lyt]
exec python3 [file join $::env(FLOW_HOME) util generate_klayout_tech.py] \
    --template [file join $::env(PLATFORM_DIR) sg13g2.lyt] --output $lyt \
    --lef-files $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS) \
    --reference-dir $::env(STAGE_DIR) --map-files [file join $::env(PLATFORM_DIR) sg13g2.map]

# Stream the GDS with the platform's layer map
# The kit's SRAM views hold empty bit-cell placeholders, which the merge
# must accept.
set gds [file join $::env(STAGE_DIR) 6_final.gds]
set ::env(GDS_ALLOW_EMPTY) $::env(GDS_EMPTY_CELLS)
puts "Streaming $gds"
exec klayout -zz -rd design_name=$::env(DESIGN_NAME) -rd in_def=$def \
    -rd in_files=[join $::env(GDS_FILES) " "] -rd seal_file= -rd out_file=$gds \
    -rd tech_file=$lyt -rd layer_map=[file join $::env(PLATFORM_DIR) sg13g2.map] \
    -r [file join $::env(FLOW_HOME) util def2stream.py] >@ stdout 2>@ stderr
puts "Wrote $gds"
