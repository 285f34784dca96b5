# Scan chain tracer

source [file join [file dirname [info script]] read_design.tcl]

set chain_count $::env(SCAN_CHAINS)
set output $::env(SCAN_ARGS)
file delete -force $output
if {[catch {read_design $::env(OWN_DESIGN)} block]} {
    puts "FAIL scan trace: $block"
    exit 1
}

# Whether a net carries scan_en, looking back through buffers
proc is_scan_enable {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_en"} {
                return 1
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

# The cell pins and ports that a net feeds, each with its inversion
# The chain may pass buffers, inverters and delay cells, and it leaves
# through the AND gate that holds scan_out low outside shift.
proc chain_loads {net inverted} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list $bterm $inverted]
        }
    }
    foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$mterm getName] eq "SCD"} {
            lappend found [list $iterm $inverted]
            continue
        }
        set next $inverted
        if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            set pin X
        } elseif {[regexp {^sg13g2_inv_} $master]} {
            set pin Y
            set next [expr {!$inverted}]
        } elseif {[regexp {^sg13g2_and2_} $master] && [is_scan_enable [[$inst findITerm [expr {[$mterm getName] eq "A" ? "B" : "A"}]] getNet]]} {
            set pin X
        } else {
            continue
        }
        set out [[$inst findITerm $pin] getNet]
        if {$out ne "NULL"} {
            lappend found {*}[chain_loads $out $next]
        }
    }
    return $found
}

# Follow each chain from scan_in to scan_out
set arguments {}
set failed 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        puts "FAIL scan trace: scan_in\[$chain\] is missing or unconnected"
        incr failed
        continue
    }
    set net [$port getNet]
    set inverted 0
    set flops {}
    set end ""
    while {$end eq ""} {
        set loads [chain_loads $net $inverted]
        if {[llength $loads] == 0} {
            set end "is open after [dict size $flops] flops"
            break
        }
        if {[llength $loads] > 1} {
            set end "forks into [llength $loads] loads after [dict size $flops] flops"
            break
        }
        lassign [lindex $loads 0] load inverted
        if {[string match *dbBTerm* $load]} {
            set end [$load getName]
            break
        }
        set flop [$load getInst]
        if {[dict exists $flops $flop]} {
            set end "loops at [$flop getName]"
            break
        }
        dict set flops $flop 1
        set net [[$flop findITerm Q] getNet]
        if {$net eq "NULL"} {
            set end "stops at [$flop getName]"
        }
    }
    set length [dict size $flops]
    if {$end ne "scan_out\[$chain\]" || $length == 0} {
        puts "FAIL scan trace: chain $chain $end"
        incr failed
        continue
    }
    puts [format "Chain %d: %d flops from %s to scan_out, %s" $chain $length \
        [[lindex [dict keys $flops] 0] getName] [expr {$inverted ? "inverted" : "not inverted"}]]
    lappend arguments "+length$chain=$length" "+inverted$chain=$inverted"
}
if {$failed} {
    exit 1
}

# Hand the lengths to the shift testbench
set file [open $output w]
puts $file [join $arguments " "]
close $file
puts "Wrote $output"
