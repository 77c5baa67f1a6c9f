create_clock -name core_clk -period 909 [get_ports core_clk]

# deliberate fault for the flow gate: no port has a delay, so the ports are unconstrained
