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
    for {set bank 0} {$bank < 8} {incr bank} {
      foreach tap [list clock_leaf$bank clock_gate$bank] {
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
