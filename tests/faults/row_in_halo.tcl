# Row cut into a macro's halo

# Read the database
set odb $::env(FAULT_ODB)
read_db $odb
set block [ord::get_db_block]

# Find the lowest row that starts beside u_tree0's east halo
set macro [$block findInst u_tree0.u_macro]
if {$macro eq "NULL"} {
    error "$odb has no u_tree0.u_macro"
}
set east [[$macro getBBox] xMax]
set halo [[$macro getHalo] xMax]
set chosen NULL
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $east + $halo && [$box xMin] < $east + 2 * $halo
        && ($chosen eq "NULL" || [$box yMin] < [[$chosen getBBox] yMin])} {
        set chosen $row
    }
}
if {$chosen eq "NULL"} {
    error "no row starts beside the halo of u_tree0.u_macro"
}

# Make it again with its west end against the macro
set name [$chosen getName]
set site [$chosen getSite]
set spacing [$chosen getSpacing]
lassign [$chosen getOrigin] x y
set orient [$chosen getOrient]
set direction [$chosen getDirection]
set extra [expr {($x - $east) / $spacing}]
set sites [expr {[$chosen getSiteCount] + $extra}]
odb::dbRow_destroy $chosen
set row [odb::dbRow_create $block $name $site [expr {$x - $extra * $spacing}] $y $orient $direction $sites $spacing]
puts "Row $name now starts at [[$row getBBox] xMin], inside the halo that ends at [expr {$east + $halo}]"
write_db $odb
puts "Wrote $odb"
