# Writes BAD_ODB: SOURCE_ODB with the second tag SRAM moved onto the first.
read_db $::env(RESULTS_DIR)/$::env(SOURCE_ODB)
set tags {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend tags $inst
  }
}
lassign [[lindex $tags 0] getLocation] x y
[lindex $tags 1] setPlacementStatus PLACED
[lindex $tags 1] setLocation [expr {$x + 2000}] $y
[lindex $tags 1] setPlacementStatus FIRM
write_db $::env(RESULTS_DIR)/$::env(BAD_ODB)
puts "shift_tag_sram.tcl: [[lindex $tags 1] getName] now overlaps [[lindex $tags 0] getName] in $::env(BAD_ODB)"
