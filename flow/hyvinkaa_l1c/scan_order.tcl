# Each core_clk chain is stitched again once the tree is built, with its
# flops grouped by the clock net that drives them. Stitched by location
# alone, neighbours on a chain sat on different leaves of the tree, and
# hold repair of the shift links took 5,532 buffers (run C4). A chain keeps
# its flops, so its length and inversion stay as the stitch report gives.
set block [ord::get_db_block]

proc first_stage {inst} {
  return [regexp {^(.*/)?stage1(\\?\[[0-9]+\\?\])?\$} [$inst getName]]
}

# chain numbers of each clock, from the stitch plan
set clock_of_chain [dict create]
foreach {clock first count} $::env(L1C_SCAN_CHAINS) {
  for {set k $first} {$k < $first + $count} {incr k} {
    dict set clock_of_chain $k $clock
  }
}

proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF[HL]} $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend loads $iterm
    } elseif {[regexp {^(BUF|HB)} $master] && [string match scan_out_buffer_* [$inst getName]]} {
      lappend loads $iterm
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend loads {*}[scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $loads
}

# buffers that drove only scan inputs and now drive nothing, back to the flop
proc drop_idle_driver {net} {
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
    return 0
  }
  set iterm [lindex [$net getITerms] 0]
  set inst [$iterm getInst]
  if {![$iterm isOutputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]
      || [string match scan_*_buffer_* [$inst getName]]} {
    return 0
  }
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  if {$input eq "NULL"} {
    return 1
  }
  return [expr {1 + [drop_idle_driver $input]}]
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "# chain, scan_in, scan_out, clock, length, 1 if scan_out is the inverse of the bit shifted in"
puts $report "#   position, flop, edge, 1 if the flop holds the inverse of the bit shifted in"
set moved 0
set dropped 0
set leaves_before 0
set leaves_after 0
for {set k 0} {[$block findBTerm "scan_in\[$k\]"] ne "NULL"} {incr k} {
  set in_buffer [$block findInst scan_in_buffer_$k]
  if {$in_buffer eq "NULL"} continue

  # the chain as stitched
  set chain {}
  set net [[$in_buffer findITerm Y] getNet]
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      error "scan_order.tcl: chain $k has [llength $loads] scan loads after [llength $chain] flops"
    }
    set inst [[lindex $loads 0] getInst]
    if {[string match scan_out_buffer_* [$inst getName]]} break
    lappend chain $inst
    set net [[$inst findITerm QN] getNet]
  }
  set clock [dict get $clock_of_chain $k]
  if {$clock eq "core_clk"} {

    # synchronizer pairs move as one, the second stage behind the first
    set pairs [dict create]
    foreach inst $chain {
      if {[first_stage $inst]} {
        set next [lindex $chain [expr {[lsearch -exact $chain $inst] + 1}]]
        dict set pairs $inst $next
      }
    }
    set seconds [dict values $pairs]

    # groups by clock net, in the order of their first flop on the chain,
    # which was stitched along a space-filling curve
    set groups [dict create]
    foreach inst $chain {
      if {$inst ni $seconds} {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
      }
    }
    set order {}
    dict for {leaf members} $groups {
      foreach inst $members {
        lappend order $inst
        if {[dict exists $pairs $inst]} {
          lappend order [dict get $pairs $inst]
        }
      }
    }
    if {[llength $order] != [llength $chain]} {
      error "scan_order.tcl: chain $k has [llength $chain] flops, its new order [llength $order]"
    }
    if {[first_stage [lindex $order end]]} {
      error "scan_order.tcl: chain $k would end on [[lindex $order end] getName]"
    }

    # links counted across clock nets
    foreach list [list $chain $order] counter {leaves_before leaves_after} {
      set previous ""
      foreach inst $list {
        set leaf [[$inst findITerm CLK] getNet]
        if {$previous ne "" && $leaf ne $previous} {
          incr $counter
        }
        set previous $leaf
      }
    }

    # stitch again
    set old_nets {}
    foreach inst $chain {
      set si [$inst findITerm SI]
      lappend old_nets [[$si getNet] getName]
      $si disconnect
    }
    set out_input [[$block findInst scan_out_buffer_$k] findITerm A]
    lappend old_nets [[$out_input getNet] getName]
    $out_input disconnect
    set link [[$in_buffer findITerm Y] getNet]
    foreach inst $order {
      [$inst findITerm SI] connect $link
      set link [[$inst findITerm QN] getNet]
    }
    $out_input connect $link
    foreach name [lsort -unique $old_nets] {
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        incr dropped [drop_idle_driver $net]
      }
    }
    set chain $order
    incr moved
  }

  set length [llength $chain]
  puts $report "$k scan_in\[$k\] scan_out\[$k\] $clock $length [expr {$length % 2}]"
  set position 0
  foreach inst $chain {
    set edge [expr {[string match SDFL* [[$inst getMaster] getName]] ? "fall" : "rise"}]
    puts $report "  [incr position] [$inst getName] $edge [expr {($position - 1) % 2}]"
  }
}
close $report
puts "scan_order.tcl: $moved core_clk chains stitched again, links across clock nets $leaves_before before and $leaves_after after, $dropped idle buffers removed"
