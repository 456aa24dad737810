{
  "top": "gunnlod_spb",
  "files": [
    "rtl/spb_sync.sv",
    "rtl/spb_reset_sync.sv",
    "rtl/spb_core_reset.sv",
    "rtl/spb_clock_gate.sv",
    "rtl/spb_sram_2p512x32.sv",
    "rtl/spb_sram_1p512x32.sv",
    "rtl/spb_sram_1p512x64.sv",
    "rtl/spb_cluster_buffer.sv",
    "rtl/spb_lane.sv",
    "rtl/spb_lanes.sv",
    "rtl/spb_overlap_lookup.sv",
    "rtl/spb_sequencer.sv",
    "rtl/spb_prune_pass.sv",
    "rtl/spb_pruner.sv",
    "rtl/spb_pair_issue.sv",
    "rtl/spb_multiplier.sv",
    "rtl/spb_rotation.sv",
    "rtl/spb_point_fifo.sv",
    "rtl/spb_apb_slave.sv",
    "rtl/spb_control.sv",
    "rtl/spb_bist_port.sv",
    "rtl/gunnlod_spb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.316,
      "target_ns": 8.316
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gunnlod_spb_tb",
    "files": [
      "tb/gunnlod_spb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=errors",
      "+test=pruner",
      "+test=extremes",
      "+test=interface",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=bist",
      "+test=ready"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/spb_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_point_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
