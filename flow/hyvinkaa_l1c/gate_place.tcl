# Every clock gate of the top is moved to the median of its registers'
# clock pins, and the moved gates are legalized, before the trunk and the
# tree go in. The placer's wire model pulls only the pins that lie on a
# net's bounding box, so a gate inside the box of its registers feels its
# enable alone and can end up far from them (run D2: 130 um, and 141 ps of
# clock slew at TT below it).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc gate_median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set moved 0
set total_distance 0.0
set worst_distance 0.0
set worst_gate ""
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} continue

  set target_x [gate_median $xs]
  set target_y [gate_median $ys]
  set box [$inst getBBox]
  set width [$box getDX]
  set height [$box getDY]
  set distance [expr {(abs((([$box xMin] + [$box xMax]) / 2) - $target_x) + abs((([$box yMin] + [$box yMax]) / 2) - $target_y)) / double($dbu)}]
  set total_distance [expr {$total_distance + $distance}]
  if {$distance > $worst_distance} {
    set worst_distance $distance
    set worst_gate [$inst getName]
  }
  $inst setLocation [expr {$target_x - $width / 2}] [expr {$target_y - $height / 2}]
  incr moved
}
puts [format "gate_place.tcl: %d clock gates moved to their registers, %.1f um on average, at most %.1f um (%s)" \
  $moved [expr {$moved ? $total_distance / $moved : 0.0}] $worst_distance $worst_gate]

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement
