{
  "top": "saddleback",
  "files": [
    "rtl/sb_bank_arbiter.sv",
    "rtl/sb_beta_tc.sv",
    "rtl/sb_chroma_line.sv",
    "rtl/sb_clock_gate.sv",
    "rtl/sb_delay_line.sv",
    "rtl/sb_edge_store.sv",
    "rtl/sb_group_pack.sv",
    "rtl/sb_group_reader.sv",
    "rtl/sb_group_unpack.sv",
    "rtl/sb_hfilter.sv",
    "rtl/sb_info_fifo.sv",
    "rtl/sb_input.sv",
    "rtl/sb_line_store.sv",
    "rtl/sb_luma_decision.sv",
    "rtl/sb_luma_line.sv",
    "rtl/sb_output.sv",
    "rtl/sb_overflow_queue.sv",
    "rtl/sb_readback_buffer.sv",
    "rtl/sb_regs.sv",
    "rtl/sb_skid_buffer.sv",
    "rtl/sb_sram_256x128.sv",
    "rtl/sb_sram_256x32.sv",
    "rtl/sb_sram_256x64.sv",
    "rtl/sb_transpose.sv",
    "rtl/sb_vfilter.sv",
    "rtl/sb_window_walk.sv",
    "rtl/sb_write_queue.sv",
    "rtl/saddleback.sv"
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
      "tb/saddleback_tb.sv"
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
      "constraints/func.sdc"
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
