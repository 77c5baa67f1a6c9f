# Writes BAD_ODB: SOURCE_ODB with the sensor's trim flops made rising-edge flops, which
# change the trim pins at the sensor's sampling edge.
read_db $::env(RESULTS_DIR)/$::env(SOURCE_ODB)
set db [ord::get_db]

set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^u_sensor_domain/trim\\?\[} [$inst getName]] && [regsub {^SDFL} $name SDFH rising]} {
    $inst swapMaster [$db findMaster $rising]
    incr count
  }
}
if {$count != 8} {
  error "trim_rising.tcl: $count trim flops found, the sensor domain has 8"
}

write_db $::env(RESULTS_DIR)/$::env(BAD_ODB)
puts "trim_rising.tcl: $count trim flops on the rising edge in $::env(BAD_ODB)"
