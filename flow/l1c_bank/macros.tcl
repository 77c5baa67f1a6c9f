set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set row [lindex [$block getRows] 0]
set site_width [expr {[[$row getSite] getWidth] / double($dbu)}]
set row_height [expr {[[$row getSite] getHeight] / double($dbu)}]

proc srams {master_name count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {[llength $found] != $count} {
    error "macros.tcl: expected $count $master_name, found [llength $found]"
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc on_grid {value pitch origin} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

# place_macro moves a macro by less than one M4 pitch so that its pins land on the tracks.
proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts [format "macros.tcl: %-40s %-4s at %8.3f %8.3f" [$inst getName] $orientation \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# data srams along the north edge
# Each mirrored pair faces its pin edges across one logic column, and R180 and MX both
# bring the address and enable pins to the south end of the macro. The pairs stand back
# to back in the middle and the outer macros flush with the core, so that all the free
# width goes to the two columns. Nothing above the SRAMs routes east and west, so a gap
# between the backs would be reachable only from the south.
set data [srams fakeram_256x128 4]
lassign [size_of [lindex $data 0]] data_width data_height
set middle [expr {($core_left + $core_right) / 2}]
set data_y [on_grid [expr {$core_top - $data_height}] $row_height $core_bottom]
set west_back [on_grid [expr {$middle - $data_width}] $site_width $core_left]
set data_x [list \
  [on_grid $core_left $site_width $core_left] \
  $west_back \
  [on_grid [expr {$west_back + $data_width + $site_width}] $site_width $core_left] \
  [on_grid [expr {$core_right - $data_width}] $site_width $core_left]]
foreach inst $data x $data_x orientation {R180 MX R180 MX} {
  place $inst $x $data_y $orientation
}

# tag and shadow srams at the ends of the southern strip
# Every net between the two logic columns has to pass below the middle pair, since only
# M5 runs over the SRAMs, so the strip below it stays free of macros. Tag macros in the
# middle of the strip left 17 um of it open there, and global routing overflowed by
# 15,000. Each tag macro stands below the outer data SRAM of its own two ways, as high
# as the strip allows, with its pins toward the middle. The shadow macro stands below the
# east tag macro, on the south edge, where pins.tcl places no pin.
set tags [srams fakeregfile_64x64 2]
set shadow [srams fakeregfile_32x46 1]
lassign [size_of [lindex $tags 0]] tag_width tag_height
lassign [size_of $shadow] shadow_width shadow_height
set tag_y [on_grid [expr {$data_y - $tag_height}] $row_height $core_bottom]
set shadow_y [on_grid $core_bottom $row_height $core_bottom]
if {$shadow_y + $shadow_height > $tag_y} {
  error "macros.tcl: the shadow SRAM does not fit below the east tag SRAM"
}
place [lindex $tags 0] [on_grid $core_left $site_width $core_left] $tag_y MY
place [lindex $tags 1] [on_grid [expr {$core_right - $tag_width}] $site_width $core_left] $tag_y R0
place $shadow [on_grid [expr {$core_right - $shadow_width}] $site_width $core_left] $shadow_y R0

# response logic below the middle pair
# Left free, the placer puts the gates that join the two columns' halves of the way
# multiplexer beside the read pins of one column, and their wires from the other column
# then cross the middle pair. The response module is kept in a region below the middle
# pair, next to the response pins, except the first gate after each read pin, so that
# each column's half comes down its own column. The region is sized for half density.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set read_nets {}
foreach inst $data {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      dict set read_nets [[$iterm getNet] getName] 1
    }
  }
}
set members {}
set member_area 0.0
foreach inst [$block getInsts] {
  if {![string match u_response/* [$inst getName]]} {
    continue
  }
  set first_gate 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $read_nets [[$iterm getNet] getName]]} {
      set first_gate 1
    }
  }
  if {!$first_gate} {
    lappend members $inst
    set master [$inst getMaster]
    set member_area [expr {$member_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
if {![llength $members]} {
  error "macros.tcl: no cell of u_response found"
}

# The bottom ten rows stay outside the region for the buffers of the response pins.
set response_left [lindex $data_x 1]
set response_right [on_grid [expr {[lindex $data_x 2] + $data_width}] $site_width $core_left]
set response_bottom [expr {$core_bottom + 10 * $row_height}]
set response_top [on_grid [expr {$response_bottom + 2 * $member_area / ($response_right - $response_left)}] \
  $row_height $core_bottom]
set region [odb::dbRegion_create $block response]
odb::dbBox_create $region [expr {round($response_left * $dbu)}] [expr {round($response_bottom * $dbu)}] \
  [expr {round($response_right * $dbu)}] [expr {round($response_top * $dbu)}]
set group [odb::dbGroup_create $region response]
foreach inst $members {
  $group addInst $inst
}
puts [format "macros.tcl: %d cells of u_response (%.0f um2) in the region %.3f %.3f %.3f %.3f" \
  [llength $members] $member_area $response_left $response_bottom $response_right $response_top]
