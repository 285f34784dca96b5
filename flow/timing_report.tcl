# Timing of one mode at one corner

source [file join [file dirname [info script]] common.tcl]

# Load one corner, its extracted parasitics and the mode's constraints
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
}
puts "Reading $::env(TIMING_ODB)"
read_db $::env(TIMING_ODB)
set spef [string map [list CORNER $corner] $::env(TIMING_SPEF)]
puts "Reading $spef"
read_spef $spef
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints $mode.sdc]

# Report the worst paths and the totals
set report [file join $::env(STAGE_DIR) reports timing_${mode}_$corner.rpt]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout input_pin} -digits 3 > $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout input_pin} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

puts "Mode $mode, $corner corner"
report_checks -path_delay max -format slack_only
report_checks -path_delay min -format slack_only
set figures {}
foreach kind {max min} {
    lappend figures [sta::time_sta_ui [sta::worst_slack_cmd $kind]] [sta::time_sta_ui [sta::total_negative_slack_cmd $kind]]
}
puts [format "setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" {*}$figures]
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "Wrote $report"
