# Netlist from a database

set odb $::env(OWN_ODB)
if {![file readable $odb]} {
    puts "cannot read $odb"
    exit 1
}
read_db $odb
set block [ord::get_db_block]

# Refuse instance names that are also net names
# Verilog gives nets and instances one name space, so simulators reject
# such a netlist.
set nets {}
foreach net [$block getNets] {
    dict set nets [$net getName] 1
}
set clashes {}
foreach inst [$block getInsts] {
    if {[dict exists $nets [$inst getName]]} {
        lappend clashes [$inst getName]
    }
}
if {[llength $clashes]} {
    puts [format "%d instances share their name with a net, such as %s" [llength $clashes] \
        [join [lrange $clashes 0 4] ", "]]
    exit 1
}

write_verilog $::env(OWN_NETLIST)
puts "Wrote $::env(OWN_NETLIST) from $odb"
