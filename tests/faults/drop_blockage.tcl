# Channel left without its placement blockage

# Read the database
set odb $::env(FAULT_ODB)
read_db $odb
set block [ord::get_db_block]

# Find the channel between u_tree0 and u_tree1
foreach name {u_tree0.u_macro u_tree1.u_macro} {
    if {[$block findInst $name] eq "NULL"} {
        error "$odb has no $name"
    }
}
set west [[[$block findInst u_tree0.u_macro] getBBox] xMax]
set east [[[$block findInst u_tree1.u_macro] getBBox] xMin]

# Remove the partial blockages that start in it
set removed 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] >= $west && [$box xMin] < $east} {
        puts "Removing the blockage at [$box xMin] [$box yMin] [$box xMax] [$box yMax], [$blockage getMaxDensity]%"
        odb::dbBlockage_destroy $blockage
        incr removed
    }
}
if {$removed == 0} {
    error "no blockage lies between u_tree0 and u_tree1"
}
write_db $odb
puts "Wrote $odb"
