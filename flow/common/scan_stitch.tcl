# Chains are stitched by location after global placement. L1C_SCAN_CHAINS is either a
# chain count, for a level with one clock, or a list of {clock first count} entries: the
# flops of that clock are cut into count chains from scan_in[first] to scan_out[first],
# and so on. Falling-edge flops come first in a chain and rising-edge ones after them, so
# that every link shifts exactly one bit a cycle. SDFH and SDFL have only QN, so every
# link inverts.
set block [ord::get_db_block]

set plan $::env(L1C_SCAN_CHAINS)
if {[string is integer -strict $plan]} {
  set plan [list * 0 $plan]
}
if {[llength $plan] % 3} {
  error "scan_stitch.tcl: L1C_SCAN_CHAINS is neither a count nor a list of {clock first count}"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The port that clocks INST, through buffers, inverters and clock gates, and the edge
# on which the flop takes data.
proc clock_of {inst} {
  set edge [expr {[string match SDFL* [[$inst getMaster] getName]] ? "fall" : "rise"}]
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [list [[lindex $bterms 0] getName] $edge]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master_name [[$driver getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master_name]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match INV* $master_name]} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
      set net [[$driver findITerm A] getNet]
    } else {
      error "scan_stitch.tcl: the clock of [$inst getName] comes from [$driver getName], a $master_name"
    }
  }
  error "scan_stitch.tcl: no clock port found for [$inst getName]"
}

# Flops in the order of a Hilbert curve, which keeps neighbours on the chain near
# each other in both directions. A die wider than tall is covered by squares side by
# side, each with its own curve from its south-west to its south-east corner.
proc hilbert_index {size x y} {
  set index 0
  for {set step [expr {$size / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc curve_order {insts} {
  set core [[ord::get_db_block] getCoreArea]
  set squares [expr {max(1, round(double([$core dx]) / [$core dy]))}]
  set side [expr {max(double([$core dx]) / $squares, [$core dy])}]
  set size 1024
  set keyed {}
  foreach inst $insts {
    lassign [center $inst] x y
    set x [expr {($x - [$core xMin]) / $side}]
    set y [expr {($y - [$core yMin]) / $side}]
    set square [expr {min(int($x), $squares - 1)}]
    set cell_x [expr {min($size - 1, max(0, int(($x - $square) * $size)))}]
    set cell_y [expr {min($size - 1, max(0, int($y * $size)))}]
    lappend keyed [list [expr {$square * $size * $size + [hilbert_index $size $cell_x $cell_y]}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
}

# scan flops by clock and edge
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]} [[$inst getMaster] getName]]} {
    lassign [clock_of $inst] clock edge
    dict lappend groups $clock [list $edge $inst]
  }
}
set plan_clocks [lmap {clock first count} $plan {set clock}]
if {"*" in $plan_clocks} {
  if {[dict size $groups] != 1} {
    error "scan_stitch.tcl: one clock expected, the scan flops have [dict keys $groups]"
  }
  set plan [lreplace $plan 0 0 [lindex [dict keys $groups] 0]]
  set plan_clocks [lreplace $plan_clocks 0 0 [lindex [dict keys $groups] 0]]
}
foreach clock [dict keys $groups] {
  if {$clock ni $plan_clocks} {
    error "scan_stitch.tcl: scan flops on $clock, for which L1C_SCAN_CHAINS has no chain"
  }
}

# Second stages of the synchronizers, by the name of their first stage, so that each
# first stage is followed directly by its second stage. No chain then ends on a first
# stage, and a first stage feeds nothing but its second stage.
set ::second_stages [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*/)?stage2(\\?\[[0-9]+\\?\])?\$} [$inst getName] -> prefix index]} {
    dict set ::second_stages "${prefix}stage1$index" $inst
  }
}

proc keep_pairs {order} {
  set second_stages $::second_stages
  foreach inst $order {
    if {![regexp {^(.*/)?stage1(\\?\[[0-9]+\\?\])?\$} [$inst getName] -> prefix index]} {
      continue
    }
    if {![dict exists $second_stages "${prefix}stage1$index"]} {
      error "scan_stitch.tcl: no second stage for the synchronizer stage [$inst getName]"
    }
    set second [dict get $second_stages "${prefix}stage1$index"]
    if {[lsearch -exact $order $second] < 0} {
      error "scan_stitch.tcl: [$inst getName] and [$second getName] are not on one clock edge"
    }
    set order [lsearch -all -inline -not -exact $order $second]
    set order [linsert $order [expr {[lsearch -exact $order $inst] + 1}] $second]
  }
  return $order
}

proc first_stage {inst} {
  return [regexp {^(.*/)?stage1(\\?\[[0-9]+\\?\])?\$} [$inst getName]]
}

# chains of each clock: falling-edge flops first, equal lengths, no cut right after a
# first stage
set chains {}
foreach {clock first count} $plan {
  if {![dict exists $groups $clock]} {
    error "scan_stitch.tcl: no scan flop on $clock"
  }
  set order {}
  foreach edge {fall rise} {
    set insts [lmap entry [dict get $groups $clock] {
      if {[lindex $entry 0] ne $edge} continue
      lindex $entry 1
    }]
    lappend order {*}[keep_pairs [curve_order $insts]]
  }
  if {[llength $order] < $count} {
    error "scan_stitch.tcl: [llength $order] scan flops on $clock for $count chains"
  }
  set cuts {0}
  for {set k 1} {$k < $count} {incr k} {
    set cut [expr {($k * [llength $order]) / $count}]
    if {[first_stage [lindex $order [expr {$cut - 1}]]]} {
      incr cut
    }
    lappend cuts $cut
  }
  lappend cuts [llength $order]
  for {set k 0} {$k < $count} {incr k} {
    set chain [lrange $order [lindex $cuts $k] [expr {[lindex $cuts [expr {$k + 1}]] - 1}]]
    lappend chains [expr {$first + $k}] $clock $chain
  }
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Removes INST, a buffer or the tie cell that holds PORT low, and the cells before it
# that then drive nothing.
proc drop_constant {inst port} {
  set master_name [[$inst getMaster] getName]
  if {[string match TIE* $master_name]} {
    odb::dbInst_destroy $inst
    return
  }
  if {![regexp {^(BUF|HB)} $master_name]} {
    error "scan_stitch.tcl: $port is driven by [$inst getName], a $master_name, not by a tie cell"
  }
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  if {$input ne "NULL" && ![llength [$input getBTerms]] && [llength [$input getITerms]] == 1} {
    set upstream [[lindex [$input getITerms] 0] getInst]
    odb::dbNet_destroy $input
    drop_constant $upstream $port
  }
}

proc port_buffer {name location} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  lassign $location x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# a place inside the core next to the pin, on whichever edge the pin is
proc pin_location {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 4 * $row_height)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - $row_height)}]
  return [list $x $y]
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "# chain, scan_in, scan_out, clock, length, 1 if scan_out is the inverse of the bit shifted in"
puts $report "#   position, flop, edge, 1 if the flop holds the inverse of the bit shifted in"
set summary {}
foreach {k clock chain} $chains {
  set in_port [$block findBTerm "scan_in\[$k\]"]
  set out_port [$block findBTerm "scan_out\[$k\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "scan_stitch.tcl: no scan_in\[$k\] or scan_out\[$k\]"
  }

  # scan_in[k] through an input buffer to the first SI
  set in_net [$in_port getNet]
  foreach iterm [$in_net getITerms] {
    error "scan_stitch.tcl: scan_in\[$k\] already drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set in_buffer [port_buffer "scan_in_buffer_$k" [pin_location $in_port]]
  [$in_buffer findITerm A] connect $in_net
  set link [odb::dbNet_create $block "scan_in_buffered_$k"]
  [$in_buffer findITerm Y] connect $link

  # QN to SI along the chain
  foreach inst $chain {
    [$inst findITerm SI] connect $link
    set link [output_net $inst]
  }

  # The RTL ties scan_out low. Drop the tie and the buffers behind it and drive the
  # port from the last QN through an output buffer, on a net of its own if the tie
  # served other ports too.
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    drop_constant [$iterm getInst] "scan_out\[$k\]"
  }
  if {[llength [$out_net getBTerms]] > 1} {
    set out_net [odb::dbNet_create $block "scan_out_$k"]
    $out_port connect $out_net
  }
  set out_buffer [port_buffer "scan_out_buffer_$k" [pin_location $out_port]]
  [$out_buffer findITerm A] connect $link
  [$out_buffer findITerm Y] connect $out_net

  set length [llength $chain]
  puts $report "$k scan_in\[$k\] scan_out\[$k\] $clock $length [expr {$length % 2}]"
  set position 0
  foreach inst $chain {
    set edge [lindex [clock_of $inst] 1]
    puts $report "  [incr position] [$inst getName] $edge [expr {($position - 1) % 2}]"
  }
  lappend summary "$k:$length"
}
close $report
puts "scan_stitch.tcl: [llength [lmap {k clock chain} $chains {set k}]] chains (chain:length) $summary"
