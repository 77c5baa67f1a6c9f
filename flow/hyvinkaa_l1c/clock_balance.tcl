# After the tree: the top's leaf clusters are matched to the banks, then
# the constraints are read again with the tree built, and setup and hold are
# repaired at both corners.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] clock_common.tcl]

set delay_master [$db findMaster BUFx4_ASAP7_75t_SL]
set insertion [clock::bank_insertion_ps $::env(L1C_BANK_SLOW_LIB)]
puts [format "clock_balance.tcl: bank insertion delay %.1f ps from its slow view" $insertion]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A tap whose registers are early gets buffers in front of its buffer,
# about one for every 20 ps that it lacks, until every tap is within 8 ps
# of the latest.
proc delay_tap {buffer_name master} {
  set block [ord::get_db_block]
  set buffer [$block findInst $buffer_name]
  set input [$buffer findITerm A]
  set net [$input getNet]
  lassign [$buffer getLocation] x y
  set name ${buffer_name}_delay[clock::next_index]
  set delay [odb::dbInst_create $block $master $name]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  set out [odb::dbNet_create $block ${name}_out]
  $out setSigType CLOCK
  $input disconnect
  [$delay findITerm A] connect $net
  [$delay findITerm Y] connect $out
  $input connect $out
}

for {set round 0} {$round < 10} {incr round} {
  set arrivals [clock::cluster_arrivals $insertion]
  set target 0.0
  dict for {name value} $arrivals {
    set target [expr {max($target, $value)}]
  }
  set moved 0
  dict for {name value} $arrivals {
    set lack [expr {$target - $value}]
    if {$lack > 8.0} {
      for {set count 0} {$count < max(1, int($lack / 20.0))} {incr count} {
        delay_tap $name $delay_master
      }
      incr moved
    }
  }
  if {!$moved} break
  estimate_parasitics -placement
}
dict for {name value} [clock::cluster_arrivals $insertion] {
  puts [format "clock_balance.tcl: %-14s %6.1f ps" $name $value]
}

# port budgets and repair with the tree built
detailed_placement
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(L1C_SDC)
set_propagated_clock [all_clocks]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max
