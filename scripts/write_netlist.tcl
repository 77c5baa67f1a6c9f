# Writes NETLIST_FILE from NETLIST_ODB in the results folder, without taps, fill and decap.
read_db $::env(RESULTS_DIR)/$::env(NETLIST_ODB)

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap term [$master getMTerms] {
      if {[$term getSigType] in {POWER GROUND}} continue
      set term
    }]
    if {![llength $signals]} {
      lappend physical [$master getName]
    }
  }
}

file mkdir [file dirname $::env(NETLIST_FILE)]
write_verilog -remove_cells $physical $::env(NETLIST_FILE)
puts "write_netlist: $::env(NETLIST_ODB) to $::env(NETLIST_FILE)"
