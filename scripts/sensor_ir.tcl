# Static IR drop at the supply pins of u_sensor, from the voltage maps that signoff's ir
# check leaves (one NET.voltage.csv per supply net), against the specification's 1%.
# The supply is the nominal voltage of the Liberty file given, the corner of the maps.
proc fail {message} {
  puts "sensor_ir: FAIL $message"
  exit 1
}

if {$argc != 2} {
  puts stderr "usage: tclsh sensor_ir.tcl MAP_FOLDER LIBERTY"
  exit 2
}
lassign $argv folder liberty
set limit 1.0
set sensor u_sensor

if {[catch {open $liberty} stream]} {
  fail "no Liberty file $liberty"
}
if {![regexp {nom_voltage\s*:\s*"?([0-9.]+)} [read $stream] -> supply]} {
  fail "$liberty states no nom_voltage"
}
close $stream

set maps [lsort [glob -nocomplain -directory $folder *.voltage.csv]]
if {![llength $maps]} {
  fail "no voltage maps in $folder"
}

set worst {}
set kinds {}
foreach map $maps {
  set net [string map {.voltage.csv {}} [file tail $map]]
  set stream [open $map]
  set columns [split [string trim [gets $stream]] ,]
  set fields {}
  foreach name {Instance Voltage {X location} {Y location}} {
    set index [lsearch -exact $columns $name]
    if {$index < 0} {
      fail "$map has no column $name"
    }
    lappend fields $index
  }
  lassign $fields instance_column voltage_column x_column y_column

  # Rows of all instances tell a power net from a ground net; rows of the sensor give
  # its pins.
  set total 0.0
  set rows 0
  set pins {}
  while {[gets $stream line] >= 0} {
    set values [split $line ,]
    set voltage [lindex $values $voltage_column]
    if {![string is double -strict $voltage]} {
      fail "$map: unreadable line: $line"
    }
    set total [expr {$total + $voltage}]
    incr rows
    if {[string map {\\ {}} [lindex $values $instance_column]] eq $sensor} {
      lappend pins [list $voltage [lindex $values $x_column] [lindex $values $y_column]]
    }
  }
  close $stream
  if {!$rows} {
    fail "$map holds no voltages"
  }
  if {![llength $pins]} {
    continue
  }
  set kind [expr {$total / $rows > $supply / 2 ? "power" : "ground"}]
  dict set kinds $kind $net
  foreach pin $pins {
    lassign $pin voltage x y
    set drop [expr {$kind eq "power" ? $supply - $voltage : $voltage}]
    set percent [expr {100.0 * $drop / $supply}]
    puts [format "sensor_ir: %s pin at (%s, %s): %.2f mV, %.3f%%" $net $x $y [expr {1e3 * $drop}] $percent]
    if {![llength $worst] || $percent > [lindex $worst 0]} {
      set worst [list $percent $drop $net $x $y]
    }
  }
}
foreach kind {power ground} {
  if {![dict exists $kinds $kind]} {
    fail "no $kind map in $folder holds a pin of $sensor"
  }
}

lassign $worst percent drop net x y
set line [format "worst %.3f%% (%.2f mV of %.2f V) on %s at (%s, %s), at most %.0f%%" \
  $percent [expr {1e3 * $drop}] $supply $net $x $y $limit]
if {$percent > $limit} {
  fail $line
}
puts "sensor_ir: $line"
