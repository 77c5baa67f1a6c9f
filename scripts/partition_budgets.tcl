# Partition budgets of the bank's port groups at the slow corner, one level a session:
# the bank alone (BUDGET_SIDE=bank) or the top with the bank views (top), whose session
# prints the table of both.
proc fail {message} {
  puts "partition_budgets: FAIL $message"
  exit 1
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# budgets from Hyvinkaa-L1C specification, Partition budgets, the bank's after the
# uncertainty
set root [file normalize [file join [file dirname [info script]] ..]]
set side $::env(BUDGET_SIDE)
switch $side {
  bank {
    set sdc $root/constraints/l1c_bank.func.sdc
    set budget 382.0
  }
  top {
    set sdc $root/constraints/hyvinkaa_l1c.func.sdc
    set budget 500.0
  }
  default {
    fail "BUDGET_SIDE is $side, not bank or top"
  }
}
set odb [file join $::env(RESULTS_DIR) $::env(BUDGET_ODB)]
set spef $::env(BUDGET_SPEF)
if {$spef ne "placement"} {
  set spef [file join $::env(RESULTS_DIR) $spef]
}
set rows_file $::env(BUDGET_ROWS)
file delete $rows_file
foreach file [concat $::env(SLOW_LIB_FILES) $sdc $odb [expr {$spef eq "placement" ? {} : $spef}]] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}

# port groups of l1c_bank, by interface
set groups {
  reset    {core_rst_n}
  scan     {scan_en scan_in* scan_out*}
  request  {req_*}
  response {rsp_* fwd_credit gap_request}
  miss     {l2_*}
  fill     {fill_*}
  events   {ev_* insert_lru}
}

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $odb
if {$spef eq "placement"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc read_parasitics {} {
  if {$::spef eq "placement"} {
    estimate_parasitics -placement
  } else {
    read_spef $::spef
  }
}

# The constraints pick the reference register when they are read, so the tree is
# declared built and the parasitics are read first. They are read again afterwards,
# since a load that the constraints set later is not timed until then.
read_parasitics
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
unset -nocomplain ::env(L1C_SCAN_EN_FREE)
read_sdc $sdc
read_parasitics

set reference ""
foreach name [array names ::clock_arrival::chosen core_clk,*] {
  set reference $::clock_arrival::chosen($name)
}
if {$reference eq ""} {
  fail "the constraints chose no reference register for core_clk (no clock tree in $::env(BUDGET_ODB)?)"
}
set reference_name [get_full_name $reference]

# setup uncertainty as STA applies it, from the worst path out of an input port, which
# shares no clock path with its capture and so gets no reconvergence credit
set period [ps [[get_clocks core_clk] period]]
set uncertainty ""
foreach end [find_timing_paths -from [all_inputs -no_clocks] -to [all_registers -data_pins] -path_delay max] {
  if {[$end is_check] && [get_name [$end target_clk]] eq "core_clk"} {
    set uncertainty [expr {$period + [ps [$end target_clk_delay]] - [ps [$end margin]] - [ps [$end data_required_time]]}]
  }
}
if {$uncertainty eq ""} {
  fail "no path from an input port to a core_clk register, to read the uncertainty from"
}

# STA counts a port delay from the late arrival at the reference pin, for setup.
set reference_path [sta::vertex_worst_arrival_path_rf [lindex [$reference vertices] 0] rise max]
if {$reference_path eq "NULL"} {
  fail "no clock arrives at the reference $reference_name"
}
set reference_time [ps [$reference_path arrival]]

# Worst delay of each of PINS over its setup paths of core_clk, against the reference, as
# a list of pin name and delay. For pins that registers drive (to), it is the arrival at
# the pin. For pins that registers capture (from), it is the time from the pin to the
# end of the cycle that STA requires, less the uncertainty, so that the two sides of a
# crossing add up to its path.
proc group_delays {pins way} {
  if {$way eq "to"} {
    return [lrange [path_delays $pins to 1] 1 end]
  }
  # One search for all pins keeps a few paths at each endpoint. Behind a full endpoint a
  # pin that arrives early could hide a larger delay than the group's worst, and then each
  # pin is searched alone.
  set found [path_delays $pins from 8]
  if {[lindex $found 0]} {
    set found {0}
    foreach pin $pins {
      lappend found {*}[lrange [path_delays [list $pin] from 1] 1 end]
    }
  }
  return [lrange $found 1 end]
}

# Whether a pin may hide behind a full endpoint, then pin names and delays, from one
# search through PINS for each transition that keeps COUNT paths at each endpoint.
proc path_delays {pins way count} {
  foreach pin $pins {
    set names([get_full_name $pin]) 1
    foreach rf {rise fall} {
      set start [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $rf max]
      if {$start ne "NULL"} {
        set arrival([get_full_name $pin],$rf) [ps [$start arrival]]
        if {![info exists earliest($rf)] || $arrival([get_full_name $pin],$rf) < $earliest($rf)} {
          set earliest($rf) $arrival([get_full_name $pin],$rf)
        }
      }
    }
  }
  set cycle [expr {$::period - $::uncertainty + $::reference_time}]
  set hidden ""
  foreach rf {rise fall} {
    if {$way eq "to"} {
      set ends [find_timing_paths -${rf}_to $pins -path_delay max -group_path_count 1000000]
    } else {
      set ends [find_timing_paths -${rf}_through $pins -path_delay max -group_path_count 1000000 \
        -endpoint_path_count $count -unique_paths_to_endpoint]
    }
    array unset per_end
    foreach end $ends {
      if {[$end is_path_delay] || [get_name [$end target_clk]] ne "core_clk"} {
        continue
      }
      set endpoint [get_full_name [$end pin]]
      if {$way eq "to"} {
        set name $endpoint
        set delay [expr {[ps [$end data_arrival_time]] - $::reference_time}]
      } else {
        set name ""
        foreach pin [[$end path] pins] {
          if {[info exists names([get_full_name $pin])]} {
            set name [get_full_name $pin]
          }
        }
        if {$name eq "" || ![info exists arrival($name,$rf)]} {
          fail "a path to $endpoint shows no pin of the group of [get_full_name [lindex $pins 0]]"
        }
        set delay [expr {$cycle - [ps [$end slack]] - $arrival($name,$rf)}]
        if {[incr per_end($endpoint)] >= $count && [llength $pins] > 1} {
          set bound [expr {$cycle - [ps [$end slack]] - $earliest($rf)}]
          if {$hidden eq "" || $bound > $hidden} {
            set hidden $bound
          }
        }
      }
      if {![info exists worst($name)] || $delay > $worst($name)} {
        set worst($name) $delay
      }
    }
  }
  set largest [tcl::mathfunc::max -1e9 {*}[lmap {name delay} [array get worst] {set delay}]]
  return [list [expr {$hidden ne "" && $hidden > $largest}] {*}[array get worst]]
}

proc group_of {port} {
  foreach {group patterns} $::groups {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        return $group
      }
    }
  }
  return ""
}

# signal pins of the bank: its ports, or the pins of each bank instance at the top, whose
# view gives the supply pins as inputs
if {$side eq "bank"} {
  set instances l1c_bank
  foreach port [get_ports *] {
    if {[get_property $port direction] ni {power ground}} {
      lappend pins(l1c_bank) [list [get_name $port] [get_property $port direction] [sta::get_port_pin $port]]
    }
  }
} else {
  set instances [lsort [lmap cell [get_cells u_bank*] {get_full_name $cell}]]
  if {[llength $instances] != 8} {
    fail "[llength $instances] bank instances, the top holds 8"
  }
  foreach instance $instances {
    foreach pin [get_pins $instance/*] {
      if {[[sta::sta_to_db_pin $pin] getSigType] ni {POWER GROUND}} {
        lappend pins($instance) [list [$pin port_name] [get_property $pin direction] $pin]
      }
    }
  }
}

# A bank's chain pins and scan_en are wired to the top's own scan ports, so they cross
# the boundary without a top register and have no top-side budget. The top's
# constraints time them in shift alone.
proc wired_to_ports {pin way} {
  if {$way eq "in"} {
    set others [get_fanin -to $pin -flat -startpoints_only -trace_arcs all]
  } else {
    set others [get_fanout -from $pin -flat -endpoints_only -trace_arcs all]
  }
  set ports 0
  foreach other $others {
    if {$other eq $pin} {
      continue
    }
    if {![$other is_top_level_port]} {
      return 0
    }
    incr ports
  }
  return $ports
}

set scan_pins 0
foreach instance $instances {
  foreach entry $pins($instance) {
    lassign $entry port direction pin
    if {$port eq "core_clk"} {
      continue
    }
    set group [group_of $port]
    if {$group eq ""} {
      fail "$instance pin $port is in no port group"
    }
    switch $direction {
      input {
        set way in
      }
      output {
        set way out
      }
      default {
        fail "$instance pin $port has direction $direction"
      }
    }
    if {$side eq "top" && $group eq "scan"} {
      if {![wired_to_ports $pin $way]} {
        fail "$instance/$port is not wired to top ports alone, so it needs a top-side budget"
      }
      incr scan_pins
      continue
    }
    lappend members($group,$way,$instance) $pin
  }
}

# rows by group, direction and instance
set rows {}
foreach {group patterns} $groups {
  foreach way {in out} {
    foreach instance $instances {
      set key $group,$way,$instance
      if {![info exists members($key)]} {
        continue
      }
      set measure [expr {($side eq "bank") == ($way eq "in") ? "from" : "to"}]
      set delays [group_delays $members($key) $measure]
      set worst ""
      foreach {name delay} $delays {
        if {$worst eq "" || $delay > [lindex $worst 0]} {
          set worst [list $delay [lindex [split $name /] end]]
        }
      }
      set count [expr {[llength $delays] / 2}]
      if {$count} {
        lassign $worst delay port
        lappend rows [list $group $way $instance $delay $budget $port $count [llength $members($key)]]
      } else {
        lappend rows [list $group $way $instance "" $budget "" 0 [llength $members($key)]]
      }
    }
  }
}
if {$side eq "top"} {
  puts "partition_budgets: $scan_pins scan pins of the banks are wired to the top's scan ports alone"
}

set source [format "%s: %s, %s, reference %s at %.1f ps, uncertainty %.1f ps" $side $::env(BUDGET_ODB) \
  [file tail $spef] $reference_name $reference_time $uncertainty]
set out [open $rows_file w]
puts $out $source
foreach row $rows {
  puts $out $row
}
close $out

# the table, with the bank's rows ahead of the top's
set sources [list $source]
if {$side eq "top" && [info exists ::env(BUDGET_BANK_ROWS)]} {
  if {![file exists $::env(BUDGET_BANK_ROWS)]} {
    fail "no rows of the bank side in $::env(BUDGET_BANK_ROWS)"
  }
  set in [open $::env(BUDGET_BANK_ROWS)]
  set sources [list [gets $in] $source]
  set bank_rows {}
  while {[gets $in line] >= 0} {
    if {[llength $line] != 8} {
      fail "unreadable row of the bank side: $line"
    }
    lappend bank_rows $line
  }
  close $in
  if {![llength $bank_rows]} {
    fail "$::env(BUDGET_BANK_ROWS) holds no rows"
  }
  set rows [concat $bank_rows $rows]
}

foreach line $sources {
  puts "partition_budgets: $line"
}
puts [format "  %-9s %-3s %-9s %11s %7s %10s %7s  %s" group dir instance "worst delay" budget slack timed "worst pin"]
set misses 0
foreach row $rows {
  lassign $row group way instance delay budget port count total
  if {$delay eq ""} {
    incr misses
    puts [format "  %-9s %-3s %-9s %11s %4.0f ps %10s %3d/%-3d  no timed path  MISS" $group $way $instance - $budget - $count $total]
    continue
  }
  set slack [expr {$budget - $delay}]
  set line [format "  %-9s %-3s %-9s %8.1f ps %4.0f ps %7.1f ps %3d/%-3d  %s" $group $way $instance $delay $budget $slack $count $total $port]
  if {$slack < 0} {
    incr misses
    append line "  MISS"
  }
  puts $line
}
if {$misses} {
  puts "partition_budgets: FAIL $misses of [llength $rows] groups over their budget or without a timed path"
  exit 1
}
puts "partition_budgets: all [llength $rows] groups within their budgets"
