# Outline scaled around the same cells

# Read the database
set odb $::env(FAULT_ODB)
set scale $::env(FAULT_SCALE)
read_db $odb
set block [ord::get_db_block]

# Scale the die and the core from the origin, keeping the aspect ratio
proc scaled {box scale} {
    return [odb::new_Rect [expr {round([$box xMin] * $scale)}] [expr {round([$box yMin] * $scale)}] \
        [expr {round([$box xMax] * $scale)}] [expr {round([$box yMax] * $scale)}]]
}
set die [scaled [$block getDieArea] $scale]
set core [scaled [$block getCoreArea] $scale]
$block setDieArea $die
$block setCoreArea $core
puts [format "Scaled by %s, die now %d x %d, core %d x %d database units" $scale [$die dx] [$die dy] \
    [$core dx] [$core dy]]
write_db $odb
puts "Wrote $odb"
