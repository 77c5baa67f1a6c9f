# The stage repairs slew before the incremental route of the repaired nets and
# setup after it, and never slew again, so run D3 left 470 slew misses once its
# repaired nets were routed. One more round of each, on the final global route,
# takes them out before detailed routing. repair_design judges a net at its driver,
# while the far pins of a long bus see more once the wire is counted, so these rounds
# aim at 30% below the limit. On D3's global route that left no slew miss, with
# 0.0 ps of setup and +4.6 ps of hold, for 1,475 more buffers.
set ::env(SLEW_MARGIN) 30
set ::route_repair_res_aware [expr {[env_var_equals ENABLE_RESISTANCE_AWARE 1] ? "-resistance_aware" : ""}]

proc route_figures {label} {
  puts [format "route_repair.tcl: %s: setup %.1f ps (TNS %.1f ns) at SS, hold %.1f ps at FF, %d slew misses" $label \
    [sta::worst_slack -corner slow -max] [expr {[sta::total_negative_slack -corner slow -max] / 1000.0}] \
    [sta::worst_slack -corner fast -min] [sta::max_slew_violation_count]]
}

# The global router can stop with GRT-0183 (heap underflow in the 3D maze route) on
# an incremental route, and so inside a repair, which routes the nets it changes to
# estimate them. Run D9 stopped so three times on the same net after repair_design
# had put in 1,978 buffers, the third time in the repair itself. A step that stops
# this way is followed by a full global route of every net, with the stage's own
# settings.
proc route_full {round} {
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_route_repair_$round.rpt \
    {*}$::env(GLOBAL_ROUTE_ARGS) {*}$::route_repair_res_aware
}

proc route_repair_step {round label command} {
  global_route -start_incremental
  if {[catch {uplevel #0 $command} message]} {
    puts "route_repair.tcl: $label in round $round stopped ($message), every net routed again"
    detailed_placement
    catch {global_route -end_incremental}
    route_full $round
  } else {
    detailed_placement
    set report $::env(REPORTS_DIR)/congestion_post_route_repair_$round.rpt
    if {[catch {global_route -end_incremental {*}$::route_repair_res_aware -congestion_report_file $report} message]} {
      puts "route_repair.tcl: incremental route after $label in round $round failed ($message), every net routed again"
      route_full $round
    }
  }
  estimate_parasitics -global_routing
  route_figures "round $round, after $label"
}

estimate_parasitics -global_routing
route_figures "before"
foreach round {1 2} {
  route_repair_step $round repair_design repair_design_helper
  route_repair_step $round repair_timing repair_timing_helper
}

# worst endpoints as the global route sees them, for the correlation with
# the routed top's extraction
source [file join [file dirname [info script]] endpoint_dump.tcl]
endpoint_dump $::env(REPORTS_DIR)/5_1_grt_endpoints.txt 200
