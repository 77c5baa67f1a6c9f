create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views exist at the typical corner only, so their arcs take 10% instead of 5%.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64 */fakeregfile_32x46}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Functional mode holds scan_en low. The flow reads this file with L1C_SCAN_EN_FREE set
# and leaves scan_en free, so that shift paths are timed and get hold repair.
if {![info exists ::env(L1C_SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Setup from scan_en is not a function-mode path, and the shift constraints time it at
  # 10 ns. Left in, it reaches the clock gates' SE pins ahead of the tree's mean arrival
  # and the flow's repair spends itself there. Hold from scan_en stays timed.
  set_false_path -setup -from [get_ports scan_en]
}

# ports
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports core_clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 500 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 500 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
