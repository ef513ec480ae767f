{
  "top": "rre_top",
  "files": [
    "rtl/rre_pkg.sv",
    "rtl/rre_clock_gate.sv",
    "rtl/rre_contexts.sv",
    "rtl/rre_control.sv",
    "rtl/rre_dispatch.sv",
    "rtl/rre_fifo.sv",
    "rtl/rre_hub.sv",
    "rtl/rre_hub_arbiter.sv",
    "rtl/rre_hub_buffer.sv",
    "rtl/rre_intake.sv",
    "rtl/rre_lane.sv",
    "rtl/rre_lane_accumulate.sv",
    "rtl/rre_lane_banks.sv",
    "rtl/rre_lane_bist.sv",
    "rtl/rre_lane_contexts.sv",
    "rtl/rre_lane_drain.sv",
    "rtl/rre_lane_pairs.sv",
    "rtl/rre_merge.sv",
    "rtl/rre_merge_buffer.sv",
    "rtl/rre_peer_queue.sv",
    "rtl/rre_predictor.sv",
    "rtl/rre_race_table.sv",
    "rtl/rre_registers.sv",
    "rtl/rre_sram_256x128.sv",
    "rtl/rre_status.sv",
    "rtl/rre_sync.sv",
    "rtl/rre_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rre_tb",
    "files": [
      "tb/rre_tb_pkg.sv",
      "tb/rre_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=grid",
      "+test=positions",
      "+test=races",
      "+test=races +part=2",
      "+test=burst",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=interleave",
      "+test=reset",
      "+test=config"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rre_model.py",
  "macros": [
    "fakeram_256x128",
    "rre_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rre_top.sdc",
      "constraints/rre_top_scan.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_cycles_per_rebuild",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
