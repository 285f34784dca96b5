# Design reader for the own checks

# Open a database, or link a netlist against the kit's LEF and Liberty
proc read_design {path} {
    if {![file readable $path]} {
        error "cannot read $path"
    }
    puts "Reading $path"
    if {[file extension $path] eq ".odb"} {
        read_db $path
    } else {
        foreach lib $::env(SLOW_LIB_FILES) {
            read_liberty $lib
        }
        suppress_message ODB 227
        read_lef $::env(TECH_LEF)
        read_lef $::env(SC_LEF)
        foreach lef $::env(ADDITIONAL_LEFS) {
            read_lef $lef
        }
        read_verilog $path
        link_design $::env(DESIGN_NAME)
    }
    set block [ord::get_db_block]
    if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
        error "$path holds no design"
    }
    return $block
}
