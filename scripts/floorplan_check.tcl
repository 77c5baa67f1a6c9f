# Holds a placed database of either level to the floorplan and scan targets. Runs under
# the flow's environment (make run) on CHECK_ODB from the results folder.
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set design $::env(DESIGN_NAME)
set failures {}
set notes {}

# targets of each level
#   utilization  cells, taps and macros over the core once routed, in percent
#   layers       lowest signal layers allowed, highest signal layer, highest supply layer
#   pins         layer of the signal pins, of the supply pins
#   chains       {clock first count} for the chains stitched at this level
#   bank_chains  scan_in and scan_out bits that pass through the bank macros
#   channel      widest plain channel between banks, in um
#   halo         keep-out around the sensor, in um
#   unscanned    flops left off the chains, which have no ASAP7 scan twin
set targets {
  l1c_bank {
    utilization 52
    layers {{M1 M2} M5 M5}
    pins {M5 M5}
    chains {core_clk 0 4}
    bank_chains {}
    unscanned {}
    level "the bank"
  }
  hyvinkaa_l1c {
    utilization {}
    layers {{M1 M2} M7 M9}
    pins {M5 M9}
    chains {core_clk 32 8 sensor_clk 40 1}
    bank_chains 32
    channel 12.0
    halo 4.0
    unscanned {u_sensor_bridge/u_droop_sync/caught*}
    level "the top"
  }
}
if {![dict exists $targets $design]} {
  error "floorplan_check.tcl: no targets for $design"
}
set target [dict get $targets $design]
set level [dict get $target level]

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
puts "floorplan_check: $design, $::env(CHECK_ODB), stage $stage"

# utilization, counted as cells, taps and macros over the core
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
set limit [dict get $target utilization]
if {$limit eq ""} {
  lappend notes [format "utilization %.1f%%, for which %s has no target" $utilization $level]
} elseif {$routed} {
  if {$utilization > $limit} {
    fail [format "utilization %.1f%% is above the target of %s%%" $utilization $limit]
  }
  puts [format "utilization: %.1f%% (target %s%%, judged at this routed stage)" $utilization $limit]
} else {
  lappend notes [format "utilization %.1f%% at stage %s, judged against %s%% only once routed" $utilization $stage $limit]
}

# routing layers
lassign [dict get $target layers] lowest_layers top_signal top_supply
if {$::env(MAX_ROUTING_LAYER) ne $top_signal} {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), $level routes up to $top_signal"
}
if {$::env(MIN_ROUTING_LAYER) ni $lowest_layers} {
  fail "MIN_ROUTING_LAYER is $::env(MIN_ROUTING_LAYER), $level routes from [join $lowest_layers { or }]"
}
set signal_level [[$tech findLayer $top_signal] getRoutingLevel]
set supply_level [[$tech findLayer $top_supply] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_level} {
        fail "[$net getName] has a supply wire on [$layer getName]"
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set layer [$decoder getLayer]
        if {[$layer getRoutingLevel] > $signal_level} {
          fail "[$net getName] is routed on [$layer getName]"
          break
        }
      }
    }
  }
}

proc pin_names {name low count} {
  set names {}
  for {set i $low} {$i < $low + $count} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

# pin groups of the top, west to east along each edge; on the north edge the bank chains
# stand above their columns, apart from that order
set south_groups {}
set north_groups {}
set column_chains {}
set pin_edges {}
if {$design eq "hyvinkaa_l1c"} {
  for {set port 0} {$port < 4} {incr port} {
    set names [list "lsu_req_valid\[$port\]" "lsu_req_ready\[$port\]" "lsu_req_write\[$port\]"]
    lappend names {*}[pin_names lsu_req_addr [expr {42 * $port}] 42] {*}[pin_names lsu_req_byte_en [expr {8 * $port}] 8]
    lappend names {*}[pin_names lsu_req_wdata [expr {64 * $port}] 64] {*}[pin_names lsu_req_id [expr {12 * $port}] 12]
    lappend south_groups "request port $port" $names
  }
  foreach lane {0 4 1 5 2 6 3 7} {
    set names [list "lsu_rsp_valid\[$lane\]"]
    lappend names {*}[pin_names lsu_rsp_id [expr {12 * $lane}] 12] {*}[pin_names lsu_rsp_data [expr {128 * $lane}] 128]
    lappend south_groups "response lane $lane" $names
  }
  lappend south_groups "L2 miss" [list l2_miss_valid l2_miss_ready l2_miss_write {*}[pin_names l2_miss_addr 0 42] \
    {*}[pin_names l2_miss_byte_en 0 8] {*}[pin_names l2_miss_wdata 0 64] {*}[pin_names l2_miss_id 0 5]]
  lappend south_groups "L2 fill" [list l2_fill_valid l2_fill_ready {*}[pin_names l2_fill_id 0 5] l2_fill_beat \
    {*}[pin_names l2_fill_data 0 256]]

  for {set column 0} {$column < 4} {incr column} {
    set names {}
    foreach bank [list $column [expr {$column + 4}]] {
      lappend names {*}[pin_names scan_in [expr {4 * $bank}] 4] {*}[pin_names scan_out [expr {4 * $bank}] 4]
    }
    lappend column_chains $column $names
  }
  lappend north_groups "the register port" [list reg_req reg_write {*}[pin_names reg_addr 0 8] {*}[pin_names reg_wdata 0 32] \
    reg_ack {*}[pin_names reg_rdata 0 32]]
  lappend north_groups "the sensor group" [list sensor_clk sensor_rst_n {*}[pin_names sensor_temp_code 0 10] sensor_temp_valid \
    sensor_droop_alert scan_en scan_in\[40\] scan_out\[40\]]
  lappend north_groups "the top chains" [list {*}[pin_names scan_in 32 8] {*}[pin_names scan_out 32 8]]

  foreach {edge groups} [list south $south_groups north $north_groups north $column_chains] {
    foreach name [concat {*}[dict values $groups]] {
      dict set pin_edges $name $edge
    }
  }
  dict set pin_edges core_clk south
  dict set pin_edges core_rst_n south
}

# pins: layers, and the edge of each signal pin
lassign [dict get $target pins] signal_pin_layer supply_pin_layer
set pin_x [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  set edge south
  if {$design ne "l1c_bank" && !$supply} {
    if {![dict exists $pin_edges $name]} {
      fail "pin $name is in none of the pin groups of $level"
      continue
    }
    set edge [dict get $pin_edges $name]
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    fail "pin $name is not placed"
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {$layer ne $supply_pin_layer} {
          fail "supply pin $name is on $layer, not on $supply_pin_layer"
        }
        continue
      }
      if {$layer ne $signal_pin_layer} {
        fail "pin $name is on $layer"
      }
      if {$edge eq "south" && [$box yMin] != [$die yMin]} {
        fail "pin $name is not on the south edge (y [um [$box yMin]])"
      }
      if {$edge eq "north" && [$box yMax] != [$die yMax]} {
        fail "pin $name is not on the north edge (y [um [$box yMax]])"
      }
      dict set pin_x $name [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}

# Whether every pin of FIRST lies west of every pin of SECOND; a missing pin fails.
proc west_of {first second} {
  foreach name [concat $first $second] {
    if {![dict exists $::pin_x $name]} {
      fail "no placed pin $name"
      return 0
    }
  }
  set first_x [lmap name $first {dict get $::pin_x $name}]
  set second_x [lmap name $second {dict get $::pin_x $name}]
  return [expr {[tcl::mathfunc::max {*}$first_x] < [tcl::mathfunc::min {*}$second_x]}]
}

# The first pin of NAMES whose x lies outside LOW to HIGH, or nothing; a missing pin fails.
proc pin_outside {names low high} {
  foreach name $names {
    if {![dict exists $::pin_x $name]} {
      fail "no placed pin $name"
      return $name
    }
    set x [dict get $::pin_x $name]
    if {$x < $low || $x > $high} {
      return "$name at [um $x] um"
    }
  }
  return ""
}

# order along the edges
if {$design eq "hyvinkaa_l1c"} {
  foreach groups [list $south_groups $north_groups] {
    foreach {name names} [lrange $groups 0 end-2] {next next_names} [lrange $groups 2 end] {
      if {![west_of $names $next_names]} {
        fail "pins of $name are not all west of the pins of $next"
      }
    }
  }

  # core pins at the centre of the south edge, among the pins of lane 5
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set lane [dict get $south_groups "response lane 5"]
  foreach name {core_clk core_rst_n} {
    if {![dict exists $pin_x $name] || abs([dict get $pin_x $name] - $middle) > 2 * $dbu} {
      fail "pin $name is not at the centre of the south edge"
    } elseif {[west_of [list $name] $lane] || [west_of $lane [list $name]]} {
      fail "pin $name is not among the pins of response lane 5"
    }
  }

  # chain pins above the column of their banks, the sensor group in the central channel
  set columns {}
  for {set column 0} {$column < 4} {incr column} {
    set bank [$block findInst u_bank$column]
    if {$bank eq "NULL"} {
      fail "no u_bank$column below the chain pins of column $column"
      continue
    }
    set box [$bank getBBox]
    dict set columns $column $box
    set outside [pin_outside [dict get $column_chains $column] [$box xMin] [$box xMax]]
    if {$outside ne ""} {
      fail "the chain pins of column $column are not all above it ($outside)"
    }
  }
  if {[dict exists $columns 1] && [dict exists $columns 2]} {
    set outside [pin_outside [dict get $north_groups "the sensor group"] [[dict get $columns 1] xMax] [[dict get $columns 2] xMin]]
    if {$outside ne ""} {
      fail "the sensor group is not all in the central channel ($outside)"
    }
  }
}

# macros
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set grid [$tech getManufacturingGrid]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set keepouts {}
set macros {}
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
  if {$x % $grid || $y % $grid} {
    fail "macro $name at [um $x] [um $y] is off the manufacturing grid"
  }
  lappend keepouts [list $name [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  dict lappend macros [$master getName] $inst
}

proc macros_of {name} {
  if {[dict exists $::macros $name]} {
    return [dict get $::macros $name]
  }
  return {}
}

if {$design eq "l1c_bank"} {
  foreach name [dict keys $macros] {
    if {$name ni {fakeram_256x128 fakeregfile_64x64 fakeregfile_32x46}} {
      foreach inst [dict get $macros $name] {
        fail "macro [$inst getName] is a $name, which the bank does not hold"
      }
    }
  }
  set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
  foreach inst [concat {*}[dict values $macros]] {
    set box [$inst getBBox]
    if {([$box xMin] - [$core xMin]) % $site_width} {
      fail "macro [$inst getName] at [um [$box xMin]] is off the site grid"
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        set pin_box [$iterm getBBox]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        if {[lsearch -exact -integer $m4_tracks $pin_y] < 0} {
          fail "macro [$inst getName] at [um [$box yMin]] has its pins off the M4 tracks"
        }
        break
      }
    }
  }

  # data srams: north edge, mirrored pairs facing their logic columns
  set data [macros_of fakeram_256x128]
  set strip [concat [macros_of fakeregfile_64x64] [macros_of fakeregfile_32x46]]
  if {[llength $data] != 4} {
    fail "[llength $data] data SRAMs, the bank holds 4"
  }
  set data [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $data]
  set strip_top [$core yMax]
  foreach inst $data orientation {R180 MX R180 MX} {
    if {$inst eq ""} {
      break
    }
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
}

if {$design eq "hyvinkaa_l1c"} {
  foreach name [dict keys $macros] {
    if {$name ni {l1c_bank thermal_droop_sensor}} {
      foreach inst [dict get $macros $name] {
        fail "macro [$inst getName] is a $name, which the top does not hold"
      }
    }
  }

  # banks in two rows of four, bank b in column b mod 4 and row b div 4, upright
  set banks [dict create]
  foreach inst [macros_of l1c_bank] {
    if {![regexp {^u_bank([0-7])$} [$inst getName] -> number]} {
      fail "bank [$inst getName] is not one of u_bank0 to u_bank7"
      continue
    }
    dict set banks $number $inst
    if {[$inst getOrient] ne "R0"} {
      fail "[$inst getName] is [$inst getOrient], not R0"
    }
  }
  if {[dict size $banks] != 8} {
    fail "[dict size $banks] banks, the top holds 8"
  } else {
    set widest [expr {round([dict get $target channel] * $dbu)}]
    for {set bank 0} {$bank < 8} {incr bank} {
      set box [[dict get $banks $bank] getBBox]
      set row_mate [[dict get $banks [expr {$bank < 4 ? $bank : $bank - 4}]] getBBox]
      if {$bank >= 4 && [$box xMin] != [$row_mate xMin]} {
        fail "u_bank$bank is not in the column of u_bank[expr {$bank - 4}]"
      }
      if {$bank % 4 && [$box yMin] != [[[dict get $banks [expr {$bank - 1}]] getBBox] yMin]} {
        fail "u_bank$bank is not in the row of u_bank[expr {$bank - 1}]"
      }
      if {$bank % 4} {
        set west [[dict get $banks [expr {$bank - 1}]] getBBox]
        set channel [expr {[$box xMin] - [$west xMax]}]
        if {$channel <= 0} {
          fail "u_bank$bank is not east of u_bank[expr {$bank - 1}]"
        } elseif {$bank % 4 != 2 && $channel > $widest} {
          fail "the channel west of u_bank$bank is [um $channel] um wide, the widest plain channel is [um $widest] um"
        }
      }
      if {$bank >= 4} {
        set channel [expr {[$box yMin] - [$row_mate yMax]}]
        if {$channel <= 0} {
          fail "u_bank$bank is not north of u_bank[expr {$bank - 4}]"
        } elseif {$channel > $widest} {
          fail "the channel south of u_bank$bank is [um $channel] um wide, the widest plain channel is [um $widest] um"
        }
      }
    }
  }

  # sensor at the centre of the array, in the central channel, with its halo and an
  # obstruction on M1 to M5 over it
  set sensors [macros_of thermal_droop_sensor]
  if {[llength $sensors] != 1 || [[lindex $sensors 0] getName] ne "u_sensor"} {
    fail "the top holds [llength $sensors] sensors, not one u_sensor"
  } elseif {[dict size $banks] == 8} {
    set sensor [lindex $sensors 0]
    set box [$sensor getBBox]
    set halo [expr {round([dict get $target halo] * $dbu)}]
    if {[$sensor getOrient] ne "R0"} {
      fail "u_sensor is [$sensor getOrient], not R0"
    }
    set west [expr {[[[dict get $banks 1] getBBox] xMax]}]
    set east [expr {[[[dict get $banks 2] getBBox] xMin]}]
    set south [expr {[[[dict get $banks 1] getBBox] yMax]}]
    set north [expr {[[[dict get $banks 5] getBBox] yMin]}]
    set grid_x [expr {round(0.432 * $dbu)}]
    if {abs(([$box xMin] + [$box xMax]) - ($west + $east)) > $grid_x || abs(([$box yMin] + [$box yMax]) - ($south + $north)) > $grid_x} {
      fail "u_sensor is not at the centre of the bank array"
    }
    if {[$box xMin] - $halo < $west || [$box xMax] + $halo > $east} {
      fail "u_sensor and its halo do not fit in the central channel ([um [expr {$east - $west}]] um)"
    }
    set covered 0
    foreach blockage [$block getBlockages] {
      set blocked [$blockage getBBox]
      if {![$blockage isSoft] && [$blocked xMin] <= [$box xMin] - $halo && [$blocked yMin] <= [$box yMin] - $halo &&
          [$blocked xMax] >= [$box xMax] + $halo && [$blocked yMax] >= [$box yMax] + $halo} {
        set covered 1
      }
    }
    if {!$covered} {
      fail "no hard placement blockage covers u_sensor and its [um $halo] um halo"
    }

    # On M5 the obstruction may stop below the lowest signal pin, which is reached from
    # above.
    set pin_bottom [$box yMax]
    foreach iterm [$sensor getITerms] {
      if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
        set pin_bottom [expr {min($pin_bottom, [[$iterm getBBox] yMin])}]
      }
    }
    foreach layer {M1 M2 M3 M4 M5} {
      set top [expr {$layer eq "M5" ? $pin_bottom - round(0.5 * $dbu) : [$box yMax]}]
      set covered 0
      foreach obstruction [$block getObstructions] {
        set shape [$obstruction getBBox]
        if {[[$shape getTechLayer] getName] eq $layer && [$shape xMin] <= [$box xMin] && [$shape xMax] >= [$box xMax] &&
            [$shape yMin] <= [$box yMin] && [$shape yMax] >= $top} {
          set covered 1
        }
      }
      if {!$covered} {
        fail "no $layer obstruction covers u_sensor"
      }
    }
    lappend keepouts [list "u_sensor halo" [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# keep-outs: macro halos and placement blockages
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft]} {
    lappend keepouts [list blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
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
set unscanned [dict create]
foreach pattern [dict get $target unscanned] {
  dict set unscanned $pattern {}
}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $name]} {
    continue
  }
  set listed ""
  dict for {pattern found} $unscanned {
    if {[string match $pattern [$inst getName]]} {
      set listed $pattern
    }
  }
  if {$listed ne "" && [regexp {^DFFASRHQN} $name]} {
    dict lappend unscanned $listed [$inst getName]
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
dict for {pattern found} $unscanned {
  if {[llength $found] != 1} {
    fail "[llength $found] DFFASRHQN flops match $pattern, which the targets leave off the chains, not one"
  } else {
    puts "off the chains: [lindex $found 0]"
  }
}

# chains from scan_in[k] to scan_out[k]
# Loads of NET reached through buffers and inverters, as {kind target inversions}: a
# flop by its SI, a scan_out port, a bank by its scan_in pin, or any other pin.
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
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> bit]} {
        lappend found [list macro [list $inst $bit] $inversions]
      } elseif {$pin eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[llength [set input [buffer_input $inst]]] && [lindex $input 0] eq $iterm} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {$inversions + [lindex $input 1]}]]
      } else {
        lappend found [list other "[$inst getName]/$pin" $inversions]
      }
    }
  }
  return $found
}

# A synchronizer stage by its instance and bit, or nothing for another flop.
proc sync_stage {inst stage} {
  set pattern [format {^(.*/)?stage%d(\\?\[[0-9]+\\?\])?\$} $stage]
  if {[regexp $pattern [$inst getName] -> prefix index]} {
    return "${prefix}stage$index"
  }
  return ""
}

# Follows the chain from scan_in[k]: its flops, clock edges, banks passed and end.
proc trace_chain {k} {
  global block on_chain
  set port [$block findBTerm "scan_in\[$k\]"]
  if {$port eq "NULL"} {
    fail "no port scan_in\[$k\]"
    return {}
  }
  set net [$port getNet]
  set flops {}
  set edges {}
  set clocks {}
  set banks {}
  set last ""
  set end ""
  while {$net ne "NULL"} {
    set loads [scan_loads $net]

    # The functional constraints take scan_in as feeding scan inputs alone.
    set others [lsearch -all -inline -index 0 $loads other]
    if {$last eq "" && [llength $others]} {
      fail "chain $k: scan_in\[$k\] also drives [join [lmap entry $others {lindex $entry 1}] {, }]"
    }
    set loads [lsearch -all -inline -not -index 0 $loads other]
    if {[llength $loads] != 1} {
      fail "chain $k: [llength $loads] scan loads after [expr {$last eq {} ? "scan_in\[$k\]" : $last}]"
      break
    }
    lassign [lindex $loads 0] kind load inversions
    if {$kind eq "port"} {
      set end $load
      break
    }
    if {$kind eq "macro"} {
      lassign $load inst bit
      lappend banks "[$inst getName]/scan_in\[$bit\]"
      set last "[$inst getName]/scan_out\[$bit\]"
      set output [$inst findITerm "scan_out\[$bit\]"]
      set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
      continue
    }
    if {[dict exists $on_chain $load]} {
      fail "chain $k: [$load getName] is on two chains or on a loop"
      break
    }
    dict set on_chain $load $k
    set edge [expr {[string match SDFL* [[$load getMaster] getName]] ? "fall" : "rise"}]
    lassign [source_port [[$load findITerm CLK] getNet]] clock clock_inversions
    if {$clock_inversions % 2} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    }
    lappend flops $load
    lappend edges $edge
    dict set clocks $clock 1
    set last [$load getName]
    set net [[$load findITerm QN] getNet]
  }
  return [list $flops $edges [dict keys $clocks] $banks $end]
}

set on_chain [dict create]
set chains {}
foreach {clock first count} [dict get $target chains] {
  for {set k $first} {$k < $first + $count} {incr k} {
    lappend chains [list $k $clock]
  }
}
for {set k 0} {$k < [dict get $target bank_chains]} {incr k} {
  lappend chains [list $k bank]
}
if {!$stitched && ![llength [lmap inst $scan_flops {if {[[$inst findITerm SI] getNet] eq "NULL"} continue; set inst}]]} {
  lappend notes "chains not stitched yet at stage $stage"
} else {
  set lengths [dict create]
  foreach entry $chains {
    lassign $entry k clock
    set traced [trace_chain $k]
    if {![llength $traced]} {
      continue
    }
    lassign $traced flops edges clocks banks end
    set length [llength $flops]
    if {$end ne "scan_out\[$k\]"} {
      fail "chain $k ends at [expr {$end eq {} ? {no port} : $end}], not at scan_out\[$k\]"
    }
    if {$clock eq "bank"} {
      set bank "u_bank[expr {$k / 4}]/scan_in\[[expr {$k % 4}]\]"
      if {$banks ne [list $bank] || $length} {
        fail "chain $k passes [expr {[llength $banks] ? [join $banks {, }] : {no bank}}] and $length top flops, not $bank alone"
      }
      puts "chain $k: scan_in\[$k\] through [join $banks {, }] to $end"
      continue
    }
    if {[llength $banks]} {
      fail "chain $k of $clock passes the bank pins [join $banks {, }]"
    }
    if {[llength $clocks] != 1 || [lindex $clocks 0] ne $clock} {
      fail "chain $k is on [join $clocks {, }], not on $clock alone"
    }

    # falling-edge flops first, then rising-edge ones
    set rising [lsearch -exact $edges rise]
    if {$rising >= 0 && [lsearch -exact [lrange $edges $rising end] fall] >= 0} {
      fail "chain $k has a falling-edge flop after a rising-edge one"
    }

    # every synchronizer first stage followed directly by its own second stage
    foreach inst $flops next [lrange $flops 1 end] {
      set first [sync_stage $inst 1]
      if {$first ne ""} {
        if {$next eq ""} {
          fail "chain $k ends on the synchronizer first stage [$inst getName]"
        } elseif {[sync_stage $next 2] ne $first} {
          fail "chain $k: the synchronizer first stage [$inst getName] is followed by [$next getName]"
        }
      }
    }
    dict lappend lengths $clock $length
    set fall_count [llength [lsearch -all -exact $edges fall]]
    puts "chain $k: scan_in\[$k\] to $end, $length flops on $clock ($fall_count on the falling edge), output [expr {$length % 2 ? {inverted} : {true}}]"
  }
  if {[dict size $on_chain] != [llength $scan_flops]} {
    fail "[expr {[llength $scan_flops] - [dict size $on_chain]}] scan flops are on no chain"
  }
  dict for {clock clock_lengths} $lengths {
    if {[tcl::mathfunc::max {*}$clock_lengths] - [tcl::mathfunc::min {*}$clock_lengths] > 2} {
      fail "chains on $clock are not balanced: $clock_lengths"
    }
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
