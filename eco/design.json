{
  "top": "srr_rx",
  "files": [
    "build/eco1/src/rtl/srr_pkg.sv",
    "build/eco1/src/rtl/srr_clock_gate.sv",
    "build/eco1/src/rtl/srr_sync.sv",
    "build/eco1/src/rtl/srr_reset_sync.sv",
    "build/eco1/src/rtl/srr_sram.sv",
    "build/eco1/src/rtl/srr_lane.sv",
    "build/eco1/src/rtl/srr_lane_group.sv",
    "build/eco1/src/rtl/srr_delay_line.sv",
    "build/eco1/src/rtl/srr_template.sv",
    "build/eco1/src/rtl/srr_sequencer.sv",
    "build/eco1/src/rtl/srr_keystream.sv",
    "build/eco1/src/rtl/srr_input.sv",
    "build/eco1/src/rtl/srr_front.sv",
    "build/eco1/src/rtl/srr_energy.sv",
    "build/eco1/src/rtl/srr_divider.sv",
    "build/eco1/src/rtl/srr_drain.sv",
    "build/eco1/src/rtl/srr_fold.sv",
    "build/eco1/src/rtl/srr_check.sv",
    "build/eco1/src/rtl/srr_result.sv",
    "build/eco1/src/rtl/srr_back.sv",
    "build/eco1/src/rtl/srr_ring.sv",
    "build/eco1/src/rtl/srr_shadow.sv",
    "build/eco1/src/rtl/srr_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.299,
      "target_ns": 7.299
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "srr_rx_tb",
    "files": [
      "build/eco1/src/tb/srr_rx_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco1/src/tests/cases",
      "+test=random +seed=1 +cases=build/eco1/src/tests/cases",
      "+test=random +seed=2 +cases=build/eco1/src/tests/cases",
      "+test=gaps +seed=3 +cases=build/eco1/src/tests/cases",
      "+test=rejects +cases=build/eco1/src/tests/cases",
      "+test=stale +cases=build/eco1/src/tests/cases",
      "+test=lost +seed=4 +cases=build/eco1/src/tests/cases",
      "+test=readout +seed=5 +cases=build/eco1/src/tests/cases",
      "+test=ring +seed=6 +cases=build/eco1/src/tests/cases",
      "+test=core_reset +seed=7 +cases=build/eco1/src/tests/cases",
      "+test=ring_reset +seed=8 +cases=build/eco1/src/tests/cases",
      "+test=saturated +seed=9 +cases=build/eco1/src/tests/cases"
    ]
  },
  "spec": "build/eco1/src/doc/spec.rst",
  "model": "build/eco1/src/model/srr_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/srr_rx.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
