# Power grid

source [file join [file dirname [info script]] common.tcl]
open_stage [file join $::env(STAGE_DIR) 2_2_scan.odb]
set block [ord::get_db_block]
set core [$block getCoreArea]

# Connect supply pins
# The SRAMs' periphery (VDD!) and array (VDDARRAY!) both run from VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Check the strap pitch against the channels
# The TopMetal1 straps are the block's supply pins, so the static drop is
# what lies below them. At a generous 0.2 W/mm2 of placed cells a VDD rail
# (one per 7.56 um of rows, 0.307 ohm/um on Metal1) carries 1.3 uA/um.
# Straps of one net 50.4 um apart leave 0.12 mV along the rail and 1.1 mV
# in the 18 ohm via stack that feeds each 63 uA crossing, about 0.1% of
# 1.2 V against the 3% budget. The pitch therefore follows the floorplan:
# rows in every channel must cross a strap of each net.
set macros {}
set comb_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        if {[$inst getOrient] in {R90 R270 MXR90 MYR90}} {
            set comb_top [expr {max($comb_top, [[$inst getBBox] yMax])}]
        }
    }
}
set narrowest [microns [$core dx]]
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] <= $comb_top} {
        set narrowest [expr {min($narrowest, [microns [[$row getBBox] dx]])}]
    }
}
set strap_span [expr {$::env(TOP_STRAP_PITCH) + $::env(TOP_STRAP_WIDTH)}]
puts [format "Narrowest channel row %.1f um, strap pitch plus width %.1f um" $narrowest $strap_span]
if {$narrowest < $strap_span} {
    error "channel rows $narrowest um wide can miss a TopMetal1 strap of one net"
}

# Lay the core grid
# Metal5 straps run mid-row, 20 rows apart, so that the rails' via stacks
# to TopMetal1 pass beside them. A strap's offset places its centre.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer Metal5 -width $::env(METAL5_STRAP_WIDTH) \
    -pitch $::env(METAL5_STRAP_PITCH) -offset 1.89 -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(TOP_STRAP_WIDTH) \
    -pitch $::env(TOP_STRAP_PITCH) -offset [expr {$::env(TOP_STRAP_PITCH) / 4}] -starts_with POWER

# Reach each macro's periphery supply
# Apart from four stripes across the control block, VDD! covers only the
# part of an SRAM next to its pins, less deep than the strap pitch, so the
# regular straps can miss it. Where none of them lands inside, add one VDD
# strap at the spot farthest from the others.
proc add_zone_strap {layer origin first spacing step width low high} {
    for {set k [expr {int(floor(($low - $first) / $spacing))}]} {$first + $k * $spacing <= $high} {incr k} {
        set centre [expr {$first + $k * $spacing}]
        if {$k % 2 == 0 && $centre - $width / 2 >= $low && $centre + $width / 2 <= $high} {
            return ""
        }
    }
    set best ""
    set best_gap 0
    set start [expr {$first + ceil(($low + $width / 2 - $first) / $step) * $step}]
    for {set centre $start} {$centre + $width / 2 <= $high} {set centre [expr {$centre + $step}]} {
        set phase [expr {fmod($centre - $first, $spacing)}]
        set gap [expr {min($phase, $spacing - $phase)}]
        if {$gap > $best_gap} {
            set best $centre
            set best_gap $gap
        }
    }
    if {$best eq "" || $best_gap < $width + 1.0} {
        error "no room for a VDD strap on $layer between $low and $high"
    }
    add_pdn_stripe -grid core -layer $layer -nets VDD -width $width \
        -offset [expr {$best - $origin}] -pitch [expr {2 * $spacing}] -number_of_straps 1
    return $best
}

set left [microns [$core xMin]]
set bottom [microns [$core yMin]]
foreach macro $macros {
    set depth 0
    set height [[$macro getMaster] getHeight]
    foreach pin [[[$macro getMaster] findMTerm VDD!] getMPins] {
        foreach shape [$pin getGeometry] {
            if {[$shape yMax] < $height} {
                set depth [expr {max($depth, [microns [$shape yMax]])}]
            }
        }
    }
    set box [$macro getBBox]
    set name [lindex [split [$macro getName] ./] 0]
    switch [pin_edge $macro] {
        east {
            set zone [list [expr {[microns [$box xMax]] - $depth}] [microns [$box xMax]]]
            set added [add_zone_strap TopMetal1 $left [expr {$left + $::env(TOP_STRAP_PITCH) / 4}] \
                [expr {$::env(TOP_STRAP_PITCH) / 2}] 0.48 $::env(TOP_STRAP_WIDTH) {*}$zone]
        }
        west {
            set zone [list [microns [$box xMin]] [expr {[microns [$box xMin]] + $depth}]]
            set added [add_zone_strap TopMetal1 $left [expr {$left + $::env(TOP_STRAP_PITCH) / 4}] \
                [expr {$::env(TOP_STRAP_PITCH) / 2}] 0.48 $::env(TOP_STRAP_WIDTH) {*}$zone]
        }
        south {
            set zone [list [microns [$box yMin]] [expr {[microns [$box yMin]] + $depth}]]
            set added [add_zone_strap Metal5 $bottom [expr {$bottom + 1.89}] \
                [expr {$::env(METAL5_STRAP_PITCH) / 2}] 3.78 $::env(METAL5_STRAP_WIDTH) {*}$zone]
        }
        default {
            error "$name has its pins on the north edge"
        }
    }
    if {$added eq ""} {
        puts "$name: a regular VDD strap crosses VDD!"
    } else {
        puts [format "%s: extra VDD strap at %.2f" $name $added]
    }
}

# Connect the macros
# TopMetal1 crosses the rotated strips' horizontal Metal4 pins, and Metal5
# stays off the strips so that signals can cross the comb on it. Metal5
# crosses LUMA's upright Metal4 pins.
set strips {}
set flat {}
foreach macro $macros {
    if {[pin_edge $macro] in {east west}} {
        lappend strips [$macro getName]
    } else {
        lappend flat [$macro getName]
    }
}
define_pdn_grid -name strips -macro -instances $strips -halo $::env(MACRO_HALO) -obstructions Metal5
add_pdn_connect -grid strips -layers {Metal4 TopMetal1}

define_pdn_grid -name luma -macro -instances $flat -halo $::env(MACRO_HALO)
add_pdn_connect -grid luma -layers {Metal4 Metal5}

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

pdngen

# Check that every supply shape reaches the pins
foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        error "$net has shapes that reach no pin"
    }
}

save_stage [file join $::env(STAGE_DIR) 2_3_pdn.odb]
