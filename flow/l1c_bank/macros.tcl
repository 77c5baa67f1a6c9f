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

# tag and shadow srams in the southern strip
# The two tag macros face each other across the compare column at the middle of the
# bank. The shadow macro stands east of them, its pins also toward the middle.
set tags [srams fakeregfile_64x64 2]
set shadow [srams fakeregfile_32x46 1]
lassign [size_of [lindex $tags 0]] tag_width tag_height
set shadow_height [lindex [size_of $shadow] 1]
set compare_column 26.0
set shadow_column 14.0
set strip_height [expr {$data_y - $core_bottom}]
set tag_y [on_grid [expr {$core_bottom + ($strip_height - $tag_height) / 2}] $row_height $core_bottom]
set shadow_y [on_grid [expr {$core_bottom + ($strip_height - $shadow_height) / 2}] $row_height $core_bottom]
set tag_west [on_grid [expr {$middle - $compare_column / 2 - $tag_width}] $site_width $core_left]
set tag_east [on_grid [expr {$middle + $compare_column / 2}] $site_width $core_left]
set shadow_x [on_grid [expr {$tag_east + $tag_width + $shadow_column}] $site_width $core_left]
place [lindex $tags 0] $tag_west $tag_y MY
place [lindex $tags 1] $tag_east $tag_y R0
place $shadow $shadow_x $shadow_y R0
