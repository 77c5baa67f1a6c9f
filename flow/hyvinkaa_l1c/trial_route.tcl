# Trial global route of the placed top, with timing at placement and from the routed
# parasitics. The database is not written back.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TRIAL_ODB) 3_place.sdc
set reports $::env(REPORTS_DIR)
set stem [file rootname $::env(TRIAL_ODB)]

proc timing_summary {file title} {
  set out [open $file w]
  puts $out $title
  close $out
  report_worst_slack -max >> $file
  report_worst_slack -min >> $file
  report_tns -max >> $file
  report_checks -path_delay max -scenes slow -group_path_count 40 -endpoint_path_count 1 -format end >> $file
  report_checks -path_delay max -scenes slow -path_group core_clk -group_path_count 6 -fields {fanout cap slew} >> $file
  report_checks -path_delay min -scenes fast -group_path_count 20 -format end >> $file
}

estimate_parasitics -placement
timing_summary $reports/${stem}_timing_placement.txt "timing of $stem with placement parasitics"

# The flow's global route takes the same settings, resistance-aware if the flow says so.
set route_args {}
if {[env_var_equals ENABLE_RESISTANCE_AWARE 1]} {
  lappend route_args -resistance_aware
  append stem _resistance_aware
}
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $reports/${stem}_congestion.rpt -congestion_iterations 10 \
  -allow_congestion -verbose {*}$route_args
estimate_parasitics -global_routing
timing_summary $reports/${stem}_timing_global_route.txt "timing of $stem with global-route parasitics"
puts "trial_route.tcl: reports in $reports/${stem}_*"
