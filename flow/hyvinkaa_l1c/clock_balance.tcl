# After the tree: every cluster of the top's registers (the ungated ones of a
# tap, the registers of each clock gate) and every bank's registers are
# brought to one target arrival, then the constraints are read again with
# the tree built, and setup and hold are repaired at both corners.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] clock_common.tcl]

set insertion [clock::bank_insertion_ps $::env(L1C_BANK_SLOW_LIB)]
puts [format "clock_balance.tcl: bank insertion delay %.1f ps from its slow view" $insertion]

set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] copy_names.tcl]
estimate_parasitics -placement

# clock slew
# Sign-off allows 60 ps at TT. The placement estimate reads clock wires lighter than
# the extraction, which found 151 ps at TT on lane 0's gate copies in run D1, so the
# drivers are sized for 50 ps at SS here.
set sized [clock::size_for_slew 50.0 {estimate_parasitics -placement}]
puts "clock_balance.tcl: $sized clock drivers sized up for slew"

# clusters
# Each cluster is adjusted at one input pin: the bank buffer, the leaf
# buffer or the clock gate. Its arrival is the mean over its registers, the
# bank's pin plus the insertion delay for a bank.
set pins [clock::register_pins]
set clusters {}
proc members_below {net pins} {
  set members {}
  foreach iterm [clock::sinks_below $net] {
    if {[dict exists $pins [$iterm getInst]]} {
      lappend members [dict get $pins [$iterm getInst]]
    }
  }
  return $members
}

# The tree builder may copy a tap's buffer to split its registers by place
# (clone_1_clock_far5 in one tree of run D7, whose registers were then in no
# cluster, 200 ps off). Every copy is a cluster of its own.
set copies {}
foreach inst [$block getInsts] {
  if {[regexp {^clone_[0-9]+_(clock_(leaf|north|gate)[0-7])$} [$inst getName] -> original]} {
    dict lappend copies $original $inst
  }
}
proc tap_buffers {block copies name} {
  set buffers {}
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    lappend buffers $inst
  }
  if {[dict exists $copies $name]} {
    lappend buffers {*}[dict get $copies $name]
  }
  return $buffers
}

for {set bank 0} {$bank < 8} {incr bank} {
  set tap [$block findInst clock_tap_bank$bank]
  set tap_net [[$tap findITerm Y] getNet]
  dict set clusters bank$bank [list kind bank tap $bank input [[$block findInst clock_bank$bank] findITerm A] \
    members [get_pins u_bank$bank/core_clk] offset $insertion]
  foreach kind {leaf north} {
    foreach buffer [tap_buffers $block $copies clock_$kind$bank] {
      set members [members_below [[$buffer findITerm Y] getNet] $pins]
      if {[llength $members]} {
        dict set clusters [regsub {^clock_} [$buffer getName] ""] [list kind buffer tap $bank \
          input [$buffer findITerm A] members $members offset 0.0]
      }
    }
  }

  # clock gates below the tap's gate buffer, through the builder's buffers
  set nets [lmap buffer [tap_buffers $block $copies clock_gate$bank] {[$buffer findITerm Y] getNet}]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
          set members [members_below [[$inst findITerm GCLK] getNet] $pins]
          if {[llength $members]} {
            dict set clusters [$inst getName] [list kind gate tap $bank input [$inst findITerm CLK] \
              members $members offset 0.0]
          }
        } elseif {[regexp {^(BUF|INV)} $master]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
}
puts "clock_balance.tcl: [dict size $clusters] clusters"

proc cluster_arrival {cluster} {
  set sum 0.0
  set members [dict get $cluster members]
  foreach pin $members {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $members] + [dict get $cluster offset]}]
}

# The target is the latest bank. Delay can only be added in front of a bank,
# so the top's clusters are brought up to the banks. Banks fed from a higher
# trunk level hung on shared upper nets, where every delay buffer moved the
# others (run D6: banks 4 to 7 left 45 ps late).
proc bank_target {clusters} {
  set target 0.0
  dict for {name cluster} $clusters {
    if {[dict get $cluster kind] eq "bank"} {
      set target [expr {max($target, [cluster_arrival $cluster])}]
    }
  }
  return $target
}
set target [bank_target $clusters]
puts [format "clock_balance.tcl: target %.1f ps, the latest bank" $target]

proc new_buffer {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

# A clock gate that is late is fed from its tap's net through a buffer of
# its own beside it. A late leaf buffer (the tree builder's copy of a leaf
# at 586 ps against 561 in run D7) is fed from the trunk net above its tap.
set early_master [$db findMaster BUFx8_ASAP7_75t_SL]
set tolerance 8.0
set moved 0
dict for {name cluster} $clusters {
  set kind [dict get $cluster kind]
  if {$kind eq "bank"} continue
  set arrival [cluster_arrival $cluster]
  if {$arrival <= $target + $tolerance} continue
  set input [dict get $cluster input]
  set tap [$block findInst clock_tap_bank[dict get $cluster tap]]
  if {$kind eq "buffer"} {
    $input disconnect
    $input connect [[$tap findITerm A] getNet]
    puts [format "clock_balance.tcl: %-55s %6.1f ps, fed from above its tap" $name $arrival]
    incr moved
    continue
  }
  lassign [[$input getInst] getLocation] x y
  set feed [new_buffer $early_master clock_early[clock::next_index] $x $y]
  [$feed findITerm A] connect [[$tap findITerm Y] getNet]
  $input disconnect
  $input connect [[$feed findITerm Y] getNet]
  puts [format "clock_balance.tcl: %-55s %6.1f ps, fed from its tap" $name $arrival]
  incr moved
}
if {$moved} {
  estimate_parasitics -placement
}

# The feeds load the taps, which delays every cluster a little, so the
# target is taken again.
set target [bank_target $clusters]
puts [format "clock_balance.tcl: target %.1f ps after %d clusters were fed earlier" $target $moved]

# A cluster that is early gets one delay buffer a round in front of its
# input until it is within the tolerance. One at a time, because a buffer
# takes 15 to 95 ps with the load and wire that it finds. The
# buffers are tried from the slowest to the fastest: one that makes its
# cluster late is taken out again and the next one tried in the following
# round, because in front of a bank buffer a BUFx2 added 94 ps to a bank
# that lacked 46 (run D6).
set ladder {}
foreach name {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL} {
  lappend ladder [$db findMaster $name]
}
proc delay_input {input master} {
  set net [$input getNet]
  lassign [[$input getInst] getLocation] x y
  set delay [new_buffer $master clock_delay[clock::next_index] $x $y]
  $input disconnect
  [$delay findITerm A] connect $net
  $input connect [[$delay findITerm Y] getNet]
  return $delay
}

proc undo_delay {input delay} {
  set net [[$delay findITerm A] getNet]
  set out [[$delay findITerm Y] getNet]
  $input disconnect
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $out
  $input connect $net
}

# The rounds work on any set of clusters and return the number of buffers
# that stay in.
proc balance_clusters {clusters target tolerance ladder} {
  set added 0
  set step {}
  set delays {}
  for {set round 0} {$round < 16} {incr round} {
    set inserted {}
    dict for {name cluster} $clusters {
      set lack [expr {$target - [cluster_arrival $cluster]}]
      if {$lack <= $tolerance} continue
      if {![dict exists $step $name]} {
        dict set step $name [expr {$lack >= 30.0 ? 0 : 1}]
      }
      set index [dict get $step $name]
      if {$index >= [llength $ladder]} continue
      set delay [delay_input [dict get $cluster input] [lindex $ladder $index]]
      lappend inserted $name $lack $delay
    }
    if {![llength $inserted]} break
    estimate_parasitics -placement

    set undone 0
    foreach {name lack delay} $inserted {
      set cluster [dict get $clusters $name]
      if {[cluster_arrival $cluster] > $target + $tolerance} {
        undo_delay [dict get $cluster input] $delay
        dict incr step $name
        incr undone
      } else {
        dict unset step $name
        dict lappend delays $name $delay
        incr added
      }
    }
    if {$undone} {
      estimate_parasitics -placement
    }
  }

  # A buffer kept in one round can be made late by those of later rounds on the
  # same nets (run D7: a gate of lane 5 at 621 ps against 559). The last buffer
  # of every late cluster is taken out again until none is late.
  for {set round 0} {$round < 4} {incr round} {
    set undone 0
    dict for {name cluster} $clusters {
      if {![dict exists $delays $name] || ![llength [dict get $delays $name]]} continue
      set arrival [cluster_arrival $cluster]
      if {$arrival <= $target + $tolerance} continue
      set delay [lindex [dict get $delays $name] end]
      undo_delay [dict get $cluster input] $delay
      dict set delays $name [lrange [dict get $delays $name] 0 end-1]
      puts [format "clock_balance.tcl: %-55s %6.1f ps, last delay buffer taken out" $name $arrival]
      incr added -1
      incr undone
    }
    if {!$undone} break
    estimate_parasitics -placement
  }
  return $added
}
set added [balance_clusters $clusters $target $tolerance $ladder]
puts "clock_balance.tcl: $added delay buffers"
dict for {name cluster} $clusters {
  puts [format "clock_balance.tcl: %-55s %6.1f ps" $name [cluster_arrival $cluster]]
}

# branches
# The tree builder's trees spread their registers by up to 176 ps at SS (run D7,
# leaf 6): branches beside the tap come early. Every last buffer of a tree is a
# cluster of its own, and the early ones are delayed like the clusters above.
set branches {}
dict for {name cluster} $clusters {
  if {[dict get $cluster kind] eq "bank"} continue
  set root [[dict get $cluster input] getInst]
  foreach pin [dict get $cluster members] {
    set driver [[[clock::db_iterm $pin] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {$inst eq $root || ![string match BUF* [[$inst getMaster] getName]]} continue
    set key [$inst getName]
    if {![dict exists $branches $key]} {
      dict set branches $key [list kind branch tap [dict get $cluster tap] input [$inst findITerm A] \
        members {} offset 0.0]
    }
    dict set branches $key members [concat [dict get $branches $key members] [list $pin]]
  }
}
set early 0
dict for {name branch} $branches {
  if {[cluster_arrival $branch] < $target - $tolerance} {
    incr early
  }
}
puts [format "clock_balance.tcl: %d branches, %d more than %.0f ps early" [dict size $branches] $early $tolerance]
set added_branches [balance_clusters $branches $target $tolerance $ladder]
set early 0
dict for {name branch} $branches {
  if {[cluster_arrival $branch] < $target - $tolerance} {
    incr early
  }
}
puts "clock_balance.tcl: $added_branches delay buffers in the branches, $early branches still early"

# port skew
# The clusters are balanced on their means, but within a cluster the port registers
# spread, and in run D1 159 of them were more than 5% of the period from the mean
# after routing. They are brought within 35 ps here, which leaves 10 ps for routing.
lassign [clock::port_registers] registers port_pins
lassign [clock::skew_misses $port_pins [clock::mean_arrival $registers] 35.0] late early
puts [format "clock_balance.tcl: %d port registers of %d, %d late and %d early" \
  [llength $port_pins] [llength $registers] [llength $late] [llength $early]]
lassign [clock::repair_port_skew $registers $port_pins 35.0 clock_port_ {estimate_parasitics -placement}] swapped lifted inserted
lassign [clock::skew_misses $port_pins [clock::mean_arrival $registers] 35.0] late early
puts [format "clock_balance.tcl: %d clock cells to SLVT, %d clock gates fed earlier, %d skew buffers, %d late and %d early left" \
  $swapped $lifted $inserted [llength $late] [llength $early]]

# shift links within a clock net where they can be
source [file join [file dirname [info script]] scan_order.tcl]

# port budgets and repair with the tree built
detailed_placement
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(L1C_SDC)
set_propagated_clock [all_clocks]

# The platform bars the HB delay cells with every *xp* cell. Hold repair
# may use them, since most of its buffers make up tens of picoseconds at
# the input ports and the bank pins, where chains of BUFx2 crowd the strip.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max
