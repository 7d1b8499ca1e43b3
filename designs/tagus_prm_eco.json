{
  "top": "tagus_prm",
  "files": [
    "build/eco/rtl/prm_pkg.sv",
    "build/eco/rtl/prm_clock_gate.sv",
    "build/eco/rtl/prm_decoder.sv",
    "build/eco/rtl/prm_plane_ram.sv",
    "build/eco/rtl/prm_plane.sv",
    "build/eco/rtl/prm_flags.sv",
    "build/eco/rtl/prm_find_group.sv",
    "build/eco/rtl/prm_find_first.sv",
    "build/eco/rtl/prm_part.sv",
    "build/eco/rtl/prm_reset_sync.sv",
    "build/eco/rtl/prm_counters.sv",
    "build/eco/rtl/prm_regfile.sv",
    "build/eco/rtl/prm_fifo.sv",
    "build/eco/rtl/prm_ingress.sv",
    "build/eco/rtl/prm_scheduler.sv",
    "build/eco/rtl/prm_allocator.sv",
    "build/eco/rtl/prm_block_select.sv",
    "build/eco/rtl/prm_desc_ram.sv",
    "build/eco/rtl/prm_desc_store.sv",
    "build/eco/rtl/prm_result_stage.sv",
    "build/eco/rtl/tagus_prm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.2,
      "target_ns": 1.2
    },
    {
      "port": "ctl_clk",
      "period_ns": 2.4,
      "target_ns": 2.4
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
      "build/eco/tb/tagus_prm_tb.sv"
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
      "+test=random +seed=2"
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
