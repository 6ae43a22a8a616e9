{
  "top": "nfb_top",
  "files": [
    "rtl/common/nfb_pkg.sv",
    "rtl/common/nfb_bit_sync.sv",
    "rtl/common/nfb_clock_gate.sv",
    "rtl/common/nfb_reset_sync.sv",
    "rtl/common/nfb_ring_segment.sv",
    "rtl/macros/fakeram7_64x28.sv",
    "rtl/macros/fakeram_256x128.sv",
    "rtl/macros/fakeregfile_64x64.sv",
    "rtl/bank/nfb_age_arbiter.sv",
    "rtl/bank/nfb_bank.sv",
    "rtl/bank/nfb_bank_counters.sv",
    "rtl/bank/nfb_bank_input.sv",
    "rtl/bank/nfb_beat_out.sv",
    "rtl/bank/nfb_data_sram.sv",
    "rtl/bank/nfb_fill_write.sv",
    "rtl/bank/nfb_invalidate.sv",
    "rtl/bank/nfb_miss_table.sv",
    "rtl/bank/nfb_tag_pipe.sv",
    "rtl/bank/nfb_tag_sram.sv",
    "rtl/bank/nfb_window.sv",
    "rtl/bank/nfb_window_match.sv",
    "rtl/top/nfb_credit_arbiter.sv",
    "rtl/top/nfb_fill_aligner.sv",
    "rtl/top/nfb_grant_arbiter.sv",
    "rtl/top/nfb_lane_output.sv",
    "rtl/top/nfb_lane_head.sv",
    "rtl/top/nfb_lane_port.sv",
    "rtl/top/nfb_lane_queue.sv",
    "rtl/top/nfb_miss_port.sv",
    "rtl/top/nfb_pool.sv",
    "rtl/top/nfb_pool_sram.sv",
    "rtl/top/nfb_reset_tree.sv",
    "rtl/top/nfb_round_robin.sv",
    "rtl/top/nfb_select_copy.sv",
    "rtl/top/nfb_status_counters.sv",
    "rtl/top/nfb_steering.sv",
    "rtl/top/nfb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "nfb_tb",
    "files": [
      "tb/nfb_tb_pkg.sv",
      "tb/nfb_l1_model.sv",
      "tb/nfb_ref_model.sv",
      "tb/nfb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=broadcast",
      "+test=latency",
      "+test=miss_storm",
      "+test=merge",
      "+test=fill_race",
      "+test=invalidate",
      "+test=ring",
      "+test=reset",
      "+test=reset_sweep",
      "+test=fairness",
      "+test=miss_fairness"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/nfb_ref_model.sv",
  "macros": [
    "nfb_bank",
    "fakeregfile_64x64",
    "fakeram_256x128",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/nfb_top.func.sdc",
      "constraints/nfb_top.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_beats_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
