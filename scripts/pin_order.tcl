# Writes PIN_ORDER_FILE, the top's signal pins from PIN_ORDER_ODB in the order along each
# edge, with the interface and lane of every pin.

# A failed run leaves no table, so that an older one is not taken for this database's.
file delete $::env(PIN_ORDER_FILE)
read_db $::env(RESULTS_DIR)/$::env(PIN_ORDER_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# ports of Hyvinkaa-L1C interface as {interface width lane_width lanes}, width 0 for a
# scalar; the lane of a scan chain is its bank
set ports {
  core_clk           {"core clock" 0}
  core_rst_n         {reset 0}
  sensor_clk         {"sensor clock" 0}
  sensor_rst_n       {reset 0}
  lsu_req_valid      {"LSU request" 4 1 4}
  lsu_req_ready      {"LSU request" 4 1 4}
  lsu_req_write      {"LSU request" 4 1 4}
  lsu_req_addr       {"LSU request" 168 42 4}
  lsu_req_byte_en    {"LSU request" 32 8 4}
  lsu_req_wdata      {"LSU request" 256 64 4}
  lsu_req_id         {"LSU request" 48 12 4}
  lsu_rsp_valid      {"LSU response" 8 1 8}
  lsu_rsp_id         {"LSU response" 96 12 8}
  lsu_rsp_data       {"LSU response" 1024 128 8}
  l2_miss_valid      {"L2 miss" 0}
  l2_miss_ready      {"L2 miss" 0}
  l2_miss_write      {"L2 miss" 0}
  l2_miss_addr       {"L2 miss" 42}
  l2_miss_byte_en    {"L2 miss" 8}
  l2_miss_wdata      {"L2 miss" 64}
  l2_miss_id         {"L2 miss" 5}
  l2_fill_valid      {"L2 fill" 0}
  l2_fill_ready      {"L2 fill" 0}
  l2_fill_id         {"L2 fill" 5}
  l2_fill_beat       {"L2 fill" 0}
  l2_fill_data       {"L2 fill" 256}
  reg_req            {"register port" 0}
  reg_write          {"register port" 0}
  reg_addr           {"register port" 8}
  reg_wdata          {"register port" 32}
  reg_ack            {"register port" 0}
  reg_rdata          {"register port" 32}
  sensor_temp_code   {"sensor outputs" 10}
  sensor_temp_valid  {"sensor outputs" 0}
  sensor_droop_alert {"sensor outputs" 0}
  scan_en            {scan 0}
  scan_in            {scan 41 4 8}
  scan_out           {scan 41 4 8}
}

# Supply ports are left out, their pins being the M9 bump landings over the die.
set rows {}
set unmatched {}
set unplaced {}
set supplies {}
foreach bterm [$block getBTerms] {
  set name [string map {\\ {}} [$bterm getName]]
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies $name
    continue
  }

  if {![regexp {^([a-z0-9_]+)(?:\[([0-9]+)\])?$} $name -> base index] || ![dict exists $ports $base]} {
    lappend unmatched $name
    continue
  }
  lassign [dict get $ports $base] interface width lane_width lanes
  if {($width == 0) != ($index eq "") || ($index ne "" && $index >= $width)} {
    lappend unmatched $name
    continue
  }
  set lane ""
  if {$lane_width ne "" && $index / $lane_width < $lanes} {
    set lane [expr {$index / $lane_width}]
  }

  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend unplaced $name
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  if {$box eq ""} {
    lappend unplaced $name
    continue
  }
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]

  # south, east, north, west; each edge west to east or south to north
  if {[$box yMin] == [$die yMin]} {
    lassign [list 0 south $x] rank edge along
  } elseif {[$box xMax] == [$die xMax]} {
    lassign [list 1 east $y] rank edge along
  } elseif {[$box yMax] == [$die yMax]} {
    lassign [list 2 north $x] rank edge along
  } elseif {[$box xMin] == [$die xMin]} {
    lassign [list 3 west $y] rank edge along
  } else {
    lappend unplaced "$name (inside the die)"
    continue
  }
  lappend rows [list $rank $along $name $edge $layer \
    [format %.3f [expr {$x / $dbu}]] [format %.3f [expr {$y / $dbu}]] $interface $lane]
}

if {[llength $unmatched]} {
  puts "pin_order: FAIL no interface has the ports [join [lrange $unmatched 0 19] {, }] ([llength $unmatched] in all)"
}
if {[llength $unplaced]} {
  puts "pin_order: FAIL no pin on the die edge for the ports [join [lrange $unplaced 0 19] {, }] ([llength $unplaced] in all)"
}
if {![llength $rows]} {
  puts "pin_order: FAIL no signal pin in $::env(PIN_ORDER_ODB)"
}
if {[llength $unmatched] || [llength $unplaced] || ![llength $rows]} {
  exit 1
}

# lsort is stable: by name, then along the edge, then by edge
set rows [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $rows]]]
file mkdir [file dirname $::env(PIN_ORDER_FILE)]
set table [open $::env(PIN_ORDER_FILE) w]
puts $table "pin,edge,layer,x_um,y_um,interface,lane"
set counts [dict create]
foreach row $rows {
  puts $table [join [lrange $row 2 end] ,]
  dict incr counts [lindex $row 3]
}
close $table

set edges [join [lmap {edge count} $counts {string cat "$count $edge"}] {, }]
puts "pin_order: [llength $rows] pins of $::env(PIN_ORDER_ODB) ($edges) to $::env(PIN_ORDER_FILE)"
if {[llength $supplies]} {
  puts "pin_order: note: supply ports [join $supplies {, }] left out, their pins are bump landings over the die"
}
