source [file join [file dirname [info script]] supply.tcl]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The block's supply pins are the bump landings that bumps.tcl adds on M9
# after the grid is built, so the grid itself makes no pins.
define_pdn_grid -name top -voltage_domains CORE -pins {}

# rails of the top's rows and M5 straps over them; the 2.7 um pitch keeps
# the drop under the register clusters in the channels within budget
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 2.0

# M6 over the whole die, crossing the bank and sensor M5 straps, with its
# offset chosen so that no strap covers the rows of macro signal pins
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 \
  -offset [supply::clear_offset 4.32 0.672]
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48 -pitch 10.0 \
  -offset [supply::strap_offset x 10.0 -3.75 0.544 0.48]

# M8 and M9 mesh, M9 under the bump columns
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 \
  -offset [supply::strap_offset y 10.0 [expr {-$supply::bump_row_offset}] 1.6 3.4]
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 \
  -offset [supply::strap_offset x 10.0 -2.5 1.6 3.4]

# M7 pairs every 2.5 um across the central channel, which feeds the sensor
# and the corners of four banks, on the tracks of the 10 um set
set dense_pitch 2.5
set dense_first [expr {$supply::sensor_x - 3.75 - $dense_pitch * floor(($supply::centre_channel_half - 3.75 - 0.272) / $dense_pitch)}]
set dense_last [expr {$supply::sensor_x + $supply::centre_channel_half - 1.296}]
set dense_count [expr {int(floor(($dense_last - $dense_first) / $dense_pitch)) + 1}]
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48 -pitch $dense_pitch \
  -offset [format %.3f [expr {$dense_first - 0.272 - $supply::core_left}]] -number_of_straps $dense_count

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Bank and sensor supply pins are M5 straps, reached from the M6 straps.
# Each macro grid halo is 1 um inside the row cut (2 um at the banks, 4 um
# at the sensor), so that the top's M5 straps still reach the rails of the
# rows next to a macro.
define_pdn_grid -name banks -macro -cells l1c_bank -voltage_domains CORE -halo {1 1 1 1}
add_pdn_connect -grid banks -layers {M5 M6}
define_pdn_grid -name sensor -macro -cells thermal_droop_sensor -voltage_domains CORE -halo {3 3 3 3}
add_pdn_connect -grid sensor -layers {M5 M6}
