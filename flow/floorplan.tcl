# Floorplan

source [file join [file dirname [info script]] common.tcl]
open_stage [file join $::env(STAGE_DIR) 1_synth.odb]
set block [ord::get_db_block]
set db [ord::get_db]

# Remove the buffers that ABC inserts, since repair sizes the nets again
if {$::env(REMOVE_ABC_BUFFERS)} {
    remove_buffers
}

# Measure the synthesized logic
set cells 0
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
set tie_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match sg13g2_tie* [$master getName]]} {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
                set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
                set ties [expr {($loads + $::env(TIE_FANOUT) - 1) / $::env(TIE_FANOUT)}]
                set tie_area [expr {$tie_area + ($ties - 1) * $area}]
            }
        }
    }
    set twin [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
    if {[$master isSequential] && $twin ne "NULL" && $twin ne $master} {
        incr flops
        set scan_area [expr {$scan_area + [microns [$twin getWidth]] * [microns [$twin getHeight]] - $area}]
    }
}
puts [format "Logic: %d cells, %.0f um2, %d flops, macros %.0f um2" $cells $cell_area $flops $macro_area]

# Size the core
# Scan swaps every flop for its twin, and placement gives every TIE_FANOUT
# tied pins (reset-less flops, SRAM test inputs) a tie cell. The clock tree and
# repair then add CELL_GROWTH percent. Utilization counts cells and macros
# over the core. For example, 0.463 mm2 of logic, 0.088 of scan and 0.007
# of ties grow by 31.1% to 0.731 mm2, and with 1.144 mm2 of macros a 56% core
# is 3.348 mm2, or about 2,094 x 1,599 um inside a 1.3:1 die.
puts [format "Scan twins add %.0f um2, tie cells %.0f um2" $scan_area $tie_area]
set final_cell_area [expr {($cell_area + $scan_area + $tie_area) * (1 + $::env(CELL_GROWTH) / 100.0)}]
set core_area [expr {($final_cell_area + $macro_area) / ($::env(TARGET_UTILIZATION) / 100.0)}]

# Solve for the core width that gives this area inside a die of the aspect
# ratio, with DIE_MARGIN on every side
set ratio $::env(ASPECT_RATIO)
set margin $::env(DIE_MARGIN)
set linear [expr {2 * $margin / $ratio - 2 * $margin}]
set core_width [expr {$ratio * (-$linear + sqrt($linear * $linear + 4 * $core_area / $ratio)) / 2}]
puts [format "Cells after scan and repair: %.0f um2, core %.0f um2" $final_cell_area $core_area]

# Fit the comb
# Seven rotated strips (7 x 191.34 um), three back-to-back gaps of one halo
# and the four channels (3 x 130 + 80 um) need 1,839 um along the south
# edge. A smaller core is widened to hold them.
set strip_names {u_psum u_dctacc u_coef0 u_coef1 u_tree0 u_tree1 u_tree2}
set strips [lmap name $strip_names {find_macro $name}]
set luma [find_macro u_luma]
set strip_master [[lindex $strips 0] getMaster]
set strip_width [microns [$strip_master getHeight]]
set strip_height [microns [$strip_master getWidth]]
set halo $::env(MACRO_HALO)
set channels [list $::env(CHANNEL_WIDTH) $::env(CHANNEL_WIDTH) $::env(CHANNEL_WIDTH) $::env(EAST_CHANNEL_WIDTH)]
set channel_sum [tcl::mathop::+ {*}$channels]
set comb_width [expr {7 * $strip_width + 3 * $halo + $channel_sum}]
if {$core_width < $comb_width} {
    puts [format "Widening the core from %.0f to the comb's %.0f um" $core_width $comb_width]
    set core_width $comb_width
}

# Snap the core to sites and rows
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]

# Keep the outline of the frozen RTL
# The die joined the targets at RTL freeze, so a later RTL change keeps its
# width and fills the same core.
if {[info exists ::env(CORE_WIDTH)] && $::env(CORE_WIDTH) ne ""} {
    set sites [expr {$::env(CORE_WIDTH) / $site_width}]
    if {abs($sites - round($sites)) > 1e-6} {
        error "CORE_WIDTH $::env(CORE_WIDTH) um is not a whole number of $site_width um sites"
    }
    puts [format "Core width held at %.2f um (sized from this netlist: %.2f um)" $::env(CORE_WIDTH) $core_width]
    set core_width [expr {round($sites) * $site_width}]
}

# Hold the die, not the core, to the aspect ratio
# The core starts on a whole site and row, which also keeps it on the
# tracks. The die height is exact, and the core takes the whole rows that
# fit inside it, so the top margin is up to one row wider than the bottom.
set margin_x [expr {round($::env(DIE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {round($::env(DIE_MARGIN) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {round($die_width / $::env(ASPECT_RATIO) * 100) / 100.0}]
set core_height [expr {floor(($die_height - 2 * $margin_y) / $row_height) * $row_height}]
puts [format "Core %.2f x %.2f um (%.3f mm2), die %.2f x %.2f um" \
    $core_width $core_height [expr {$core_width * $core_height / 1e6}] $die_width $die_height]
puts [format "Expected utilization %.1f%%" [expr {100 * ($final_cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site [$site getName] \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Lay tracks on the cells' pin grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# Spread the spare width over the channels
set spare [expr {$core_width - $comb_width}]
set channels [lmap width $channels {expr {$width * (1 + $spare / $channel_sum)}}]
puts [format "Channels ch1 %.1f, ch2 %.1f, ch3 %.1f, ch4 %.1f um" {*}$channels]

# Place the comb
# Strips stand in pairs back to back, each pair's pins facing its channel.
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set facing {east west east west east west east}
set gap_after {channel halo channel halo channel halo channel}
set x $core_left
set channel_index 0
set channel_edges {}
foreach strip $strips face $facing gap $gap_after {
    set x [expr {round($x / $site_width) * $site_width}]
    foreach orientation {R90 R270} {
        $strip setOrient $orientation
        $strip setLocation [dbu $x] [dbu $core_bottom]
        if {[pin_edge $strip] eq $face} {
            break
        }
    }
    if {[pin_edge $strip] ne $face} {
        error "[$strip getName] has no rotation that faces its pins $face"
    }
    $strip setPlacementStatus FIRM
    puts [format "%-8s %-5s at x %7.2f, pins %s" [lindex [split [$strip getName] ./] 0] [$strip getOrient] $x $face]
    set x [expr {$x + $strip_width}]
    if {$gap eq "channel"} {
        set width [lindex $channels $channel_index]
        lappend channel_edges [list $x [expr {$x + $width}]]
        set x [expr {$x + $width}]
        incr channel_index
    } else {
        set x [expr {$x + $halo}]
    }
}
set comb_top [expr {$core_bottom + $strip_height}]

# Place LUMA in the north-west corner with its pins facing south
set luma_height [microns [[$luma getMaster] getHeight]]
set luma_width [microns [[$luma getMaster] getWidth]]
set luma_bottom [expr {$core_bottom + floor(($core_top - $core_bottom - $luma_height) / $row_height) * $row_height}]
$luma setOrient R0
$luma setLocation [dbu $core_left] [dbu $luma_bottom]
if {[pin_edge $luma] ne "south"} {
    error "LUMA's pins face [pin_edge $luma], not south"
}
$luma setPlacementStatus FIRM
puts [format "u_luma   R0    at y %7.2f, pins south" $luma_bottom]
puts [format "Logic band %.1f um tall between the comb and LUMA" [expr {$luma_bottom - $comb_top}]]

# Keep cells off the macro edges
foreach macro [concat $strips [list $luma]] {
    odb::dbBox_create $macro [dbu $halo] [dbu $halo] [dbu $halo] [dbu $halo]
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# Thin out the channels
# A channel holds its strips' input registers and capture flops. The
# partial blockage keeps the placer from filling it with other logic.
foreach edges $channel_edges {
    lassign $edges left right
    create_blockage -region [list [expr {$left + $halo}] $core_bottom [expr {$right - $halo}] $comb_top] \
        -max_density $::env(CHANNEL_DENSITY)
}

# Place the pins
# Stream pins sit on the west and north edges clear of the macros. Clocks,
# resets and scan enter at the channel mouths on the south edge.
proc mouth {edges {half_width ""}} {
    global halo
    lassign $edges left right
    if {$half_width eq ""} {
        return [format "bottom:%.2f-%.2f" [expr {$left + $halo}] [expr {$right - $halo}]]
    }
    set middle [expr {($left + $right) / 2}]
    return [format "bottom:%.2f-%.2f" [expr {$middle - $half_width}] [expr {$middle + $half_width}]]
}
set ch1 [lindex $channel_edges 0]
set ch2 [lindex $channel_edges 1]
set ch3 [lindex $channel_edges 2]
set ch4 [lindex $channel_edges 3]

set pixel_pins {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend pixel_pins "pix_tdata\[$bit\]"
}
lappend pixel_pins {pix_tdest[0]} {pix_tdest[1]} pix_tuser pix_tlast pix_tvalid pix_tready
set_io_pin_constraint -pin_names $pixel_pins -group -order \
    -region [format "left:%.2f-%.2f" [expr {$comb_top + 20}] [expr {$luma_bottom - 20}]]

set detection_pins {}
for {set bit 0} {$bit < 64} {incr bit} {
    lappend detection_pins "det_tdata\[$bit\]"
}
lappend detection_pins det_tlast det_tvalid det_tready
set_io_pin_constraint -pin_names $detection_pins -group -order \
    -region [format "top:%.2f-%.2f" [expr {$core_left + $luma_width + 40}] [expr {$core_right - 40}]]

set_io_pin_constraint -pin_names clk_pix -region [mouth $ch1 2]
set_io_pin_constraint -pin_names {rst_pix_n scan_in[0] scan_out[0]} -region [mouth $ch1]
set_io_pin_constraint -pin_names clk_core -region [mouth $ch2 2]
set_io_pin_constraint -pin_names {rst_core_n scan_en test_mode scan_in[1] scan_out[1] scan_in[2] scan_out[2] scan_in[3] scan_out[3]} \
    -region [mouth $ch2]
set_io_pin_constraint -pin_names {scan_in[4] scan_out[4] scan_in[5] scan_out[5]} -region [mouth $ch3]
set_io_pin_constraint -pin_names {scan_in[6] scan_out[6] scan_in[7] scan_out[7]} -region [mouth $ch4]

place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) -min_distance 2

save_stage [file join $::env(STAGE_DIR) 2_1_floorplan.odb]
