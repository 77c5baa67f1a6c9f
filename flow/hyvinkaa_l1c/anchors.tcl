# The crossbar registers of each column are placed, before global placement,
# in the rows beneath the request pins of the column's near bank, in the
# order of the pins that they drive. The near bank's register takes the rows
# next to the bank, the far bank's the rows below them. The multiplexers then
# follow their registers, so the request wiring is spread along the south
# strip instead of meeting at the ports.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# x of the bank pin that a flop drives, through inverters and buffers; a
# flop that reaches none through them goes after the others
proc driven_pin_x {flop} {
  set output [$flop findITerm QN]
  if {$output eq "NULL"} {
    return ""
  }
  set nets [list [$output getNet]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          set box [[lindex [[$iterm getMTerm] getMPins] 0] getBBox]
          return [expr {[lindex [$inst getLocation] 0] + [$box xMin]}]
        }
        if {[regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return ""
}

# Rows of the strip beneath the near bank, from the bank down, with the
# instances already in them (taps) as occupied spans.
proc strip_rows {bank} {
  set block [ord::get_db_block]
  set bank_box [$bank getBBox]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [$bank_box yMin] && [$box xMin] <= [$bank_box xMin] && [$box xMax] >= [$bank_box xMax]} {
      lappend rows [list [$box yMin] $row]
    }
  }
  set rows [lsort -integer -decreasing -index 0 $rows]
  set ordered {}
  foreach entry $rows {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

proc occupied {row} {
  set block [ord::get_db_block]
  set box [$row getBBox]
  set spans {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set ibox [$inst getBBox]
    if {[$ibox yMin] >= [$box yMax] || [$ibox yMax] <= [$box yMin]} continue
    lappend spans [list [$ibox xMin] [$ibox xMax]]
  }
  return $spans
}

set placed 0
for {set column 0} {$column < 4} {incr column} {
  set bank [$block findInst u_bank$column]
  set left [[$bank getBBox] xMin]

  # flops of the column, near bank first, each in the order of its pin
  set flops {}
  foreach row {0 1} {
    set pattern [format {^u_crossbar/g_column\\?\[%d\\?\]\.u_column/g_row\\?\[%d\\?\]\.} $column $row]
    set entries {}
    foreach inst [$block getInsts] {
      if {![regexp $pattern [$inst getName]]} continue
      if {![string match SDF* [[$inst getMaster] getName]]} continue
      set x [driven_pin_x $inst]
      if {$x eq ""} {
        set x [[$bank getBBox] xMax]
      }
      lappend entries [list $x $inst]
    }
    if {![llength $entries]} {
      error "anchors.tcl: no crossbar flops for column $column row $row"
    }
    foreach entry [lsort -integer -index 0 $entries] {
      lappend flops [lindex $entry 1]
    }
  }

  # The flops take every other slot over twice the span of the request
  # pins, which leaves room beside each for its multiplexer and keeps the
  # pin density of the block at that of the strip around it.
  set right [expr {$left + round(60.0 * $dbu)}]
  set rows [strip_rows $bank]
  set row_index 0
  set row [lindex $rows 0]
  set spans [occupied $row]
  set site [[$row getSite] getWidth]
  set origin_x [lindex [$row getOrigin] 0]
  set x [expr {$origin_x + (($left - $origin_x + $site - 1) / $site) * $site}]
  foreach flop $flops {
    set width [[$flop getMaster] getWidth]
    while {1} {
      set clash 0
      foreach span $spans {
        lassign $span low high
        if {$x < $high && $x + $width > $low} {
          set x [expr {$origin_x + (($high - $origin_x + $site - 1) / $site) * $site}]
          set clash 1
        }
      }
      if {$clash} continue
      if {$x + $width <= $right} break
      incr row_index
      if {$row_index >= [llength $rows]} {
        error "anchors.tcl: no room beneath u_bank$column for its crossbar registers"
      }
      set row [lindex $rows $row_index]
      set spans [occupied $row]
      set origin_x [lindex [$row getOrigin] 0]
      set x [expr {$origin_x + (($left - $origin_x + $site - 1) / $site) * $site}]
    }
    $flop setOrient [$row getOrient]
    $flop setLocation $x [lindex [$row getOrigin] 1]
    $flop setPlacementStatus FIRM
    lappend spans [list $x [expr {$x + $width}]]
    set x [expr {$x + 2 * $width}]
    incr placed
  }
  puts [format "anchors.tcl: column %d, %d crossbar flops in %d rows beneath u_bank%d" \
    $column [llength $flops] [expr {$row_index + 1}] $column]
}
puts "anchors.tcl: $placed crossbar flops placed"

# Flops in every other slot of the given rows between left and right, in
# the order given; returns the number of rows used.
proc place_in_rows {flops rows left right} {
  set used {}
  set row_index 0
  set row [lindex $rows 0]
  set spans [occupied $row]
  set site [[$row getSite] getWidth]
  set origin_x [lindex [$row getOrigin] 0]
  set x [expr {$origin_x + (max(0, $left - $origin_x) + $site - 1) / $site * $site}]
  foreach flop $flops {
    set width [[$flop getMaster] getWidth]
    while {1} {
      set clash 0
      foreach span $spans {
        lassign $span low high
        if {$x < $high && $x + $width > $low} {
          set x [expr {$origin_x + (($high - $origin_x + $site - 1) / $site) * $site}]
          set clash 1
        }
      }
      if {$clash} continue
      if {$x + $width <= min($right, [[$row getBBox] xMax])} break
      incr row_index
      if {$row_index >= [llength $rows]} {
        error "anchors.tcl: no room for [llength $flops] flops from [[lindex $flops 0] getName]"
      }
      set row [lindex $rows $row_index]
      set spans [occupied $row]
      set origin_x [lindex [$row getOrigin] 0]
      set x [expr {$origin_x + (max(0, $left - $origin_x) + $site - 1) / $site * $site}]
    }
    $flop setOrient [$row getOrient]
    $flop setLocation $x [lindex [$row getOrigin] 1]
    $flop setPlacementStatus FIRM
    lappend spans [list $x [expr {$x + $width}]]
    set x [expr {$x + 2 * $width}]
    dict set used [lindex [$row getOrigin] 1] 1
  }
  return [dict size $used]
}

# rows whose box lies between low_y and high_y and reaches past left, in
# the order given by direction
proc rows_between {low_y high_y left direction} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $low_y || [$box yMax] > $high_y || [$box xMax] <= $left} continue
    lappend rows [list [$box yMin] $row]
  }
  set ordered {}
  foreach entry [lsort -integer -$direction -index 0 $rows] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

# x of the port that a flop drives through inverters and buffers
proc driven_port_x {flop} {
  set nets [list [[$flop findITerm QN] getNet]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        return [[[lindex [$bterm getBPins] 0] getBBox] xMin]
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  error "anchors.tcl: [$flop getName] drives no port"
}

# The L2 miss queue is placed in the strip above the l2_miss_ pins, with
# the three registers of each bit side by side in the order of the pins.
# l2_miss_ready selects all of them and has 427 ps after its port (run T6:
# with the queue in the central channel, 200 um from the pin, it missed by
# 72 ps at placement).
set pins {}
foreach bterm [$block getBTerms] {
  if {![string match l2_miss_* [$bterm getName]]} continue
  lappend pins [[lindex [$bterm getBPins] 0] getBBox]
}
set pins_left [lindex [lsort -integer [lmap box $pins {$box xMin}]] 0]
set pins_right [lindex [lsort -integer [lmap box $pins {$box xMax}]] end]
set queue {}
foreach inst [$block getInsts] {
  if {![regexp {^u_miss_router/(out_entry|skid_first|skid_second)\\?\[(\d+)\\?\]} [$inst getName] -> kind bit]} continue
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  dict set queue $bit $kind $inst
}
set entries {}
dict for {bit registers} $queue {
  set x [driven_port_x [dict get $registers out_entry]]
  dict for {kind inst} $registers {
    lappend entries [list [expr {$x * 4 + [lsearch {skid_second skid_first out_entry} $kind]}] $inst]
  }
}
set flops {}
foreach entry [lsort -integer -index 0 $entries] {
  lappend flops [lindex $entry 1]
}
set left [expr {$pins_left - round(15.0 * $dbu)}]
set rows [rows_between 0 [[[$block findInst u_bank0] getBBox] yMin] $left increasing]
set count [place_in_rows $flops $rows $left [expr {$pins_right + round(15.0 * $dbu)}]]
puts "anchors.tcl: [llength $flops] L2 miss queue flops in $count rows above the l2_miss_ pins"

# The south strip beneath u_bank1 carries the return data of lanes 0 and 4
# from the banks of the west column to their pins (the pin order puts them
# there), besides the request heads and the fill bus along the strip. Cells
# there are held to a lower density, so that the wires crossing the strip find
# tracks. Holding only the west half of the bank (run D8a) moved the
# prefetcher to the east half at 55% to 61% of its area, and the global
# route's overflow with it.
#
# The hold reaches on across the foot of the central channel to 70 um into
# the strip beneath u_bank2. With the gap slot copies (run D10) the response
# limiter left the central channel (centroid y = 86 um on D8, 54 um on D14)
# for the strip beside column 2's crossbar registers, and the repairs added
# about 150 more BUFx12f and BUFx16f there: the detailed routes of D12b and
# of replay X1 kept over 5,000 violations after five iterations, 97% of them
# in x = 340 to 420 um, y = 20 to 45 um, while the strip under the east half
# of u_bank2 held 1% to 17% of its area in cells.
set bank1 [[$block findInst u_bank1] getBBox]
set bank2 [[$block findInst u_bank2] getBBox]
set strip_density 35
set strip_left [expr {[$bank1 xMin] - round(10.0 * $dbu)}]
set strip_right [expr {[$bank2 xMin] + round(70.0 * $dbu)}]
set strip [odb::dbBlockage_create $block $strip_left 0 $strip_right [$bank1 yMin]]
$strip setMaxDensity $strip_density
puts [format "anchors.tcl: cells held to %d%% density in x %.1f to %.1f um of the south strip" \
  $strip_density [expr {$strip_left / double($dbu)}] [expr {$strip_right / double($dbu)}]]
