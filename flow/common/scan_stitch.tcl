# Chains are stitched by location after global placement: the scan flops are ordered along
# a serpentine over the core and the order is cut into equal chains from scan_in[k] to
# scan_out[k]. SDFH has only QN, so every link inverts.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_count $::env(L1C_SCAN_CHAINS)
set band_height [expr {round(5.4 * $dbu)}]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# serpentine order, west to east in even bands and back in odd ones
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [center $inst] x y
    set band [expr {$y / $band_height}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend flops [list $band $key $inst]
  }
}
if {[llength $flops] < $chain_count} {
  error "scan_stitch.tcl: [llength $flops] scan flops for $chain_count chains"
}
set order {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $flops]] {
  lappend order [lindex $entry 2]
}

# A synchronizer's first stage is followed directly by its second stage, so that no
# chain ends on a first stage and the first stage feeds nothing but the second.
foreach inst $order {
  set name [$inst getName]
  if {![string match *stage1* $name]} {
    continue
  }
  set second [$block findInst [string map {stage1 stage2} $name]]
  if {$second eq "NULL"} {
    continue
  }
  set order [lsearch -all -inline -not -exact $order $second]
  set order [linsert $order [expr {[lsearch -exact $order $inst] + 1}] $second]
}

# equal chains, with no cut right after a first stage
set cuts {0}
for {set k 1} {$k < $chain_count} {incr k} {
  set cut [expr {($k * [llength $order]) / $chain_count}]
  if {[string match *stage1* [[lindex $order [expr {$cut - 1}]] getName]]} {
    incr cut
  }
  lappend cuts $cut
}
lappend cuts [llength $order]

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

proc port_buffer {name location} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  lassign $location x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc pin_location {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [[ord::get_db_block] getCoreArea]
  return [list [$box xMin] [expr {max([$box yMin], [$core yMin])}]]
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "# chain, scan_in, scan_out, length, 1 if scan_out is the inverse of the bit shifted in"
puts $report "#   position, flop, 1 if the flop holds the inverse of the bit shifted in"
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [lrange $order [lindex $cuts $k] [expr {[lindex $cuts [expr {$k + 1}]] - 1}]]
  set in_port [$block findBTerm "scan_in\[$k\]"]
  set out_port [$block findBTerm "scan_out\[$k\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "scan_stitch.tcl: no scan_in\[$k\] or scan_out\[$k\]"
  }

  # scan_in[k] through an input buffer to the first SI
  set in_net [$in_port getNet]
  foreach iterm [$in_net getITerms] {
    error "scan_stitch.tcl: scan_in\[$k\] already drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set in_buffer [port_buffer "scan_in_buffer_$k" [pin_location $in_port]]
  [$in_buffer findITerm A] connect $in_net
  set link [odb::dbNet_create $block "scan_in_buffered_$k"]
  [$in_buffer findITerm Y] connect $link

  # QN to SI along the chain
  foreach inst $chain {
    [$inst findITerm SI] connect $link
    set link [output_net $inst]
  }

  # The RTL ties scan_out low. Drop the tie and drive the port from the last QN
  # through an output buffer.
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    if {![string match TIE* [[$driver getMaster] getName]]} {
      error "scan_stitch.tcl: scan_out\[$k\] is driven by [$driver getName], not by a tie cell"
    }
    odb::dbInst_destroy $driver
  }
  set out_buffer [port_buffer "scan_out_buffer_$k" [pin_location $out_port]]
  [$out_buffer findITerm A] connect $link
  [$out_buffer findITerm Y] connect $out_net

  set length [llength $chain]
  puts $report "$k scan_in\[$k\] scan_out\[$k\] $length [expr {$length % 2}]"
  set position 0
  foreach inst $chain {
    puts $report "  [incr position] [$inst getName] [expr {($position - 1) % 2}]"
  }
}
close $report
puts "scan_stitch.tcl: [llength $order] scan flops in $chain_count chains, lengths [lmap a [lrange $cuts 0 end-1] b [lrange $cuts 1 end] {expr {$b - $a}}]"
