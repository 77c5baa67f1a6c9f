# M2 and M3 keep the platform's quarter in reserve for pin access. Above
# them the top carries long buses with few pins, and the south strip, which
# all of them cross, overflowed by one or two tracks a cell with the same
# reserve there (run T6).
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.10
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
