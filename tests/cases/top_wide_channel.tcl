# Writes BAD_ODB: SOURCE_ODB with u_bank1 moved 10 um east, which widens the plain
# channel west of it. BAD_ODB is named as a routed stage.
read_db $::env(RESULTS_DIR)/$::env(SOURCE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set bank [$block findInst u_bank1]
lassign [$bank getLocation] x y
$bank setPlacementStatus PLACED
$bank setLocation [expr {$x + 10 * $dbu}] $y
$bank setPlacementStatus FIRM

write_db $::env(RESULTS_DIR)/$::env(BAD_ODB)
puts "top_wide_channel.tcl: u_bank1 10 um east in $::env(BAD_ODB)"
