# A level's LEF and one corner's Liberty read back around a wrapper that holds the
# block, as an integrator places it.
source $::env(L1C_ROOT)/flow/handoff/port_timing.tcl
set name $::env(DESIGN_NAME)
set corner $::env(L1C_HANDOFF_CORNER)
set folder $::env(L1C_HANDOFF_DIR)
set check $folder/check
file mkdir $check
set lef $folder/$name.lef
set lib $folder/${name}_$corner.lib
foreach file [list $lef $lib] {
  if {![file exists $file]} {
    fail "missing view $file"
  }
}

read_lef $::env(TECH_LEF)
read_lef $lef
read_liberty $lib
set master [[ord::get_db] findMaster $name]
set cell [get_lib_cells -quiet */$name]
if {$master eq "NULL" || $cell eq ""} {
  fail "$name is not in [file tail $lef] and [file tail $lib]"
}

# pins of the abstract against those of the view
set lef_pins {}
set supplies {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    lappend supplies [$term getName]
    continue
  }
  dict set lef_pins [string map {\\ {}} [$term getName]] [string tolower [$term getIoType]]
}
set lib_pins {}
foreach pin [get_lib_pins -of_objects $cell] {
  if {[$pin is_bus] || [$pin is_pwr_gnd] || [get_name $pin] in $supplies} continue
  dict set lib_pins [get_name $pin] [get_property $pin direction]
}
set only_lef [lmap pin [dict keys $lef_pins] {
  if {[dict exists $lib_pins $pin]} continue
  set pin
}]
set only_lib [lmap pin [dict keys $lib_pins] {
  if {[dict exists $lef_pins $pin]} continue
  set pin
}]
if {[llength $only_lef] || [llength $only_lib]} {
  fail "pins of [file tail $lef] and [file tail $lib] differ: only in the LEF [lrange $only_lef 0 9], only in the Liberty [lrange $only_lib 0 9]"
}
set turned [lmap pin [dict keys $lef_pins] {
  if {[dict get $lef_pins $pin] eq [dict get $lib_pins $pin]} continue
  set pin
}]
if {[llength $turned]} {
  fail "pins with another direction in [file tail $lef] than in [file tail $lib]: [lrange $turned 0 9]"
}
puts "handoff_check: [dict size $lef_pins] signal pins in both [file tail $lef] and [file tail $lib]"

# wrapper, one port for each pin or bus of the block
set buses {}
dict for {pin direction} $lef_pins {
  if {[regexp {^(.+)\[(\d+)\]$} $pin -> base bit]} {
    dict lappend buses $base $bit
    dict set directions $base $direction
  } else {
    dict set buses $pin {}
    dict set directions $pin $direction
  }
}
set wrapper $check/wrapper_$corner.v
set out [open $wrapper w]
puts $out "module handoff_wrapper ([join [dict keys $buses] {, }]);"
dict for {base bits} $buses {
  set range ""
  if {[llength $bits]} {
    set high [tcl::mathfunc::max {*}$bits]
    set low [tcl::mathfunc::min {*}$bits]
    if {$high - $low + 1 != [llength $bits]} {
      fail "bus $base of [file tail $lef] has gaps"
    }
    set range "\[$high:$low\] "
  }
  puts $out "  [dict get $directions $base] $range$base;"
}
set connections [lmap base [dict keys $buses] {format ".%s(%s)" $base $base}]
puts $out "  $name u_block ([join $connections {, }]);"
puts $out "endmodule"
close $out
read_verilog $wrapper
link_design handoff_wrapper

# arcs of every pin
set clocks [view_clocks $::env(L1C_HANDOFF_VIEWS_SDC)]
set arcs {}
foreach set [$cell timing_arc_sets] {
  set to [get_name [$set to]]
  # a clock tree path has no related pin
  set from $to
  if {[$set from] ne "NULL"} {
    set from [get_name [$set from]]
  }
  set role [string map {{ } _} [$set role]]
  dict lappend arcs $to $from:$role
  if {$from ne $to && $from ni [dict keys $clocks]} {
    dict lappend arcs $from $to:$role
  }
}
set out [open $check/arcs_$corner.txt w]
set missing {}
dict for {pin direction} $lib_pins {
  if {$pin in [dict keys $clocks]} {
    set tree 0
    if {[dict exists $arcs $pin]} {
      set tree [llength [lsearch -all [dict get $arcs $pin] *clock_tree_path*]]
    }
    puts $out "$pin clock $tree"
    if {!$tree} {
      lappend missing $pin
    }
  } elseif {[dict exists $arcs $pin]} {
    puts $out "$pin $direction [llength [dict get $arcs $pin]] [lsort -unique [dict get $arcs $pin]]"
  } else {
    puts $out "$pin $direction 0"
  }
}
close $out
if {[llength $missing]} {
  fail "clock pins without a clock tree path in [file tail $lib]: $missing"
}

# paths through the block's arcs
foreach {clock period} $clocks {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
port_conditions $clocks
report_checks -path_delay max -through [get_pins u_block/*] -group_path_count 2 -format full_clock
report_checks -path_delay min -through [get_pins u_block/*] -group_path_count 2 -format full_clock
write_port_timing $clocks $check/view_$corner.txt
puts "handoff_check: views of $name read back at the $corner corner"
