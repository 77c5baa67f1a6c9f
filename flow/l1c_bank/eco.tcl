# threshold swaps planned by eco_plan.tcl on the routed bank
set block [ord::get_db_block]
set db [ord::get_db]
set plan [open $::env(RESULTS_DIR)/5_2_route_eco.tcl]
set swapped 0
while {[gets $plan line] >= 0} {
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco.tcl: no $name or no $master_name in the routed bank"
  }
  if {[[$inst getMaster] getName] ne $master_name} {
    $inst swapMaster $master
    incr swapped
  }
}
close $plan
puts "eco.tcl: $swapped threshold swaps applied"
