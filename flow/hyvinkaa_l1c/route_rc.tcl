# M6 and M7 carry the long buses across the bank rows. The platform's figures for
# them (11.9 and 12.5 ohm/um, 0.176 and 0.147 fF/um) are a correlation over other
# blocks. A least-squares fit of run D2's extraction (11,515 routed nets of 50 um and
# more, total resistance and capacitance of each against its routed length on each
# layer and its via count) gave 10.9 and 12.1 ohm/um, and 0.220 and 0.151 fF/um, so
# M6's capacitance is set to the fit and the resistance stays the platform's. Both
# figures are given: set_layer_rc with -capacitance alone sets the layer's resistance
# to zero, which made runs D2 to D4 read the buses' far pins 4 to 5 times faster than
# extraction (54 ps against 285 ps of wire delay on one fill net).
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 0.220
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 0.151

# Setup repair here may take buffers out. In run D2 it removed 364, among them those
# that repair_design had just put on the long buses for slew, and the stage ended
# with 562 slew misses (715 ps at worst) and -115 ps of setup after the incremental
# route, against none and +0.3 ps in the repair's own view.
set ::env(SKIP_BUFFER_REMOVAL) 1
