# top timing views, times in ps
# The clock ports have no driving cell, because write_timing_model would count that
# cell into every arc of the view, and the compute unit drives the clock pins itself.
create_clock -name core_clk -period 909 [get_ports core_clk]
create_clock -name sensor_clk -period 10000 [get_ports sensor_clk]

# on-chip variation, as in the top's own constraints
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# scan_en stays free, so that the view carries the shift paths of every chain
