namespace eval eco {
  variable inst_before [dict create]
  variable net_before [dict create]
  variable paths [odb::dbWirePathItr]
  variable path [odb::dbWirePath]
  variable path_shape [odb::dbWirePathShape]
}

proc eco::inst_key {inst} {
  # the kit's threshold flavours share footprint and pins: a swap between them
  # keeps the wires
  regsub {_75t_(L|R|SL)$} [[$inst getMaster] getName] {} footprint
  return [list $footprint {*}[$inst getLocation] [$inst getOrient]]
}

proc eco::net_key {net} {
  set pins {}
  foreach it [$net getITerms] {
    set inst [$it getInst]
    lappend pins [list [$inst getName] [[$it getMTerm] getName] {*}[eco::inst_key $inst]]
  }
  foreach bt [$net getBTerms] {
    lappend pins [list port [$bt getName]]
  }
  return [lsort $pins]
}

proc eco::signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  return $nets
}

# each cell's footprint and place and each net's pins, before the edits
proc eco::snapshot {block} {
  variable inst_before
  variable net_before
  set inst_before [dict create]
  foreach inst [$block getInsts] {
    dict set inst_before [$inst getName] [eco::inst_key $inst]
  }
  set net_before [dict create]
  foreach net [eco::signal_nets $block] {
    dict set net_before [$net getName] [eco::net_key $net]
  }
}

proc eco::changed_cells {block} {
  variable inst_before
  set cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $inst_before $name] || [dict get $inst_before $name] ne [eco::inst_key $inst]} {
      lappend cells $inst
    }
  }
  return $cells
}

# each shape of a wire: its via or NULL, its layer or via name, its box and its point
proc eco::wire_shapes {wire} {
  variable paths
  variable path
  variable path_shape
  set shapes {}
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set point [$path_shape cget -point]
      set via NULL
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set name [$via getName]
      } else {
        set name [[$path_shape cget -layer] getName]
      }
      lappend shapes [list $via $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
        [$point getX] [$point getY]]
    }
  }
  return $shapes
}

# Names of the nets whose wires have a shape on one of the layers inside one of the
# boxes. A via on a neighbour's pin that only meets a box's edge does not count.
proc eco::nets_over {block boxes layers} {
  set bucket 2000
  set grid [dict create]
  foreach box $boxes {
    lassign $box x_min y_min x_max y_max
    for {set i [expr {$x_min / $bucket}]} {$i <= $x_max / $bucket} {incr i} {
      for {set j [expr {$y_min / $bucket}]} {$j <= $y_max / $bucket} {incr j} {
        dict lappend grid $i,$j $box
      }
    }
  }
  set found {}
  foreach net [eco::signal_nets $block] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set over 0
    foreach entry [eco::wire_shapes $wire] {
      lassign $entry via name x_min y_min x_max y_max
      if {$via ne "NULL"} {
        set shape_layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getType] eq "CUT"} {
            lappend shape_layers [[$box getTechLayer] getName]
          }
        }
      } else {
        set shape_layers [list $name]
      }
      foreach layer $shape_layers {
        if {$layer ni $layers} {
          continue
        }
        for {set i [expr {$x_min / $bucket}]} {!$over && $i <= $x_max / $bucket} {incr i} {
          for {set j [expr {$y_min / $bucket}]} {!$over && $j <= $y_max / $bucket} {incr j} {
            if {![dict exists $grid $i,$j]} {
              continue
            }
            foreach box [dict get $grid $i,$j] {
              lassign $box bx_min by_min bx_max by_max
              if {$x_max > $bx_min && $x_min < $bx_max && $y_max > $by_min && $y_min < $by_max} {
                set over 1
                break
              }
            }
          }
        }
        if {$over} {
          break
        }
      }
    }
    if {$over} {
      lappend found [$net getName]
    }
  }
  return $found
}

# Nets whose pins changed, moved or were resized lose their wires, and so do the nets
# with a wire on M1, V1 or M2 over a new or moved cell. On M1 and V1 the cell's pins and
# blockages would short them, and on M2 they take the tracks that reach its pins: with
# M2 held, run D8's ECO route kept 105 to 372 violations, mostly M2 shorts, from its
# 17th to its 44th iteration. Every other wire stays, and the route that follows holds it.
proc eco::unroute {block} {
  variable net_before
  set cells [eco::changed_cells $block]
  set boxes {}
  foreach inst $cells {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set redo [dict create]
  foreach net [eco::signal_nets $block] {
    set name [$net getName]
    if {![dict exists $net_before $name] || [dict get $net_before $name] ne [eco::net_key $net]} {
      dict set redo $name pins
    }
  }
  foreach name [eco::nets_over $block $boxes {M1 V1 M2}] {
    if {![dict exists $redo $name]} {
      dict set redo $name over
    }
  }
  set destroyed 0
  dict for {name reason} $redo {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  set over [llength [lsearch -all [dict values $redo] over]]
  puts "eco_unroute.tcl: [llength $cells] new or moved cells; wires of $destroyed nets removed, $over of them over a new or moved cell"
  return $redo
}

# Every routed signal net that is not in the dictionary becomes special, with its wire's
# shapes as fixed special wiring, so that the router neither moves nor reroutes it.
proc eco::hold {block route} {
  set held 0
  foreach net [eco::signal_nets $block] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [dict exists $route [$net getName]]} {
      continue
    }
    set swire [odb::dbSWire_create $net FIXED]
    foreach entry [eco::wire_shapes $wire] {
      lassign $entry via name x_min y_min x_max y_max x y
      if {$via ne "NULL"} {
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $name] $x_min $y_min $x_max $y_max NONE
      }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
  }
  return $held
}
