# M6 and M7 carry the long buses across the bank rows side by side at the minimum
# pitch. The platform's layer capacitance is a correlation over blocks of ordinary
# wire density (0.176 and 0.147 fF/um), while the extraction rules give about 0.26
# and 0.27 fF/um for a wire with a neighbour at minimum spacing on each side, and
# run D1's extraction read 62 fF on a 190 um fill net. The repair at global route
# takes the bus figures, so that the slew and setup misses on those nets, which
# showed only once D1 was routed, are repaired before detailed routing.
set_layer_rc -layer M6 -capacitance 0.26
set_layer_rc -layer M7 -capacitance 0.27

# Setup repair here may take buffers out. In run D2 it removed 364, among them those
# that repair_design had just put on the long buses for slew, and the stage ended
# with 562 slew misses (715 ps at worst) and -115 ps of setup after the incremental
# route, against none and +0.3 ps in the repair's own view.
set ::env(SKIP_BUFFER_REMOVAL) 1
