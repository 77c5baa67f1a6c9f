include = "signoff/hyvinkaa_l1c.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/hyvinkaa_l1c/results/asap7/hyvinkaa_l1c/base/1_2_yosys.v"
odb = "build/hyvinkaa_l1c/results/asap7/hyvinkaa_l1c/base/6_final.odb"
gds = "build/hyvinkaa_l1c/results/asap7/hyvinkaa_l1c/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hyvinkaa_l1c.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hyvinkaa_l1c.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.v"]

[[macro]]
name = "l1c_bank"
lef = "build/l1c_bank/results/asap7/l1c_bank/base/l1c_bank.lef"
gds = "build/l1c_bank/results/asap7/l1c_bank/base/6_final.gds"
lib = { slow = "build/l1c_bank/results/asap7/l1c_bank/base/l1c_bank_slow.lib", typical = "build/l1c_bank/results/asap7/l1c_bank/base/l1c_bank_typical.lib", fast = "build/l1c_bank/results/asap7/l1c_bank/base/l1c_bank_fast.lib" }

[[macro]]
name = "thermal_droop_sensor"
lef = "views/thermal_droop_sensor.lef"
lib = { slow = "views/thermal_droop_sensor_SS.lib", typical = "views/thermal_droop_sensor_TT.lib", fast = "views/thermal_droop_sensor_FF.lib" }
model = ["tb/l1c_sensor_pkg.sv", "tb/thermal_droop_sensor_model.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"
