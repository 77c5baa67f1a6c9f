set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock arrival at a pin, in ps
# Midway between early and late, as the port budgets count it.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
proc arrival_ps {pin_name corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $times core_clk $corner]} {
    error "post_cts.tcl: no arrival of core_clk at $pin_name ($times)"
  }
  return [sta::time_sta_ui [dict get $times core_clk $corner]]
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# taps: the ungated part of the register tree
# Every buffer reached from the clock port without passing a clock gate drives a
# candidate net. Gated branches stop with their gate, so none of them can serve.
set taps {}
set front [list [[$block findBTerm core_clk] getNet]]
while {[llength $front]} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend taps $output
        lappend next $output
      }
    }
  }
  set front $next
}
puts "post_cts.tcl: [llength $taps] tap nets on the ungated register tree"

proc reach_um {net point} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign $point x y
  set reach 1e30
  foreach iterm [$net getITerms] {
    lassign [pin_point $iterm] px py
    set reach [expr {min($reach, (abs($px - $x) + abs($py - $y)) / double($dbu))}]
  }
  return $reach
}

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return "[[$iterm getInst] getName]/Y"
    }
  }
}

# sram clock branches
# The SRAM clock pins hang on two branches of their own, west and east of the middle:
# one root buffer at the middle of its side's SRAM pins, fed from a tap of the register
# tree, and one buffer beside the clock pins of each SRAM. Every SRAM clock pin has
# 25 fF, so without its own buffer a branch would be slow and uneven.
set branches {}
foreach entry $::l1c_sram_clock_pins {
  lassign $entry inst_name pin_name
  dict lappend branches $inst_name $pin_name
}
set leaf_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set root_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set middle [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]
set index 0
set roots {}
dict for {inst_name pin_names} $branches {
  set inst [$block findInst $inst_name]
  set point [pin_point [$inst findITerm [lindex $pin_names 0]]]
  set side [expr {[lindex $point 0] < $middle ? "west" : "east"}]
  if {![dict exists $roots $side]} {
    set root [odb::dbInst_create $block $root_master sram_clock_root_$side]
    set root_net [odb::dbNet_create $block sram_clock_$side]
    $root_net setSigType CLOCK
    [$root findITerm Y] connect $root_net
    dict set roots $side [list $root {} {}]
  }
  lassign [dict get $roots $side] root sram_names points
  set buffer [odb::dbInst_create $block $leaf_master sram_clock_branch_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $net
  }
  [$buffer findITerm A] connect [[$root findITerm Y] getNet]
  $buffer setLocation {*}$point
  $buffer setPlacementStatus PLACED
  dict set roots $side [list $root [linsert $sram_names end $inst_name] [linsert $points end $point]]
  incr index
}
dict for {side entry} $roots {
  lassign $entry root sram_names points
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  set root_point [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  $root setLocation {*}$root_point
  $root setPlacementStatus PLACED
  dict set roots $side [list $root $sram_names $root_point]
}

# taps
# Each root is hung where the tree arrives about 50 ps before the wanted SRAM time, then
# moved once by the measured error of its SRAMs' mean arrival. The wire from the tap to
# the root is counted at 0.15 ps an um (M5 with the root's input, fast corner).
proc reach_um {net point} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign $point x y
  set reach 1e30
  foreach iterm [$net getITerms] {
    lassign [pin_point $iterm] px py
    set reach [expr {min($reach, (abs($px - $x) + abs($py - $y)) / double($dbu))}]
  }
  return $reach
}

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return "[[$iterm getInst] getName]/Y"
    }
  }
}

proc choose_tap {taps wanted point} {
  set best ""
  set best_miss 1e30
  foreach net $taps {
    set miss [expr {abs([arrival_ps [driver_pin $net] fast] + 0.15 * [reach_um $net $point] - $wanted)}]
    if {$miss < $best_miss} {
      set best_miss $miss
      set best $net
    }
  }
  return $best
}

proc sram_mean {branches sram_names corner} {
  set times {}
  foreach inst_name $sram_names {
    lappend times [arrival_ps $inst_name/[lindex [dict get $branches $inst_name] 0] $corner]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set offset $::env(L1C_SRAM_CLOCK_OFFSET)
set wanted [expr {[mean_clock_arrival core_clk fast] - $offset}]
dict for {side entry} $roots {
  lassign $entry root sram_names root_point
  [$root findITerm A] connect [choose_tap $taps [expr {$wanted - 50.0}] $root_point]
}
detailed_placement
estimate_parasitics -placement

set wanted [expr {[mean_clock_arrival core_clk fast] - $offset}]
dict for {side entry} $roots {
  lassign $entry root sram_names root_point
  set input [$root findITerm A]
  set tap [$input getNet]
  set error [expr {[sram_mean $branches $sram_names fast] - $wanted}]
  set tap_wanted [expr {[arrival_ps [driver_pin $tap] fast] + 0.15 * [reach_um $tap $root_point] - $error}]
  $input disconnect
  $input connect [choose_tap $taps $tap_wanted $root_point]
}
estimate_parasitics -placement
set wanted [expr {[mean_clock_arrival core_clk fast] - $offset}]
dict for {side entry} $roots {
  lassign $entry root sram_names
  puts [format "post_cts.tcl: %s SRAM branch on %s, SRAM mean %.1f ps against %.1f ps at fast" $side \
    [[[$root findITerm A] getNet] getName] [sram_mean $branches $sram_names fast] $wanted]
}

# timing repair against the tree
# The port budgets count from the tree's mean arrival, so the constraints are read again
# now that it exists. SDC_FILE is unset at this stage, hence the flow's own variable.
read_sdc $::env(L1C_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
puts [format "post_cts.tcl: setup worst %.1f ps, total %.1f ps (slow); hold worst %.1f ps, total %.1f ps (fast)" \
  [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
  [sta::worst_slack -corner fast -min] [sta::total_negative_slack -corner fast -min]]

# report of the tree
# Insertion delay and skew count the registers only, as the port budgets do. Each SRAM
# pin is given against the registers' mean arrival.
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
set report [open $::env(REPORTS_DIR)/cts_sram_clock.rpt w]
foreach corner {fast slow} {
  set times {}
  dict for {pin corners} $latencies {
    lappend times [sta::time_sta_ui [dict get $corners $corner]]
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean($corner) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $report [format "registers at %-4s: %d, insertion delay mean %.1f ps, %.1f to %.1f ps, skew %.1f ps" \
    $corner [llength $times] $mean($corner) $low $high [expr {$high - $low}]]
}
puts $report [format "wanted SRAM arrival at fast: %.1f ps (offset %s ps)" $wanted $offset]
puts $report [format "%-26s %-6s %-30s %9s %9s %9s %9s" sram pin tap fast slow "off fast" "off slow"]
dict for {side entry} $roots {
  lassign $entry root sram_names
  set tap [[[$root findITerm A] getNet] getName]
  foreach inst_name $sram_names {
    foreach pin_name [dict get $branches $inst_name] {
      set fast [arrival_ps $inst_name/$pin_name fast]
      set slow [arrival_ps $inst_name/$pin_name slow]
      puts $report [format "%-26s %-6s %-30s %9.1f %9.1f %9.1f %9.1f" $inst_name $pin_name $tap \
        $fast $slow [expr {$mean(fast) - $fast}] [expr {$mean(slow) - $slow}]]
    }
  }
}
close $report
puts [exec cat $::env(REPORTS_DIR)/cts_sram_clock.rpt]

set sram_inputs {}
foreach pin [get_pins -of_objects [get_cells -hierarchical *u_ram] -filter "direction == input"] {
  if {![regexp {clk$} [get_full_name $pin]]} {
    lappend sram_inputs $pin
  }
}
report_checks -path_delay min -corner fast -to $sram_inputs -format end -group_path_count 5 \
  -endpoint_path_count 1 >> $::env(REPORTS_DIR)/cts_sram_clock.rpt
report_checks -path_delay max -corner slow -to $sram_inputs -format end -group_path_count 5 \
  -endpoint_path_count 1 >> $::env(REPORTS_DIR)/cts_sram_clock.rpt
