{
  "top": "tagus_prm",
  "files": [
    "rtl/prm_pkg.sv",
    "rtl/prm_clock_gate.sv",
    "rtl/prm_decoder.sv",
    "rtl/prm_plane_ram.sv",
    "rtl/prm_plane.sv",
    "rtl/prm_flags.sv",
    "rtl/prm_find_group.sv",
    "rtl/prm_find_first.sv",
    "rtl/prm_part.sv",
    "rtl/prm_reset_sync.sv",
    "rtl/prm_counters.sv",
    "rtl/prm_regfile.sv",
    "rtl/prm_fifo.sv",
    "rtl/prm_ingress.sv",
    "rtl/prm_scheduler.sv",
    "rtl/prm_allocator.sv",
    "rtl/prm_block_select.sv",
    "rtl/prm_desc_ram.sv",
    "rtl/prm_desc_store.sv",
    "rtl/prm_result_stage.sv",
    "rtl/tagus_prm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ctl_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tagus_prm_tb",
    "files": [
      "tb/tagus_prm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=miss_rate",
      "+test=latency",
      "+test=wildcards",
      "+test=capacity",
      "+test=backpressure",
      "+test=flush",
      "+test=core_reset",
      "+test=ctl_reset",
      "+test=registers",
      "+test=random +seed=1",
      "+test=pause"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/prm_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "prm_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tagus_prm.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_match_rate_mps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
