# One corner a session: with several corners loaded, the fast view takes the slow
# clock-to-output.
source $::env(L1C_ROOT)/flow/handoff/libraries.tcl
set corner $::env(L1C_HANDOFF_CORNER)
set name $::env(DESIGN_NAME)
set folder $::env(L1C_HANDOFF_DIR)
set source $::env(L1C_HANDOFF_ODB)

define_corners $corner
foreach lib [corner_libraries $corner] {
  read_liberty -corner $corner $lib
}
read_db $source
read_sdc $::env(L1C_ROOT)/flow/handoff/hyvinkaa_l1c_views.sdc

# The tree is built at every source that the hand-off takes, so the arcs carry the
# top's insertion delay. The parasitics are the extracted ones, or the placement
# estimate that export.tcl wrote for a database without them.
read_spef -corner $corner $folder/$name.spef
set_propagated_clock [all_clocks]
report_parasitic_annotation

write_timing_model -scene $corner -library_name ${name}_$corner $folder/${name}_$corner.lib
puts "handoff: ${name}_$corner.lib from $source with [file tail $folder/$name.spef]"
