# A placement blockage over the southern half of the tile's core, which leaves the cells less
# than the room they stand in.
set damaged_block [ord::get_db_block]
set core [$damaged_block getCoreArea]
odb::dbBlockage_create $damaged_block [$core xMin] [$core yMin] [$core xMax] \
    [expr {([$core yMin] + [$core yMax]) / 2}]
