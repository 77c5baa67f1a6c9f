# Flops that L1C_UNSCANNED_FLOPS names (glob patterns of instance names) may stay
# off the scan chains. Each pattern must match exactly one DFFASRHQN flop.
proc unscanned_flops {} {
  set patterns [expr {[info exists ::env(L1C_UNSCANNED_FLOPS)] ? $::env(L1C_UNSCANNED_FLOPS) : ""}]
  set found {}
  foreach pattern $patterns {
    set matches {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match $pattern [$inst getName]]} {
        lappend matches $inst
      }
    }
    if {[llength $matches] != 1} {
      error "unscanned.tcl: $pattern matches [llength $matches] instances, not one"
    }
    set inst [lindex $matches 0]
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFASRHQNx1_} $master_name]} {
      error "unscanned.tcl: [$inst getName] is a $master_name, not a DFFASRHQN flop"
    }
    lappend found [$inst getName]
  }
  return $found
}
