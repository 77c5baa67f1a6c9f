# The global route reads the long buses along the bank row lighter than the extraction
# does, so their slew and setup misses show only once the top is routed. They are
# repaired here with the parasitics that eco_extract.tcl wrote in its own session.
set flow_dir [file dirname [info script]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_pre_eco.odb 5_1_grt.sdc
set_thread_count $::env(NUM_CORES)
source $flow_dir/copy_names.tcl

set block [ord::get_db_block]
set hold_margin [expr {[info exists ::env(L1C_ECO_HOLD_MARGIN)] ? $::env(L1C_ECO_HOLD_MARGIN) : 5}]
set setup_margin [expr {[info exists ::env(L1C_ECO_SETUP_MARGIN)] ? $::env(L1C_ECO_SETUP_MARGIN) : 5}]

foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_eco.spef
}
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]

proc eco_figures {label} {
  set viol [sta::max_slew_violation_count]
  puts [format "eco_repair.tcl: %s: setup %.1f ps (TNS %.1f ns) at SS, hold %.1f ps at FF, %.1f ps at SS, %d slew misses" \
    $label [sta::worst_slack -corner slow -max] [expr {[sta::total_negative_slack -corner slow -max] / 1000.0}] \
    [sta::worst_slack -corner fast -min] [sta::worst_slack -corner slow -min] $viol]
}
eco_figures before
set channel [open $::env(RESULTS_DIR)/5_2_route_eco_before.txt w]
puts $channel [list [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min] [sta::max_slew_violation_count]]
close $channel

# the database before the repair
source $flow_dir/eco_unroute.tcl
eco::snapshot $block

# repairs: the clock first, then electrical, setup and hold at both corners
# No incremental global route is kept open here: with the placement estimate kept,
# setup repair then asked the global router for the routes of its nets and stopped
# with GRT-0703. The route's scratch session makes its own global route.
source $flow_dir/eco_clock.tcl
eco_figures "after the clock repairs"

# The repair below estimates the nets that it makes or changes. Without an estimate it
# saw its new nets without wires (EST-0027, wire load models, of which the kit has
# none): on run D8 it read -47.2 ps of setup after its repair. The placement estimate,
# with wires 1.2 times the platform's capacitance and 1.1 times its resistance as at
# the global route (route_rc.tcl), is made here, after the clock repairs, which edit
# the netlist outside the repair and stop with EST-0104 once an estimate is kept. The
# extraction is then read again and replaces the estimate on every net that it has.
set_wire_rc -signal -resistance 3.5547E-02 -capacitance 0.2080
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_eco.spef
}
report_parasitic_annotation
eco_figures "with the new nets estimated"
repair_design
eco_figures "after repair_design"
# Setup repair ends each call after one walk over the violating endpoints. On D8 with
# the new nets estimated the first call left -78.4 ps, with weak buffers still on the
# long fill buses to u_bank4 (a BUFx2 at 164 ps of slew). It is called again while it
# gains at least 1 ps, and the slew that it leaves is repaired before its last call.
# Threshold swaps first: they keep each cell's footprint and pins, so its
# wires stay. On D8 they alone took setup from -140.7 ps to -82.6 ps (TNS
# -2.8 ns); the other moves change footprints, and every net on or over
# such a cell is routed again, with detours around the held wires (run E4).
repair_timing -setup -setup_margin $setup_margin -sequence vt_swap
eco_figures "after threshold swaps"
set worst [sta::worst_slack -corner slow -max]
for {set call 1} {$call <= 4} {incr call} {
  repair_timing -setup -setup_margin $setup_margin
  eco_figures "after setup repair $call"
  set gained [expr {[sta::worst_slack -corner slow -max] - $worst}]
  set worst [sta::worst_slack -corner slow -max]
  if {$worst >= 0 || $gained < 1.0} {
    break
  }
}
repair_design
eco_figures "after the second repair_design"
repair_timing -setup -setup_margin $setup_margin
eco_figures "after the last setup repair"
repair_timing -hold -hold_margin $hold_margin
eco_figures "after hold repair"

# legalise the new and resized cells only: the others are locked meanwhile
set locked {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $eco::inst_before $name] && [dict get $eco::inst_before $name] eq [eco::inst_key $inst]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr changed
  }
}
puts "eco_repair.tcl: [llength [$block getInsts]] cells (was [dict size $eco::inst_before]), $changed new or changed"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
eco_figures "after legalisation"
report_parasitic_annotation

# wires off the changed nets and off the nets over new or moved cells
eco::unroute $block

# The detailed route runs in a session of its own (eco_route.tcl), so that it can be
# run again without the repair.
orfs_write_db $::env(RESULTS_DIR)/5_2_route_eco_grt.odb
puts "eco_repair.tcl: 5_2_route_eco_grt.odb written"
