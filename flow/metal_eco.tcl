# Metal-only ECO on the final database
#
# Applies a change file (integration guide, Metal-only fixes) to a copy of
# the release's final database using only the spare cells placed in the
# base layers: each new gate is mapped to the nearest free spare of its
# function, the connections are broken and made, inputs left open are tied
# low, and only the changed nets are routed again. No cell is added, moved,
# resized or removed, so no antenna diode or hold buffer can be added
# either: an antenna on a changed net is routed again with the net's wires
# kept off Metal2 where the router allows it, and what is left is reported.
#
# Environment:
#   METAL_ECO_BASE    the base's final database (not changed)
#   METAL_ECO_CHANGE  the change file
#   STAGE_DIR         the folder for the new 6_final.odb, .def and .gds
#   METAL_ECO_CHECK_ONLY  1 to stop before routing, once the change maps

source [file join [file dirname [info script]] common.tcl]
foreach name {METAL_ECO_BASE METAL_ECO_CHANGE} {
    if {![file readable $::env($name)]} {
        error "cannot read $name $::env($name)"
    }
}
open_stage $::env(METAL_ECO_BASE)
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set reports [file join $::env(STAGE_DIR) reports]
file mkdir $reports
set report_file [open [file join $reports metal_eco.rpt] w]
proc note {text} {
    puts $text
    puts $::report_file $text
}

# Functions and the spare masters that give them
set functions {
    inv   sg13g2_inv_1
    nand2 sg13g2_nand2_1
    nor2  sg13g2_nor2_1
    a21oi sg13g2_a21oi_1
    o21ai sg13g2_o21ai_1
    xor2  sg13g2_xor2_1
    xnor2 sg13g2_xnor2_1
    mux2  sg13g2_mux2_1
    buf   sg13g2_buf_4
    dff   sg13g2_dfrbpq_1
}

# Read the change file
# Statements, one a line, '#' to the end of a line is a comment:
#   gate NAME FUNCTION          a new gate, mapped to a spare
#   net NAME                    a new net
#   break INSTANCE/PIN          disconnect a pin of the release netlist
#   connect INSTANCE/PIN NET    connect a pin (of a new gate, or one broken)
#   clock INSTANCE/PIN REGISTER the nearest leaf of the REGISTER's clock
set gates {}
set new_nets {}
set breaks {}
set connects {}
set clocks {}
set channel [open $::env(METAL_ECO_CHANGE)]
set number 0
foreach line [split [read $channel] \n] {
    incr number
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} {
        continue
    }
    set words [regexp -all -inline {\S+} $line]
    set where "$::env(METAL_ECO_CHANGE):$number"
    switch -- [lindex $words 0] {
        gate {
            if {[llength $words] != 3 || ![dict exists $functions [lindex $words 2]]} {
                error "$where: expected 'gate NAME FUNCTION' with FUNCTION one of [dict keys $functions]"
            }
            dict set gates [lindex $words 1] [lindex $words 2]
        }
        net {
            if {[llength $words] != 2} {
                error "$where: expected 'net NAME'"
            }
            lappend new_nets [lindex $words 1]
        }
        break {
            if {[llength $words] != 2} {
                error "$where: expected 'break INSTANCE/PIN'"
            }
            lappend breaks [lindex $words 1]
        }
        connect {
            if {[llength $words] != 3} {
                error "$where: expected 'connect INSTANCE/PIN NET'"
            }
            lappend connects [lrange $words 1 2]
        }
        clock {
            if {[llength $words] != 3} {
                error "$where: expected 'clock INSTANCE/PIN REGISTER'"
            }
            lappend clocks [lrange $words 1 2]
        }
        default {
            error "$where: unknown statement '[lindex $words 0]'"
        }
    }
}
close $channel
note "Change file $::env(METAL_ECO_CHANGE): [dict size $gates] gates, [llength $new_nets] new nets,\
    [llength $breaks] breaks, [llength $connects] connections, [llength $clocks] clock connections"

# Helpers
proc split_pin {text} {
    set slash [string last / $text]
    if {$slash < 0} {
        error "'$text' is not INSTANCE/PIN"
    }
    return [list [string range $text 0 [expr {$slash - 1}]] [string range $text [expr {$slash + 1}] end]]
}

proc find_iterm {inst_name pin} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "$inst_name has no pin $pin"
    }
    return $iterm
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_tie_net {net} {
    if {$net eq "NULL"} {
        return 0
    }
    set driver [$net getFirstOutput]
    return [expr {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}

# A spare is free while every input is tied and no output is connected
proc spare_is_free {inst} {
    if {![string match spare_* [$inst getName]] || [string match sg13g2_tie* [[$inst getMaster] getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        if {[$mterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
            return 0
        }
        if {[$mterm getIoType] eq "INPUT" && ![is_tie_net [$iterm getNet]]} {
            return 0
        }
    }
    return 1
}

# The nets that a name in the change file means: new nets first
set created_nets {}
proc net_of {name} {
    global created_nets
    if {[dict exists $created_nets $name]} {
        return [dict get $created_nets $name]
    }
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "no net $name in the release netlist, and not declared with 'net'"
    }
    return $net
}

# Where each new gate should sit: the mean of the existing pins on the
# nets that it joins
set anchors {}
foreach entry $connects {
    lassign $entry pin_text net_name
    lassign [split_pin $pin_text] inst_name pin
    if {![dict exists $gates $inst_name]} {
        continue
    }
    if {$net_name in $new_nets} {
        continue
    }
    set net [net_of $net_name]
    foreach iterm [$net getITerms] {
        dict lappend anchors $inst_name [centre [[$iterm getInst] getBBox]]
    }
}
# Gates on new nets only take the anchors of the gates that share the net
foreach entry $connects {
    lassign $entry pin_text net_name
    lassign [split_pin $pin_text] inst_name pin
    if {![dict exists $gates $inst_name] || [dict exists $anchors $inst_name]} {
        continue
    }
    foreach other $connects {
        lassign $other other_pin other_net
        set other_inst [lindex [split_pin $other_pin] 0]
        if {$other_net eq $net_name && $other_inst ne $inst_name && [dict exists $anchors $other_inst]} {
            foreach point [dict get $anchors $other_inst] {
                dict lappend anchors $inst_name $point
            }
        }
    }
}
# Broken pins that are connected again anchor the gates on their new net
foreach entry $connects {
    lassign $entry pin_text net_name
    lassign [split_pin $pin_text] inst_name pin
    if {[dict exists $gates $inst_name]} {
        continue
    }
    set point [centre [[find_iterm $inst_name $pin] getBBox]]
    foreach other $connects {
        lassign $other other_pin other_net
        set other_inst [lindex [split_pin $other_pin] 0]
        if {$other_net eq $net_name && [dict exists $gates $other_inst]} {
            dict lappend anchors $other_inst $point
        }
    }
}

# Pull each gate halfway toward the gates that it shares a net with, so
# that the gates of one change gather in one cluster
set centres {}
dict for {name points} $anchors {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    dict set centres $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
set partners {}
foreach entry $connects {
    lassign $entry pin_text net_name
    set inst_name [lindex [split_pin $pin_text] 0]
    if {![dict exists $gates $inst_name]} {
        continue
    }
    foreach other $connects {
        lassign $other other_pin other_net
        set other_inst [lindex [split_pin $other_pin] 0]
        if {$other_net eq $net_name && $other_inst ne $inst_name && [dict exists $centres $other_inst]} {
            dict lappend partners $inst_name $other_inst
        }
    }
}
set pulled {}
dict for {name centre} $centres {
    if {![dict exists $partners $name]} {
        dict set pulled $name $centre
        continue
    }
    set others [lsort -unique [dict get $partners $name]]
    set px [expr {[tcl::mathop::+ {*}[lmap other $others {lindex [dict get $centres $other] 0}]] / [llength $others]}]
    set py [expr {[tcl::mathop::+ {*}[lmap other $others {lindex [dict get $centres $other] 1}]] / [llength $others]}]
    dict set pulled $name [list [expr {([lindex $centre 0] + $px) / 2}] [expr {([lindex $centre 1] + $py) / 2}]]
}

# Map each gate to the nearest free spare of its function
set free {}
foreach inst [$block getInsts] {
    if {[spare_is_free $inst]} {
        dict lappend free [[$inst getMaster] getName] $inst
    }
}
set mapping {}
set used {}
foreach name [dict keys $gates] {
    set master [dict get $functions [dict get $gates $name]]
    if {![dict exists $pulled $name]} {
        error "gate $name joins no net of the release netlist, so it has no place"
    }
    lassign [dict get $pulled $name] x y
    set best ""
    set best_distance 0
    foreach inst [expr {[dict exists $free $master] ? [dict get $free $master] : {}}] {
        if {$inst in $used} {
            continue
        }
        lassign [centre [$inst getBBox]] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no free spare $master left for gate $name"
    }
    lappend used $best
    dict set mapping $name $best
    lassign [dict get $centres $name] ax ay
    lassign [centre [$best getBBox]] sx sy
    note [format "Gate %-10s %-6s -> %-28s at (%.1f, %.1f) um, %.1f um from the mean of the pins it joins (Manhattan)" \
        $name [dict get $gates $name] [$best getName] [microns $sx] [microns $sy] \
        [microns [expr {abs($sx - $ax) + abs($sy - $ay)}]]]
}

proc resolve_inst {name} {
    global mapping
    if {[dict exists $mapping $name]} {
        return [[dict get $mapping $name] getName]
    }
    return $name
}

# Record the cells, their places and masters, to prove that none changes
proc cell_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}
set cells_before [cell_state]

# The spares and their tie nets are dont_touch, which also bars connecting
# them: lift it for the spares used and for the tie nets, and set it again
# once the change is made
foreach inst $used {
    $inst setDoNotTouch 0
}
set tie_nets {}
foreach net [$block getNets] {
    if {[string match spare_*_lo* [$net getName]] && [$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend tie_nets $net
    }
}

# The global router sees only the changes made after this, new nets
# included
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# Create the new nets
foreach name $new_nets {
    if {[$block findNet $name] ne "NULL"} {
        error "net $name already exists"
    }
    dict set created_nets $name [odb::dbNet_create $block $name]
}

set changed_nets {}
proc touch {net} {
    global changed_nets
    if {$net ne "NULL"} {
        dict set changed_nets [$net getName] $net
    }
}

# Break
foreach pin_text $breaks {
    lassign [split_pin $pin_text] inst_name pin
    set iterm [find_iterm [resolve_inst $inst_name] $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "$pin_text is not connected"
    }
    touch $net
    $iterm disconnect
    note "Broke $pin_text from [$net getName]"
}

# Connect: a spare's input leaves its tie net first
foreach entry $connects {
    lassign $entry pin_text net_name
    lassign [split_pin $pin_text] inst_name pin
    set iterm [find_iterm [resolve_inst $inst_name] $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {![is_tie_net $old] || ![dict exists $mapping $inst_name]} {
            error "$pin_text is still connected to [$old getName]: break it first"
        }
        touch $old
        $iterm disconnect
    }
    set net [net_of $net_name]
    $iterm connect $net
    touch $net
    note "Connected $pin_text ([resolve_inst $inst_name]/$pin) to $net_name"
}

# Clock: the nearest leaf net behind the same clock gate as the register
# A leaf is a clock net that drives register clock pins. Tracing back
# through buffers and inverters, its first clock gate (or the clock port)
# must be the register's, so that the new flip-flop sees the same enables.
proc clock_source {net} {
    set seen 0
    while {$net ne "NULL" && $seen < 100} {
        incr seen
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return "port [$bterm getName]"
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp* $master]} {
            # A clone of a gate stands for its original
            return "gate [regsub {_clone_\d+$} [$inst getName] {}]"
        }
        if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            return "cell [$inst getName]"
        }
        set input ""
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
                set input $iterm
            }
        }
        if {$input eq ""} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

foreach entry $clocks {
    lassign $entry pin_text register
    lassign [split_pin $pin_text] inst_name pin
    set iterm [find_iterm [resolve_inst $inst_name] $pin]
    set reg [$block findInst $register]
    if {$reg eq "NULL"} {
        error "no register $register"
    }
    set reg_clock ""
    foreach candidate [$reg getITerms] {
        if {[$candidate isClocked]} {
            set reg_clock [$candidate getNet]
        }
    }
    if {$reg_clock eq "" || $reg_clock eq "NULL"} {
        error "register $register has no clock net"
    }
    set source [clock_source $reg_clock]
    if {$source eq ""} {
        error "cannot trace the clock of $register"
    }
    lassign [centre [[$iterm getInst] getBBox]] x y
    set best ""
    set best_distance 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set sinks 0
        foreach load [$net getITerms] {
            set master [[$load getInst] getMaster]
            if {[$load isClocked] && [$master isSequential] && ![string match *lgcp* [$master getName]] && ![$master isBlock]} {
                incr sinks
            }
        }
        if {$sinks == 0 || [clock_source $net] ne $source} {
            continue
        }
        # Leave a leaf that is already at the fanout limit
        if {[llength [$net getITerms]] - 1 >= $::env(CLOCK_MAX_FANOUT)} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        # Distance to the nearest register on the leaf
        foreach load [$net getITerms] {
            if {![$load isClocked]} {
                continue
            }
            lassign [centre [[$load getInst] getBBox]] lx ly
            set distance [expr {abs($lx - $x) + abs($ly - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "no leaf of $register's clock ($source) found"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $best
    touch $best
    set fanout [expr {[llength [$best getITerms]] - 1}]
    note [format "Clock %s -> leaf %s (below %s, %d loads with it), its nearest register %.1f um away" \
        $pin_text [$best getName] $source $fanout [microns $best_distance]]
}

# Tie low every input pin left open by the change
# Each open input goes to the nearest spare tie net with room, so that no
# tie drives more than TIE_FANOUT pins.
proc nearest_tie {iterm} {
    lassign [centre [[$iterm getInst] getBBox]] x y
    set best ""
    set best_distance 0
    foreach net [[ord::get_db_block] getNets] {
        if {![string match spare_*_lo* [$net getName]] || ![is_tie_net $net]} {
            continue
        }
        if {[llength [$net getITerms]] - 1 >= $::env(TIE_FANOUT)} {
            continue
        }
        lassign [centre [[[$net getFirstOutput] getInst] getBBox]] tx ty
        set distance [expr {abs($tx - $x) + abs($ty - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}
set instances [lsort -unique [concat [lmap pin_text $breaks {resolve_inst [lindex [split_pin $pin_text] 0]}] \
    [lmap inst $used {$inst getName}]]]
foreach name $instances {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK} && [$iterm getNet] eq "NULL"} {
            set tie [nearest_tie $iterm]
            if {$tie eq ""} {
                error "no spare tie net with room for $name/[$mterm getName]"
            }
            $iterm connect $tie
            touch $tie
            note "Tied $name/[$mterm getName] low on [$tie getName]"
        }
    }
}

# Report a net that lost all its loads or its driver
dict for {name net} $changed_nets {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers != 1} {
        error "net $name has $drivers drivers after the change"
    }
    if {$loads == 0} {
        note "Net $name drives nothing after the change"
    }
    # The kit's fanout limit holds on every net, clocks and ties too
    if {$loads > $::env(CLOCK_MAX_FANOUT)} {
        error "net $name would drive $loads loads, over the fanout limit of $::env(CLOCK_MAX_FANOUT):\
            take the signal from another net of its buffer tree"
    }
}

# Wire of the changed nets by layer
proc wire_by_layer {net} {
    set lengths {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $lengths
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous ""
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            set previous ""
        } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [$decoder getPoint]
            set layer [[$decoder getLayer] getName]
            if {$previous ne "" && [lindex $previous 2] eq $layer} {
                dict incr lengths $layer [expr {abs([lindex $point 0] - [lindex $previous 0]) + \
                    abs([lindex $point 1] - [lindex $previous 1])}]
            }
            set previous [list [lindex $point 0] [lindex $point 1] $layer]
        }
    }
    return $lengths
}

# With METAL_ECO_CHECK_ONLY = 1, stop once the change is known to map and
# connect, before any routing
if {[info exists ::env(METAL_ECO_CHECK_ONLY)] && $::env(METAL_ECO_CHECK_ONLY)} {
    note "Change checked; nothing routed or written"
    close $report_file
    exit 0
}

# Route the changed nets again
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
proc route_nets {nets {start 1}} {
    if {$start} {
        global_route -start_incremental
    }
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file [file join $::reports metal_eco_congestion.rpt]
    detailed_route -output_drc [file join $::reports metal_eco_drc.rpt] \
        -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1
}
set lengths_before {}
dict for {name net} $changed_nets {
    dict set lengths_before $name [wire_by_layer $net]
}
note "Nets to route: [join [lsort [dict keys $changed_nets]] {, }]"
route_nets [dict values $changed_nets] 0

# Antennas on the changed nets: route them again once with a higher
# lowest layer, which the rule's ratio follows; report what is left
proc antenna_nets {report} {
    check_antennas -report_file $report
    set names {}
    set channel [open $report]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*Net:\s+(\S+)} $line -> name]} {
            lappend names $name
        }
    }
    close $channel
    return [lsort -unique $names]
}
# The report escapes a bracket in a net's name as the database may or may
# not: look the name up as written, then without the escapes
proc net_by_report_name {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {\\ ""} $name]] {
        set net [$block findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    error "metal-only ECO: the antenna report names net $name, which the database does not hold"
}
set antenna_report [file join $reports metal_eco_antennas.rpt]
set failing [antenna_nets $antenna_report]
if {[llength $failing]} {
    note "Antenna rule broken on: [join [lmap name $failing {string map {\\ ""} $name}] {, }]; routing them again above Metal2 where their pins allow"
    set_routing_layers -signal Metal3-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    route_nets [lmap name $failing {net_by_report_name $name}]
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set failing [antenna_nets $antenna_report]
}
note "Antenna rule broken after the change: [expr {[llength $failing] ? [join [lmap name $failing {string map {\\ ""} $name}] {, }] : {none}}]"
# Every net with more than one pin must have wires
proc unrouted_nets {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
            lappend names [$net getName]
        }
    }
    return $names
}
set open_nets [unrouted_nets]
if {[llength $open_nets]} {
    error "[llength $open_nets] nets have no wires after routing: [join [lrange $open_nets 0 9] {, }]"
}

# The spares used and the tie nets are dont_touch again
foreach inst $used {
    $inst setDoNotTouch 1
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}

# Prove that no cell was added, moved, resized or removed
set cells_after [cell_state]
set differences 0
dict for {name state} $cells_before {
    if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $state} {
        note "Cell changed: $name"
        incr differences
    }
}
foreach name [dict keys $cells_after] {
    if {![dict exists $cells_before $name]} {
        note "Cell added: $name"
        incr differences
    }
}
if {$differences} {
    error "$differences cells were added, moved, resized or removed"
}
note "Cells added, moved, resized or removed: 0"

# Wire of the changed nets by layer, before and after
set total_before {}
set total_after {}
dict for {name net} $changed_nets {
    set lengths [wire_by_layer $net]
    dict for {layer length} $lengths {
        dict incr total_after $layer $length
    }
    dict for {layer length} [dict get $lengths_before $name] {
        dict incr total_before $layer $length
    }
    note [format "Net %-40s %s" $name [join [lmap {layer length} $lengths {format "%s %.1f um" $layer [microns $length]}] ", "]]
}
set layers [lsort -unique [concat [dict keys $total_before] [dict keys $total_after]]]
foreach layer $layers {
    set before [expr {[dict exists $total_before $layer] ? [dict get $total_before $layer] : 0}]
    set after [expr {[dict exists $total_after $layer] ? [dict get $total_after $layer] : 0}]
    note [format "Wire of the changed nets on %s: %.1f um before, %.1f um after, %+.1f um" \
        $layer [microns $before] [microns $after] [microns [expr {$after - $before}]]]
}

global_connect
save_stage [file join $::env(STAGE_DIR) 6_final.odb]
set def [file join $::env(STAGE_DIR) 6_final.def]
write_def $def
puts "Wrote $def"
save_image -resolution 4 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    [file join $reports 6_final.png]
write_gds_from_def $def [file join $::env(STAGE_DIR) 6_final.gds]
close $report_file
