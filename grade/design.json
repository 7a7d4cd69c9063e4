{
  "top": "saddleback",
  "files": [
    "build/fix_source/rtl/sb_bank_arbiter.sv",
    "build/fix_source/rtl/sb_beta_tc.sv",
    "build/fix_source/rtl/sb_chroma_line.sv",
    "build/fix_source/rtl/sb_clock_gate.sv",
    "build/fix_source/rtl/sb_delay_line.sv",
    "build/fix_source/rtl/sb_edge_store.sv",
    "build/fix_source/rtl/sb_group_pack.sv",
    "build/fix_source/rtl/sb_group_reader.sv",
    "build/fix_source/rtl/sb_group_unpack.sv",
    "build/fix_source/rtl/sb_hfilter.sv",
    "build/fix_source/rtl/sb_info_fifo.sv",
    "build/fix_source/rtl/sb_input.sv",
    "build/fix_source/rtl/sb_line_store.sv",
    "build/fix_source/rtl/sb_luma_decision.sv",
    "build/fix_source/rtl/sb_luma_line.sv",
    "build/fix_source/rtl/sb_output.sv",
    "build/fix_source/rtl/sb_overflow_queue.sv",
    "build/fix_source/rtl/sb_readback_buffer.sv",
    "build/fix_source/rtl/sb_regs.sv",
    "build/fix_source/rtl/sb_skid_buffer.sv",
    "build/fix_source/rtl/sb_sram_256x128.sv",
    "build/fix_source/rtl/sb_sram_256x32.sv",
    "build/fix_source/rtl/sb_sram_256x64.sv",
    "build/fix_source/rtl/sb_transpose.sv",
    "build/fix_source/rtl/sb_vfilter.sv",
    "build/fix_source/rtl/sb_window_walk.sv",
    "build/fix_source/rtl/sb_write_queue.sv",
    "build/fix_source/rtl/saddleback.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "saddleback_tb",
    "files": [
      "build/fix_source/tb/saddleback_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=tall",
      "+test=b2b",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=spill",
      "+test=errors",
      "+test=regs",
      "+test=backpressure",
      "+test=workload",
      "+test=backpressure +case=spill +seed=2",
      "+test=staging"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/deblock.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "grade/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ctb_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ITU-T H.265, clause 8.7.2"
    ]
  }
}
