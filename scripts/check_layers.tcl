# Routing layer check

set odb $::env(OWN_ODB)
set signal_top $::env(MAX_ROUTING_LAYER)
set chip_layer TopMetal2

# Open the database
if {![file readable $odb]} {
    puts "FAIL layers: cannot read $odb"
    exit 1
}
puts "Reading $odb"
read_db $odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
foreach name [list $signal_top $chip_layer] {
    if {[$tech findLayer $name] eq "NULL"} {
        puts "FAIL layers: the technology has no layer $name"
        exit 1
    }
}
set top_level [[$tech findLayer $signal_top] getRoutingLevel]

# The routing layers that a wire reaches, vias by their upper layer
proc wire_layers {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layers {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
            dict set layers [[[$decoder getTechVia] getTopLayer] getName] 1
        } elseif {$opcode == $odb::dbWireDecoder_VIA} {
            dict set layers [[[$decoder getVia] getTopLayer] getName] 1
        } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                                  $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_RECT]} {
            dict set layers [[$decoder getLayer] getName] 1
        }
    }
    return [dict keys $layers]
}

# The layer of a special wire's box, vias by their upper layer
proc box_layer {box} {
    if {![$box isVia]} {
        return [$box getTechLayer]
    }
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getBlockVia]
    }
    return [$via getTopLayer]
}

# Walk the signal wires and pins
set routed 0
set high {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        incr routed
        foreach layer [wire_layers $wire] {
            if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
                lappend high "net [$net getName] on $layer"
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [box_layer $box]
            if {[$layer getRoutingLevel] > $top_level} {
                lappend high "net [$net getName] on [$layer getName] (special wire)"
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend high "pin [$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
puts "Signal nets with routing: $routed of [llength [$block getNets]]"
foreach item [lrange $high 0 9] {
    puts "Above $signal_top: $item"
}

# Walk the supply wires for anything on the chip's layer
set supply {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [box_layer $box]
            if {[$layer getName] eq $chip_layer} {
                lappend supply "[$net getName] at [$box xMin] [$box yMin]"
            }
        }
    }
}
foreach item [lrange $supply 0 9] {
    puts "On $chip_layer: $item"
}

set failures 0
set verdict [expr {[llength $high] == 0 ? "PASS" : "FAIL"}]
puts [format "%s signal layers: %d signal shapes above %s" $verdict [llength $high] $signal_top]
incr failures [expr {$verdict eq "FAIL"}]
set verdict [expr {[llength $supply] == 0 ? "PASS" : "FAIL"}]
puts [format "%s supply layers: %d supply shapes on %s in the database" $verdict [llength $supply] $chip_layer]
incr failures [expr {$verdict eq "FAIL"}]
exit [expr {$failures > 0}]
