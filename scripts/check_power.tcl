# Power ratio check

set odb $::env(OWN_ODB)
set work $::env(POWER_DIR)
set limits [dict create idle $::env(IDLE_POWER_PCT) quarter $::env(QUARTER_POWER_PCT)]
set scope power_tb/bench/dut

# Read the typical corner and the design
foreach path [concat $odb $::env(TYP_LIB_FILES)] {
    if {![file readable $path]} {
        puts "FAIL power: cannot read $path"
        exit 1
    }
}
foreach lib $::env(TYP_LIB_FILES) {
    read_liberty $lib
}
puts "Reading $odb"
read_db $odb
read_sdc $::env(SDC_FILE)

# Take parasitics from SPEF when one is given, else estimate them from placement
if {[info exists ::env(OWN_SPEF)] && $::env(OWN_SPEF) ne ""} {
    puts "Reading $::env(OWN_SPEF)"
    read_spef $::env(OWN_SPEF)
} else {
    source [file join $::env(PLATFORM_DIR) setRC.tcl]
    estimate_parasitics -placement
    puts "Parasitics estimated from placement"
}

# Hold tie outputs still
# A tie cell has no input, so the timer gives its output the default input
# activity, which would add about 0.5 mW of switching that never happens.
proc hold_ties {} {
    foreach {pattern duty} {sg13g2_tiehi 1 sg13g2_tielo 0} {
        set ties [get_cells -quiet -filter "ref_name == $pattern"]
        if {[llength $ties]} {
            set_power_activity -pins [get_pins -of_objects $ties -filter "direction == output"] -activity 0 -duty $duty
        }
    }
}

# Cut the time before the window out of a SAIF
# Verilator's SAIF counts from time 0 even when the dump opens later, as if
# every net were low until then. Take that time off DURATION and T0. The one
# toggle that this adds to each net that is high at the start is left in.
proc window_saif {saif start} {
    set window "[file rootname $saif].window.saif"
    set input [open $saif r]
    set output [open $window w]
    while {[gets $input line] >= 0} {
        if {[regexp {^(.*\(T0 )(\d+)(\).*)$} $line -> head low tail]} {
            set low [expr {$low - $start}]
            if {$low < 0} {
                error "a net is high for less than the window in $saif"
            }
            set line "$head$low$tail"
        } elseif {[regexp {^\(DURATION (\d+)\)$} $line -> duration]} {
            set line "(DURATION [expr {$duration - $start}])"
        }
        puts $output $line
    }
    close $input
    close $output
    return $window
}

# Measure standard-cell power of each run
set figures {}
foreach run {workload quarter idle} {
    set saif [file join $work $run.saif]
    if {![file readable $saif] || ![file readable $saif.start]} {
        puts "FAIL power: cannot read the activity of the $run run ($saif)"
        exit 1
    }
    set start [string trim [read [set handle [open $saif.start]]]]
    close $handle
    if {[catch {window_saif $saif $start} window]} {
        puts "FAIL power: $window"
        exit 1
    }

    sta::redirect_string_begin
    read_saif -scope $scope $window
    hold_ties
    report_activity_annotation
    set annotation [sta::redirect_string_end]
    if {![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> missing]} {
        puts "FAIL power: no activity annotated from $window"
        exit 1
    }
    set coverage [expr {100.0 * $annotated / ($annotated + $missing)}]

    lassign [sta::design_power [sta::cmd_scene]] \
        - - - total - - - sequential - - - combinational - - - clock - - - macro - - - pad
    set cells [expr {$total - $macro - $pad}]
    dict set figures $run $cells
    puts [format "%-8s window from %.1f us, %.1f%% of pins annotated: cells %.3f mW (sequential %.3f, combinational %.3f, clock %.3f), macros %.3f mW" \
        $run [expr {$start / 1e6}] $coverage [expr {$cells * 1e3}] [expr {$sequential * 1e3}] \
        [expr {$combinational * 1e3}] [expr {$clock * 1e3}] [expr {$macro * 1e3}]]
    if {$coverage < 95.0} {
        puts [format "FAIL power: only %.1f%% of the pins have activity in the %s run" $coverage $run]
        exit 1
    }
}

# Compare idle and quarter rate with full load
set failures 0
set full [dict get $figures workload]
foreach run {idle quarter} {
    set share [expr {100.0 * [dict get $figures $run] / $full}]
    set limit [dict get $limits $run]
    set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
    incr failures [expr {$verdict eq "FAIL"}]
    puts [format "FIGURE %s_power_pct %.1f" $run $share]
    puts [format "%s %s power: %.3f mW, %.1f%% of full load (%.3f mW), limit %s%%" \
        $verdict $run [expr {[dict get $figures $run] * 1e3}] $share [expr {$full * 1e3}] $limit]
}
exit [expr {$failures > 0}]
