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
# the cell, in the trial on the bank), so a route that ends with violations is followed
# by another round.
# Each round keeps the clean wires of the round before. Its nets without a violation
# get their scratch wires here and are held from then on; the next round routes only
# the nets named in the violations, the held ones among them losing their wires. On
# run D8, rounds that routed every changed net again from the start left 2, 3, 51 and
# 3 violations, at 35 to 45 minutes a round.
proc eco_copy_wires {block routed_block names} {
  foreach name $names {
    set source [$routed_block findNet $name]
    if {$source eq "NULL" || [$source getWire] eq "NULL"} {
      error "eco_route.tcl: $name has no wire in the scratch route"
    }
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      error "eco_route.tcl: $name has a wire already"
    }
    set wire [odb::dbWire_create $net]
    $wire append [$source getWire]
    set copied [lmap shape [eco::wire_shapes $wire] {lrange $shape 1 end}]
    if {$copied ne [lmap shape [eco::wire_shapes [$source getWire]] {lrange $shape 1 end}]} {
      error "eco_route.tcl: the copied wire of $name differs from the scratch route"
    }
  }
}

set scratch $::env(OBJECTS_DIR)/eco_route
set ::env(ECO_SCRATCH_DIR) $scratch
set max_rounds 8
set all_nets $nets
for {set round 1} {1} {incr round} {
  set channel [open $::env(RESULTS_DIR)/5_2_route_eco_nets.txt w]
  puts $channel [join $nets \n]
  close $channel
  file delete -force $scratch
  file mkdir $scratch
  write_def $scratch/eco.def
  puts "eco_route.tcl: round $round routes [llength $nets] nets"
  set clean [expr {![catch {exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $flow_dir/eco_route_scratch.tcl >@ stdout 2>@ stderr} message]}]
  if {![file exists $scratch/routed.odb]} {
    error "eco_route.tcl: scratch route failed in round $round without a database: $message"
  }
  set routed_db [odb::dbDatabase_create]
  odb::read_db $routed_db $scratch/routed.odb
  set routed_block [[$routed_db getChip] getBlock]
  if {$clean} {
    eco_copy_wires $block $routed_block $nets
    odb::dbDatabase_destroy $routed_db
    puts "eco_route.tcl: round $round clean; wires of [llength $nets] nets copied"
    break
  }
  if {![file exists $scratch/drc.rpt] || $round == $max_rounds} {
    error "eco_route.tcl: scratch route left violations in round $round: $message"
  }
  # the signal nets named in the violations; a violation against a supply net names
  # only the signal net beside it
  set channel [open $scratch/drc.rpt]
  set named {}
  foreach entry [lsort -unique [regexp -all -inline {net:\S+} [read $channel]]] {
    set name [string range $entry 4 end]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco_route.tcl: $name of the violation report is not a net of the block"
    }
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
      lappend named $name
    }
  }
  close $channel
  if {[llength $named] == 0} {
    error "eco_route.tcl: violations left in round $round name no signal net"
  }
  set kept {}
  foreach name $nets {
    if {$name ni $named} {
      lappend kept $name
    }
  }
  eco_copy_wires $block $routed_block $kept
  odb::dbDatabase_destroy $routed_db
  set blockers {}
  foreach name $named {
    set net [$block findNet $name]
    if {$name ni $nets && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend blockers $name
    }
    if {$name ni $all_nets} {
      lappend all_nets $name
    }
  }
  puts "eco_route.tcl: round $round left violations; wires of [llength $kept] clean nets kept,\
    [llength $named] nets routed again, held nets taken up: $blockers"
  set nets $named
}
puts "eco_route.tcl: [llength $all_nets] nets routed in $round rounds"

if {![design_is_routed -verbose]} {
  error "eco_route.tcl: nets are left unrouted"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
orfs_write_db $::env(RESULTS_DIR)/5_2_route_eco.odb
puts "eco_route.tcl: 5_2_route_eco.odb written"
