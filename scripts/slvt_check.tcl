# Holds SLVT_ODB to the specification's SLVT target: at most 28% of the standard cells,
# counted without taps, fill, decap and macros.
read_db $::env(RESULTS_DIR)/$::env(SLVT_ODB)
set limit 28.0

set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
    puts "slvt_check: FAIL [$inst getName] is a $name, of no ASAP7 threshold flavor"
    exit 1
  }
  incr cells
  if {$flavor eq "SL"} {
    incr slvt
  }
}
if {!$cells} {
  puts "slvt_check: FAIL no standard cells in $::env(SLVT_ODB)"
  exit 1
}

set share [expr {100.0 * $slvt / $cells}]
set line [format "%s %s: %d of %d cells are SLVT (%.1f%%, at most %.0f%%)" \
  $::env(DESIGN_NAME) $::env(SLVT_ODB) $slvt $cells $share $limit]
if {$share > $limit} {
  puts "slvt_check: FAIL $line"
  exit 1
}
puts "slvt_check: $line"
