# Writes BAD_ODB: SOURCE_ODB with the first stage of the droop alert synchronizer moved
# from beside the sensor to the north-west corner of the core, and the output register
# from the north strip to the south-west corner.
read_db $::env(RESULTS_DIR)/$::env(SOURCE_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

foreach {pattern y} [list {u_sensor_bridge/u_droop_sync/u_sync/stage1*} [expr {[$core yMax] - 2 * $row_height}] \
                          {u_sensor_bridge/droop$*} [expr {[$core yMin] + $row_height}]] {
  set moved ""
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      set moved $inst
    }
  }
  if {$moved eq ""} {
    error "droop_far_stages.tcl: no instance $pattern"
  }
  $moved setLocation [$core xMin] $y
  $moved setPlacementStatus PLACED
  puts "droop_far_stages.tcl: [$moved getName] moved to the west edge"
}

write_db $::env(RESULTS_DIR)/$::env(BAD_ODB)
