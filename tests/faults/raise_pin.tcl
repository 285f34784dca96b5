# Signal pin raised to TopMetal1

# Read the database
set odb $::env(FAULT_ODB)
read_db $odb
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer TopMetal1]

# Add a TopMetal1 shape on top of det_tvalid's pin
set port [$block findBTerm det_tvalid]
if {$port eq "NULL"} {
    error "$odb has no port det_tvalid"
}
set pin [lindex [$port getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set size [expr {2 * [$block getDbUnitsPerMicron]}]
set x [expr {([$box xMin] + [$box xMax]) / 2 - $size / 2}]
set y [expr {[$box yMax] - $size}]
odb::dbBox_create $pin $layer $x $y [expr {$x + $size}] [expr {$y + $size}]
puts "Added a TopMetal1 shape to det_tvalid at ($x, $y)"
write_db $odb
puts "Wrote $odb"
