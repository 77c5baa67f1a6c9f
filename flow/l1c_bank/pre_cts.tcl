# clock wires on M5
# The platform estimates clock wires at 51 ohm/um, where M5 has 19, and the tree
# builder sizes its buffers from that estimate.
set_wire_rc -clock -layer M5

# sram clock pins off the clock net
# The tree builder would put the SRAMs on the macro tree of the clock gates, which
# lands them after the flops. post_cts.tcl hangs them on the register tree instead.
set ::l1c_sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend ::l1c_sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
      }
    }
  }
}
if {[llength $::l1c_sram_clock_pins] != 10} {
  error "pre_cts.tcl: expected 10 SRAM clock pins, found [llength $::l1c_sram_clock_pins]"
}
puts "pre_cts.tcl: [llength $::l1c_sram_clock_pins] SRAM clock pins detached for the tree"
