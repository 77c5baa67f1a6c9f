# Writes BAD_ODB: SOURCE_ODB with the pins of response lanes 2 and 5 swapped, and on the
# north edge scan_in[0] swapped with scan_in[8] and sensor_temp_code[0] with scan_in[32].
# reg_ack goes to the south edge in place of l2_fill_beat, and a port stray_probe of no
# interface is added.
read_db $::env(RESULTS_DIR)/$::env(SOURCE_ODB)
set block [ord::get_db_block]

proc swap_pins {first second} {
  set block [ord::get_db_block]
  set places {}
  foreach name [list $first $second] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
      error "top_pin_swap.tcl: no placed port $name"
    }
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    lappend places [list $bterm [$bpin getPlacementStatus] [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBPin_destroy $bpin
  }
  foreach place $places other [lreverse $places] {
    set bpin [odb::dbBPin_create [lindex $place 0]]
    odb::dbBox_create $bpin {*}[lrange $other 2 end]
    $bpin setPlacementStatus [lindex $place 1]
  }
}

foreach {first second} {2 5} {
  swap_pins "lsu_rsp_valid\[$first\]" "lsu_rsp_valid\[$second\]"
  for {set bit 0} {$bit < 12} {incr bit} {
    swap_pins "lsu_rsp_id\[[expr {12 * $first + $bit}]\]" "lsu_rsp_id\[[expr {12 * $second + $bit}]\]"
  }
  for {set bit 0} {$bit < 128} {incr bit} {
    swap_pins "lsu_rsp_data\[[expr {128 * $first + $bit}]\]" "lsu_rsp_data\[[expr {128 * $second + $bit}]\]"
  }
}
swap_pins "scan_in\[0\]" "scan_in\[8\]"
swap_pins "sensor_temp_code\[0\]" "scan_in\[32\]"
swap_pins reg_ack l2_fill_beat

set stray [odb::dbBTerm_create [odb::dbNet_create $block stray_probe] stray_probe]
$stray setIoType INPUT

write_db $::env(RESULTS_DIR)/$::env(BAD_ODB)
puts "top_pin_swap.tcl: lanes 2 and 5, scan_in\[0\] and scan_in\[8\], sensor_temp_code\[0\] and scan_in\[32\],\
  reg_ack and l2_fill_beat swapped, stray_probe added, in $::env(BAD_ODB)"
