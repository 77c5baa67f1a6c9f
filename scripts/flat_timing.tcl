# Flat timing of the top with its eight banks in place, one mode at one corner: both
# netlists, the top's parasitics, and the bank's parasitics read onto each copy.
# Runs in OpenSTA with the bank's library lists.
proc fail {message} {
  puts "flat_timing: FAIL $message"
  exit 1
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
switch $corner {
  slow {
    set libs [concat $::env(SLOW_LIB_FILES) $::env(L1C_ROOT)/views/thermal_droop_sensor_SS.lib]
  }
  fast {
    set libs [concat $::env(FAST_LIB_FILES) $::env(L1C_ROOT)/views/thermal_droop_sensor_FF.lib]
  }
  default {
    fail "FLAT_CORNER is $corner, not slow or fast"
  }
}
set sdc $::env(L1C_ROOT)/constraints/hyvinkaa_l1c.$mode.sdc
set top_netlist $::env(FLAT_TOP_NETLIST)
set bank_netlist $::env(FLAT_BANK_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set bank_spef $::env(FLAT_BANK_SPEF)
foreach file [concat $libs $sdc $top_netlist $bank_netlist $top_spef $bank_spef] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}

foreach lib $libs {
  read_liberty $lib
}
read_verilog $bank_netlist
read_verilog $top_netlist
link_design hyvinkaa_l1c

# The SRAM views exist at the typical corner only, so their arcs take 10% as in the
# bank's own constraints.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64 */fakeregfile_32x46}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

read_spef $top_spef
set banks [lsort [lmap cell [get_cells u_bank*] {get_full_name $cell}]]
if {[llength $banks] != 8} {
  fail "[llength $banks] bank instances, the top holds 8"
}
foreach bank $banks {
  read_spef -path $bank $bank_spef
}
report_parasitic_annotation -report_unannotated

# The port budgets count from the register nearest the mean clock arrival, which the
# SDC measures when it is read. The parasitics are therefore read first, and a built
# tree is declared. A placed database has no tree, so FLAT_CLOCKS=ideal keeps its clocks
# ideal. SIGNOFF_MODE holds scan_en as signoff does in each mode.
set ::clock_tree_built [expr {$::env(FLAT_CLOCKS) ne "ideal"}]
set ::env(SIGNOFF_MODE) $mode

# In the top's own sign-off the banks and the sensor are macros, so the mean covers the
# top's registers alone. Flat, it would take in the banks' registers and SRAMs and the
# sensor too. Their clock is therefore held at 0 while the SDC is read, at the sensor's
# pin and at every cell inside a bank that takes the bank's clock pin, and set free
# afterwards. Disabling those pins instead would leave the sensor's clock in place.
set cut [get_pins u_sensor/clk]
foreach bank $banks {
  set entry {}
  foreach pin [get_pins -quiet -of_objects [get_nets $bank/core_clk]] {
    if {[$pin is_leaf] && [string match $bank/* [get_full_name $pin]] && [get_property $pin direction] eq "input"} {
      lappend entry $pin
    }
  }
  if {![llength $entry]} {
    fail "no cell inside $bank takes its core_clk"
  }
  lappend cut {*}$entry
}
set_case_analysis 0 $cut
read_sdc $sdc
unset_case_analysis $cut
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
foreach name [array names ::clock_arrival::chosen] {
  lassign [split $name ,] clock label
  if {[string match u_bank* $label] || [string match u_sensor/* $label]} {
    fail "port budgets of $clock count from $label, which the top's sign-off does not see"
  }
}

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded

foreach name [array names ::clock_arrival::chosen] {
  lassign [split $name ,] clock label
  set arrival [sta::vertex_worst_arrival_path_rf [lindex [$::clock_arrival::chosen($name) vertices] 0] rise max]
  if {$arrival eq "NULL"} {
    fail "no $clock arrives at $label"
  }
  puts [format "flat_timing: port budgets of %s count from %s, late arrival %.1f ps" $clock $label \
    [expr {[$arrival arrival] * 1e12}]]
}

set failed 0
foreach {kind delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    fail "no $kind path timed"
  }
  set end [lindex $ends 0]
  set slack [expr {[$end slack] * 1e12}]
  set line [format "%-5s %-4s %-5s worst slack %8.1f ps at %s (%s clocks)" $mode $corner $kind $slack \
    [get_full_name [$end pin]] $::env(FLAT_CLOCKS)]
  if {$slack < 0} {
    puts "flat_timing: FAIL $line"
    set failed 1
  } else {
    puts "flat_timing: $line"
  }
}
exit $failed
