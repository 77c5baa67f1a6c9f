# parasitics of each corner
# The stock report reads the SPEF once for every corner. ASAP7 has one set of
# extraction rules, so each corner reads the same file, but under its own name.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# routed timing by corner
set report $::env(REPORTS_DIR)/6_final_corners.rpt
set out [open $report w]
foreach {corner side} {slow max fast min slow min fast max} {
  set slack [sta::worst_slack -corner $corner -$side]
  set total [sta::total_negative_slack -corner $corner -$side]
  puts $out [format "%-5s %-5s worst %8.2f ps  total negative %10.2f ps" $corner \
    [expr {$side eq "max" ? "setup" : "hold"}] $slack $total]
}
close $out
puts [exec cat $report]
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 1 > $::env(REPORTS_DIR)/6_final_setup.rpt
report_checks -path_delay min -corner fast -format full_clock_expanded -digits 1 > $::env(REPORTS_DIR)/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/6_final_electrical.rpt
