source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_pre_eco.odb 5_1_grt.sdc
set_thread_count $::env(NUM_CORES)
source [file join [file dirname [info script]] .. hyvinkaa_l1c eco_unroute.tcl]
set block [ord::get_db_block]
set count [expr {[info exists ::env(ECO_TRIAL_BUFFERS)] ? $::env(ECO_TRIAL_BUFFERS) : 8}]
set buffer_cell BUFx2_ASAP7_75t_R
lassign [expr {[info exists ::env(ECO_TRIAL_LENGTHS)] ? $::env(ECO_TRIAL_LENGTHS) : {20 80}}] shortest longest

# candidates: routed signal nets between standard cells, of 20 to 80 um by default
proc wire_length {wire} {
  set length 0
  foreach entry [eco::wire_shapes $wire] {
    lassign $entry via name x_min y_min x_max y_max
    if {$via eq "NULL"} {
      incr length [expr {max($x_max - $x_min, $y_max - $y_min)}]
    }
  }
  return $length
}
set dbu [$block getDbUnitsPerMicron]
set candidates {}
foreach net [eco::signal_nets $block] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set drivers 0
  set core 1
  foreach it [$net getITerms] {
    if {[[[$it getInst] getMaster] isBlock]} {
      set core 0
    }
    if {[$it isOutputSignal]} {
      incr drivers
    }
  }
  set loads [expr {[llength [$net getITerms]] - $drivers}]
  if {!$core || $drivers != 1 || $loads < 1 || $loads > 4} {
    continue
  }
  set length [expr {double([wire_length [$net getWire]]) / $dbu}]
  if {$length >= $shortest && $length <= $longest} {
    lappend candidates [$net getName]
  }
}
set candidates [lsort $candidates]
if {[llength $candidates] < $count} {
  error "insert_buffers.tcl: only [llength $candidates] candidate nets"
}

# buffers, spread evenly over the sorted candidates
eco::snapshot $block
global_route -start_incremental
set changed {}
set step [expr {[llength $candidates] / $count}]
for {set i 0} {$i < $count} {incr i} {
  set name [lindex $candidates [expr {$i * $step + $step / 2}]]
  insert_buffer -net [get_nets $name] -buffer_cell $buffer_cell \
    -buffer_name eco_trial_buffer_$i -net_name eco_trial_net_$i
  lappend changed $name
}
foreach net [eco::signal_nets $block] {
  if {![dict exists $eco::net_before [$net getName]]} {
    lappend changed [$net getName]
  }
}

# legalise the buffers alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $eco::inst_before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

eco::unroute $block
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set channel [open $::env(RESULTS_DIR)/5_2_route_eco_changed.txt w]
puts $channel [join [lsort $changed] \n]
close $channel
puts "insert_buffers.tcl: $count buffers on [llength $changed] nets, of [llength $candidates] candidates"
orfs_write_db $::env(RESULTS_DIR)/5_2_route_eco_grt.odb
