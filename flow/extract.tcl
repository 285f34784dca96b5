# Parasitic extraction

source [file join [file dirname [info script]] common.tcl]
puts "Reading $::env(EXTRACT_ODB)"
read_db $::env(EXTRACT_ODB)

# Take the cut resistances from the technology LEF
# Every stage's RC settings lower them to 2 ohms for estimation, and the
# database keeps that value. The LEF gives 20 ohms a via on Via1 to Via4.
set file [open $::env(TECH_LEF)]
set layer ""
set cut 0
foreach line [split [read $file] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line - name]} {
        set layer $name
        set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
        set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([\d.eE+-]+)\s*;} $line - ohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        puts "$layer: $ohms ohms a cut"
    } elseif {[regexp {^\s*END\s+(\S+)} $line - name] && $name eq $layer} {
        set layer ""
    }
}
close $file

# Extract with the kit's nominal rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $::env(EXTRACT_PREFIX)_nominal.spef
write_spef $nominal

# Write one SPEF a corner
# The rules are nominal only. Each corner's capacitance is scaled by the
# spread of the kit's other rule sets, as sign-off does.
set file [open $nominal]
set text [read $file]
close $file
foreach {corner scale} $::env(RCX_CAPACITANCE_SCALE) {
    set spef $::env(EXTRACT_PREFIX)_$corner.spef
    set file [open $spef w]
    puts -nonewline $file [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $file
    puts "Wrote $spef"
}
file delete $nominal
