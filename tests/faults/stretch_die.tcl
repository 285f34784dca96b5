# Die stretched north

# Read the database
set odb $::env(FAULT_ODB)
read_db $odb
set block [ord::get_db_block]

# Add a tenth to the die's height and leave the core as it is
set die [$block getDieArea]
set height [expr {[$die yMax] - [$die yMin]}]
set stretched [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $height / 10}]]
$block setDieArea $stretched
puts [format "Die now %d x %d database units" [$stretched dx] [$stretched dy]]
write_db $odb
puts "Wrote $odb"
