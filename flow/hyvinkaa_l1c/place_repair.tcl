# Setup repair on the legal placement, legalized again after each pass. The top's
# limiting paths cross the die between the eight lanes and the limiter, and sizing and
# threshold swaps on them recover most of their miss. A pass that stops short leaves
# moves that the next one, after legalization, finds again. Hold waits for the clock
# tree.
for {set pass 1} {$pass <= 3} {incr pass} {
  estimate_parasitics -placement
  if {[sta::worst_slack -max] >= 0} {
    break
  }
  repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
  detailed_placement
  check_placement -verbose
}
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
