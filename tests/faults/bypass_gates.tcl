# Unit clocked past its clock gates

# Read the database
set odb $::env(FAULT_ODB)
set unit u_channel
read_db $odb
set block [ord::get_db_block]

# Take the clock port's own net
set port [$block findBTerm clk_core]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "$odb has no connected port clk_core"
}
set clock [$port getNet]

# Move the clock pin of every flop in the unit onto it, leaving its gates
set moved 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match $unit.* [$inst getName]] || ![$master isSequential] || [string match *lgcp* [$master getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
            $iterm disconnect
            $iterm connect $clock
            incr moved
        }
    }
}
if {$moved == 0} {
    error "$odb has no flops in $unit"
}
puts "Moved the clock pins of $moved flops in $unit onto [$clock getName]"
write_db $odb
puts "Wrote $odb"
