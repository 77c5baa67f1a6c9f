# extracted parasitics of the routed top for its ECO
# This session's database is never written, since extraction drops the wires' patches.
set flow_dir [file dirname [info script]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_pre_eco.odb 5_1_grt.sdc
source $flow_dir/copy_names.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
puts "eco_extract.tcl: 5_2_route_eco.spef written"
