# Insertion delay and skew of both clocks at every register of the top and
# at the banks' registers (clock pin plus the bank's insertion delay). Late
# arrivals are the slow corner's, early ones the fast corner's.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLOCK_ODB) [file rootname $::env(CLOCK_ODB)].sdc
source [file join [file dirname [info script]] clock_common.tcl]
set_propagated_clock [all_clocks]
set spef [file rootname $::env(RESULTS_DIR)/$::env(CLOCK_ODB)].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  # clock wires as the trunk script estimates them
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set insertion [clock::bank_insertion_ps $::env(L1C_BANK_SLOW_LIB)]
set fast_insertion [clock::bank_insertion_ps $::env(L1C_BANK_FAST_LIB) min]
set bank_offset [list [list $insertion $fast_insertion]]
set out [open $::env(REPORTS_DIR)/[file rootname $::env(CLOCK_ODB)]_clock.txt w]
puts $out [format "bank insertion delay from its views: %.1f ps slow (latest), %.1f ps fast (earliest)" \
  $insertion $fast_insertion]

# an offset is added to every arrival, or given for each pin as a list of
# late and early pairs
proc summary {out label pins offsets} {
  if {![llength $pins]} return
  if {[llength $offsets] == 1 && [llength [lindex $offsets 0]] == 1} {
    set offsets [lrepeat [llength $pins] [list $offsets 0.0]]
  }
  set late {}
  set early {}
  foreach pin $pins offset $offsets {
    lassign $offset late_offset early_offset
    lappend late [expr {[get_property $pin arrival_max_rise] + $late_offset}]
    lappend early [expr {[get_property $pin arrival_min_rise] + $early_offset}]
  }
  set late [lsort -real $late]
  set early [lsort -real $early]
  set mean 0.0
  foreach value $late {
    set mean [expr {$mean + $value}]
  }
  set mean [expr {$mean / [llength $late]}]
  puts $out [format "%-18s %6d  slow: %6.1f to %6.1f ps, mean %6.1f, skew %5.1f   fast: %6.1f to %6.1f ps, skew %5.1f" \
    $label [llength $pins] [lindex $late 0] [lindex $late end] $mean \
    [expr {[lindex $late end] - [lindex $late 0]}] [lindex $early 0] [lindex $early end] \
    [expr {[lindex $early end] - [lindex $early 0]}]]
}

set core {}
set sensor {}
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[lsearch -exact [get_property $clocks full_name] sensor_clk] >= 0} {
    lappend sensor $pin
  } else {
    lappend core $pin
  }
}
summary $out "core_clk, top" $core 0.0
set banks {}
for {set bank 0} {$bank < 8} {incr bank} {
  lappend banks [get_pins u_bank$bank/core_clk]
}
summary $out "core_clk, banks" $banks [lrepeat 8 [lindex $bank_offset 0]]
summary $out "core_clk, all" [concat $core $banks] \
  [concat [lrepeat [llength $core] {0.0 0.0}] [lrepeat 8 [lindex $bank_offset 0]]]
summary $out "sensor_clk" $sensor 0.0

if {![catch {[ord::get_db_block] findInst clock_leaf0}]} {
  set block [ord::get_db_block]
  set pins [clock::register_pins]
  for {set bank 0} {$bank < 8} {incr bank} {
    foreach {tap label} [list clock_leaf$bank "registers $bank" clock_north$bank "north $bank" clock_gate$bank "gated $bank"] {
      set buffer [$block findInst $tap]
      if {$buffer eq "NULL"} continue
      set members {}
      foreach iterm [clock::sinks_below [[$buffer findITerm Y] getNet]] {
        if {[dict exists $pins [$iterm getInst]]} {
          lappend members [dict get $pins [$iterm getInst]]
        }
      }
      summary $out $label $members 0.0
    }
    summary $out "bank $bank" [list [get_pins u_bank$bank/core_clk]] $bank_offset
  }
}

# every clock gate: distance to the centroid of its registers and the
# capacitance of the nets below it, wire and pins, at the slow corner
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scene [sta::find_scene slow]
puts $out [format "\n%-60s %5s %9s %9s" "clock gate" regs "dist um" "leaf fF"]
set worst_distance 0.0
set worst_capacitance 0.0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set top_net [[$inst findITerm GCLK] getNet]
  if {$top_net eq "NULL"} continue
  set nets [list $top_net]
  set registers {}
  set capacitance 0.0
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      set sta_net [sta::find_net [$net getName]]
      set capacitance [expr {$capacitance + [$sta_net wire_capacitance $scene max] + [$sta_net pin_capacitance $scene max]}]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
          lappend next [[[$iterm getInst] findITerm Y] getNet]
        } else {
          lappend registers $iterm
        }
      }
    }
    set nets $next
  }
  if {![llength $registers]} continue
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $registers {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $registers]
  set box [$inst getBBox]
  set distance [expr {(abs((([$box xMin] + [$box xMax]) / 2) - $sum_x / $count) + abs((([$box yMin] + [$box yMax]) / 2) - $sum_y / $count)) / double($dbu)}]
  set capacitance [expr {$capacitance * 1e15}]
  set worst_distance [expr {max($worst_distance, $distance)}]
  set worst_capacitance [expr {max($worst_capacitance, $capacitance)}]
  puts $out [format "%-60s %5d %9.1f %9.1f" [$inst getName] $count $distance $capacitance]
}
puts $out [format "clock gates: at most %.1f um from their registers' centroid, at most %.1f fF below a gate" \
  $worst_distance $worst_capacitance]
close $out
puts [exec cat $::env(REPORTS_DIR)/[file rootname $::env(CLOCK_ODB)]_clock.txt]
