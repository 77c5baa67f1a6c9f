# Stops the flow on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or an unconnected supply. Runs under the flow's environment on
# GATE_ODB from the results folder.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(GATE_ODB)
set block [ord::get_db_block]
set failures {}

# constraints as committed
utl::redirectStringBegin
set read_error [catch {read_sdc $::env(SDC_FILE)} message]
set sdc_log [utl::redirectStringEnd]
if {$read_error} {
  lappend failures "sdc: $message"
}
foreach line [split $sdc_log "\n"] {
  if {[regexp {WARNING|ERROR} $line]} {
    lappend failures "sdc: $line"
  }
}

utl::redirectStringBegin
check_setup -verbose
set setup_log [string trim [utl::redirectStringEnd]]
if {$setup_log ne ""} {
  lappend failures "check_setup: [join [split $setup_log \n] {; }]"
}

# macros, with the standard cells set aside so that only fixed objects are judged
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macro_count
    if {![$inst isFixed]} {
      lappend failures "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
    }
  } elseif {![$inst isFixed]} {
    $inst setPlacementStatus UNPLACED
  }
}
if {$macro_count == 0} {
  lappend failures "no macro found"
}
utl::redirectStringBegin
set placement_error [catch {check_placement -verbose} message]
set placement_log [utl::redirectStringEnd]
if {$placement_error} {
  lappend failures "check_placement: $message [join [split [string trim $placement_log] \n] {; }]"
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
    }
  }
}
foreach net {VDD VSS} {
  utl::redirectStringBegin
  set grid_error [catch {check_power_grid -net $net -floorplanning} message]
  set grid_log [utl::redirectStringEnd]
  if {$grid_error || [regexp {WARNING|ERROR} $grid_log]} {
    lappend failures "check_power_grid $net: $message [join [split [string trim $grid_log] \n] {; }]"
  }
}

foreach failure $failures {
  puts "gate: FAIL $failure"
}
if {[llength $failures]} {
  puts "gate: [llength $failures] failures on $::env(GATE_ODB)"
  exit 1
}
puts "gate: $::env(GATE_ODB) passes (constraints read cleanly, check_setup clean, $macro_count macros legal, supplies connected)"
