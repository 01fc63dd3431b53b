{
  "top": "pheasant_iser",
  "files": [
    "rtl/iser_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_fanout.sv",
    "rtl/clock_gate.sv",
    "rtl/cdc_handshake.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_256x256.sv",
    "rtl/cmd_intake.sv",
    "rtl/sgl_fetch.sv",
    "rtl/fast_reg.sv",
    "rtl/hdr_build.sv",
    "rtl/send_watch.sv",
    "rtl/rs_arb.sv",
    "rtl/pl_arb.sv",
    "rtl/tc_store.sv",
    "rtl/rx_parse.sv",
    "rtl/msg_tracker.sv",
    "rtl/place_addr.sv",
    "rtl/realign.sv",
    "rtl/stage_buf.sv",
    "rtl/axi_wr.sv",
    "rtl/resp_ctrl.sv",
    "rtl/apb_regs.sv",
    "rtl/sensor_ctrl.sv",
    "rtl/pheasant_iser.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "apb_pclk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "ts_clk", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "apb_presetn", "active": "low", "sync": true}],
  "bench": {
    "top": "tb_pheasant",
    "files": ["sim/thermal_sensor.sv", "sim/fakeram_256x128.sv", "sim/fakeram_256x64.sv", "sim/fakeram7_64x256.sv", "sim/fakeram7_256x256.sv", "tb/tb_pkg.sv", "tb/ref_model.sv", "tb/tb_pheasant.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=smoke", "+test=workload", "+test=latency", "+test=resets", "+test=backpressure", "+test=errors", "+test=ordering", "+test=invalidate", "+test=registers", "+test=mtu_mix", "+test=flush", "+test=random"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ref_model.sv",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_64x256", "fakeram7_256x256", "thermal_sensor"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/pheasant_iser.func.sdc"]},
  "goal": {"figure": "bench_rx_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
