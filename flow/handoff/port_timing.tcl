# shared by the view and the netlist sessions of the hand-off check

proc fail {message} {
  puts "handoff_check: FAIL $message"
  exit 1
}

# clock names and periods of a views SDC, which the wrapper session cannot read
proc view_clocks {sdc} {
  set clocks {}
  set in [open $sdc]
  foreach line [split [read $in] \n] {
    if {[regexp {^\s*create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)} $line -> name period]} {
      lappend clocks $name $period
    }
  }
  close $in
  if {![llength $clocks]} {
    fail "no create_clock in $sdc"
  }
  return $clocks
}

# Every port is timed against an ideal edge at the clock ports, with no external
# delay, no driver, no uncertainty and the modes' 4 fF on each output, so that a view
# and its netlist see exactly the same conditions. Paths between clocks are left
# out, because the view has no arc for them.
proc port_conditions {clocks} {
  set names [dict keys $clocks]
  foreach name $names {
    set_input_delay 0 -clock $name -add_delay [all_inputs -no_clocks]
    set_output_delay 0 -clock $name -add_delay [all_outputs]
  }
  set_load 4 [all_outputs]
  foreach from $names {
    foreach to $names {
      if {$from ne $to} {
        set_false_path -from [get_clocks $from] -to [get_clocks $to]
      }
    }
  }
}

proc ui {seconds} {
  return [format %.2f [sta::time_sta_ui $seconds]]
}

# Setup and hold at each input, earliest and latest clock-to-output and the output
# net's delay at each output, one line per port, clock and figure. A setup check
# counts from the capturing edge after the launch at 0, a hold check from the edge
# that the launch shares.
proc write_port_timing {clocks file} {
  set out [open $file w]
  set ports [concat [all_inputs -no_clocks] [all_outputs]]
  foreach port $ports {
    set name [get_full_name $port]
    set input [expr {[get_property $port direction] eq "input"}]
    if {$input} {
      set ends [find_timing_paths -from $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -to $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1]
    }
    set found 0
    foreach end $ends {
      if {[$end is_unconstrained]} continue
      set clock [get_name [$end target_clk]]
      set period [dict get $clocks $clock]
      set edge [sta::time_sta_ui [[$end target_clk_edge] time]]
      set slack [sta::time_sta_ui [$end slack]]
      set late [expr {[$end min_max] eq "max"}]
      if {$input && $late} {
        set figure setup
        set value [expr {($edge > 0 ? $edge : $edge + $period) - $slack}]
      } elseif {$input} {
        set figure hold
        set value [expr {-$slack - $edge}]
      } else {
        set figure [expr {$late ? "output_max" : "output_min"}]
        set value [sta::time_sta_ui [$end data_arrival_time]]
      }
      puts $out [format "%s %s %s %.2f" $name $clock $figure $value]

      # a path through an SRAM rests on its typical-only model
      foreach pin [[$end path] pins] {
        if {[string match fake* [[[$pin instance] cell] name]]} {
          puts $out "$name $clock sram $figure"
          break
        }
      }

      # delay of the net from the last cell to the pin, which a view lumps into a load
      if {!$input && $late} {
        lassign [[$end path] pins] pin driver
        set wire 0
        foreach transition {rise fall} {
          set wire [expr {max($wire, [get_property $pin arrival_max_$transition] - [get_property $driver arrival_max_$transition])}]
        }
        puts $out [format "%s %s output_wire %.2f" $name $clock $wire]
      }
      incr found
    }
    if {!$found} {
      puts $out "$name - none -"
    }
  }
  close $out
  puts "handoff_check: [llength $ports] ports timed into $file"
}
