include = ["signoff/pheasant_iser.limits.toml", "signoff/bumps.toml"]
design = "design.json"
# the timing audit of the 1.4 layout took 58 of the 60 minutes that the default allows
patience = 4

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

# rst_n is synchronous to clk, as the interface note states. Besides its synchronizer it clears the
# three AXI4 valid registers at the first edge that samples it low, as the AXI4 reset rule asks, and
# test_mode blocks that clear. The constraints bound the pin's path within one clk period.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_sgl_fetch.sgl_arvalid*", "u_axi_wr.pld_awvalid*", "u_axi_wr.pld_wvalid*"]
modes = ["func"]
reason = "synchronous reset pin read directly by the AXI4 valid registers as a synchronous clear, within one clk period of the pin"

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

[[allow]]
what = "constant_output"
names = ["cpl_data[32]", "cpl_data[33]", "cpl_data[34]", "cpl_data[35]", "cpl_data[36]", "cpl_data[37]", "cpl_data[38]", "cpl_data[39]", "cpl_data[40]", "cpl_data[41]", "cpl_data[42]", "cpl_data[43]", "cpl_data[44]", "cpl_data[45]", "cpl_data[46]", "cpl_data[47]", "cpl_data[74]", "cpl_data[75]", "cpl_data[76]", "cpl_data[77]", "cpl_data[78]", "cpl_data[79]", "cpl_data[91]", "cpl_data[92]", "cpl_data[93]", "cpl_data[94]", "cpl_data[95]"]
reason = "reserved fields of the completion word, driven as zero"

[[allow]]
what = "constant_output"
names = ["pld_awburst[0]", "pld_awburst[1]", "pld_awcache[0]", "pld_awcache[1]", "pld_awcache[2]", "pld_awcache[3]", "pld_awid[0]", "pld_awid[1]", "pld_awid[2]", "pld_awid[3]", "pld_awprot[0]", "pld_awprot[1]", "pld_awprot[2]", "pld_awsize[0]", "pld_awsize[1]", "pld_awsize[2]", "sgl_arburst[0]", "sgl_arburst[1]", "sgl_arcache[0]", "sgl_arcache[1]", "sgl_arcache[2]", "sgl_arcache[3]", "sgl_arid[0]", "sgl_arid[1]", "sgl_arid[2]", "sgl_arid[3]", "sgl_arprot[0]", "sgl_arprot[1]", "sgl_arprot[2]", "sgl_arsize[0]", "sgl_arsize[1]", "sgl_arsize[2]"]
reason = "AXI4 fields that the specification fixes: ID 0, 32-byte beats, INCR bursts, cache 0011 and prot 000"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the APB slave has no wait states and completes each access from its setup phase, so the enable phase carries nothing new"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "write data bits above the widths of the registers"

[[allow]]
what = "unread_input"
names = ["pld_bid[0]", "pld_bid[1]", "pld_bid[2]", "pld_bid[3]", "sgl_rid[0]", "sgl_rid[1]", "sgl_rid[2]", "sgl_rid[3]"]
reason = "each master uses one ID, so responses return in order and their ID is not needed"

[[allow]]
what = "unread_input"
names = ["sgl_rdata[96]", "sgl_rdata[97]", "sgl_rdata[98]", "sgl_rdata[99]", "sgl_rdata[100]", "sgl_rdata[101]", "sgl_rdata[102]", "sgl_rdata[103]", "sgl_rdata[104]", "sgl_rdata[105]", "sgl_rdata[106]", "sgl_rdata[107]", "sgl_rdata[108]", "sgl_rdata[109]", "sgl_rdata[110]", "sgl_rdata[111]", "sgl_rdata[112]", "sgl_rdata[113]", "sgl_rdata[114]", "sgl_rdata[115]", "sgl_rdata[116]", "sgl_rdata[117]", "sgl_rdata[118]", "sgl_rdata[119]", "sgl_rdata[120]", "sgl_rdata[121]", "sgl_rdata[122]", "sgl_rdata[123]", "sgl_rdata[124]", "sgl_rdata[125]", "sgl_rdata[126]", "sgl_rdata[127]", "sgl_rdata[224]", "sgl_rdata[225]", "sgl_rdata[226]", "sgl_rdata[227]", "sgl_rdata[228]", "sgl_rdata[229]", "sgl_rdata[230]", "sgl_rdata[231]", "sgl_rdata[232]", "sgl_rdata[233]", "sgl_rdata[234]", "sgl_rdata[235]", "sgl_rdata[236]", "sgl_rdata[237]", "sgl_rdata[238]", "sgl_rdata[239]", "sgl_rdata[240]", "sgl_rdata[241]", "sgl_rdata[242]", "sgl_rdata[243]", "sgl_rdata[244]", "sgl_rdata[245]", "sgl_rdata[246]", "sgl_rdata[247]", "sgl_rdata[248]", "sgl_rdata[249]", "sgl_rdata[250]", "sgl_rdata[251]", "sgl_rdata[252]", "sgl_rdata[253]", "sgl_rdata[254]", "sgl_rdata[255]"]
reason = "the reserved upper 32 bits of each 16-byte scatter-list element"

[[allow]]
what = "unread_input"
names = ["sgl_rresp[0]"]
reason = "bit 1 alone tells SLVERR and DECERR from OKAY and EXOKAY"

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
