# Holds a bank database to the floorplan and scan targets. Runs under the flow's
# environment (make run) on CHECK_ODB from the results folder.
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}
set notes {}

proc fail {message} {
  lappend ::failures $message
}

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# stage, from the flow's file name
set stage [file rootname [file tail $::env(CHECK_ODB)]]
if {![regexp {^([1-6])_(?:([0-9])_)?} $stage -> major minor]} {
  error "floorplan_check.tcl: no flow stage in the name $stage"
}
if {$minor eq ""} {
  set minor 9
}
set stage_number [expr {10 * $major + $minor}]
set stitched [expr {$stage_number >= 33}]
set legal [expr {$stage_number >= 35}]
set routed [expr {$stage_number >= 52}]
puts "floorplan_check: $::env(CHECK_ODB), stage $stage"

# utilization, counted as cells, taps and macros over the core
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
set target $::env(L1C_UTILIZATION)
if {$routed} {
  if {$utilization > $target} {
    fail [format "utilization %.1f%% is above the target of %s%%" $utilization $target]
  }
  puts [format "utilization: %.1f%% (target %s%%, judged at this routed stage)" $utilization $target]
} else {
  lappend notes [format "utilization %.1f%% at stage %s, judged against %s%% only once routed" $utilization $stage $target]
}

# routing layers
if {$::env(MAX_ROUTING_LAYER) ne "M5"} {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), the bank routes up to M5"
}
if {$::env(MIN_ROUTING_LAYER) ni {M1 M2}} {
  fail "MIN_ROUTING_LAYER is $::env(MIN_ROUTING_LAYER), the bank routes from M1 or M2"
}
set top_level [[$tech findLayer M5] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        fail "[$net getName] has a supply wire on [$layer getName]"
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        fail "[$net getName] is routed on [$layer getName]"
        break
      }
    }
  }
}

# pins: signals on the south edge on M5, supply on the M5 straps
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    fail "pin [$bterm getName] is not placed"
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ne "M5"} {
        fail "pin [$bterm getName] is on $layer"
      }
      if {!$supply && [$box yMin] != [$die yMin]} {
        fail "pin [$bterm getName] is not on the south edge (y [um [$box yMin]])"
      }
    }
  }
}

# macros
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set grid [$tech getManufacturingGrid]
set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set data {}
set strip {}
set keepouts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  if {![$inst isFixed]} {
    fail "macro $name is not fixed"
  }
  if {$x < [$core xMin] || $y < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name is not inside the core"
  }
  if {($x - [$core xMin]) % $site_width} {
    fail "macro $name at [um $x] is off the site grid"
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin_box [$iterm getBBox]
      set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      if {[lsearch -exact -integer $m4_tracks $pin_y] < 0} {
        fail "macro $name at [um $y] has its pins off the M4 tracks"
      }
      break
    }
  }
  if {$x % $grid || $y % $grid} {
    fail "macro $name at [um $x] [um $y] is off the manufacturing grid"
  }
  lappend keepouts [list $name [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  switch [$master getName] {
    fakeram_256x128 {
      lappend data [list $x $inst]
    }
    fakeregfile_64x64 - fakeregfile_32x46 {
      lappend strip $inst
    }
    default {
      fail "macro $name is a [$master getName], which the bank does not hold"
    }
  }
}

# data srams: north edge, mirrored pairs facing their logic columns
if {[llength $data] != 4} {
  fail "[llength $data] data SRAMs, the bank holds 4"
}
set data [lmap entry [lsort -integer -index 0 $data] {lindex $entry 1}]
set strip_top [$core yMax]
foreach inst $data orientation {R180 MX R180 MX} {
  set box [$inst getBBox]
  if {[$inst getOrient] ne $orientation} {
    fail "data SRAM [$inst getName] is [$inst getOrient], its place in the row wants $orientation"
  }
  if {[$core yMax] - [$box yMax] >= $row_height} {
    fail "data SRAM [$inst getName] is [um [expr {[$core yMax] - [$box yMax]}]] um below the north edge"
  }
  set strip_top [expr {min($strip_top, [$box yMin])}]
}
if {[llength $data] == 4} {
  lassign [lmap inst $data {$inst getBBox}] first second third fourth
  if {[$first xMin] - [$core xMin] >= $site_width || [$core xMax] - [$fourth xMax] >= $site_width} {
    fail "the outer data SRAMs are not flush with the west and east edges"
  }
  if {[$third xMin] - [$second xMax] >= $site_width} {
    fail "the data SRAM pairs do not stand back to back ([um [expr {[$third xMin] - [$second xMax]}]] um apart)"
  }
  set west_column [expr {[$second xMin] - [$first xMax]}]
  set east_column [expr {[$fourth xMin] - [$third xMax]}]
  if {abs($west_column - $east_column) > $site_width} {
    fail "the logic columns are [um $west_column] and [um $east_column] um wide"
  }
}

# tag and shadow srams: southern strip, upright, pins toward the middle
if {[llength $strip] != 3} {
  fail "[llength $strip] tag and shadow SRAMs, the bank holds 3"
}
foreach inst $strip {
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  if {[$box yMax] > $strip_top || [$box yMin] < [$core yMin]} {
    fail "[$inst getName] is outside the southern strip below the data SRAMs"
  }
  switch $orientation {
    R0 - MX {
      set toward [expr {[$box xMin] >= $middle}]
    }
    R180 - MY {
      set toward [expr {[$box xMax] <= $middle}]
    }
    default {
      set toward 0
    }
  }
  if {!$toward} {
    fail "[$inst getName] ($orientation at [um [$box xMin]]) does not face its pins toward the middle of the bank"
  }
}

# keep-outs: macro halos and placement blockages
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {$legal} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
  } else {
    set left [expr {([$box xMin] + [$box xMax]) / 2}]
    set right $left
    set bottom [expr {([$box yMin] + [$box yMax]) / 2}]
    set top $bottom
  }
  foreach keepout $keepouts {
    lassign $keepout owner x0 y0 x1 y1
    if {$left < $x1 && $right > $x0 && $bottom < $y1 && $top > $y0} {
      if {[incr intruders] <= 10 && $legal} {
        fail "[$inst getName] lies in the keep-out of $owner"
      }
    }
  }
}
if {$legal && $intruders > 10} {
  fail "[expr {$intruders - 10}] more cells lie in keep-outs"
}
if {!$legal} {
  lappend notes "keep-outs judged only once legalized, $intruders cell centres lie in them at stage $stage"
}

# scan: every flop a scan flop with SE on scan_en
proc buffer_input {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $name]} {
    return [list [$inst findITerm A] 0]
  }
  if {[string match INV* $name]} {
    return [list [$inst findITerm A] 1]
  }
  return {}
}

# The port that drives NET through buffers and inverters, with the number of inversions,
# passing clock gates from GCLK to CLK.
proc source_port {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return {}
    }
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [list [[lindex $bterms 0] getName] $inversions]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set input [buffer_input $inst]
    if {![llength $input]} {
      return [list "[$inst getName]/[[$driver getMTerm] getName]" $inversions]
    }
    incr inversions [lindex $input 1]
    set net [[lindex $input 0] getNet]
  }
  return {}
}

set scan_flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $name]} {
    continue
  }
  if {![regexp {^SDF[HL]} $name]} {
    fail "[$inst getName] is a $name, not a scan flop"
    continue
  }
  lappend scan_flops $inst
  set enable [source_port [[$inst findITerm SE] getNet]]
  if {[lindex $enable 0] ne "scan_en" || [lindex $enable 1] % 2} {
    fail "[$inst getName] has SE from [lindex $enable 0], not from scan_en"
  }
}
if {![llength $scan_flops]} {
  fail "no scan flop"
}

# chains from scan_in[k] to scan_out[k]
# Loads of NET reached through buffers and inverters, as {iterm-or-port inversions}.
proc scan_loads {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*} [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $inversions]
        continue
      }
      set input [buffer_input $inst]
      if {[llength $input] && [lindex $input 0] eq $iterm} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {$inversions + [lindex $input 1]}]]
      }
    }
  }
  return $found
}

set chain_count $::env(L1C_SCAN_CHAINS)
set connected 0
foreach inst $scan_flops {
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    incr connected
  }
}
if {!$connected && !$stitched} {
  lappend notes "chains not stitched yet at stage $stage"
} else {
  set lengths {}
  set on_chain [dict create]
  for {set k 0} {$k < $chain_count} {incr k} {
    set port [$block findBTerm "scan_in\[$k\]"]
    if {$port eq "NULL"} {
      fail "no port scan_in\[$k\]"
      continue
    }
    set net [$port getNet]
    set length 0
    set clocks {}
    set last ""
    set end ""
    while {$net ne "NULL"} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        fail "chain $k: [llength $loads] scan loads after [expr {$last eq {} ? "scan_in\[$k\]" : [$last getName]}]"
        break
      }
      lassign [lindex $loads 0] kind target inversions
      if {$kind eq "port"} {
        set end $target
        break
      }
      if {[dict exists $on_chain $target]} {
        fail "chain $k: [$target getName] is on two chains or on a loop"
        break
      }
      dict set on_chain $target $k
      incr length
      set edge [expr {[string match SDFL* [[$target getMaster] getName]] ? "fall" : "rise"}]
      lassign [source_port [[$target findITerm CLK] getNet]] clock clock_inversions
      if {$clock_inversions % 2} {
        set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
      }
      dict set clocks "$clock $edge" 1
      set last $target
      set net [[$target findITerm QN] getNet]
    }
    if {$end ne "scan_out\[$k\]"} {
      fail "chain $k ends at [expr {$end eq {} ? {no port} : $end}], not at scan_out\[$k\]"
    }
    if {[dict size $clocks] > 1} {
      fail "chain $k mixes clocks or edges: [dict keys $clocks]"
    }
    if {$last ne "" && [string match *stage1* [$last getName]] && [$block findInst [string map {stage1 stage2} [$last getName]]] ne "NULL"} {
      fail "chain $k ends on the synchronizer first stage [$last getName]"
    }
    lappend lengths $length
    puts "chain $k: scan_in\[$k\] to $end, $length flops, [dict keys $clocks], output [expr {$length % 2 ? {inverted} : {true}}]"
  }
  if {[dict size $on_chain] != [llength $scan_flops]} {
    fail "[expr {[llength $scan_flops] - [dict size $on_chain]}] scan flops are on no chain"
  }
  if {[llength $lengths] == $chain_count && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 2} {
    fail "chains are not balanced: $lengths"
  }
}

foreach note $notes {
  puts "floorplan_check: note: $note"
}
foreach failure $failures {
  puts "floorplan_check: FAIL $failure"
}
if {[llength $failures]} {
  puts "floorplan_check: [llength $failures] failures at stage $stage"
  exit 1
}
puts "floorplan_check: stage $stage passes ([llength $scan_flops] scan flops, [format %.1f $utilization]% utilization)"
