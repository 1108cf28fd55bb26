{
  "top": "ptw",
  "files": [
    "rtl/ptw.v",
    "rtl/ptw_clock_gate.v",
    "rtl/ptw_decode.v",
    "rtl/ptw_fabric_rd.v",
    "rtl/ptw_first_one.v",
    "rtl/ptw_free_search.v",
    "rtl/ptw_generation.v",
    "rtl/ptw_intake.v",
    "rtl/ptw_line_cache.v",
    "rtl/ptw_mbist.v",
    "rtl/ptw_miss_buffer.v",
    "rtl/ptw_regs.v",
    "rtl/ptw_reply.v",
    "rtl/ptw_reset_sync.v",
    "rtl/ptw_round_robin.v",
    "rtl/ptw_snoop_filter.v",
    "rtl/ptw_sram_256x128.v",
    "rtl/ptw_sram_256x34.v",
    "rtl/ptw_sram_256x64.v",
    "rtl/ptw_sram_64x256.v",
    "rtl/ptw_sync.v",
    "rtl/ptw_walker.v",
    "rtl/ptw_walker_array.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.995,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ptw_tb",
    "files": [
      "tb/ptw_tb_pkg.sv",
      "tb/ptw_ref_model.sv",
      "tb/ptw_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=basic",
      "+test=faults",
      "+test=snoop",
      "+test=abort",
      "+test=reset",
      "+test=bist",
      "+test=bist_fault +sram_stuck=fakeram_256x128",
      "+test=bist_fault +sram_stuck=fakeram7_64x256",
      "+test=bist_fault +sram_stuck=fakeram_256x64",
      "+test=bist_fault +sram_stuck=fakeram7_256x34",
      "+test=workload",
      "+test=virus"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/ptw_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_replies_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
