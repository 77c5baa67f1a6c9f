# bank timing views, times in ps
# The clock port has no driving cell, because write_timing_model would count
# that cell into every arc of the view, and the top drives the bank pins itself.
create_clock -name core_clk -period 909 [get_ports core_clk]

# on-chip variation inside the bank, as in its own constraints
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64 */fakeregfile_32x46}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# scan_en stays free, so that the view carries the shift paths of the bank chains
