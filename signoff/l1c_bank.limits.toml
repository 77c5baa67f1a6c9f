kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power.macro_mw]
fakeram_256x128 = 3.0
fakeregfile_64x64 = 1.0
fakeregfile_32x46 = 0.7

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# outline fixed at RTL freeze: 151.2 x 133.92 um, for 52% routed utilization
[[goal]]
figure = "die_area_um2"
max = 20249
