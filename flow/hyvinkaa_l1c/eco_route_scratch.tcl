# scratch session of eco_route.tcl: the listed nets are routed, every other one is held
source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] eco_unroute.tcl]
set scratch $::env(ECO_SCRATCH_DIR)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
if {[env_var_exists_and_non_empty ADDITIONAL_LEFS]} {
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}
read_def $scratch/eco.def
set block [ord::get_db_block]

set channel [open $::env(RESULTS_DIR)/5_2_route_eco_nets.txt]
set route [dict create]
foreach name [split [string trim [read $channel]] \n] {
  dict set route $name 1
}
close $channel

# Global route before the hold. The global router routes only the nets without wires
# and counts the others' wires as used tracks, but it sees no special wiring, so after
# the hold it would lead the new nets through full regions (60,000 violations on the top).
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  source $::env(PLATFORM_DIR)/fastroute.tcl
}
global_route -allow_congestion -verbose -congestion_report_file $scratch/congestion.rpt

# Held in a session read from the DEF: with the nets made special in a session read
# from the database, the router crashed (sign-off's closing notes, section ECOs).
set held [eco::hold $block $route]
puts "eco_route_scratch.tcl: $held nets held, [dict size $route] to route"

# detailed route of the listed nets
# A route that stalls ends after 20 iterations, and eco_route.tcl routes the nets in its
# violations again in the next round. D8's first ECO route fell to 105 violations by
# its 17th iteration and then ran 27 more, 70 minutes, between 105 and 372.
set drt_args [list -output_drc $scratch/drc.rpt -verbose 1 -droute_end_iter 20]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend drt_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$drt_args
# The database is written with violations as well: eco_route.tcl keeps the wires of
# the nets that are not named in them.
set violations [drt::detailed_route_num_drvs]
write_db $scratch/routed.odb
if {$violations > 0} {
  error "eco_route_scratch.tcl: $violations violations left (see $scratch/drc.rpt)"
}
puts "eco_route_scratch.tcl: [dict size $route] nets routed without violations"
