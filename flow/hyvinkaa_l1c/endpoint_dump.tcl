# worst endpoints of setup at SS and hold at FF, and the slack of the
# endpoints that another stage listed, for the correlation of the global
# route's estimate with extraction
proc endpoint_dump {file {count 20} {listed_file ""}} {
  set out [open $file w]
  foreach {class delay corner} {setup max slow hold min fast} {
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count $count \
                    -endpoint_path_count 1 -sort_by_slack] {
      puts $out [format "worst %s %s %.1f" $class [get_full_name [get_property $path endpoint]] \
        [get_property $path slack]]
    }
  }
  if {$listed_file ne ""} {
    set channel [open $listed_file]
    foreach line [split [read $channel] "\n"] {
      if {![regexp {^worst (setup|hold) (\S+) } $line -> class pin]} continue
      set delay [expr {$class eq "setup" ? "max" : "min"}]
      set corner [expr {$class eq "setup" ? "slow" : "fast"}]
      # an endpoint is a register pin or an output port
      set to [get_pins -quiet $pin]
      if {$to eq ""} {
        set to [get_ports $pin]
      }
      set path [lindex [find_timing_paths -path_delay $delay -corner $corner -to $to] 0]
      set slack [expr {$path eq "" ? "unconstrained" : [format %.1f [get_property $path slack]]}]
      puts $out "listed $class $pin $slack"
    }
    close $channel
  }
  puts $out [format "slew misses %d" [sta::max_slew_violation_count]]
  close $out
}
