# A level's netlist with its SPEF in OpenSTA at one corner, either with one mode's
# hand-off SDC or under the port conditions of the views for the comparison.
source $::env(L1C_ROOT)/flow/handoff/port_timing.tcl
source $::env(L1C_ROOT)/flow/handoff/libraries.tcl
set name $::env(DESIGN_NAME)
set corner $::env(L1C_HANDOFF_CORNER)
set mode $::env(L1C_HANDOFF_MODE)
set folder $::env(L1C_HANDOFF_DIR)
set check $folder/check
file mkdir $check
set netlist $folder/$name.v
set spef $folder/$name.spef
set sdc $folder/$name.$mode.sdc
if {$mode eq "views"} {
  set sdc $::env(L1C_HANDOFF_VIEWS_SDC)
}
foreach file [list $netlist $spef $sdc] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}

foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_verilog $netlist
link_design $name
read_spef $spef
report_parasitic_annotation
read_sdc $sdc
set_propagated_clock [all_clocks]

if {$mode eq "views"} {
  set clocks [view_clocks $sdc]
  port_conditions $clocks
  write_port_timing $clocks $check/netlist_derated_$corner.txt

  # write_timing_model leaves every derate out of the view, so the view is held to
  # the nominal delays, and the derated figures show what it leaves out.
  unset_timing_derate
  write_port_timing $clocks $check/netlist_$corner.txt
  exit 0
}

# the mode's worst paths and slack
report_checks -path_delay max -group_path_count 2 -format full_clock_expanded
report_checks -path_delay min -group_path_count 2 -format full_clock_expanded
set out [open $check/${mode}_$corner.txt w]
foreach {kind delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    fail "$mode $corner: no $kind path timed"
  }
  set end [lindex $ends 0]
  puts $out [format "%s %s %s %s %s" $mode $corner $kind [ui [$end slack]] [get_full_name [$end pin]]]
}
close $out
puts "handoff_check: $name.$mode.sdc read back at the $corner corner"
