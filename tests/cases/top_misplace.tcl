# Writes BAD_ODB: SOURCE_ODB with u_bank5 mirrored to MX, the sensor 10 um east of the
# array centre, the last falling-edge flop of the sensor_clk chain stitched after
# the first rising-edge one, and a second unscanned flop beside the droop alert's catch
# flop.
read_db $::env(RESULTS_DIR)/$::env(SOURCE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set bank [$block findInst u_bank5]
$bank setPlacementStatus PLACED
$bank setOrient MX
$bank setPlacementStatus FIRM

set sensor [$block findInst u_sensor]
lassign [$sensor getLocation] x y
$sensor setPlacementStatus PLACED
$sensor setLocation [expr {$x + 10 * $dbu}] $y
$sensor setPlacementStatus FIRM

# flops of chain 40 in order, from the stitch report
set chain {}
set in_chain 0
set report [open $::env(REPORTS_DIR)/scan_chains.txt]
foreach line [split [read $report] \n] {
  if {[regexp {^([0-9]+) } $line -> number]} {
    set in_chain [expr {$number == 40}]
  } elseif {$in_chain && [regexp {^\s+[0-9]+ (\S+) (fall|rise)} $line -> name edge]} {
    lappend chain [list [$block findInst $name] $edge]
  }
}
close $report
set falling [lsearch -all -index 1 $chain fall]
set last_fall [lindex $chain [lindex $falling end] 0]
set first_rise [lindex $chain [expr {[lindex $falling end] + 1}] 0]
set after [lindex $chain [expr {[lindex $falling end] + 2}] 0]

# before: ... -> last_fall -> first_rise -> after; after: ... -> first_rise -> last_fall -> after
set into [[$last_fall findITerm SI] getNet]
set between [[$last_fall findITerm QN] getNet]
set out [[$first_rise findITerm QN] getNet]
[$first_rise findITerm SI] connect $into
[$last_fall findITerm SI] connect $out
[$after findITerm SI] connect $between

foreach inst [$block getInsts] {
  if {[string match u_sensor_bridge/u_droop_sync/caught* [$inst getName]] &&
      [string match DFFASRHQN* [[$inst getMaster] getName]]} {
    set caught $inst
  }
}
set copy [odb::dbInst_create $block [$caught getMaster] u_sensor_bridge/u_droop_sync/caught_copy]
lassign [$caught getLocation] x y
$copy setLocation $x $y
$copy setPlacementStatus PLACED

write_db $::env(RESULTS_DIR)/$::env(BAD_ODB)
puts "top_misplace.tcl: u_bank5 MX, u_sensor 10 um east, [$first_rise getName] before [$last_fall getName] in $::env(BAD_ODB)"
