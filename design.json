{
  "top": "srr_rx",
  "files": [
    "rtl/srr_pkg.sv",
    "rtl/srr_clock_gate.sv",
    "rtl/srr_sync.sv",
    "rtl/srr_reset_sync.sv",
    "rtl/srr_sram.sv",
    "rtl/srr_lane.sv",
    "rtl/srr_lane_group.sv",
    "rtl/srr_delay_line.sv",
    "rtl/srr_template.sv",
    "rtl/srr_sequencer.sv",
    "rtl/srr_keystream.sv",
    "rtl/srr_input.sv",
    "rtl/srr_front.sv",
    "rtl/srr_energy.sv",
    "rtl/srr_divider.sv",
    "rtl/srr_drain.sv",
    "rtl/srr_fold.sv",
    "rtl/srr_check.sv",
    "rtl/srr_result.sv",
    "rtl/srr_back.sv",
    "rtl/srr_ring.sv",
    "rtl/srr_shadow.sv",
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
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=gaps +seed=3",
      "+test=rejects",
      "+test=lost +seed=4",
      "+test=readout +seed=5",
      "+test=ring +seed=6",
      "+test=status_pair +seed=10",
      "+test=core_reset +seed=7",
      "+test=ring_reset +seed=8",
      "+test=saturated +seed=9"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/srr_model.py",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/srr_rx.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
