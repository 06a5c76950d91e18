# The top with tile 1 moved 3 um east, which widens the channel west of it to
# about 10.8 um. The channel check must reject it.
read_db $::env(INPUT_DB)
set block [ord::get_db_block]

set tile [$block findInst {g_tile\[1\].u_tile}]
set location [$tile getLocation]
$tile setPlacementStatus PLACED
$tile setLocation [expr {[lindex $location 0] + [ord::microns_to_dbu 3]}] [lindex $location 1]

write_db $::env(OUTPUT_DB)
