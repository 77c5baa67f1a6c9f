# Timing repair on the routed bank, with extracted parasitics, before the fill. The
# global-route estimate read the long nets of the line-state update lighter than the
# extraction does, so these setup misses never showed before routing.

# extracted parasitics of each corner
set spef $::env(OBJECTS_DIR)/5_2_route_eco.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]
puts [format "eco.tcl: before, setup %.1f ps (slow), hold %.1f ps (fast)" \
  [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min]]

# repair by threshold swap
# Only the threshold flavour of a cell changes. The LVT, RVT and SLVT cells of the kit
# share their footprint and pins, so the routed wires stay as they are and the bank
# needs no new routing. Hold keeps the margin that routing left.
if {[info exists ::env(DONT_USE_CELLS)]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
# The global router follows every master swap, and it crashes on one unless its
# incremental mode has been started, so it is started first and never ended.
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin 10 -repair_tns 100 -skip_last_gasp -verbose

# timing after the repair
puts [format "eco.tcl: after, setup %.1f ps (slow), hold %.1f ps (fast)" \
  [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min]]
