{
  "top": "dewberry_gru",
  "files": [
    "rtl/gru_pkg.sv",
    "rtl/gru_pwl_table.sv",
    "rtl/dewberry_gru.sv",
    "rtl/gru_axi_slave.sv",
    "rtl/gru_booth_multiplier.sv",
    "rtl/gru_clock_gate.sv",
    "rtl/gru_column_feed.sv",
    "rtl/gru_frame_loader.sv",
    "rtl/gru_frame_store.sv",
    "rtl/gru_gate_lane.sv",
    "rtl/gru_gate_unit.sv",
    "rtl/gru_mac_array.sv",
    "rtl/gru_mac_cell.sv",
    "rtl/gru_pipelined_multiplier.sv",
    "rtl/gru_pwl.sv",
    "rtl/gru_register_file.sv",
    "rtl/gru_requantizer.sv",
    "rtl/gru_reset_sync.sv",
    "rtl/gru_row_feed.sv",
    "rtl/gru_sequencer.sv",
    "rtl/gru_sram_256x128.sv",
    "rtl/gru_sram_256x64.sv",
    "rtl/gru_state_out.sv",
    "rtl/gru_state_store.sv",
    "rtl/gru_weight_buffer.sv",
    "rtl/gru_weight_chain.sv",
    "rtl/gru_weight_framer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "axi_clk",
      "period_ns": 1.7778,
      "target_ns": 1.7778
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dewberry_gru_tb",
    "files": [
      "tb/gru_tb_pkg.sv",
      "tb/gru_tb_weight_source.sv",
      "tb/gru_tb_frame_dma.sv",
      "tb/gru_tb_state_sink.sv",
      "tb/gru_tb_axi_master.sv",
      "tb/dewberry_gru_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=small",
      "+test=large",
      "+test=idle",
      "+test=utterances",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=resets",
      "+test=framing",
      "+test=sizechange",
      "+test=registers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/gru_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/dewberry_gru.sdc"
    ]
  },
  "goal": {
    "figure": "bench_step_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}