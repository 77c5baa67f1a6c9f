# One mode's constraints as sign-off reads them, written out with every port budget
# resolved, so that an integrator needs none of the scripts that the SDC sources.
source $::env(L1C_ROOT)/flow/handoff/libraries.tcl
set mode $::env(L1C_HANDOFF_MODE)
set name $::env(DESIGN_NAME)
set folder $::env(L1C_HANDOFF_DIR)
set corners {slow typical fast}

define_corners {*}$corners
foreach corner $corners {
  foreach lib [corner_libraries $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(L1C_HANDOFF_ODB)
foreach corner $corners {
  read_spef -corner $corner $folder/$name.spef
}

# The budgets count from the register nearest the mean clock arrival at all three
# corners, which the SDC finds on the built tree as it is read. The bank flow leaves
# scan_en free through L1C_SCAN_EN_FREE, and SIGNOFF_MODE holds it as sign-off does.
unset -nocomplain ::env(L1C_SCAN_EN_FREE)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(L1C_ROOT)/constraints/$name.$mode.sdc
set_propagated_clock [all_clocks]
foreach chosen [array names ::clock_arrival::chosen] {
  puts "handoff: $mode budgets of [lindex [split $chosen ,] 0] count from [lindex [split $chosen ,] 1]"
}

write_sdc -no_timestamp $folder/$name.$mode.sdc
puts "handoff: $name.$mode.sdc from constraints/$name.$mode.sdc"
