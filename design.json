{
  "top": "srr_rx",
  "files": [
    "rtl/srr_pkg.sv",
    "rtl/srr_clock_gate.sv",
    "rtl/srr_sync.sv",
    "rtl/srr_reset_sync.sv",
    "rtl/srr_sram.sv",
    "rtl/srr_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.299, "target_ns": 7.299},
    {"port": "ring_clk", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "srr_rx_tb",
    "files": ["tb/srr_rx_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/spec.rst",
  "model": "model/srr_model.py",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/srr_rx.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
