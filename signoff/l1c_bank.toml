include = "signoff/l1c_bank.limits.toml"
design = "designs/l1c_bank.json"

[files]
synth = "build/l1c_bank/results/asap7/l1c_bank/base/1_2_yosys.v"
odb = "build/l1c_bank/results/asap7/l1c_bank/base/6_final.odb"
gds = "build/l1c_bank/results/asap7/l1c_bank/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/l1c_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/l1c_bank.shift.sdc"]

# partition budgets, derived in the specification (Partition budgets)
[[timing.port]]
name = ["core_clk"]
modes = ["func", "shift"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

[[macro]]
name = "thermal_droop_sensor"
model = ["tb/l1c_sensor_pkg.sv", "tb/thermal_droop_sensor_model.v"]
