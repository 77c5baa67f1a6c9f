# Setup repair of the routed bank by threshold swap, planned on its own session with
# extracted parasitics. The global-route estimate read the long nets of the line-state
# update lighter than the extraction does, so these setup misses never showed before
# routing. The plan is a list of swaps, which eco.tcl applies in the fill stage.
#
# The LVT, RVT and SLVT cells of the kit share their footprint and pins, so a swap keeps
# every routed wire. The swaps are made on the database directly: the resizer's own
# swap runs through the global router's incremental mode, which drops the detailed
# wires of every net on a swapped cell and left 40 nets open in run B7. Extraction
# drops the wires' patches, which is why the repaired database is not written here.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set setup_margin 10
set hold_floor $::env(L1C_ECO_HOLD_MARGIN)

# extracted parasitics of each corner
set spef $::env(OBJECTS_DIR)/5_2_route_eco.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]

proc eco_hold {} {
  expr {min([sta::worst_slack -corner fast -min], [sta::worst_slack -corner slow -min])}
}
puts [format "eco_plan.tcl: before, setup %.1f ps (slow), hold %.1f ps" [sta::worst_slack -corner slow -max] [eco_hold]]
set hold_floor [expr {min($hold_floor, [eco_hold])}]

# worst path first: every LVT or RVT cell on it goes to SLVT, and the batch is taken
# back if hold falls below its floor
set swapped 0
set tried [dict create]
for {set round 0} {$round < 400} {incr round} {
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1 -slack_max $setup_margin]
  if {[llength $paths] == 0} {
    break
  }
  set batch {}
  foreach point [get_property [lindex $paths 0] points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_hierarchical]} {
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [dict exists $tried [$inst getName]]} {
      continue
    }
    dict set tried [$inst getName] 1
    set master [$inst getMaster]
    if {![regsub {_75t_[LR]$} [$master getName] {_75t_SL} twin_name]} {
      continue
    }
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL"} {
      lappend batch [list $inst $master]
      $inst swapMaster $twin
    }
  }
  if {[llength $batch] == 0} {
    break
  }
  if {[eco_hold] < $hold_floor} {
    foreach entry $batch {
      [lindex $entry 0] swapMaster [lindex $entry 1]
    }
  } else {
    incr swapped [llength $batch]
  }
}

# the plan
set plan [open $::env(RESULTS_DIR)/5_2_route_eco.tcl w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $tried $name]} {
    puts $plan [list $name [[$inst getMaster] getName]]
  }
}
close $plan

# timing after the repair
puts [format "eco_plan.tcl: after %d swaps, setup %.1f ps (slow), hold %.1f ps" $swapped \
  [sta::worst_slack -corner slow -max] [eco_hold]]
