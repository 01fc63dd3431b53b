include = ["signoff/pheasant_iser.limits.toml", "signoff/bumps.toml"]
design = "design.json"

[files]
synth = "build/synth/pheasant_iser.synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pheasant_iser.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pheasant_iser.shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "asynchronous resets from outside pins, each released through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.cfg_loaded", "u_apb_regs.sensor_en", "u_apb_regs.sensor_sel", "u_apb_regs.u_*_cdc.src_req", "u_apb_regs.u_*_cdc.dst_ack"]
reason = "levels and toggles into two-flop synchronizers, namely the loaded flag to apb_pclk, the sensor enable and channel to ts_clk, and the request and acknowledge toggles of the four handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_*_cdc.held"]
reason = "handshake words are held in the source domain and loaded by the destination only when the synchronized request toggle arrives, two destination cycles after the word settled"

# Scan ports have no functional budget in the specification's limits; in functional mode they take the
# AXI ports' budget, since each scan_out carries its chain's last register.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.415]
output_ns = [0.0, 0.415]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[macro]]
name = "thermal_sensor"
lef = "views/thermal_sensor.lef"
lib = { slow = "views/thermal_sensor_ss.lib", typical = "views/thermal_sensor_tt.lib", fast = "views/thermal_sensor_ff.lib" }
model = ["sim/thermal_sensor.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the first global placement"
