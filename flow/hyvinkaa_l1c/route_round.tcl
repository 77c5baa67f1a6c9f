# A global route of the whole top in an OpenROAD session of its own, on the
# database that the last repair round wrote (see route_repair.tcl for why not in
# the repair's session). With ROUTE_REPAIR_ROUND set, that repair round follows on
# the new route; without it this is the stage's last route, and its worst
# endpoints are written for the correlation with the routed top. It reads
# ROUTE_INPUT and writes ROUTE_OUTPUT, both in the results folder.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ROUTE_INPUT) 5_1_grt.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

set res_aware [expr {[env_var_equals ENABLE_RESISTANCE_AWARE 1] ? "-resistance_aware" : ""}]
set stem [file rootname $::env(ROUTE_OUTPUT)]
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_$stem.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS) {*}$res_aware
estimate_parasitics -global_routing
puts [format "route_round.tcl: global route in its own session: setup %.1f ps (TNS %.1f ns) at SS, hold %.1f ps at FF, %d slew misses" \
  [sta::worst_slack -corner slow -max] [expr {[sta::total_negative_slack -corner slow -max] / 1000.0}] \
  [sta::worst_slack -corner fast -min] [sta::max_slew_violation_count]]

if {[env_var_exists_and_non_empty ROUTE_REPAIR_ROUND]} {
  source [file join [file dirname [info script]] route_repair.tcl]
} else {
  # worst endpoints as the global route sees them, for the correlation with
  # the routed top's extraction
  source [file join [file dirname [info script]] endpoint_dump.tcl]
  endpoint_dump $::env(REPORTS_DIR)/5_1_grt_endpoints.txt 200
  write_guides $::env(RESULTS_DIR)/route.guide
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ROUTE_OUTPUT)
