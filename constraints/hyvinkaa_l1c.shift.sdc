# scan shift mode, times in ps and capacitances in fF

# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name sensor_clk -period 10000 [get_ports sensor_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Shift holds scan_en high, so every flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {core_clk sensor_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set sensor_outside [at_mean_arrival sensor_clk]

# every port on core_clk but the sensor_clk chain and the sensor reset
set core_inputs [all_inputs -no_clocks]
set core_outputs [all_outputs]
set sensor_inputs [get_ports {sensor_rst_n}]
set sensor_chain_input [get_ports {scan_in[40]}]
set sensor_outputs [get_ports {scan_out[40]}]
foreach port [concat $sensor_inputs $sensor_chain_input $sensor_outputs] {
  set core_inputs [lsearch -all -inline -not -exact $core_inputs $port]
  set core_outputs [lsearch -all -inline -not -exact $core_outputs $port]
}
set_input_delay {*}$core_outside -max 5000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$sensor_outside -max 5000 $sensor_inputs
set_input_delay {*}$sensor_outside -min 0 $sensor_inputs

# The sensor chain starts with its falling-edge flops, so the tester
# launches scan_in[40] on the falling edge of sensor_clk. Timed from the
# rising edge, its 5 ns would leave no time before the first capture.
set_input_delay {*}$sensor_outside -clock_fall -max 5000 $sensor_chain_input
set_input_delay {*}$sensor_outside -clock_fall -min 0 $sensor_chain_input
set_output_delay {*}$sensor_outside -max 5000 $sensor_outputs
set_output_delay {*}$sensor_outside -min 0 $sensor_outputs

# sensor macro
# The droop alert is asynchronous and has no arc in the sensor's Liberty,
# so no path starts at its pin and no constraint here can bound its wire.
# It loads only the first stage of the core_clk synchronizer and the set of
# the catch flop beside it, which scan_en holds off in this mode.

# clock-domain crossings
# The clocks stay asynchronous in shift. No chain crosses between them, and
# the functional crossings keep their bound of one core period, without
# clock latency and with no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks sensor_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks sensor_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks sensor_clk]
set_false_path -hold -from [get_clocks sensor_clk] -to [get_clocks core_clk]
