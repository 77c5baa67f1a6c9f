# After synthesis every register is a plain flop that the scan swap knows (DFFHQN on
# the rising edge, DFFLQN on the falling edge), one that L1C_UNSCANNED_FLOPS names,
# or the wrapper's ICGx1_ASAP7_75t_R clock gate.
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
  if {![regexp {^DFF[HL]QNx[0-9]+_} $cell_name] && $cell_name ne "ICGx1_ASAP7_75t_R"} {
    error "synth_check.tcl: [get_full_name $register] is a $cell_name"
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match ICG* $master_name] && $master_name ne "ICGx1_ASAP7_75t_R"} {
    error "synth_check.tcl: the clock gate [$inst getName] became $master_name"
  }
}
