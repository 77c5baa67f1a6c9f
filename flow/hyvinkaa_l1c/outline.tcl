# Sourced by the floorplan scripts; make runs it as
# tclsh outline.tcl die|core BANK_LEF for DIE_AREA and CORE_AREA.

namespace eval outline {
  variable channel 12.0
  variable centre_channel 32.0
  variable side_margin 6.0
  variable south_strip 45.0
  variable north_strip 17.0
  variable core_margin 1.08
}

# Banks snap to 0.432 um in x, the common multiple of the M5 track pitch
# (0.048) and the site width (0.054), and to the 0.27 um row in y, so that
# the bank pins stay on the top's M5 tracks and the cut rows stay whole.
set outline::grid_x 0.432
set outline::grid_y 0.27

proc outline::snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc outline::snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc outline::snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# Each column and row starts one channel after the last, rounded down to the
# grid, so that no channel is wider than planned.
proc outline::bank_origins {bank_width bank_height} {
  variable channel
  variable centre_channel
  variable side_margin
  variable south_strip
  variable grid_x
  variable grid_y
  set columns [list [snap_up $side_margin $grid_x]]
  foreach gap [list $channel $centre_channel $channel] {
    lappend columns [snap_down [expr {[lindex $columns end] + $bank_width + $gap}] $grid_x]
  }
  set rows [list [snap_up $south_strip $grid_y]]
  lappend rows [snap_down [expr {[lindex $rows end] + $bank_height + $channel}] $grid_y]
  set origins {}
  for {set bank 0} {$bank < 8} {incr bank} {
    lappend origins [lindex $columns [expr {$bank % 4}]] [lindex $rows [expr {$bank / 4}]]
  }
  return $origins
}

proc outline::die_size {bank_width bank_height} {
  variable side_margin
  variable north_strip
  variable grid_x
  variable grid_y
  lassign [lrange [bank_origins $bank_width $bank_height] end-1 end] x y
  set width [snap_up [expr {$x + $bank_width + $side_margin}] $grid_x]
  set height [snap_up [expr {$y + $bank_height + $north_strip}] $grid_y]
  return [list $width $height]
}

# sensor at the centre of the partition array, between columns 1 and 2
# and between the two rows
proc outline::sensor_origin {bank_width bank_height sensor_width sensor_height} {
  variable grid_x
  variable grid_y
  set origins [bank_origins $bank_width $bank_height]
  set west_edge [expr {[lindex $origins 2] + $bank_width}]
  set east_edge [lindex $origins 4]
  set south_edge [expr {[lindex $origins 1] + $bank_height}]
  set north_edge [lindex $origins 9]
  set x [expr {($west_edge + $east_edge - $sensor_width) / 2.0}]
  set y [expr {($south_edge + $north_edge - $sensor_height) / 2.0}]
  return [list [snap $x $grid_x] [snap $y $grid_y]]
}

proc outline::lef_size {path cell} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set start [string first "MACRO $cell" $text]
  if {$start < 0 || ![regexp -start $start {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
    error "no SIZE of $cell in $path"
  }
  return [list $width $height]
}

if {[info exists argv0] && [file tail $argv0] eq [file tail [info script]]} {
  lassign $argv what lef
  lassign [outline::lef_size $lef l1c_bank] bank_width bank_height
  lassign [outline::die_size $bank_width $bank_height] width height
  set core_margin $outline::core_margin
  switch -- $what {
    die {
      puts "0 0 [format %.3f $width] [format %.3f $height]"
    }
    core {
      puts "$core_margin $core_margin [format %.3f [expr {$width - $core_margin}]] [format %.3f [expr {$height - $core_margin}]]"
    }
    default {
      error "usage: tclsh outline.tcl die|core BANK_LEF"
    }
  }
}
