add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -power VDD -ground VSS

# rails and straps
# The M5 straps are the bank's supply pins. The top reaches them from M6 and M7.
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(L1C_STRAP_WIDTH) -spacing $::env(L1C_STRAP_SPACING) \
  -pitch $::env(L1C_STRAP_PITCH) -offset $::env(L1C_STRAP_OFFSET) -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# srams
# The macros carry their supply as M4 stripes. The core straps cross them on M5.
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeregfile_64x64 fakeregfile_32x46} \
  -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
