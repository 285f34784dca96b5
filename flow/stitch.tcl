# Scan chains by location

set block [ord::get_db_block]
set band_height [expr {10 * 3.78}]

# Walk up the west half of a group and back down the east half, in bands of
# ten rows, so that both ends lie near the scan pins on the south edge
proc order_chain {flops} {
    global band_height
    set placed {}
    foreach flop $flops {
        set box [$flop getBBox]
        lappend placed [list $flop [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    set placed [lsort -real -index 1 $placed]
    set half [expr {[llength $placed] / 2}]
    set order {}
    foreach part [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]] direction {up down} {
        set bands {}
        foreach entry $part {
            dict lappend bands [expr {int([lindex $entry 2] / $band_height)}] $entry
        }
        set band_order [lsort -integer [dict keys $bands]]
        if {$direction eq "down"} {
            set band_order [lreverse $band_order]
        }
        set turn 0
        foreach band $band_order {
            set entries [lsort -real -index 1 [dict get $bands $band]]
            if {$turn % 2} {
                set entries [lreverse $entries]
            }
            foreach entry $entries {
                lappend order [lindex $entry 0]
            }
            incr turn
        }
    }
    return $order
}

# Move a synchronizer's first stage off the end of a chain
proc settle_end {order} {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {![first_stage [lindex $order $index]]} {
            set last [lindex $order $index]
            return [concat [lreplace $order $index $index] [list $last]]
        }
    }
    error "every flop of the chain is a synchronizer's first stage"
}

proc port_net {name} {
    set port [[ord::get_db_block] findBTerm $name]
    if {$port eq "NULL"} {
        error "no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $port connect $net
    }
    return $net
}

# Chain the flops from scan_in to scan_out. The last flop reaches scan_out
# through an AND with scan_en, which holds the port low outside test.
proc stitch_chain {chain flops} {
    set block [ord::get_db_block]
    set previous [port_net "scan_in\[$chain\]"]
    foreach flop $flops {
        [$flop findITerm SCD] connect $previous
        set output [$flop findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]_scan"]
            $output connect $previous
        }
    }

    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
    $port disconnect
    $port connect $gated
    if {$old ne "NULL"} {
        remove_idle_driver $old
    }

    set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] "scan_out_gate_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect [port_net scan_en]
    [$gate findITerm X] connect $gated
    $gate setLocation {*}[[lindex $flops end] getLocation]
    $gate setPlacementStatus PLACED
}

# Split the flops by clock
set domains {}
foreach flop [scan_flops] {
    dict lappend domains [clock_root $flop] $flop
}
set chains [dict create 0 [dict get $domains clk_pix]]

# Cut the clk_core flops into equal groups from west to east, and give them
# to the chains in the order of their scan_in pins
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set by_pin {}
for {set chain 1} {$chain <= $core_chains} {incr chain} {
    set box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
    lappend by_pin [list $chain [$box xMin]]
}
set by_pin [lsort -integer -index 1 $by_pin]
set core [lsort -command {apply {{a b} {
    expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}}} [dict get $domains clk_core]]
set count [llength $core]
for {set group 0} {$group < $core_chains} {incr group} {
    set first [expr {$group * $count / $core_chains}]
    set last [expr {($group + 1) * $count / $core_chains - 1}]
    dict set chains [lindex $by_pin $group 0] [lrange $core $first $last]
}

# Order and stitch each chain
dict for {chain flops} $chains {
    set order [settle_end [order_chain $flops]]
    stitch_chain $chain $order
    puts [format "Chain %d: %d flops, %s to %s" $chain [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
}
