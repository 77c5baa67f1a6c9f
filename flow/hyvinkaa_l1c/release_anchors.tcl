# The crossbar registers were fixed for global placement only. Sizing may
# widen them, so they are left to legalization from here on.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM"} continue
  if {![string match u_crossbar/g_column* [$inst getName]]} continue
  $inst setPlacementStatus PLACED
  incr released
}
puts "release_anchors.tcl: $released crossbar flops released"
