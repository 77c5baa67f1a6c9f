# Flops that L1C_UNSCANNED_FLOPS names (glob patterns of instance names) may stay
# off the scan chains. Each pattern must match exactly one DFFASRHQN flop; other
# cells that match, such as the tie cells that the floorplan names after their
# loads, are not counted.
proc unscanned_flops {} {
  set patterns [expr {[info exists ::env(L1C_UNSCANNED_FLOPS)] ? $::env(L1C_UNSCANNED_FLOPS) : ""}]
  set found {}
  foreach pattern $patterns {
    set matches {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match $pattern [$inst getName]] && [regexp {^DFFASRHQNx1_} [[$inst getMaster] getName]]} {
        lappend matches [$inst getName]
      }
    }
    if {[llength $matches] != 1} {
      error "unscanned.tcl: $pattern matches [llength $matches] DFFASRHQN flops, not one: $matches"
    }
    lappend found [lindex $matches 0]
  }
  return $found
}
