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
set out [open $::env(REPORTS_DIR)/[file rootname $::env(CLOCK_ODB)]_clock.txt w]
puts $out [format "bank insertion delay from its slow view: %.1f ps" $insertion]

proc summary {out label pins late_offset} {
  if {![llength $pins]} return
  set late {}
  set early {}
  foreach pin $pins {
    lappend late [expr {[get_property $pin arrival_max_rise] + $late_offset}]
    lappend early [get_property $pin arrival_min_rise]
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
summary $out "core_clk, banks" $banks $insertion
summary $out "core_clk, all" [concat $core $banks] 0.0
summary $out "sensor_clk" $sensor 0.0

if {![catch {[ord::get_db_block] findInst clock_leaf0}]} {
  set block [ord::get_db_block]
  set pins [clock::register_pins]
  for {set bank 0} {$bank < 8} {incr bank} {
    foreach {tap label} [list clock_leaf$bank "registers $bank" clock_gate$bank "gated $bank"] {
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
    summary $out "bank $bank" [list [get_pins u_bank$bank/core_clk]] $insertion
  }
}
close $out
puts [exec cat $::env(REPORTS_DIR)/[file rootname $::env(CLOCK_ODB)]_clock.txt]
