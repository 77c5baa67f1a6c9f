# The crossbar and L2 miss queue registers were fixed for global placement
# only. Sizing may widen them, so they are left to legalization from here on.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM"} continue
  if {![regexp {^(u_crossbar/g_column|u_miss_router/)} [$inst getName]]} continue
  $inst setPlacementStatus PLACED
  incr released
}
puts "release_anchors.tcl: $released anchored flops released"

# The strip held to a lower density (anchors.tcl) is for global placement
# alone: legalization takes any partial blockage as a full one.
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density > 0 && $density < 100} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "release_anchors.tcl: $removed partial placement blockages removed"
