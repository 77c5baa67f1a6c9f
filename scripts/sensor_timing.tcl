# Slack of the sensor interface at one corner: temp_code and temp_valid into the
# rising-edge flops of the sensor domain, and trim from its falling-edge flops into the
# sensor's setup and hold checks.
set check sensor_timing
source [file join [file dirname [info script]] top_session.tcl]
set failures 0

proc fail {message} {
  puts "sensor_timing: FAIL $message"
  incr ::failures
}

# The flop on PATH other than the sensor, with the clock edge it runs on.
proc path_flop {path} {
  foreach pin [$path pins] {
    set inst [$pin instance]
    if {$inst ne "NULL" && [get_full_name $inst] ne "u_sensor" && [regexp {^SDF([HL])} [get_property $inst ref_name] -> edge]} {
      return [list [get_full_name $inst] [expr {$edge eq "H" ? "rise" : "fall"}]]
    }
  }
  return {}
}

puts "sensor_timing: $corner corner, $parasitics"
foreach {group pattern direction edge} {
  sample {u_sensor/temp_code[*] u_sensor/temp_valid} from rise
  trim {u_sensor/trim[*]} to fall
} {
  foreach {kind delay} {setup max hold min} {
    set worst ""
    foreach pin [get_pins $pattern] {
      set name [get_full_name $pin]
      if {$direction eq "from"} {
        set ends [find_timing_paths -through $pin -path_delay $delay]
      } else {
        set ends [find_timing_paths -to $pin -path_delay $delay]
      }
      if {![llength $ends]} {
        fail "$name has no timed $kind path"
        continue
      }
      set end [lindex $ends 0]
      set slack [ps [$end slack]]
      lassign [path_flop [$end path]] flop flop_edge
      if {$flop_edge ne $edge} {
        fail "$name: its $kind path runs from or to [expr {$flop eq {} ? {no scan flop} : $flop}], not a $edge-edge flop"
      }
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $name $flop]
      }
    }
    if {$worst eq ""} {
      continue
    }
    lassign $worst slack name flop
    set line [format "%-6s %-5s %-4s slack %8.1f ps  %s, %s" $group $kind $corner $slack $name $flop]
    if {$slack < 0} {
      fail $line
    } else {
      puts "  $line"
    }
  }
}
if {$failures} {
  puts "sensor_timing: $failures failures at the $corner corner"
  exit 1
}
puts "sensor_timing: $corner corner passes"
