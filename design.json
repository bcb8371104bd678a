{
  "top": "tfi",
  "files": [
    "rtl/tfi_sync.sv",
    "rtl/tfi_reset_sync.sv",
    "rtl/tfi_clock_gate.sv",
    "rtl/tfi_clock_mux.sv",
    "rtl/tfi_cross_clear.sv",
    "rtl/tfi_async_fifo.sv",
    "rtl/tfi_sram.sv",
    "rtl/tfi_bank.sv",
    "rtl/tfi_rs_lane.sv",
    "rtl/tfi_pass.sv",
    "rtl/tfi_fill.sv",
    "rtl/tfi_addr_gen.sv",
    "rtl/tfi_readout.sv",
    "rtl/tfi_head.sv",
    "rtl/tfi_core.sv",
    "rtl/tfi_frame_ctrl.sv",
    "rtl/tfi_host_port.sv",
    "rtl/tfi_channel_port.sv",
    "rtl/tfi_reg_port.sv",
    "rtl/tfi_regs.sv",
    "rtl/tfi.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "clk_host", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "clk_ch", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "clk_reg", "period_ns": 40.0, "target_ns": 40.0},
    {"port": "clk_test", "period_ns": null, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_host_n", "active": "low", "sync": false},
    {"port": "rst_ch_n", "active": "low", "sync": false},
    {"port": "rst_reg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tfi_tb",
    "files": ["tb/tfi_model_pkg.sv", "tb/tfi_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=registers", "+test=host_errors", "+test=gate_pause", "+test=gate_hold",
                 "+test=underrun", "+test=reset_host", "+test=reset_ch", "+test=reset_reg",
                 "+test=reset_core", "+test=stop_restart"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/tfi_model_pkg.sv",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/tfi_func.sdc"]},
  "goal": {"figure": "bench_frame_channel_cycles", "claimed": 4864},
  "lineage": {"kind": "own", "documents": []}
}
