# Liberty of one corner for either level. The SRAM views exist at the typical corner
# only, so every corner of the bank reads them. The top reads the bank's hand-off
# view and the sensor's view of the same corner.
proc corner_libraries {corner} {
  set kit [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
  set libs $::env($kit)
  if {$::env(DESIGN_NAME) eq "l1c_bank"} {
    lappend libs {*}$::env(ADDITIONAL_LIBS)
  } else {
    set sensor [dict get {slow SS typical TT fast FF} $corner]
    lappend libs $::env(L1C_HANDOFF_BANK_VIEWS)/l1c_bank_$corner.lib
    lappend libs $::env(L1C_ROOT)/views/thermal_droop_sensor_$sensor.lib
  }
  foreach lib $libs {
    if {![file exists $lib]} {
      puts "handoff: FAIL missing $lib"
      exit 1
    }
  }
  return $libs
}
