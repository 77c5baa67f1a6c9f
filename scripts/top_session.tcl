# One corner of the top alone for its sensor checks: TIMING_ODB from the results folder
# with the bank views, the functional constraints, and the parasitics of TIMING_SPEF.
# TIMING_SPEF=placement estimates them instead, for a placed database, whose clocks
# then stay ideal since it has no tree. The caller names itself in check.
switch $::env(TIMING_CORNER) {
  slow {
    set libs $::env(SLOW_LIB_FILES)
  }
  fast {
    set libs $::env(FAST_LIB_FILES)
  }
  default {
    error "top_session.tcl: TIMING_CORNER is $::env(TIMING_CORNER), not slow or fast"
  }
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(TIMING_ODB)

# scan_en held at 0, as in signoff's functional mode
set ::env(SIGNOFF_MODE) func
read_sdc $::env(TIMING_SDC)

if {$::env(TIMING_SPEF) eq "placement"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "parasitics estimated from placement, ideal clocks"
} else {
  set spef $::env(RESULTS_DIR)/$::env(TIMING_SPEF)
  if {![file exists $spef]} {
    puts "$check: FAIL no parasitics $spef"
    exit 1
  }
  set_propagated_clock [all_clocks]
  read_spef $spef
  set parasitics "parasitics from $::env(TIMING_SPEF)"
}
set corner $::env(TIMING_CORNER)

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}
