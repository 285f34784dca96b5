# Supply strap on TopMetal2

# Read the database
set odb $::env(FAULT_ODB)
read_db $odb
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer TopMetal2]

# Draw a strap of VDD across the core on the chip's layer
set net [$block findNet VDD]
if {$net eq "NULL" || [llength [$net getSWires]] == 0} {
    error "$odb has no special wiring on VDD"
}
set swire [lindex [$net getSWires] 0]
set core [$block getCoreArea]
set width [expr {10 * [$block getDbUnitsPerMicron]}]
set y [expr {([$core yMin] + [$core yMax]) / 2}]
odb::dbSBox_create $swire $layer [$core xMin] $y [$core xMax] [expr {$y + $width}] STRIPE
puts "Added a VDD strap on TopMetal2 across the core at y $y"
write_db $odb
puts "Wrote $odb"
