# Scan insertion

source [file join [file dirname [info script]] common.tcl]
open_stage [file join $::env(STAGE_DIR) 2_1_floorplan.odb]
set block [ord::get_db_block]

# Swap flops for their scan twins
# This must run before the power grid, since scan_replace crashes on IHP
# once the grid exists.
scan_replace
set flops [scan_flops]
set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && [$master getName] ne $::env(CLOCK_GATE_CELL)
        && ![string match sg13g2_sdf* [$master getName]]} {
        puts "Not swapped: [$inst getName] ([$master getName])"
        incr plain
    }
}
puts "Swapped [llength $flops] flops, $plain left without a scan twin"

# Tie every test enable to scan_en
set scan_enable [[$block findBTerm scan_en] getNet]
foreach flop $flops {
    [$flop findITerm SCE] connect $scan_enable
}
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL)} {
        continue
    }
    set test_enable [$inst findITerm SCE]
    set old [$test_enable getNet]
    if {$old ne $scan_enable} {
        $test_enable disconnect
        $test_enable connect $scan_enable
        incr gates
        if {$old ne "NULL"} {
            remove_idle_driver $old
        }
    }
}
puts "Tied $gates clock gates' test enable to scan_en"

# Plan the chains
# Chain 0 takes the clk_pix flops alone and the other chains share the
# clk_core flops. They are cut and stitched by location after placement.
set domains {}
foreach flop $flops {
    dict lappend domains [clock_root $flop] $flop
}
foreach root [dict keys $domains] {
    if {$root ni {clk_core clk_pix}} {
        error "[llength [dict get $domains $root]] flops are clocked from '$root', not a clock port"
    }
}
set pixel_flops [expr {[dict exists $domains clk_pix] ? [llength [dict get $domains clk_pix]] : 0}]
set core_flops [expr {[dict exists $domains clk_core] ? [llength [dict get $domains clk_core]] : 0}]
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set longest [expr {($core_flops + $core_chains - 1) / $core_chains}]
set shortest [expr {$core_flops / $core_chains}]
puts "Chain 0: $pixel_flops clk_pix flops"
puts "Chains 1 to $core_chains: $core_flops clk_core flops, $shortest to $longest each"

set first_stages 0
foreach flop $flops {
    incr first_stages [first_stage $flop]
}
puts "Synchronizer first stages, kept off chain ends: $first_stages"

save_stage [file join $::env(STAGE_DIR) 2_2_scan.odb]
