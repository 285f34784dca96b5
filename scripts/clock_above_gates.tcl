# Clock cells above the clock gates, one line a cell
# Walks the tree from the port CLOCK_PORT of the database CLOCK_ODB, as
# scripts/clock_power.tcl does, and prints each buffer, delay or antenna cell
# that lies below the core clock stop and above every clock gate (or, for
# a port without gates, on its whole tree), with its kind, master, depth, the half-perimeter of
# the net that it drives (cell centres) and that net's loads. The pixel clock
# has no gate, so its whole tree is listed. Kinds follow clock_power.tcl:
# trunk, SRAM branch, balancing (clock_delay* or delay cells) and buffers.
# Usage: CLOCK_ODB=build/pde/6_final.odb CLOCK_PORT=clk_pix openroad -exit scripts/clock_above_gates.tcl

foreach name {CLOCK_ODB CLOCK_PORT CLOCK_GATE_CELL} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL clock above gates: $name is not set"
        exit 1
    }
}
if {![file readable $::env(CLOCK_ODB)]} {
    puts "FAIL clock above gates: cannot read $::env(CLOCK_ODB)"
    exit 1
}
read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]
set gate_cell $::env(CLOCK_GATE_CELL)
set port [$block findBTerm $::env(CLOCK_PORT)]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "FAIL clock above gates: no port $::env(CLOCK_PORT) with a net"
    exit 1
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getSigType] eq "SIGNAL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc half_perimeter {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set units [[$::block getDb] getTech]
    set dbu [$units getDbUnitsPerMicron]
    return [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
}

# below: gates passed on the way down (-1 above the core clock stop)
set seen [dict create]
set counts [dict create]
set lengths [dict create]
proc walk {net depth below} {
    global seen gate_cell counts lengths
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set is_gate [expr {[$master getName] eq $gate_cell}]
        if {[$master isBlock] || ([$master isSequential] && !$is_gate)} {
            continue
        }
        if {$is_gate && [[$iterm getMTerm] getName] ne "CLK"} {
            continue
        }
        if {[dict exists $seen [$inst getName]]} {
            continue
        }
        dict set seen [$inst getName] 1
        set level [expr {$is_gate ? $below + 1 : $below}]
        set out [output_net $inst]
        if {$below == 0 && !$is_gate} {
            set length [expr {$out eq "NULL" ? 0.0 : [half_perimeter $out]}]
            set loads [expr {$out eq "NULL" ? 0 : [llength [$out getITerms]] - 1}]
            set name [$inst getName]
            if {[string match clock_trunk_* $name]} {
                set kind trunk
            } elseif {[string match clock_sram_* $name]} {
                set kind sram
            } elseif {[string match clock_delay* $name] || [string match sg13g2_dlygate* [$master getName]]} {
                set kind balancing
            } else {
                set kind buffer
            }
            puts [format "CELL %-9s %-22s %-44s depth %2d hpwl %8.1f um loads %3d" \
                $kind [$master getName] $name $depth $length $loads]
            dict incr counts $kind
            dict set lengths $kind [expr {[dict get [dict merge [dict create $kind 0.0] $lengths] $kind] + $length}]
        }
        if {$out ne "NULL"} {
            walk $out [expr {$depth + 1}] $level
        }
    }
}
set start [expr {$::env(CLOCK_PORT) eq "clk_core" ? -1 : 0}]
walk [$port getNet] 0 $start
set total 0
foreach kind {buffer balancing trunk sram} {
    set count [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    set length [expr {[dict exists $lengths $kind] ? [dict get $lengths $kind] : 0.0}]
    puts [format "KIND %-9s %4d cells, driven nets' half-perimeter %8.1f um" $kind $count $length]
    incr total $count
}
puts "TOTAL $total cells above the gates below $::env(CLOCK_PORT)"
