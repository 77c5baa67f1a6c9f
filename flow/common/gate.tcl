# Stops the flow on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or an unconnected supply. Runs under the flow's environment on
# GATE_ODB from the results folder.
source $::env(SCRIPTS_DIR)/util.tcl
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
  # OpenSTA warns on -from a macro pin that has no arc, such as an asynchronous output,
  # and still starts the path there. Such a line passes once a path from the pin is found.
  if {[regexp {STA-1554.*'([^']+)' is not a valid start point} $line -> pin]} {
    set pins [get_pins -quiet $pin]
    if {[llength $pins] && [llength [find_timing_paths -from $pins -path_delay max]]} {
      continue
    }
  }
  if {[regexp {WARNING|ERROR} $line]} {
    lappend failures "sdc: $line"
  }
}

utl::redirectStringBegin
check_setup -verbose
set setup_log [string trim [utl::redirectStringEnd]]
set items 0
foreach line [split $setup_log "\n"] {
  if {![string is space [string index $line 0]]} {
    lappend failures "check_setup: $line"
    set items 0
  } elseif {[incr items] <= 3} {
    lappend failures "check_setup:   [string trim $line]"
  }
}

# macros, judged with the fixed cells only, since the others are not legalized yet.
# The session writes nothing back.
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macro_count
    if {![$inst isFixed]} {
      lappend failures "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
    }
  } elseif {![$inst isFixed]} {
    odb::dbInst_destroy $inst
  }
}
if {$macro_count == 0} {
  lappend failures "no macro found"
}
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] is not inside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro [$inst getName] is off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro [$inst getName] overlaps [$other getName]"
    }
  }
  lappend boxes $inst $box
}
utl::redirectStringBegin
set placement_error [catch {check_placement -verbose} message]
set placement_log [utl::redirectStringEnd]
if {$placement_error} {
  lappend failures "check_placement: $message [join [lrange [split [string trim $placement_log] \n] 0 9] {; }]"
}

# supplies
# Buffers added since the grid was built join their nets only in the flow's final
# report, so the stored connection rules are applied here first.
global_connect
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
    lappend failures "check_power_grid $net: $message [join [lrange [split [string trim $grid_log] \n] 0 9] {; }]"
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
