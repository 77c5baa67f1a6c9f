# detailed route of the nets that the ECO left without wires
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_eco_grt.odb 5_1_grt.sdc
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

set drt_args [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend drt_args -or_seed $::env(OR_SEED)
}

# The router can stop with DRT-1231 on a pin of a net that the ECO did not touch
# (u_crossbar/g_bank[4].credits[4] SI in both ECO runs, with the same cell and wire as
# before). That net loses its wire and the route starts again.
for {set attempt 1} {$attempt <= 6} {incr attempt} {
  utl::redirectStringBegin
  set failed [catch {detailed_route {*}$drt_args} message]
  set output [utl::redirectStringEnd]
  puts $output
  if {!$failed} {
    break
  }
  if {$attempt == 6 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin_name]} {
    error "eco_route.tcl: detailed route failed: $message"
  }
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "eco_route.tcl: DRT-1231 on $pin_name, the wire of [$net getName] removed, route again"
}

if {![design_is_routed]} {
  error "eco_route.tcl: nets are left unrouted"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route_eco.odb
puts "eco_route.tcl: 5_2_route_eco.odb written"
