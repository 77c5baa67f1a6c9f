# Threshold swaps alone on the detailed route, for when the routed ECO is rejected.
# A swap keeps the cell's footprint and pins, so no wire is touched and no route is
# needed. On D8 they took setup from -140.7 ps to -82.6 ps in the ECO's own view.
set flow_dir [file dirname [info script]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_pre_eco.odb 5_1_grt.sdc
set_thread_count $::env(NUM_CORES)
source $flow_dir/copy_names.tcl
source $flow_dir/eco_unroute.tcl
set block [ord::get_db_block]

# The placement estimate comes first and the extraction over it: without an
# estimate, the first swap stopped with a segmentation fault in the global
# router's callback.
set_wire_rc -signal -resistance 3.5547E-02 -capacitance 0.2080
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_eco.spef
}
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

proc swap_figures {label} {
  puts [format "eco_swap.tcl: %s: setup %.1f ps (TNS %.1f ns) at SS, hold %.1f ps at FF, %d slew misses" \
    $label [sta::worst_slack -corner slow -max] [expr {[sta::total_negative_slack -corner slow -max] / 1000.0}] \
    [sta::worst_slack -corner fast -min] [sta::max_slew_violation_count]]
}
swap_figures before
eco::snapshot $block
repair_timing -setup -setup_margin 5 -sequence vt_swap
swap_figures "after threshold swaps"

set changed [llength [eco::changed_cells $block]]
if {$changed} {
  error "eco_swap.tcl: $changed cells changed footprint or place"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route_eco.odb
puts "eco_swap.tcl: 5_2_route_eco.odb written, no wire changed"
