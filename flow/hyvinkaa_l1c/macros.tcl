source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

set banks {}
set sensor ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "l1c_bank"} {
    if {![regexp {u_bank([0-7])$} [$inst getName] -> number]} {
      error "bank instance [$inst getName] is not named u_bank0 to u_bank7"
    }
    dict set banks $number $inst
  } elseif {$master eq "thermal_droop_sensor"} {
    set sensor $inst
  }
}
if {[dict size $banks] != 8 || $sensor eq ""} {
  error "expected eight l1c_bank and one thermal_droop_sensor, found [dict size $banks] and [llength $sensor]"
}

# banks in two rows of four
set bank_master [[dict get $banks 0] getMaster]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set origins [outline::bank_origins $bank_width $bank_height]
for {set number 0} {$number < 8} {incr number} {
  set inst [dict get $banks $number]
  lassign [lrange $origins [expr {2 * $number}] [expr {2 * $number + 1}]] x y
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts [format "placed %s at %.3f %.3f" [$inst getName] $x $y]
}

# sensor at the array centre
set sensor_master [$sensor getMaster]
set sensor_width [microns [$sensor_master getWidth]]
set sensor_height [microns [$sensor_master getHeight]]
lassign [outline::sensor_origin $bank_width $bank_height $sensor_width $sensor_height] x y
place_macro -macro_name [$sensor getName] -location [list $x $y] -orientation R0 -exact
$sensor setPlacementStatus FIRM
puts [format "placed %s at %.3f %.3f" [$sensor getName] $x $y]

# No cell may stand in the sensor's 4 um halo: the instance halo cuts the
# rows, and a blockage keeps the placer out.
set halo 4.0
set box [$sensor getBBox]
odb::dbBox_create $sensor [dbu $halo] [dbu $halo] [dbu $halo] [dbu $halo]
odb::dbBlockage_create $block \
  [dbu [expr {[microns [$box xMin]] - $halo}]] [dbu [expr {[microns [$box yMin]] - $halo}]] \
  [dbu [expr {[microns [$box xMax]] + $halo}]] [dbu [expr {[microns [$box yMax]] + $halo}]]

# Top signals stay on M6 and above over the sensor. On M5 the obstruction
# ends below the lowest signal pin, which is reached from the north.
set pin_bottom [$box yMax]
foreach mterm [$sensor_master getMTerms] {
  if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
  foreach mpin [$mterm getMPins] {
    foreach geometry [$mpin getGeometry] {
      set pin_bottom [expr {min($pin_bottom, [$box yMin] + [$geometry yMin])}]
    }
  }
}
set m5_spacing [dbu 0.2]
foreach layer {M1 M2 M3 M4 M5} {
  set top [$box yMax]
  if {$layer eq "M5"} {
    set top [expr {$pin_bottom - $m5_spacing}]
  }
  odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] [$box yMin] [$box xMax] $top
}
