# Writes the outline of every macro, cell and signal pin of PICTURE_ODB, one box a line
# in um, for picture.py to draw.
read_db $::env(RESULTS_DIR)/$::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set out [open $::env(REPORTS_DIR)/[file rootname $::env(PICTURE_ODB)]_boxes.txt w]

proc box_line {kind box} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

puts $out [box_line die [$block getDieArea]]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set kind macro
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  } elseif {[regexp {^(SDF|DFF)} $name]} {
    set kind flop
  } elseif {[regexp {^(BUF|HB)} $name]} {
    set kind buffer
  } else {
    set kind cell
  }
  puts $out [box_line $kind [$inst getBBox]]
}
# signal wires on the two top routing layers, once routed
set layers [expr {[info exists ::env(PICTURE_LAYERS)] ? $::env(PICTURE_LAYERS) : {M4 M5}}]
set itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
    continue
  }
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $piece]} {
      set shape [odb::dbWirePathShape_shape_get $piece]
      if {![$shape isVia] && [[$shape getTechLayer] getName] in $layers} {
        puts $out [box_line [string tolower [[$shape getTechLayer] getName]] $shape]
      }
    }
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    set kind strap
  } else {
    set kind pin
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out [box_line $kind $box]
    }
  }
}
close $out
