# Bad input for the trial's wire comparison: one held net of the routed ECO gets a new
# wire, its first straight segment moved one track over.
source [file join [file dirname [info script]] .. .. flow hyvinkaa_l1c eco_unroute.tcl]
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set listed [dict create]
foreach list_file $::env(LISTED_NETS) {
  set channel [open $list_file]
  foreach name [split [string trim [read $channel]] \n] {
    dict set listed $name 1
  }
  close $channel
}

set moved ""
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [eco::signal_nets $block]] {
  if {[dict exists $listed [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  foreach entry [eco::wire_shapes [$net getWire]] {
    lassign $entry via name x_min y_min x_max y_max
    if {$via eq "NULL" && $name in {M2 M3 M4 M5}} {
      set moved $net
      break
    }
  }
  if {$moved ne ""} {
    break
  }
}
if {$moved eq ""} {
  error "eco_trial_move_wire.tcl: no held net with a straight segment"
}

set layer [[ord::get_db_tech] findLayer $name]
set pitch [$layer getPitch]
set width [$layer getWidth]
odb::dbWire_destroy [$moved getWire]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $moved]
$encoder newPath $layer ROUTED
if {$x_max - $x_min > $y_max - $y_min} {
  set y [expr {($y_min + $y_max) / 2 + $pitch}]
  $encoder addPoint [expr {$x_min + $width / 2}] $y
  $encoder addPoint [expr {$x_max - $width / 2}] $y
} else {
  set x [expr {($x_min + $x_max) / 2 + $pitch}]
  $encoder addPoint $x [expr {$y_min + $width / 2}]
  $encoder addPoint $x [expr {$y_max - $width / 2}]
}
$encoder end
write_db $::env(BAD_ODB)
puts "eco_trial_move_wire.tcl: [$moved getName] moved one track on $name"
