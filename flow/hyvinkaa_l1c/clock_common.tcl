namespace eval clock {
  variable index 0
  variable clusters {}
}

proc clock::next_index {} {
  variable index
  incr index
  return $index
}

# Insertion delay of the bank in one of its views: the rising
# max_clock_tree_path of core_clk, or min_clock_tree_path. A view written before the bank has a tree shows its clock pin
# as the whole unbuffered net, over 50 fF, and its arcs are taken with an
# ideal clock, so the bank's registers are clocked at the pin itself.
proc clock::bank_insertion_ps {lib {side max}} {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set start [string first {pin("core_clk")} $text]
  if {$start < 0} {
    error "clock_common.tcl: no core_clk pin in $lib"
  }
  set body [string range $text $start [expr {$start + 2000}]]
  regexp {capacitance\s*:\s*([0-9.]+)} $body -> capacitance
  if {$capacitance > 50.0} {
    return 0.0
  }
  set pattern [string map [list SIDE $side] {SIDE_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}]
  if {![regexp $pattern $body -> latency]} {
    error "clock_common.tcl: no ${side}_clock_tree_path for core_clk in $lib"
  }
  return $latency
}

# register clock pins below a net, through buffers, inverters and clock gates
proc clock::sinks_below {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach current $nets {
      # the tree builder's dummy loads drive no net
      if {$current eq "NULL"} continue
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
          lappend next [[$inst findITerm GCLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          lappend next [[$inst findITerm Y] getNet]
        } else {
          lappend found $iterm
        }
      }
    }
    set nets $next
  }
  return $found
}

# STA pins of the register clock pins, by instance name
proc clock::register_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    dict set pins [[sta::sta_to_db_pin $pin] getInst] $pin
  }
  return $pins
}

# mean rising arrival at the registers below each leaf and gate tap, and at each
# bank's registers (its clock pin plus its insertion delay), in ps
proc clock::cluster_arrivals {insertion} {
  variable clusters
  set block [ord::get_db_block]
  if {![llength $clusters]} {
    set pins [register_pins]
    # the tap buffers and the tree builder's copies of them
    set taps {}
    foreach inst [$block getInsts] {
      if {[regexp {^(clone_[0-9]+_)?clock_(leaf|north|gate)[0-7]$} [$inst getName]]} {
        lappend taps [$inst getName]
      }
    }
    foreach tap [lsort $taps] {
      set members {}
      foreach iterm [sinks_below [[[$block findInst $tap] findITerm Y] getNet]] {
        if {[dict exists $pins [$iterm getInst]]} {
          lappend members [dict get $pins [$iterm getInst]]
        }
      }
      if {[llength $members]} {
        dict set clusters $tap $members
      }
    }
  }
  set arrivals {}
  dict for {name members} $clusters {
    set sum 0.0
    foreach pin $members {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    dict set arrivals $name [expr {$sum / max(1, [llength $members])}]
  }
  for {set bank 0} {$bank < 8} {incr bank} {
    set pin [get_pins u_bank$bank/core_clk]
    dict set arrivals clock_bank$bank [expr {[get_property $pin arrival_max_rise] + $insertion}]
  }
  return $arrivals
}

proc clock::db_iterm {pin} {
  set iterm [lindex [sta::sta_to_db_pin $pin] 0]
  if {$iterm eq "" || $iterm eq "NULL"} {
    error "clock_common.tcl: no database pin for [get_full_name $pin]"
  }
  return $iterm
}

proc clock::clock_cell {inst} {
  regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]
}

# the trunk from the pin to the taps feeds the banks too and stays as built
proc clock::trunk_cell {inst} {
  regexp {^clock_(trunk|tap|bank)} [$inst getName]
}

proc clock::twin {inst flavour} {
  set name [[$inst getMaster] getName]
  if {![regsub {_75t_(L|R|SL)$} $name "_75t_$flavour" twin_name] || $twin_name eq $name} {
    return NULL
  }
  return [[ord::get_db] findMaster $twin_name]
}

# the clock cells between a register and the trunk
proc clock::clock_path {iterm} {
  set cells {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} {
        set driver [$it getInst]
      }
    }
    if {$driver eq "NULL" || ![clock_cell $driver] || [trunk_cell $driver]} {
      break
    }
    lappend cells $driver
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return $cells
}

# Every driver whose register sinks see more than the limit is sized up one step a
# pass. The script given as refresh runs after each pass (new parasitics).
proc clock::size_for_slew {limit {refresh ""}} {
  set db [ord::get_db]
  set icg_sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
  set buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  set sized 0
  foreach pass {1 2 3} {
    set worst [dict create]
    foreach pin [all_registers -clock_pins] {
      if {[get_property $pin slew_max] <= $limit} {
        continue
      }
      foreach it [[[db_iterm $pin] getNet] getITerms] {
        if {[$it isOutputSignal]} {
          dict set worst [[$it getInst] getName] [$it getInst]
        }
      }
    }
    set changed 0
    dict for {name inst} $worst {
      regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> cell suffix
      set steps [expr {[string match ICG* $cell] ? $icg_sizes : $buffer_sizes}]
      set index [lsearch -exact $steps $cell]
      if {$index < 0 || $index == [llength $steps] - 1} {
        continue
      }
      $inst swapMaster [$db findMaster [lindex $steps [expr {$index + 1}]]_$suffix]
      incr sized
      incr changed
    }
    if {!$changed} {
      break
    }
    uplevel #0 $refresh
  }
  return $sized
}

# The port registers as sign-off counts them: core_clk registers of the top on a path
# from an input or to an output, scan ports left out. Returns the clock pins of all
# core_clk registers and of the port registers.
proc clock::port_registers {} {
  set registers {}
  foreach pin [all_registers -clock_pins] {
    if {[regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]] &&
        [lsearch -exact [get_property [get_property $pin clocks] full_name] core_clk] >= 0} {
      lappend registers $pin
    }
  }
  set scan_ports [dict create]
  foreach port [get_ports {scan_en scan_in* scan_out*}] {
    dict set scan_ports [get_full_name $port] 1
  }
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![dict exists $scan_ports [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![dict exists $scan_ports [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  set port_cells [dict create]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
    if {[get_property $pin is_port]} {
      continue
    }
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
  set port_pins {}
  foreach pin $registers {
    if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
      lappend port_pins $pin
    }
  }
  list $registers $port_pins
}

proc clock::mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

proc clock::skew_misses {pins mean limit} {
  set late {}
  set early {}
  foreach pin $pins {
    set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
    if {$offset > $limit} {
      lappend late $pin
    } elseif {$offset < -$limit} {
      lappend early $pin
    }
  }
  list $late $early
}

# Port registers must sit within 5% of the period of the mean arrival. A late one gets
# its clock cells below the trunk in SLVT. An early one is moved behind a new buffer on
# its leaf net, one more for each pass while it is still early. Returns the counts of
# swapped cells, moved clock gates and new buffers.
proc clock::repair_port_skew {registers port_pins limit prefix {refresh ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [skew_misses $port_pins [mean_arrival $registers] $limit] late early
  set swapped 0
  foreach pin $late {
    foreach inst [clock_path [db_iterm $pin]] {
      set fast [twin $inst SL]
      if {$fast ne "NULL"} {
        $inst swapMaster $fast
        incr swapped
      }
    }
  }
  uplevel #0 $refresh

  # A late register whose clock cells are SLVT already has its clock gate fed from the
  # net above the gate's driver, one level a pass. The lanes' output registers sit
  # three buffer levels below their gate, which sits two levels below its tap, and
  # arrived up to 120 ps after the mean in run D2.
  set lifted 0
  foreach pass {1 2 3} {
    lassign [skew_misses $port_pins [mean_arrival $registers] $limit] late early
    set gates [dict create]
    foreach pin $late {
      foreach inst [clock_path [db_iterm $pin]] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
          dict set gates [$inst getName] $inst
          break
        }
      }
    }
    set moved 0
    dict for {name gate} $gates {
      set input [$gate findITerm CLK]
      set driver [[$input getNet] getFirstOutput]
      if {$driver eq "NULL"} continue
      set driver_inst [$driver getInst]
      if {[trunk_cell $driver_inst] || ![regexp {^BUF} [[$driver_inst getMaster] getName]]} continue
      set upper [[$driver_inst findITerm A] getNet]
      $input disconnect
      $input connect $upper
      incr moved
    }
    if {!$moved} {
      break
    }
    incr lifted $moved
    uplevel #0 $refresh
  }

  set inserted 0
  foreach pass {1 2 3} {
    lassign [skew_misses $port_pins [mean_arrival $registers] $limit] late early
    if {![llength $early]} {
      break
    }
    set leaves [dict create]
    foreach pin $early {
      dict lappend leaves [[[db_iterm $pin] getNet] getName] $pin
    }
    dict for {net_name pins} $leaves {
      set x 0
      set y 0
      foreach pin $pins {
        lassign [[db_iterm $pin] getAvgXY] found pin_x pin_y
        incr x $pin_x
        incr y $pin_y
      }
      set x [expr {double($x) / [llength $pins] / $dbu}]
      set y [expr {double($y) / [llength $pins] / $dbu}]
      incr inserted
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets $net_name] -load_pins $pins \
        -location [list $x $y] -buffer_name ${prefix}$inserted -net_name ${prefix}net_$inserted
    }
    uplevel #0 $refresh
  }
  list $swapped $lifted $inserted
}
