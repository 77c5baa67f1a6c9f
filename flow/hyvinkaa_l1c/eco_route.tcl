# detailed route of the nets that the ECO left without wires
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_eco_grt.odb 5_1_grt.sdc
set_thread_count $::env(NUM_CORES)

set drt_args [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend drt_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$drt_args
if {![design_is_routed]} {
  error "eco_route.tcl: nets are left unrouted"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route_eco.odb
puts "eco_route.tcl: 5_2_route_eco.odb written"
