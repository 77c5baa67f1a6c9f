# The ECO's routed database against the detailed route that it started from
# Held wires leave the changed nets little room: on run D8 the ECO route ended
# clean, but with detours on critical nets (99 um routed to 170 um), and its
# final report read -281.2 ps of setup against -142.8 ps before. A routed ECO that
# is worse on setup at SS, hold at FF or slew than the database before it is
# rejected, and the make rule goes on with that database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_eco.odb 5_1_grt.sdc
source [file join [file dirname [info script]] copy_names.tcl]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_eco_check.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_eco_check.spef
}
set_propagated_clock [all_clocks]

set channel [open $::env(RESULTS_DIR)/5_2_route_eco_before.txt]
lassign [read $channel] setup_before hold_before slew_before
close $channel
set setup [sta::worst_slack -corner slow -max]
set hold [sta::worst_slack -corner fast -min]
set slew [sta::max_slew_violation_count]
puts [format "eco_check.tcl: before the ECO: setup %.1f ps at SS, hold %.1f ps at FF, %d slew misses" $setup_before $hold_before $slew_before]
puts [format "eco_check.tcl: routed ECO:     setup %.1f ps at SS, hold %.1f ps at FF, %d slew misses" $setup $hold $slew]
set verdict accepted
if {$setup < $setup_before || $hold < min($hold_before, 0.0) || $slew > $slew_before} {
  set verdict rejected
}
set channel [open $::env(RESULTS_DIR)/5_2_route_eco_verdict.txt w]
puts $channel $verdict
close $channel
puts "eco_check.tcl: ECO $verdict"
