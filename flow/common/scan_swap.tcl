# Every rising-edge flop becomes the mux-scan flop of the same drive and threshold, with
# its scan enable on scan_en. SI stays open until the chains are stitched after placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap.tcl: no scan_en net"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavor]} {
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    error "scan_swap.tcl: no SDFH${drive}_ASAP7_75t_$flavor for [$inst getName]"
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
  incr swapped
}

# Nothing else may hold state: no other flop or latch.
foreach register [all_registers -cells] {
  if {[[[sta::sta_to_db_inst $register] getMaster] isBlock]} {
    continue
  }
  set cell_name [get_property [get_property $register liberty_cell] name]
  if {![string match SDFH* $cell_name] && ![string match ICG* $cell_name]} {
    error "scan_swap.tcl: [get_full_name $register] is a $cell_name, which has no scan twin here"
  }
}
puts "scan_swap.tcl: $swapped flops swapped to SDFH, SE on scan_en"
