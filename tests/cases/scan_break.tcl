# Writes BAD_ODB: SOURCE_ODB with one scan link broken, by SCAN_CASE:
#   swap  flop 100 of chain 1 takes SI from the link before flop 300 of chain 2, and the
#         other way round, so both chains change length
#   cut   flop 500 of chain 0 loses its SI net
read_db $::env(RESULTS_DIR)/$::env(SOURCE_ODB)
set block [ord::get_db_block]

# flops of each chain in order, from the stitch report
set chains [dict create]
set report [open $::env(REPORTS_DIR)/scan_chains.txt]
foreach line [split [read $report] \n] {
  if {[regexp {^([0-9]+) scan_in} $line -> chain]} {
    continue
  }
  if {[regexp {^\s+[0-9]+ (\S+)} $line -> name]} {
    dict lappend chains $chain [$block findInst $name]
  }
}
close $report

switch $::env(SCAN_CASE) {
  swap {
    set first [lindex [dict get $chains 1] 99]
    set second [lindex [dict get $chains 2] 299]
    set first_net [[$first findITerm SI] getNet]
    set second_net [[$second findITerm SI] getNet]
    [$first findITerm SI] connect $second_net
    [$second findITerm SI] connect $first_net
    set change "[$first getName] and [$second getName] swap their SI nets"
  }
  cut {
    set flop [lindex [dict get $chains 0] 499]
    [$flop findITerm SI] disconnect
    set change "[$flop getName] has no SI net"
  }
  default {
    error "scan_break.tcl: SCAN_CASE is swap or cut"
  }
}

write_db $::env(RESULTS_DIR)/$::env(BAD_ODB)
puts "scan_break.tcl: $change in $::env(BAD_ODB)"
