# Port moved off its edge

# Read the database
set odb $::env(FAULT_ODB)
read_db $odb
set block [ord::get_db_block]

# Read where det_tvalid sits on the north edge
set port [$block findBTerm det_tvalid]
if {$port eq "NULL"} {
    error "$odb has no port det_tvalid"
}
set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set layer [[$box getTechLayer] getName]
set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
set width [expr {double([$box getDX]) / [$block getDbUnitsPerMicron]}]
set depth [expr {double([$box getDY]) / [$block getDbUnitsPerMicron]}]

# Place it at the same x on the south edge
place_pin -pin_name det_tvalid -layer $layer -location [list $x 0] -pin_size [list $width $depth] -force_to_die_boundary
set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
puts "Moved det_tvalid to [$box xMin] [$box yMin] [$box xMax] [$box yMax] on $layer"
write_db $odb
puts "Wrote $odb"
