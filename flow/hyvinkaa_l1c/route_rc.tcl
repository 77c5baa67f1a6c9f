# Wire resistance and capacitance of the global route's estimate, set from run D8's
# extraction. The platform's figures are a mean over other blocks and see no coupling,
# so on D8 the estimate read the crossbar's long M6 buses in the centre rows 25% light
# (net20045: 32.3 fF extracted on 121 um against 25.8 fF) and the routed top ended
# 150 ps worse than the repair's view on those paths. Over D8's 12,174 routed nets of
# 50 um and more, extracted capacitance against this estimate on each net's routed
# lengths was 1.06 to 1.13 at the median and 1.19 to 1.27 at the 90th percentile, and
# resistance 0.98 to 1.08 and 1.05 to 1.18. Each layer is set to the platform's figure
# (M6's capacitance to the fit of run D2, 0.220 fF/um) times 1.2 for capacitance and 1.1
# for resistance, so that the repair works to the 90th percentile, not the mean.
# Both figures are given: set_layer_rc with -capacitance alone sets the layer's
# resistance to zero.
set_layer_rc -layer M2 -resistance 5.0854E-02 -capacitance 0.2215
set_layer_rc -layer M3 -resistance 3.9958E-02 -capacitance 0.1847
set_layer_rc -layer M4 -resistance 2.2339E-02 -capacitance 0.2273
set_layer_rc -layer M5 -resistance 2.1231E-02 -capacitance 0.2059
set_layer_rc -layer M6 -resistance 1.3048E-02 -capacitance 0.2640
set_layer_rc -layer M7 -resistance 1.3784E-02 -capacitance 0.1812

# Setup repair here may take buffers out. In run D2 it removed 364, among them those
# that repair_design had just put on the long buses for slew, and the stage ended
# with 562 slew misses (715 ps at worst) and -115 ps of setup after the incremental
# route, against none and +0.3 ps in the repair's own view.
set ::env(SKIP_BUFFER_REMOVAL) 1
