# South edge, west to east. The response pins stand below the middle pair of data SRAMs,
# where the two halves of the way multiplexer meet, and the fill pins below the east
# column. Buses run from bit 0.
set pin_order {
  req_valid req_prefetch req_write req_tag req_set req_offset req_byte_en req_wdata req_id
  req_gap req_credit
  l2_valid l2_write l2_tag l2_set l2_offset l2_byte_en l2_wdata l2_mshr l2_grant
  core_rst_n scan_en scan_in scan_out
  rsp_valid rsp_forward rsp_id rsp_data rsp_stall fwd_credit gap_request
  ev_used ev_unused ev_pollution insert_lru
  fill_valid fill_mshr fill_beat fill_data fill_credit
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set layer [$tech findLayer M5]

# expand buses into bits
set pins {}
foreach name $pin_order {
  set bits {}
  foreach bterm [$block getBTerms] {
    set bterm_name [$bterm getName]
    if {$bterm_name eq $name} {
      lappend bits [list 0 $bterm_name]
    } elseif {[string first "$name\[" $bterm_name] == 0} {
      regexp {\[([0-9]+)\]$} $bterm_name -> index
      lappend bits [list $index $bterm_name]
    }
  }
  if {![llength $bits]} {
    error "pins.tcl: no port $name"
  }
  foreach bit [lsort -integer -index 0 $bits] {
    lappend pins [lindex $bit 1]
  }
}
set signal_count 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    incr signal_count
  }
}
if {[llength $pins] + 1 != $signal_count} {
  error "pins.tcl: the order names [llength $pins] pins and the clock, the bank has $signal_count"
}

# M5 tracks clear of the supply straps
# The grid trims a strap end that comes closer than its spacing to a pin, and the trimmed
# strap loses its via to the edge rail, so pins keep four tracks from every strap.
set grid [$block findTrackGrid $layer]
set tracks [lsort -integer [$grid getGridX]]
set die [$block getDieArea]
set core [$block getCoreArea]
set strap_width [expr {round($::env(L1C_STRAP_WIDTH) * $dbu)}]
set strap_spacing [expr {round($::env(L1C_STRAP_SPACING) * $dbu)}]
set strap_pitch [expr {round($::env(L1C_STRAP_PITCH) * $dbu)}]
set strap_offset [expr {round($::env(L1C_STRAP_OFFSET) * $dbu)}]
set clearance [expr {round(0.192 * $dbu)}]
set pair_width [expr {2 * $strap_width + $strap_spacing}]

# The tag and shadow SRAMs stand at the two ends of the edge, under the dense straps of
# pdn.tcl, so the pins keep to the span between them.
set end_width [expr {[[[ord::get_db] findMaster fakeregfile_64x64] getWidth] + round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set slots {}
foreach x $tracks {
  if {$x < [$core xMin] + $end_width || $x > [$core xMax] - $end_width} {
    continue
  }
  set phase [expr {($x - [$core xMin] - $strap_offset + $strap_width / 2) % $strap_pitch}]
  if {$phase < 0} {
    incr phase $strap_pitch
  }
  if {$phase < $pair_width + $clearance || $phase > $strap_pitch - $clearance} {
    continue
  }
  lappend slots $x
}

# clock at the middle of the edge, the others spread evenly over the free tracks
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set clock_slot 0
foreach x $slots {
  if {abs($x - $middle) < abs([lindex $slots $clock_slot] - $middle)} {
    set clock_slot [lsearch -exact $slots $x]
  }
}
set pin_length 0.24
set y [expr {[$die yMin] / double($dbu) + $pin_length / 2}]
place_pin -pin_name core_clk -layer M5 -location [list [expr {[lindex $slots $clock_slot] / double($dbu)}] $y] \
  -pin_size [list 0.024 $pin_length]
set slots [lreplace $slots [expr {$clock_slot - 1}] [expr {$clock_slot + 1}]]

set step [expr {double([llength $slots]) / [llength $pins]}]
if {$step < 2.0} {
  error "pins.tcl: [llength $pins] pins need at least [expr {2 * [llength $pins]}] free M5 tracks, the south edge has [llength $slots]"
}
set slot 0.0
foreach name $pins {
  set x [expr {[lindex $slots [expr {int($slot + $step / 2)}]] / double($dbu)}]
  place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size [list 0.024 $pin_length]
  set slot [expr {$slot + $step}]
}
puts "pins.tcl: core_clk at the middle and [llength $pins] pins on the south edge, M5, one every [format %.2f $step] free tracks"
