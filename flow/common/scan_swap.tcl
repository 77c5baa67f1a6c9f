# Every flop becomes the mux-scan flop of the same edge, drive and threshold (SDFH for
# rising-edge DFFHQN, SDFL for falling-edge DFFLQN), with its scan enable on scan_en.
# SI stays open until the chains are stitched after placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap.tcl: no scan_en net"
}

set swapped [dict create SDFH 0 SDFL 0]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> edge drive flavor]} {
    continue
  }
  set scan_name SDF${edge}${drive}_ASAP7_75t_$flavor
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "scan_swap.tcl: no $scan_name for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set placed [$inst isPlaced]
  lassign [$inst getLocation] x y
  set orientation [$inst getOrient]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {$placed} {
    $scan_inst setOrient $orientation
    $scan_inst setLocation $x $y
    $scan_inst setPlacementStatus PLACED
  }
  dict incr swapped SDF$edge
}

# Nothing else may hold state: no other flop or latch, except those that
# L1C_UNSCANNED_FLOPS names.
source [file join [file dirname [info script]] unscanned.tcl]
set unscanned [unscanned_flops]
foreach register [all_registers -cells] {
  if {[[[sta::sta_to_db_inst $register] getMaster] isBlock]} {
    continue
  }
  if {[get_full_name $register] in $unscanned} {
    continue
  }
  set cell_name [get_property [get_property $register liberty_cell] name]
  if {![regexp {^(SDF[HL]|ICG)} $cell_name]} {
    error "scan_swap.tcl: [get_full_name $register] is a $cell_name, which has no scan twin here"
  }
}
puts "scan_swap.tcl: [dict get $swapped SDFH] flops swapped to SDFH and [dict get $swapped SDFL] to SDFL, SE on scan_en"
foreach name $unscanned {
  puts "scan_swap.tcl: $name left off the chains"
}
