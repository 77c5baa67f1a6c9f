# Writes BAD_ODB: SOURCE_ODB, a routed level, with one more net whose wire runs on the
# layer above the level's highest signal layer (ABOVE_LAYER) for 2 um.
read_db $::env(RESULTS_DIR)/$::env(SOURCE_ODB)
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer $::env(ABOVE_LAYER)]
set core [$block getCoreArea]

set net [odb::dbNet_create $block route_above_probe]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer ROUTED
$encoder addPoint [$core xMin] [$core yMin]
$encoder addPoint [expr {[$core xMin] + 2 * [$block getDbUnitsPerMicron]}] [$core yMin]
$encoder end

write_db $::env(RESULTS_DIR)/$::env(BAD_ODB)
puts "route_above.tcl: route_above_probe runs on $::env(ABOVE_LAYER) in $::env(BAD_ODB)"
