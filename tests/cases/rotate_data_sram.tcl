# Writes BAD_ODB: SOURCE_ODB with its westmost data SRAM turned from R180 to R0.
read_db $::env(RESULTS_DIR)/$::env(SOURCE_ODB)
set west ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    if {$west eq "" || [[$inst getBBox] xMin] < [[$west getBBox] xMin]} {
      set west $inst
    }
  }
}
$west setPlacementStatus PLACED
$west setOrient R0
$west setPlacementStatus FIRM
write_db $::env(RESULTS_DIR)/$::env(BAD_ODB)
puts "rotate_data_sram.tcl: [$west getName] is now R0 in $::env(BAD_ODB)"
