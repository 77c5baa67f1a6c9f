# The tree builder's copies of lane 0's clock gates carry '/' in their flat names
# (clone_1_g_lane[0].u_lane/...). The SPEF reader takes it for hierarchy, so their nets
# were left without parasitics (STA-1650), and their clock slew went unseen in the flow.
# The flow renames them after the tree, and every ECO session again before it extracts or
# reads parasitics.
set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match clone* $name] && [string first / $name] >= 0} {
    $inst rename [string map {/ _} $name]
    incr renamed
  }
}
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[string match clone* $name] && [string first / $name] >= 0} {
    $net rename [string map {/ _} $name]
    incr renamed
  }
}
puts "copy_names.tcl: $renamed cells and nets of the tree's gate copies renamed"
