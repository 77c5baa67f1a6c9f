# Writes BAD_ODB: SOURCE_ODB with RVT and LVT cells swapped for their SLVT twins until
# 30% of the cells are SLVT.
read_db $::env(RESULTS_DIR)/$::env(SOURCE_ODB)
set db [ord::get_db]

set cells {}
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $name -> stem flavor] && ![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    lappend cells [list $inst $stem $flavor]
    if {$flavor eq "SL"} {
      incr slvt
    }
  }
}
set wanted [expr {int(0.30 * [llength $cells]) + 1}]
foreach entry $cells {
  if {$slvt >= $wanted} {
    break
  }
  lassign $entry inst stem flavor
  set twin [$db findMaster ${stem}SL]
  if {$flavor ne "SL" && $twin ne "NULL"} {
    $inst swapMaster $twin
    incr slvt
  }
}

write_db $::env(RESULTS_DIR)/$::env(BAD_ODB)
puts "slvt_swap.tcl: $slvt of [llength $cells] cells SLVT in $::env(BAD_ODB)"
