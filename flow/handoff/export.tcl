# netlist, abstract and parasitics of one level for the hand-off
source $::env(L1C_ROOT)/flow/handoff/libraries.tcl
source $::env(SCRIPTS_DIR)/util.tcl
set name $::env(DESIGN_NAME)
set folder $::env(L1C_HANDOFF_DIR)
set source $::env(L1C_HANDOFF_ODB)
file mkdir $folder

foreach lib [corner_libraries slow] {
  read_liberty $lib
}
read_db $source

# netlist with scan, without taps and fill, as the flow writes its own
set physical [find_physical_only_masters]
set left_out {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $physical} {
    dict incr left_out $master
  }
}
write_verilog -remove_cells $physical $folder/$name.v
puts "handoff: $name.v from $source, physical-only instances left out: [lsort -stride 2 $left_out]"

# The bank's abstract is written with its timing views by the bank's own script.
if {$name ne "l1c_bank"} {
  write_abstract_lef -bloat_occupied_layers $folder/$name.lef
  puts "handoff: $name.lef from $source"
}

# A database without extracted parasitics (a placed top) gets a SPEF of the
# placement estimate, so that every later session reads a SPEF.
if {$::env(L1C_HANDOFF_SPEF) eq ""} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $folder/$name.spef
  puts "handoff: $name.spef estimated from placement (no extraction)"
}
