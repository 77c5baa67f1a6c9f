# Cell counts, areas and threshold shares of REPORT_ODB, written beside the flow's reports.
read_db $::env(RESULTS_DIR)/$::env(REPORT_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

foreach group {cells buffers inverters ties taps fill flops clock_gates macros logic} {
  set count($group) 0
  set area($group) 0.0
}
foreach flavor {L R SL} {
  set count($flavor) 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set group macros
  } elseif {[string match TAPCELL* $name]} {
    set group taps
  } elseif {[string match FILLER* $name] || [string match DECAP* $name]} {
    set group fill
  } elseif {[regexp {^(BUF|HB)} $name]} {
    set group buffers
  } elseif {[string match INV* $name]} {
    set group inverters
  } elseif {[string match TIE* $name]} {
    set group ties
  } elseif {[regexp {^(SDF|DFF|ASYNC_DFF)} $name]} {
    set group flops
  } elseif {[string match ICG* $name]} {
    set group clock_gates
  } else {
    set group logic
  }
  incr count($group)
  set area($group) [expr {$area($group) + $cell_area}]
  if {$group ni {macros taps fill}} {
    incr count(cells)
    set area(cells) [expr {$area(cells) + $cell_area}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
      incr count($flavor)
    }
  }
}

set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set lines {}
lappend lines "database $::env(REPORT_ODB)"
lappend lines [format "%-34s %8d %10.1f um2" "standard cells (no taps, no fill)" $count(cells) $area(cells)]
lappend lines [format "%-34s %8d" "  without buffers and ties" [expr {$count(cells) - $count(buffers) - $count(ties)}]]
foreach group {logic inverters buffers ties flops clock_gates} {
  lappend lines [format "%-34s %8d %10.1f um2" "  $group" $count($group) $area($group)]
}
lappend lines [format "%-34s %8d %10.1f um2" "taps" $count(taps) $area(taps)]
lappend lines [format "%-34s %8d %10.1f um2" "macros" $count(macros) $area(macros)]
if {$core_area > 0} {
  lappend lines [format "%-34s %10.1f um2" "core" $core_area]
  lappend lines [format "%-34s %10.1f %%" "utilization (cells, taps, macros)" \
    [expr {100.0 * ($area(cells) + $area(taps) + $area(macros)) / $core_area}]]
}
foreach flavor {L R SL} {
  lappend lines [format "%-34s %10.1f %%" "share of ${flavor}VT cells" [expr {$count(cells) ? 100.0 * $count($flavor) / $count(cells) : 0}]]
}

set report [open $::env(REPORTS_DIR)/cells_[file rootname $::env(REPORT_ODB)].txt w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
