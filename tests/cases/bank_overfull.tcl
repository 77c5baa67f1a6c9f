# Writes BAD_ODB: SOURCE_ODB with unconnected buffers added until the cells, taps and
# macros fill 54% of the core. BAD_ODB is named as a routed stage, where the floorplan
# check judges utilization.
read_db $::env(RESULTS_DIR)/$::env(SOURCE_ODB)
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]

set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
}
set core [$block getCoreArea]
set wanted [expr {0.54 * [$core dx] * double([$core dy])}]
set area [expr {double([$buffer getWidth]) * [$buffer getHeight]}]
set count 0
while {$used < $wanted} {
  set inst [odb::dbInst_create $block $buffer "overfull_[incr count]"]
  set used [expr {$used + $area}]
}

write_db $::env(RESULTS_DIR)/$::env(BAD_ODB)
puts "bank_overfull.tcl: $count buffers added in $::env(BAD_ODB)"
