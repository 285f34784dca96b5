# Synthesis summary

source [file join [file dirname [info script]] common.tcl]
open_stage [file join $::env(STAGE_DIR) 1_synth.odb]
set block [ord::get_db_block]

# Count without the buffers that ABC inserts, as the floorplan does
if {$::env(REMOVE_ABC_BUFFERS)} {
    remove_buffers
}

set cells 0
set area 0.0
set flops 0
set gated 0
set gates 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    incr cells
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getName] eq $::env(CLOCK_GATE_CELL)} {
        incr gates
    }
    if {![$master isSequential] || [$master getName] eq $::env(CLOCK_GATE_CELL)} {
        continue
    }
    incr flops
    foreach iterm [$inst getITerms] {
        if {![$iterm isClocked]} {
            continue
        }
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq $::env(CLOCK_GATE_CELL)} {
            incr gated
        }
    }
}
puts [format "Synthesized: %d cells, %.0f um2 without buffers" $cells $area]
puts [format "Flops: %d, behind %d clock gates: %d (%.1f%%)" $flops $gates $gated [expr {100.0 * $gated / max($flops, 1)}]]
