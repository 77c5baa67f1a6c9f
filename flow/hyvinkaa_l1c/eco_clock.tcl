# clock repairs of the ECO, before the data paths are repaired against them
source [file join [file dirname [info script]] clock_common.tcl]

# clock slew
# Sign-off allows 60 ps at TT, which is about 65 ps at SS with the extracted wires.
set sized [clock::size_for_slew 65.0]
puts "eco_clock.tcl: $sized clock drivers sized up for slew"

# port skew
lassign [clock::port_registers] registers port_pins
set skew_limit 40.0
lassign [clock::skew_misses $port_pins [clock::mean_arrival $registers] $skew_limit] late early
puts [format "eco_clock.tcl: %d port registers of %d, mean arrival %.1f ps at SS, %d late and %d early" \
  [llength $port_pins] [llength $registers] [clock::mean_arrival $registers] [llength $late] [llength $early]]
lassign [clock::repair_port_skew $registers $port_pins $skew_limit clock_skew_] swapped lifted inserted
set mean [clock::mean_arrival $registers]
lassign [clock::skew_misses $port_pins $mean $skew_limit] late early
puts [format "eco_clock.tcl: %d clock cells to SLVT, %d clock gates fed earlier, %d skew buffers; mean arrival %.1f ps, %d late and %d early left" \
  $swapped $lifted $inserted $mean [llength $late] [llength $early]]
