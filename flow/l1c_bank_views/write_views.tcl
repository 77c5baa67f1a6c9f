# One corner a session: with several corners loaded, the fast view takes the slow
# clock-to-output.
set corner $::env(L1C_VIEW_CORNER)
set source $::env(L1C_VIEW_SOURCE)
set name $::env(DESIGN_NAME)

# The typical corner has no list of its own in the bank flow: the kit's TT cells
# and the SRAM views, which exist at that corner only.
if {$corner eq "typical"} {
  set libs [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
} else {
  set libs $::env([string toupper $corner]_LIB_FILES)
}
define_corners $corner
foreach lib $libs {
  read_liberty -corner $corner $lib
}
read_db $::env(RESULTS_DIR)/$source
read_sdc $::env(L1C_ROOT)/flow/l1c_bank_views/views.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# A routed bank is timed with its extracted parasitics and its built tree, so that the
# arcs carry the insertion delay. A placed bank has no tree yet: its clock stays ideal.
if {[string match 6_* $source]} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
  set_clock_latency -source 0 [all_clocks]
}
write_timing_model -scene $corner -library_name ${name}_$corner $::env(RESULTS_DIR)/${name}_$corner.lib
puts "write_views.tcl: $name from $source at the $corner corner"

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$name.lef
  puts "write_views.tcl: $name.lef from $source"
}
