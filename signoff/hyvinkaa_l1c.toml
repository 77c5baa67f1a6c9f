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

# the sensor's committed views against their generator's output (make sensor-views)
[[rebuilt]]
committed = "views/thermal_droop_sensor.lef"
built = "build/views/thermal_droop_sensor.lef"

[[rebuilt]]
committed = "views/thermal_droop_sensor_*.lib"
built = "build/views/thermal_droop_sensor_*.lib"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

# register map
[[allow]]
what = "constant_output"
names = ["reg_rdata[17]", "reg_rdata[18]", "reg_rdata[19]", "reg_rdata[22]", "reg_rdata[23]", "reg_rdata[24]", "reg_rdata[25]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[31]"]
reason = "read data bits that are zero in every register, the identifier included"

[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable field reaches above bit 15, and writes to other bits are ignored"

# clock domain crossings, as listed in the specification (Clocks and resets)
[[crossing]]
scheme = "synchroniser"
from = ["u_sensor.droop_alert", "u_sensor_bridge.core_link", "u_sensor_bridge.sample_ack", "u_sensor_bridge.trim_request", "u_sensor_domain.link_echo", "u_sensor_domain.sample_request", "u_sensor_domain.trim_ack"]
reason = "handshake levels, the link and its echo, and the droop alert, each into a two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["u_sensor.droop_alert"]
to = ["u_sensor_bridge.u_droop_sync.caught"]
reason = "asynchronous set of the droop alert's catch flop, which holds a pulse that no core_clk edge sampled until the synchronizer that it feeds shows the alert; the bench run droop_pulses tests it"

[[crossing]]
scheme = "reset"
from = ["u_sensor_domain.u_reset_sync.stage2"]
reason = "the sensor domain's synchronized reset, seen by the core through its own synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_sensor_bridge.trim_hold"]
to = ["u_sensor_domain.trim"]
reason = "held trim value, taken only after the synchronized trim request"

[[crossing]]
scheme = "qualified"
from = ["u_sensor_domain.sample_hold"]
to = ["u_sensor_bridge.temp_code"]
reason = "held temperature sample, taken only after the synchronized sample request"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_bank*.scan_in"]
modes = ["func"]
reason = "bank chain inputs, which the bank takes only with scan_en high in shift mode"
