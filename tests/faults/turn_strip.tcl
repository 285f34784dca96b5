# SRAM strip turned to face away from its channel

# Read the database
set odb $::env(FAULT_ODB)
read_db $odb
set block [ord::get_db_block]

# Turn the strip half a turn in its own footprint
# A fixed instance refuses a new orientation, so release it for the turn.
set strip [$block findInst u_coef0.u_macro]
if {$strip eq "NULL"} {
    error "$odb has no u_coef0.u_macro"
}
set before [$strip getOrient]
lassign [$strip getLocation] x y
set status [$strip getPlacementStatus]
set turned [dict get {R90 R270 R270 R90 MXR90 MYR90 MYR90 MXR90} $before]
$strip setPlacementStatus PLACED
$strip setOrient $turned
$strip setLocation $x $y
$strip setPlacementStatus $status
puts "Turned u_coef0.u_macro from $before to $turned at ($x, $y)"
write_db $odb
puts "Wrote $odb"
