# detailed route of the nets that the ECO left without wires
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_eco_grt.odb 5_1_grt.sdc
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

# The router can stop with DRT-1231 on a pin of a net that the ECO did not touch
# (u_crossbar/g_bank[4].credits[4] SI, with the same cell, neighbours and wire as
# before). The make rule then adds the pin to 5_2_route_eco_unroute.txt and starts
# this script again, and the pin's net loses its wire here.
set unroute $::env(RESULTS_DIR)/5_2_route_eco_unroute.txt
if {[file exists $unroute]} {
  set channel [open $unroute]
  foreach pin_name [split [string trim [read $channel]] \n] {
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "eco_route.tcl: the wire of [[$iterm getNet] getName] removed for $pin_name"
  }
  close $channel
}

set drt_args [list -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -drc_report_iter_step 5 -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend drt_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$drt_args
if {![design_is_routed]} {
  error "eco_route.tcl: nets are left unrouted"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route_eco.odb
puts "eco_route.tcl: 5_2_route_eco.odb written"
