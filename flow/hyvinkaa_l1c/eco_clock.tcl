# clock repairs of the ECO, before the data paths are repaired against them
set block [ord::get_db_block]
set db [ord::get_db]
set core_clock [get_clocks core_clk]

proc db_iterm {pin} {
  set iterm [lindex [sta::sta_to_db_pin $pin] 0]
  if {$iterm eq "" || $iterm eq "NULL"} {
    error "eco_clock.tcl: no database pin for [get_full_name $pin]"
  }
  return $iterm
}

proc clock_cell {inst} {
  regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]
}

# the trunk from the pin to the taps feeds the banks too and stays as built
proc trunk_cell {inst} {
  regexp {^clock_(trunk|tap|bank)} [$inst getName]
}

proc twin {inst flavour} {
  set name [[$inst getMaster] getName]
  if {![regsub {_75t_(L|R|SL)$} $name "_75t_$flavour" twin_name] || $twin_name eq $name} {
    return NULL
  }
  return [[ord::get_db] findMaster $twin_name]
}

# the clock cells between a register and the trunk
proc clock_path {iterm} {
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

# clock slew
# A driver whose sinks see more than the limit at SS (sign-off allows 60 ps at TT) is sized up one step at a time;
# the tree builder's copies of lane 0's clock gates drive their entries over long wires.
set slew_limit 65.0
set icg_sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
set buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set sized 0
foreach pass {1 2 3} {
  set worst [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew <= $slew_limit} {
      continue
    }
    set iterm [db_iterm $pin]
    foreach it [[$iterm getNet] getITerms] {
      if {[$it isOutputSignal]} {
        dict set worst [[$it getInst] getName] [$it getInst]
      }
    }
  }
  if {![dict size $worst]} {
    break
  }
  dict for {name inst} $worst {
    set master_name [[$inst getMaster] getName]
    regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> cell suffix
    set steps [expr {[string match ICG* $cell] ? $icg_sizes : $buffer_sizes}]
    set index [lsearch -exact $steps $cell]
    if {$index < 0 || $index == [llength $steps] - 1} {
      continue
    }
    $inst swapMaster [$db findMaster [lindex $steps [expr {$index + 1}]]_$suffix]
    incr sized
  }
}
puts "eco_clock.tcl: $sized clock drivers sized up for slew"

# port skew
# Port registers must sit within 5% of the period of the mean arrival. A late one gets
# its clock cells below the trunk in SLVT. An early one is moved behind a new buffer on
# its leaf net, one more for each pass while it is still early.
set skew_limit 40.0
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

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}
proc skew_misses {pins mean limit} {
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
set mean [mean_arrival $registers]
lassign [skew_misses $port_pins $mean $skew_limit] late early
puts [format "eco_clock.tcl: %d port registers of %d, mean arrival %.1f ps at SS, %d late and %d early" \
  [llength $port_pins] [llength $registers] $mean [llength $late] [llength $early]]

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

set inserted 0
foreach pass {1 2 3} {
  set mean [mean_arrival $registers]
  lassign [skew_misses $port_pins $mean $skew_limit] late early
  if {![llength $early]} {
    break
  }
  set leaves [dict create]
  foreach pin $early {
    set iterm [db_iterm $pin]
    dict lappend leaves [[$iterm getNet] getName] $pin
  }
  dict for {net_name pins} $leaves {
    set x 0
    set y 0
    foreach pin $pins {
      lassign [[db_iterm $pin] getAvgXY] found pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {double($x) / [llength $pins] / $dbu}]
    set y [expr {double($y) / [llength $pins] / $dbu}]
    incr inserted
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets $net_name] -load_pins $pins \
      -location [list $x $y] -buffer_name clock_skew_$inserted -net_name clock_skew_net_$inserted
  }
}
set mean [mean_arrival $registers]
lassign [skew_misses $port_pins $mean $skew_limit] late early
puts [format "eco_clock.tcl: %d clock cells to SLVT, %d skew buffers; mean arrival %.1f ps, %d late and %d early left" \
  $swapped $inserted $mean [llength $late] [llength $early]]
