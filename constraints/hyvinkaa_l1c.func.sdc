# functional mode, times in ps and capacitances in fF

# clocks
create_clock -name core_clk -period 909 [get_ports core_clk]
create_clock -name sensor_clk -period 10000 [get_ports sensor_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {core_clk sensor_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# scan_en is 0 in functional operation (Hyvinkaa-L1C interface, Scan).
# The flow leaves it free, so that hold is repaired on the shift paths too,
# and bounds its setup paths by half the 10 ns shift period instead of the
# core period, since scan_en changes only in scan shift.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_max_delay 5000 -from [get_ports scan_en]
}

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set sensor_outside [at_mean_arrival sensor_clk]

# lsu request and response
set lsu_inputs [get_ports {lsu_req_valid[*] lsu_req_write[*] lsu_req_addr[*] lsu_req_byte_en[*] lsu_req_wdata[*] lsu_req_id[*]}]
set lsu_outputs [get_ports {lsu_req_ready[*] lsu_rsp_valid[*] lsu_rsp_id[*] lsu_rsp_data[*]}]
set_input_delay {*}$core_outside -max 364 $lsu_inputs
set_input_delay {*}$core_outside -min 0 $lsu_inputs
set_output_delay {*}$core_outside -max 364 $lsu_outputs
set_output_delay {*}$core_outside -min 0 $lsu_outputs

# l2 miss and fill
set l2_inputs [get_ports {l2_miss_ready l2_fill_valid l2_fill_id[*] l2_fill_beat l2_fill_data[*]}]
set l2_outputs [get_ports {l2_miss_valid l2_miss_write l2_miss_addr[*] l2_miss_byte_en[*] l2_miss_wdata[*] l2_miss_id[*] l2_fill_ready}]
set_input_delay {*}$core_outside -max 455 $l2_inputs
set_input_delay {*}$core_outside -min 0 $l2_inputs
set_output_delay {*}$core_outside -max 455 $l2_outputs
set_output_delay {*}$core_outside -min 0 $l2_outputs

# register port
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$core_outside -max 500 $reg_inputs
set_input_delay {*}$core_outside -min 0 $reg_inputs
set_output_delay {*}$core_outside -max 500 $reg_outputs
set_output_delay {*}$core_outside -min 0 $reg_outputs

# resets, sensor outputs and the core_clk chains
set core_inputs [list core_rst_n scan_en]
set core_outputs [list {sensor_temp_code[*]} sensor_temp_valid sensor_droop_alert]
for {set chain 0} {$chain < 40} {incr chain} {
  lappend core_inputs "scan_in\[$chain\]"
  lappend core_outputs "scan_out\[$chain\]"
}
set core_inputs [get_ports $core_inputs]
set core_outputs [get_ports $core_outputs]
set_input_delay {*}$core_outside -max 455 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 455 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# the sensor_clk chain and the sensor reset
set sensor_inputs [get_ports {sensor_rst_n scan_in[40]}]
set sensor_outputs [get_ports {scan_out[40]}]
set_input_delay {*}$sensor_outside -max 455 $sensor_inputs
set_input_delay {*}$sensor_outside -min 0 $sensor_inputs
set_output_delay {*}$sensor_outside -max 455 $sensor_outputs
set_output_delay {*}$sensor_outside -min 0 $sensor_outputs

# scan_out is undefined while scan_en is 0 (Hyvinkaa-L1C interface, Scan),
# so nothing samples it in this mode and its paths are not timed here. The
# shift mode times every chain output.
set_false_path -to [get_ports {scan_out[*]}]

# scan_in feeds only scan inputs (SI of a flop, a bank's scan_in), as the
# floorplan check verifies, and a flop ignores SI while scan_en is 0, so
# its setup is timed in shift alone. Hold stays timed in both modes.
set_false_path -setup -from [get_ports {scan_in[*]}]

# sensor macro
# temp_code and temp_valid leave the sensor 1.5 ns after the rising edge of
# its clk and are captured on rising sensor_clk edges. The trim inputs are
# driven from falling-edge flops, which gives half a period against the
# sensor's 0.5 ns setup and hold. Both are timed by the sensor's Liberty.

# The droop alert is asynchronous and has no arc in the sensor's Liberty,
# so no path starts at its pin and no constraint here can bound its wire.
# It loads only the first stage of the core_clk synchronizer and the set of
# the catch flop beside it, which the placer keeps beside the pin, and the
# droop-latency check measures the routed wire within the 4-cycle latency.

# clock-domain crossings
# core_clk and sensor_clk are asynchronous. Their crossings are level
# handshakes with two-stage synchronizers and data held while the handshake
# is idle, so every crossing path is bounded to one core period, without
# clock latency, and has no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks sensor_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks sensor_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks sensor_clk]
set_false_path -hold -from [get_clocks sensor_clk] -to [get_clocks core_clk]
