# One repair round on the global route in this session. The global route stage
# runs round 1 here, as the hook after the stage's first route, and round 2 in a
# session of its own after a new global route (route_round.tcl), which then routes
# once more, in a third session, for the detailed route. A global route after a
# repair in the same session read far worse than the same netlist and placement
# routed in a new session: run D14's last route, made after round 2 in the stage's
# session, read -160.0 ps (TNS -15.1 ns) and 49 slew misses, while replay X0 routed
# D14's database again in a new session with the same arguments and read -56.5 ps
# (TNS -2.6 ns) and 23; X0's route, detailed-routed and extracted (replay X1),
# read -74.0 ps. In the stage's session the router had put the repaired nets on
# M2 and M3 and on detours (record top_route_sessions).
#
# The stage repairs slew before the incremental route of the repaired nets and
# setup after it, and never slew again, so run D3 left 470 slew misses once its
# repaired nets were routed. One more round of each, on the final global route,
# takes them out before detailed routing. repair_design judges a net at its driver,
# while the far pins of a long bus see more once the wire is counted, so these rounds
# aim at 30% below the limit. On D3's global route that left no slew miss, with
# 0.0 ps of setup and +4.6 ps of hold, for 1,475 more buffers.
set ::env(SLEW_MARGIN) 30
# Setup repair may take buffers out here (route_rc.tcl keeps them for the stock
# repair), since every pass is followed by a slew repair on legal positions. Without
# it, buffers that each pass put over a bank end in a row at its edge once legalized:
# seven in series within 1 um on g_miss[4]'s take (replay R2), 14 ps each, and the
# figure stopped near -120 ps.
set ::env(SKIP_BUFFER_REMOVAL) 0
source [file join [file dirname [info script]] clock_common.tcl]

proc route_figures {label} {
  puts [format "route_repair.tcl: %s: setup %.1f ps (TNS %.1f ns) at SS, hold %.1f ps at FF, %d slew misses" $label \
    [sta::worst_slack -corner slow -max] [expr {[sta::total_negative_slack -corner slow -max] / 1000.0}] \
    [sta::worst_slack -corner fast -min] [sta::max_slew_violation_count]]
}

# The repairs keep no incremental global route open. The global router stopped with
# GRT-0183 (heap underflow in the 3D maze route) in incremental routes and inside the
# repairs, which route the nets that they change to estimate them: run D9 three times
# on the same net, run D10 once, and the full route after D10's stop then failed with
# GRT-0172. Each round here reads the global route's parasitics of every net as SPEF
# over a placement estimate, so that the nets the repair changes are estimated from
# placement, with wires as heavy as in route_rc.tcl, and the next global route runs
# in a session of its own (route_round.tcl).
set_wire_rc -signal -resistance 3.5547E-02 -capacitance 0.2080

# The repairs place their buffers along each net's Steiner tree, over the banks too,
# and detailed placement then moves them to the nearest free row: in run D10b's first
# round it moved 7,806 cells, 1,374 of them more than 5 um and the farthest 64 um.
# Moving a cell does not estimate its nets again, so the repair's own view kept the
# positions before legalization (-47.0 ps), while the global route after it read
# -210.3 ps. Each repair is therefore legalized at once, the nets of every cell that
# moved are estimated again from their legal positions, and setup is repaired a second
# time on them.
proc route_positions {} {
  array unset ::route_pos
  foreach inst [[ord::get_db_block] getInsts] {
    set ::route_pos([$inst getName]) [$inst getLocation]
  }
}

proc route_legalize {} {
  route_positions
  detailed_placement
  array unset moved_nets
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[info exists ::route_pos($name)] && $::route_pos($name) eq [$inst getLocation]} {
      continue
    }
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        set moved_nets([$net getName]) 1
      }
    }
  }
  set count 0
  foreach net [get_nets -hierarchical *] {
    if {[info exists moved_nets([[sta::sta_to_db_net $net] getName])]} {
      est::estimate_parasitic_net $net
      incr count
    }
  }
  # A net estimated this way does not mark its delays as stale by itself.
  sta::delays_invalid
  puts "route_repair.tcl: detailed placement moved $moved cells; $count nets estimated again"
}

proc repair_round {round} {
  set spef $::env(RESULTS_DIR)/route_repair_$round.spef
  estimate_parasitics -global_routing -spef_file $spef
  if {$round == 1} {
    # Clock drivers are sized on the global route's wires, which the placement
    # estimate of the clock tree stage did not see (run D8's routed top had 281 clock
    # pins over 60 ps at TT). 60 ps at SS on these wires is within the limit at TT.
    # The sizes change before the placement estimate below: swapped after it, they
    # leave the estimate inconsistent for the repairs (EST-0104).
    set sized [clock::size_for_slew 60.0]
    puts "route_repair.tcl: $sized clock drivers sized up for slew"
  }
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner [file rootname $spef]_$corner.spef
  }
  repair_design_helper
  route_legalize
  route_figures "round $round, after repair_design, legalized"
  # Setup is repaired on legal positions pass by pass, and slew after every second
  # pass and last. On D10's clock tree the figure went from -206.3 ps after the
  # first legalized slew repair to -70.2 ps (TNS -0.9 ns) and one slew miss after five
  # passes (replay R3), against -141.3 ps after two (run D12).
  foreach pass [lrange {1 2 3 4 5} 0 [expr {$round == 1 ? 4 : 2}]] {
    repair_timing_helper
    route_legalize
    route_figures "round $round, after repair_timing pass $pass, legalized"
    if {$pass % 2 == 0} {
      repair_design_helper
      route_legalize
      route_figures "round $round, after repair_design (pass $pass), legalized"
    }
  }
  repair_design_helper
  route_legalize
  route_figures "round $round, after the last repair_design, legalized"
}

set ::route_repair_round [expr {[env_var_exists_and_non_empty ROUTE_REPAIR_ROUND] ? $::env(ROUTE_REPAIR_ROUND) : 1}]
estimate_parasitics -global_routing
route_figures "round $::route_repair_round, before"
repair_round $::route_repair_round
