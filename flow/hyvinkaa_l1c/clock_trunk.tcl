# core_clk trunk from the south-edge pin to a tap beside every bank clock
# pin, as the specification's Clock distribution lays it out: the root in
# the south strip, one branch up each plain channel, and from its middle
# four equal branches to the pins of the column pair. At each tap one buffer
# drives the bank pin, one the clock gates and one the other registers of
# the top nearest to it, and at the far row one more the registers of the
# north strip, each through a tree that the tree builder makes on that net
# alone.
# clock gates beside their registers first
source [file join [file dirname [info script]] gate_place.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# SLVT buffers keep the trunk short, because every picosecond of it that two
# registers do not share is derated apart.
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set tap_master [$db findMaster BUFx12f_ASAP7_75t_SL]

# Estimates of clock wires at the M5 resistance instead of the platform's
# 51 ohm/um, which the trunk's upper layers do not have.
set_wire_rc -clock -layer M5

set clock_net [$block findNet core_clk]
set clock_port [$block findBTerm core_clk]
set root_x [expr {[[[lindex [$clock_port getBPins] 0] getBBox] xCenter] / double($dbu)}]

# bank clock pins
set bank_pins {}
for {set bank 0} {$bank < 8} {incr bank} {
  set iterm [[$block findInst u_bank$bank] findITerm core_clk]
  if {[$iterm getNet] ne $clock_net} {
    error "clock_trunk.tcl: u_bank$bank/core_clk is not on core_clk"
  }
  lassign [$iterm getAvgXY] found x y
  dict set bank_pins $bank [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $iterm]
}

# level points from the bank pins: the plain channels midway between the
# two columns of each pair, the taps 6 um below each pin
set tap_offset 6.0
set strip_y 12.0
lassign [dict get $bank_pins 0] x0 low_y
lassign [dict get $bank_pins 4] x4 high_y
set low_tap_y [expr {$low_y - $tap_offset}]
set high_tap_y [expr {$high_y - $tap_offset}]
set middle_y [expr {($low_tap_y + $high_tap_y) / 2.0}]

# trunk buffers at most this far apart; the flow sources this file inside a
# procedure, so what the procedures share lives in a namespace
namespace eval trunk {
  variable hop 100.0
  variable count 0
}

proc new_buffer {name master x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

# A straight run from a driving net to a new buffer at (x, y), with
# repeaters every hop or less; returns the buffer at the end.
proc run_to {from_net from_x from_y x y name master} {
  set length [expr {abs($x - $from_x) + abs($y - $from_y)}]
  set steps [expr {max(1, int(ceil($length / $::trunk::hop)))}]
  set net $from_net
  for {set step 1} {$step <= $steps} {incr step} {
    set fraction [expr {double($step) / $steps}]
    set point_x [expr {$from_x + ($x - $from_x) * $fraction}]
    set point_y [expr {$from_y + ($y - $from_y) * $fraction}]
    set label [expr {$step == $steps ? $name : "${name}_repeater$step"}]
    set buffer [new_buffer $label $master $point_x $point_y]
    [$buffer findITerm A] connect $net
    set net [[$buffer findITerm Y] getNet]
    incr ::trunk::count
  }
  return $buffer
}

# The sinks are taken off the port net before the trunk goes in.
set sinks {}
foreach iterm [$clock_net getITerms] {
  lappend sinks $iterm
  $iterm disconnect
}

set root [new_buffer clock_trunk_root $trunk_master $root_x $strip_y]
[$root findITerm A] connect $clock_net
incr ::trunk::count

# channel centres of the two column pairs
set taps {}
foreach {side pair} {west {0 1} east {2 3}} {
  lassign [dict get $bank_pins [lindex $pair 0]] near_x
  lassign [dict get $bank_pins [lindex $pair 1]] far_x
  set channel_x [expr {($near_x + $far_x) / 2.0}]
  set level1 [run_to [[$root findITerm Y] getNet] $root_x $strip_y $channel_x $strip_y clock_trunk_${side} $trunk_master]
  set level2 [run_to [[$level1 findITerm Y] getNet] $channel_x $strip_y $channel_x $middle_y clock_trunk_${side}_middle $trunk_master]
  foreach {row tap_y} [list 0 $low_tap_y 1 $high_tap_y] {
    set corner [run_to [[$level2 findITerm Y] getNet] $channel_x $middle_y $channel_x $tap_y clock_trunk_${side}_row$row $trunk_master]
    foreach column $pair {
      set bank [expr {$column + 4 * $row}]
      lassign [dict get $bank_pins $bank] pin_x pin_y pin
      set tap [run_to [[$corner findITerm Y] getNet] $channel_x $tap_y $pin_x $tap_y clock_tap_bank$bank $trunk_master]
      dict set taps $bank [list $pin_x $tap_y [[$tap findITerm Y] getNet]]
    }
  }
}

# every tap drives its bank pin, a buffer for the top's clock gates and one
# for the top's other registers
set leaf_nets {}
set gate_nets {}
dict for {bank tap} $taps {
  lassign $tap x y net
  set pin [lindex [dict get $bank_pins $bank] 2]
  set bank_buffer [new_buffer clock_bank$bank $tap_master $x [expr {$y + 2.0}]]
  [$bank_buffer findITerm A] connect $net
  $pin connect [[$bank_buffer findITerm Y] getNet]
  set leaf_buffer [new_buffer clock_leaf$bank $tap_master $x [expr {$y - 2.0}]]
  [$leaf_buffer findITerm A] connect $net
  dict set leaf_nets $bank [[$leaf_buffer findITerm Y] getNet]
  set gate_buffer [new_buffer clock_gate$bank $tap_master [expr {$x + 2.0}] [expr {$y - 2.0}]]
  [$gate_buffer findITerm A] connect $net
  dict set gate_nets $bank [[$gate_buffer findITerm Y] getNet]
}

# The registers of the north strip (register block, throttle) get a leaf of
# their own at each tap of the far row. On one leaf with the registers beside
# the tap, the tree builder spread them from 460 to 640 ps (run D7).
set north_y [expr {[[[$block findInst u_bank4] getBBox] yMax] / double($dbu)}]
set north_nets {}
foreach bank {4 5 6 7} {
  lassign [dict get $taps $bank] x y net
  set north_buffer [new_buffer clock_north$bank $tap_master [expr {$x + 4.0}] [expr {$y - 2.0}]]
  [$north_buffer findITerm A] connect $net
  dict set north_nets $bank [[$north_buffer findITerm Y] getNet]
}

# each of the top's clock sinks goes to the nearest tap
set counts {}
foreach iterm $sinks {
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  lassign [$iterm getAvgXY] found x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  set best ""
  set best_distance 1e12
  dict for {bank tap} $taps {
    lassign $tap tap_x tap_y
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$distance < $best_distance} {
      set best $bank
      set best_distance $distance
    }
  }
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    $iterm connect [dict get $gate_nets $best]
    set leaf "gated $best"
  } elseif {$y > $north_y && [dict exists $north_nets $best]} {
    $iterm connect [dict get $north_nets $best]
    set leaf "north $best"
  } else {
    $iterm connect [dict get $leaf_nets $best]
    set leaf "leaf $best"
  }
  dict incr counts $leaf
}
foreach leaf [lsort [dict keys $counts]] {
  puts "clock_trunk.tcl: $leaf takes [dict get $counts $leaf] sinks of the top"
}

# a north leaf without sinks is taken out again
dict for {bank net} $north_nets {
  if {[llength [$net getITerms]] == 1} {
    set buffer [$block findInst clock_north$bank]
    [$buffer findITerm A] disconnect
    [$buffer findITerm Y] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    dict unset north_nets $bank
  }
}
puts "clock_trunk.tcl: $::trunk::count trunk buffers, 8 bank taps"

# The tree builder makes a tree on each leaf net, on each clock gate's
# output and on sensor_clk from the north edge; anything not listed is left
# as it is, the trunk above all.
set tree_nets [list sensor_clk]
dict for {bank net} $leaf_nets {
  lappend tree_nets [$net getName] [[dict get $gate_nets $bank] getName]
}
dict for {bank net} $north_nets {
  lappend tree_nets [$net getName]
}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} {
    lappend tree_nets [$gated getName]
  }
}
# No non-default rules on the tree: the global router took them off again
# one net at a time (GRT-0273) while the strip overflowed (run R1).
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -clk_nets [join $tree_nets " "]]
puts "clock_trunk.tcl: [llength $tree_nets] nets for the tree builder"
