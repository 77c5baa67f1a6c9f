add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -power VDD -ground VSS

# rails and straps
# The M5 straps are the bank's supply pins. The top reaches them from M6 and M7.
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
set strap_width $::env(L1C_STRAP_WIDTH)
set strap_spacing $::env(L1C_STRAP_SPACING)
set strap_pitch $::env(L1C_STRAP_PITCH)
set strap_offset $::env(L1C_STRAP_OFFSET)
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset -extend_to_boundary

# dense straps over the tag and shadow srams
# Each of these macros draws about 7 mW (5.9 mW of clock pin power in its view and the
# specification's figure) through M4 pin stripes only 6 to 8 um long, which the regular
# straps cross three to five times. Over both ends of the bank, where these macros stand
# and pins.tcl places no pin, wide strap pairs fill the gaps of the regular set. The
# first strap of a pair is centred on the offset, as in the regular set.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_width [expr {[[$block getCoreArea] dx] / double($dbu)}]
set end_width [expr {[[[ord::get_db] findMaster fakeregfile_64x64] getWidth] / double($dbu)}]
set dense_width 0.312
set dense_spacing 0.096
set dense_pair [expr {2 * $dense_width + $dense_spacing}]
set gap_start [expr {$strap_width * 1.5 + $strap_spacing}]
set gap [expr {$strap_pitch - 2 * $strap_width - $strap_spacing}]
set dense_count [expr {int(($gap - 0.3) / ($dense_pair + 0.3))}]
set dense_space [expr {($gap - $dense_count * $dense_pair) / ($dense_count + 1)}]
for {set i 0} {$i < $dense_count} {incr i} {
  set shift [expr {$gap_start + $dense_space + $dense_width / 2 + $i * ($dense_pair + $dense_space)}]
  set west_count 0
  set east_first -1
  set east_count 0
  for {set k 0} {$strap_offset + $k * $strap_pitch + $shift + $dense_pair < $core_width} {incr k} {
    set centre [expr {$strap_offset + $k * $strap_pitch + $shift}]
    if {$centre < $end_width} {
      incr west_count
    } elseif {$centre > $core_width - $end_width} {
      if {$east_first < 0} {
        set east_first $k
      }
      incr east_count
    }
  }
  add_pdn_stripe -grid core -layer M5 -width $dense_width -spacing $dense_spacing \
    -pitch $strap_pitch -offset [expr {$strap_offset + $shift}] -number_of_straps $west_count \
    -extend_to_boundary
  add_pdn_stripe -grid core -layer M5 -width $dense_width -spacing $dense_spacing \
    -pitch $strap_pitch -offset [expr {$strap_offset + $east_first * $strap_pitch + $shift}] \
    -number_of_straps $east_count -extend_to_boundary
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# srams
# The macros carry their supply as M4 stripes. The core straps cross them on M5.
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeregfile_64x64 fakeregfile_32x46} \
  -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
