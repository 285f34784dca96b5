# Floorplan and scan check

source [file join [file dirname [info script]] .. flow common.tcl]

set failures 0
set checks 0

# Run one check, counting an error in it as a failure
proc check {name body} {
    global failures checks
    incr checks
    if {[catch {uplevel 1 $body} result]} {
        puts "FAIL $name: $result"
        incr failures
    } else {
        puts "PASS $name: $result"
    }
}

proc expect {condition message} {
    if {![uplevel 1 [list expr $condition]]} {
        error $message
    }
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "setting $name is not given"
    }
    return $::env($name)
}

check database {
    set odb [setting CHECK_ODB]
    expect {[file exists $odb]} "$odb does not exist"
    read_db $odb
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set die [$block getDieArea]
    format "%s, %d instances" $odb [llength [$block getInsts]]
}
if {$failures} {
    puts "check_floorplan: cannot read the database"
    exit 1
}

set strip_names {u_psum u_dctacc u_coef0 u_coef1 u_tree0 u_tree1 u_tree2}
set strip_faces {east west east west east west east}

check placement {
    set unplaced 0
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            incr unplaced
        }
    }
    expect {$unplaced == 0} "$unplaced instances are not placed"
    format "all %d instances placed" [llength [$block getInsts]]
}

check utilization {
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
    set target [setting TARGET_UTILIZATION]
    expect {$utilization <= $target} [format "%.1f%% is over the target of %s%%" $utilization $target]
    expect {$utilization >= $target - [setting CELL_GROWTH]} \
        [format "%.1f%% leaves the core oversized for the %s%% target" $utilization $target]
    format "%.1f%% of %.3f mm2 (cells %.0f um2, macros %.0f um2), target %s%% after the tree" \
        $utilization [expr {$core_area / 1e6}] $cell_area $macro_area $target
}

check aspect_ratio {
    set die [[ord::get_db_block] getDieArea]
    set ratio [expr {double([$die dx]) / [$die dy]}]
    set target [setting ASPECT_RATIO]
    expect {abs($ratio - $target) <= 0.01 * $target} [format "die is %.3f:1, not %s:1" $ratio $target]
    format "die %.2f x %.2f um, %.3f:1" [microns [$die dx]] [microns [$die dy]] $ratio
}

check comb {
    set strips [lmap name $strip_names {find_macro $name}]
    set previous [$core xMin]
    foreach strip $strips name $strip_names face $strip_faces {
        set box [$strip getBBox]
        expect {[$strip getOrient] in {R90 R270 MXR90 MYR90}} "$name is not rotated ([$strip getOrient])"
        expect {[$box yMin] == [$core yMin]} "$name does not stand on the core's south edge"
        expect {[$box xMin] >= $previous} "$name is out of order from west to east"
        expect {[pin_edge $strip] eq $face} "$name faces its pins [pin_edge $strip], not $face"
        expect {[$strip getPlacementStatus] in {FIRM LOCKED COVER}} "$name is not fixed"
        set previous [$box xMax]
    }
    expect {[[[lindex $strips 0] getBBox] xMin] == [$core xMin]} "PSUM's back is not on the core's west edge"
    expect {$previous <= [$core xMax]} "TREE2 reaches past the core"
    format "seven strips in order along the south edge, pins %s" [join $strip_faces /]
}

check luma {
    set luma [find_macro u_luma]
    set box [$luma getBBox]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    expect {[$luma getOrient] eq "R0"} "LUMA is [$luma getOrient], not R0"
    expect {[$box xMin] == [$core xMin]} "LUMA is not on the core's west edge"
    expect {[$box yMax] <= [$core yMax] && [$core yMax] - [$box yMax] < $row_height} "LUMA is not at the core's north edge"
    expect {[pin_edge $luma] eq "south"} "LUMA faces its pins [pin_edge $luma]"
    format "north-west corner, pins south"
}

check channels {
    set strips [lmap name $strip_names {find_macro $name}]
    set edges {}
    foreach pair {{0 1} {2 3} {4 5}} {
        lassign $pair west east
        lappend edges [list [[[lindex $strips $west] getBBox] xMax] [[[lindex $strips $east] getBBox] xMin]]
    }
    lappend edges [list [[[lindex $strips end] getBBox] xMax] [$core xMax]]
    set minimum [list [setting CHANNEL_WIDTH] [setting CHANNEL_WIDTH] [setting CHANNEL_WIDTH] [setting EAST_CHANNEL_WIDTH]]
    set comb_top [[[lindex $strips 0] getBBox] yMax]
    set widths {}
    foreach channel $edges least $minimum index {1 2 3 4} {
        lassign $channel left right
        set width [microns [expr {$right - $left}]]
        expect {$width >= $least} [format "ch%d is %.1f um, less than %s" $index $width $least]
        set covered 0
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {[$box xMin] >= $left && [$box xMax] <= $right && [$box yMin] <= [$core yMin] && [$box yMax] >= $comb_top
                && [$blockage getMaxDensity] <= [setting CHANNEL_DENSITY]} {
                set covered 1
            }
        }
        expect {$covered} "ch$index has no partial placement blockage"
        lappend widths [format "ch%d %.1f" $index $width]
    }
    format "%s um, each under a blockage of %s%%" [join $widths ", "] [setting CHANNEL_DENSITY]
}

check halos {
    set halo [dbu [setting MACRO_HALO]]
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getHalo]
        expect {$box ne "NULL"} "[$inst getName] has no halo"
        expect {min([$box xMin], [$box yMin], [$box xMax], [$box yMax]) >= $halo} "[$inst getName] has a halo under [setting MACRO_HALO] um"
        set keep_out [$inst getBBox]
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            expect {[$row_box xMax] <= [$keep_out xMin] - $halo || [$row_box xMin] >= [$keep_out xMax] + $halo
                || [$row_box yMax] <= [$keep_out yMin] - $halo || [$row_box yMin] >= [$keep_out yMax] + $halo} \
                "row [$row getName] reaches into the halo of [$inst getName]"
        }
        incr count
    }
    expect {$count == 8} "found $count macros, not 8"
    format "8 macros with halos of %s um and no rows inside them" [setting MACRO_HALO]
}

check pin_sides {
    set strips [lmap name $strip_names {find_macro $name}]
    set ch1 [list [[[lindex $strips 0] getBBox] xMax] [[[lindex $strips 1] getBBox] xMin]]
    set ch2 [list [[[lindex $strips 2] getBBox] xMax] [[[lindex $strips 3] getBBox] xMin]]
    set sides {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set pins [$bterm getBPins]
        expect {[llength $pins] > 0} "$name has no pin shape"
        set box [[lindex $pins 0] getBBox]
        set side [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
            [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
        switch -glob $name {
            pix_* {set wanted west}
            det_* {set wanted north}
            VDD - VSS {continue}
            default {set wanted south}
        }
        expect {$side eq $wanted} "$name is on the $side edge, not $wanted"
        dict incr sides $wanted
        foreach {clock channel label} [list clk_pix $ch1 ch1 clk_core $ch2 ch2] {
            if {$name eq $clock} {
                lassign $channel left right
                expect {[$box xMin] >= $left && [$box xMax] <= $right} "$name is not at the mouth of $label"
            }
        }
    }
    format "west %d, north %d, south %d; clk_pix at ch1, clk_core at ch2" \
        [dict get $sides west] [dict get $sides north] [dict get $sides south]
}

check layers {
    set signal_top [setting MAX_ROUTING_LAYER]
    expect {$signal_top eq "Metal5"} "signals may reach $signal_top"
    set tech [[ord::get_db] getTech]
    set top_level [[$tech findLayer Metal5] getRoutingLevel]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            foreach wire [$net getSWires] {
                foreach shape [$wire getWires] {
                    if {![$shape isVia]} {
                        expect {[[$shape getTechLayer] getName] ne "TopMetal2"} "[$net getName] has a shape on TopMetal2"
                    }
                }
            }
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            expect {[[$net getSigType] in {POWER GROUND}]} "signal net [$net getName] is routed before the routing stage"
        }
    }
    foreach bterm [$block getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set level [[$box getTechLayer] getRoutingLevel]
                if {[$bterm getSigType] in {POWER GROUND}} {
                    expect {[[$box getTechLayer] getName] eq "TopMetal1"} "[$bterm getName] has a pin on [[$box getTechLayer] getName]"
                } else {
                    expect {$level <= $top_level} "[$bterm getName] has a pin on [[$box getTechLayer] getName]"
                }
            }
        }
    }
    format "signals up to %s, supply pins on TopMetal1, nothing on TopMetal2" $signal_top
}

# The scan inputs and scan ports that a net feeds, looking through buffers
# and the AND gates that hold scan_out low outside test
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found $bterm
            }
        }
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found $iterm
            } elseif {[regexp {^sg13g2_(buf|and2)_} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    return $found
}

check scan_chains {
    set chain_count [setting SCAN_CHAINS]
    set lengths {}
    set seen {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        expect {$port ne "NULL"} "no port scan_in\[$chain\]"
        set net [$port getNet]
        set flops {}
        while 1 {
            expect {$net ne "NULL"} "chain $chain is open after [llength $flops] flops"
            set loads [scan_loads $net]
            expect {[llength $loads] == 1} "chain $chain forks or stops after [llength $flops] flops"
            set load [lindex $loads 0]
            if {[string match *dbBTerm* $load]} {
                expect {[$load getName] eq "scan_out\[$chain\]"} "chain $chain ends on [$load getName]"
                break
            }
            set flop [$load getInst]
            expect {![dict exists $seen $flop]} "[$flop getName] sits in two chains or a loop"
            dict set seen $flop $chain
            lappend flops $flop
            set net [[$flop findITerm Q] getNet]
        }
        expect {[llength $flops] > 0} "chain $chain holds no flops"
        set clocks [lsort -unique [lmap flop $flops {clock_root $flop}]]
        set wanted [expr {$chain == 0 ? "clk_pix" : "clk_core"}]
        expect {$clocks eq $wanted} "chain $chain mixes or misses its clock: $clocks"
        expect {![first_stage [lindex $flops end]]} "chain $chain ends on a synchronizer's first stage"
        lappend lengths [llength $flops]
    }
    set missing [expr {[llength [scan_flops]] - [dict size $seen]}]
    expect {$missing == 0} "$missing scan flops are in no chain"
    set core_lengths [lrange $lengths 1 end]
    set longest [tcl::mathfunc::max {*}$core_lengths]
    set shortest [tcl::mathfunc::min {*}$core_lengths]
    set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
    expect {$spread <= [setting SCAN_BALANCE]} [format "chains 1 to %d differ by %.1f%%" [expr {$chain_count - 1}] $spread]
    format "%d chains of %s flops, clk_core chains within %.1f%%" $chain_count [join $lengths /] $spread
}

puts "check_floorplan: $checks checks, $failures failed"
if {$failures} {
    exit 1
}
