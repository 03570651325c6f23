# Tile u_tile_1_2 moved 3 um east, which widens the vertical channel west of it.
set tile [[ord::get_db_block] findInst u_tile_1_2]
set shift [expr {3 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
lassign [$tile getLocation] x y
$tile setPlacementStatus PLACED
$tile setLocation [expr {$x + $shift}] $y
