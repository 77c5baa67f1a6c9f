# detailed route of the nets that the ECO left without wires
set flow_dir [file dirname [info script]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_eco_grt.odb 5_1_grt.sdc
set_thread_count $::env(NUM_CORES)
source $flow_dir/eco_unroute.tcl
set block [ord::get_db_block]

# The router stops with DRT-1231 on a pin that has no access point. The make rule then
# adds the pin to 5_2_route_eco_unroute.txt and starts this script again. The pin's net
# loses its wire here, and so does every net with a wire on M1, V1 or M2 over the pin's
# cell, since those are what can take the pin's access away.
set unroute $::env(RESULTS_DIR)/5_2_route_eco_unroute.txt
if {[file exists $unroute]} {
  set channel [open $unroute]
  foreach pin_name [split [string trim [read $channel]] \n] {
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    set box [$inst getBBox]
    set names [eco::nets_over $block [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] {M1 V1 M2}]
    foreach name [lsort -unique [concat [[$iterm getNet] getName] $names]] {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        puts "eco_route.tcl: the wire of $name removed for $pin_name"
      }
    }
  }
  close $channel
}

# nets to route
set nets {}
foreach net [eco::signal_nets $block] {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend nets [$net getName]
  }
}
if {[llength $nets] == 0} {
  error "eco_route.tcl: no net without wire"
}

# Routed in a scratch session on the DEF, with every other net held as special wiring.
# A detailed route on this database itself takes up every region again: it reroutes
# held nets, clock trunks among them, and wire type FIXED or dont_touch does not stop
# it. The router can't move a held wire that blocks a new cell's pin (an M2 wire over
# the cell, in the trial on the bank), so a route that ends with violations is run
# again with the held nets named in them taken up as well.
set scratch $::env(OBJECTS_DIR)/eco_route
set ::env(ECO_SCRATCH_DIR) $scratch
for {set round 1} {1} {incr round} {
  set channel [open $::env(RESULTS_DIR)/5_2_route_eco_nets.txt w]
  puts $channel [join $nets \n]
  close $channel
  file delete -force $scratch
  file mkdir $scratch
  write_def $scratch/eco.def
  if {![catch {exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $flow_dir/eco_route_scratch.tcl >@ stdout 2>@ stderr} message]} {
    break
  }
  if {![file exists $scratch/drc.rpt] || $round == 4} {
    error "eco_route.tcl: scratch route failed in round $round: $message"
  }
  set channel [open $scratch/drc.rpt]
  set named [lsort -unique [regexp -all -inline {net:\S+} [read $channel]]]
  close $channel
  set blockers {}
  foreach entry $named {
    set name [string range $entry 4 end]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco_route.tcl: $name of the violation report is not a net of the block"
    }
    if {$name ni $nets && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend nets $name
      lappend blockers $name
    }
  }
  if {[llength $blockers] == 0} {
    error "eco_route.tcl: violations left in round $round between routed nets alone"
  }
  puts "eco_route.tcl: round $round ended with violations; held nets taken up: $blockers"
}

# wires of the routed nets, copied from the scratch database
set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db $scratch/routed.odb
set routed_block [[$routed_db getChip] getBlock]
foreach name $nets {
  set source [$routed_block findNet $name]
  if {$source eq "NULL" || [$source getWire] eq "NULL"} {
    error "eco_route.tcl: $name has no wire in the scratch route"
  }
  set net [$block findNet $name]
  set wire [odb::dbWire_create $net]
  $wire append [$source getWire]
  set copied [lmap shape [eco::wire_shapes $wire] {lrange $shape 1 end}]
  if {$copied ne [lmap shape [eco::wire_shapes [$source getWire]] {lrange $shape 1 end}]} {
    error "eco_route.tcl: the copied wire of $name differs from the scratch route"
  }
}
odb::dbDatabase_destroy $routed_db
puts "eco_route.tcl: wires of [llength $nets] nets copied from the scratch route"

if {![design_is_routed -verbose]} {
  error "eco_route.tcl: nets are left unrouted"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
orfs_write_db $::env(RESULTS_DIR)/5_2_route_eco.odb
puts "eco_route.tcl: 5_2_route_eco.odb written"
