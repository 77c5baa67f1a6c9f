source [file join [file dirname [info script]] supply.tcl]

# A bump lands on the M9 straps of its net that pass under it, and those
# landings are the block's supply pins.
set m9 [[[ord::get_db] getTech] findLayer M9]
set half [expr {round($supply::bump_size / 2.0 * $dbu)}]
set landings 0
foreach bump [supply::bumps] {
  lassign $bump name x y
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set found 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $m9} continue
      if {[$wire xMax] <= $x - $half || [$wire xMin] >= $x + $half} continue
      set bottom [expr {max([$wire yMin], $y - $half)}]
      set top [expr {min([$wire yMax], $y + $half)}]
      if {$top <= $bottom} continue
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $m9 [$wire xMin] $bottom [$wire xMax] $top
      $bpin setPlacementStatus FIRM
      incr found
    }
  }
  if {!$found} {
    error "bump $name at [expr {$x / $dbu}] [expr {$y / $dbu}] lands on no M9 strap"
  }
  incr landings $found
}
puts "bumps: [llength [supply::bumps]] bumps, $landings landings on M9"
