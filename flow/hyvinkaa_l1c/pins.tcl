source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set track 0.048

proc bits {name low count} {
  set names {}
  for {set i $low} {$i < $low + $count} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

proc place_row {names x y} {
  foreach name $names x_pin $x {
    if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
      error "no top port $name"
    }
    place_pin -pin_name $name -layer M5 -location [list $x_pin $y] -pin_size {0.024 0.192} -force_to_die_boundary
  }
}

proc spread {count centre pitch} {
  set positions {}
  for {set i 0} {$i < $count} {incr i} {
    lappend positions [expr {$centre + ($i - ($count - 1) / 2.0) * $pitch}]
  }
  return $positions
}

# south edge in the neighbours' order
set south {}
for {set port 0} {$port < 4} {incr port} {
  lappend south "lsu_req_valid\[$port\]" "lsu_req_ready\[$port\]" "lsu_req_write\[$port\]"
  lappend south {*}[bits lsu_req_addr [expr {42 * $port}] 42]
  lappend south {*}[bits lsu_req_byte_en [expr {8 * $port}] 8]
  lappend south {*}[bits lsu_req_wdata [expr {64 * $port}] 64]
  lappend south {*}[bits lsu_req_id [expr {12 * $port}] 12]
}
foreach lane {0 4 1 5 2 6 3 7} {
  lappend south "lsu_rsp_valid\[$lane\]"
  lappend south {*}[bits lsu_rsp_id [expr {12 * $lane}] 12]
  lappend south {*}[bits lsu_rsp_data [expr {128 * $lane}] 128]
}
lappend south l2_miss_valid l2_miss_ready l2_miss_write
lappend south {*}[bits l2_miss_addr 0 42] {*}[bits l2_miss_byte_en 0 8] {*}[bits l2_miss_wdata 0 64] {*}[bits l2_miss_id 0 5]
lappend south l2_fill_valid l2_fill_ready {*}[bits l2_fill_id 0 5] l2_fill_beat {*}[bits l2_fill_data 0 256]

# The core clock and reset take a 4 um gap at the centre of the edge, and
# the other pins share what is left at a whole number of M5 tracks.
set centre [expr {$die_width / 2.0}]
set gap 4.0
set corner 6.0
set count [llength $south]
set pitch [expr {floor(($die_width - 2 * $corner - $gap) / $count / $track) * $track}]
set west_count [expr {$count / 2}]
set positions {}
for {set i 0} {$i < $count} {incr i} {
  if {$i < $west_count} {
    lappend positions [expr {$centre - $gap / 2.0 - ($west_count - $i - 0.5) * $pitch}]
  } else {
    lappend positions [expr {$centre + $gap / 2.0 + ($i - $west_count + 0.5) * $pitch}]
  }
}
place_row $south $positions 0.0
place_row {core_clk core_rst_n} [list [expr {$centre - 0.5}] [expr {$centre + 0.5}]] 0.0
puts "south edge: $count pins at [format %.3f $pitch] um, core_clk and core_rst_n at the centre"

# North edge, grouped over what each group serves: the bank chains over
# their column, the register port west of the centre, the sensor group at
# the centre and the top's own chains east of it.
set bank_master [[ord::get_db] findMaster l1c_bank]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set origins [outline::bank_origins $bank_width $bank_height]
set north_pitch 0.576
set top $die_height

for {set column 0} {$column < 4} {incr column} {
  set column_centre [expr {[lindex $origins [expr {2 * $column}]] + $bank_width / 2.0}]
  set names {}
  foreach bank [list $column [expr {$column + 4}]] {
    lappend names {*}[bits scan_in [expr {4 * $bank}] 4] {*}[bits scan_out [expr {4 * $bank}] 4]
  }
  place_row $names [spread [llength $names] $column_centre $north_pitch] $top
  dict set column_centres $column $column_centre
}

set names [list reg_req reg_write {*}[bits reg_addr 0 8] {*}[bits reg_wdata 0 32] reg_ack {*}[bits reg_rdata 0 32]]
set anchor [expr {([dict get $column_centres 1] + $centre) / 2.0}]
place_row $names [spread [llength $names] $anchor $north_pitch] $top

set names [list sensor_rst_n scan_en sensor_droop_alert sensor_temp_valid {*}[bits sensor_temp_code 0 10] scan_in\[40\] scan_out\[40\]]
place_row $names [spread [llength $names] [expr {$centre + 6.0}] $north_pitch] $top
place_row sensor_clk [expr {$centre - 2.0}] $top

set names [list {*}[bits scan_in 32 8] {*}[bits scan_out 32 8]]
set anchor [expr {([dict get $column_centres 2] + $centre) / 2.0}]
place_row $names [spread [llength $names] $anchor $north_pitch] $top

# every port must have a place
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "ports without a pin place: [lrange $missing 0 20]"
}
