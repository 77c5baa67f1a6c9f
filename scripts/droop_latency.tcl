# Worst latency from a change of u_sensor/droop_alert to the output sensor_droop_alert,
# d + s + 3T + q as Hyvinkaa-L1C verification, Droop alert latency, counts it.
set check droop_latency
source [file join [file dirname [info script]] top_session.tcl]
set period [get_property [get_clocks core_clk] period]
set limit 4

proc fail {message} {
  puts "droop_latency: FAIL $message"
  exit 1
}

proc is_flop {inst} {
  return [regexp {^(SDF|DFF)} [get_property $inst ref_name]]
}

proc flop_of {pin} {
  set inst [$pin instance]
  if {![is_flop $inst]} {
    fail "[get_full_name $pin] is not on a register"
  }
  return $inst
}

# The sensor's Liberty gives droop_alert no arc, so it is no startpoint. An input delay
# of 0 against core_clk makes it one for this measure. A pulse that falls before an
# edge reaches the first stage through the catch flop's set and output, arcs that STA
# leaves out unless asked.
sta::set_preset_clr_arcs_enabled 1
set_input_delay 0 -clock core_clk [get_pins u_sensor/droop_alert]

# first stage; the alert also reaches the catch flop beside it, whose set arc is
# part of the worst path to the first stage
set ends [find_timing_paths -from [get_pins u_sensor/droop_alert] -path_delay max -group_path_count 10 \
  -endpoint_path_count 1]
set first ""
foreach candidate $ends {
  set inst [flop_of [$candidate pin]]
  if {[regexp {^(.*/)stage1} [get_full_name $inst] -> synchronizer]} {
    if {$first ne ""} {
      fail "droop_alert reaches two first stages, [get_full_name $first] and [get_full_name $inst]"
    }
    set first $inst
    set end $candidate
  } elseif {![regexp {/caught} [get_full_name $inst]]} {
    fail "droop_alert reaches [get_full_name [$candidate pin]], neither a first stage nor the catch flop"
  }
}
if {$first eq ""} {
  fail "droop_alert reaches no synchronizer first stage"
}
set wire [ps [$end data_arrival_time]]
set setup [ps [$end margin]]
set first_clock [ps [$end target_clk_delay]]

# second stage and output register
set second [get_cells -quiet "${synchronizer}stage2*"]
if {[llength $second] != 1} {
  fail "no single second stage beside [get_full_name $first]"
}
set ends [find_timing_paths -to [get_ports sensor_droop_alert] -path_delay max]
if {![llength $ends]} {
  fail "no timed path to sensor_droop_alert"
}
set end [lindex $ends 0]
set output ""
foreach pin [[$end path] pins] {
  if {[$pin instance] ne "NULL" && [is_flop [$pin instance]]} {
    set output [$pin instance]
  }
}
if {$output eq ""} {
  fail "sensor_droop_alert is not driven from a register"
}
set out [expr {[ps [$end data_arrival_time]] - $first_clock}]

# stages in order; this search frees the paths above, whose figures are read by now
foreach {from to} [list $first $second $second $output] {
  if {![llength [find_timing_paths -from $from -to $to -path_delay max]]} {
    fail "no path from [get_full_name $from] to [get_full_name $to]"
  }
}

set latency [expr {$wire + $setup + 3 * $period + $out}]
set cycles [expr {$latency / $period}]
puts [format "droop_latency: %s corner, %s" $corner $parasitics]
puts [format "  stages      %s, %s, %s" [get_full_name $first] [get_full_name $second] [get_full_name $output]]
puts [format "  d           %8.1f ps  droop_alert to the first stage, through the catch flop where later" $wire]
puts [format "  s           %8.1f ps  setup of the first stage" $setup]
puts [format "  3T          %8.1f ps" [expr {3 * $period}]]
puts [format "  q           %8.1f ps  output register to sensor_droop_alert, less the first stage's clock" $out]
set line [format "%s: %.1f ps, %.2f core cycles (at most %d)" $corner $latency $cycles $limit]
if {$cycles > $limit} {
  fail $line
}
puts "droop_latency: $line"
