# slack of the global route's worst endpoints on the routed top, with each
# corner's reading of the extraction
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

source [file join [file dirname [info script]] endpoint_dump.tcl]
endpoint_dump $::env(REPORTS_DIR)/6_final_endpoints.txt 20 $::env(REPORTS_DIR)/5_1_grt_endpoints.txt
