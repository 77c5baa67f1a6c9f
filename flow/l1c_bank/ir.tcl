# Static IR drop of IR_ODB at the slow corner, with the supply fed where the top's M6
# straps cross the bank's M5 straps. Prints the worst drop of each net and writes the
# voltage of every supply terminal to the reports folder.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(IR_ODB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set supply 0.63

# cell power
set_power_activity -input -activity 0.2

# sram power
# PSM adds these figures to the power of the macros' views, as signoff adds its macro
# figures. The fakeregfile views give about 5.9 mW of clock pin power each.
set sram_mw {fakeram_256x128 3.0 fakeregfile_64x64 1.0 fakeregfile_32x46 0.7}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $sram_mw $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $sram_mw $master] * 1e-3}] \
      -corner slow
  }
}
report_power -corner slow

# feed points
# The top's M6 straps stand on a 4.32 um pitch, VDD 0.384 um south of VSS, and the supply
# enters each M5 strap only where they cross it. The first crossing is taken 2.16 um
# above the south edge.
set feed_pitch 4.32
set feed_first {VDD 2.16 VSS 2.544}
set die [$block getDieArea]
foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $supply : 0.0}]
  set sources $::env(REPORTS_DIR)/ir_sources_$net.txt
  set out [open $sources w]
  set points 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getDY] < [$die dy] / 2} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set width [expr {[$box getDX] / double($dbu)}]
      for {set y [dict get $feed_first $net]} {$y < [$box yMax] / double($dbu)} {set y [expr {$y + $feed_pitch}]} {
        puts $out [format "%.4f, %.4f, %.4f, %.3f" $x $y $width $volts]
        incr points
      }
    }
  }
  close $out
  if {!$points} {
    error "ir.tcl: no M5 strap of $net to feed"
  }

  set_pdnsim_net_voltage -net $net -voltage $volts -corner slow
  set voltages $::env(REPORTS_DIR)/ir_$net.csv
  analyze_power_grid -net $net -corner slow -vsrc $sources -voltage_file $voltages

  # worst terminal
  set file [open $voltages]
  gets $file
  set drop 0.0
  set where ""
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst pin layer x y voltage
    if {abs($volts - $voltage) > $drop} {
      set drop [expr {abs($volts - $voltage)}]
      set where "$inst at $x $y"
    }
  }
  close $file
  puts [format "ir.tcl: %s worst drop %.2f mV (%.2f%%) at %s, fed at %d points" $net \
    [expr {$drop * 1e3}] [expr {100 * $drop / $supply}] $where $points]
}
