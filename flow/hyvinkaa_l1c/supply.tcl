# Feed model of the top. The supply enters through flip-chip bumps of
# 16 um on a 50 um pitch for each rail. VDD and VSS rows alternate every
# 25 um, and the array is anchored on the sensor, so that a VDD bump lies
# 12.5 um south of the sensor centre and a VSS bump 12.5 um north of it.

namespace eval supply {
  variable bump_pitch 50.0
  variable bump_row_offset 12.5
  variable bump_size 16.0
  variable centre_channel_half 16.0
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set supply::core_left [expr {double([$core xMin]) / $dbu}]
set supply::core_bottom [expr {double([$core yMin]) / $dbu}]
set supply::die_width [expr {double([$die xMax]) / $dbu}]
set supply::die_height [expr {double([$die yMax]) / $dbu}]

set sensor [$block findInst u_sensor]
if {$sensor eq "NULL"} {
  error "no sensor instance u_sensor"
}
set sensor_box [$sensor getBBox]
set supply::sensor_x [expr {([$sensor_box xMin] + [$sensor_box xMax]) / 2.0 / $dbu}]
set supply::sensor_y [expr {([$sensor_box yMin] + [$sensor_box yMax]) / 2.0 / $dbu}]

# offset that puts a VDD strap centre at the sensor centre plus shift,
# counted as pdngen counts it, from the core edge to the first strap edge
proc supply::strap_offset {axis pitch shift width spacing} {
  variable sensor_x
  variable sensor_y
  variable core_left
  variable core_bottom
  if {$axis eq "x"} {
    set centre [expr {$sensor_x + $shift - $core_left}]
  } else {
    set centre [expr {$sensor_y + $shift - $core_bottom}]
  }
  set offset [expr {fmod($centre - $width / 2.0, $pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $pitch}]
  }
  return [format %.3f $offset]
}

# offset of a horizontal strap pair of the given span that keeps clear of
# every row of macro signal pins, with 0.1 um to spare
proc supply::clear_offset {pitch span} {
  variable core_bottom
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rows {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set origin_y [lindex [$inst getOrigin] 1]
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set low [expr {double($origin_y + [$box yMin]) / $dbu - $core_bottom - 0.1}]
          set high [expr {double($origin_y + [$box yMax]) / $dbu - $core_bottom + 0.1}]
          lappend rows [list [format %.3f $low] [format %.3f $high]]
        }
      }
    }
  }
  set rows [lsort -unique $rows]
  for {set offset 0.0} {$offset < $pitch} {set offset [expr {$offset + 0.064}]} {
    set clear 1
    foreach row $rows {
      lassign $row low high
      set start [expr {fmod($low - $offset, $pitch)}]
      if {$start < 0} {
        set start [expr {$start + $pitch}]
      }
      if {$start < $span || $start + ($high - $low) > $pitch} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return [format %.3f $offset]
    }
  }
  error "no M6 offset keeps clear of the macro pin rows"
}

# bumps as {net x y}
proc supply::bumps {} {
  variable sensor_x
  variable sensor_y
  variable die_width
  variable die_height
  variable bump_pitch
  variable bump_row_offset
  variable bump_size
  set half [expr {$bump_size / 2.0}]
  set found {}
  foreach {net start} [list VDD [expr {$sensor_y - $bump_row_offset}] VSS [expr {$sensor_y + $bump_row_offset}]] {
    set first_row [expr {ceil(($half - $start) / $bump_pitch)}]
    set first_column [expr {ceil(($half - $sensor_x) / $bump_pitch)}]
    for {set y [expr {$start + $first_row * $bump_pitch}]} {$y + $half <= $die_height} {set y [expr {$y + $bump_pitch}]} {
      for {set x [expr {$sensor_x + $first_column * $bump_pitch}]} {$x + $half <= $die_width} {set x [expr {$x + $bump_pitch}]} {
        lappend found [list $net $x $y]
      }
    }
  }
  return $found
}
