{
  "top": "dewberry_gru",
  "files": [
    "build/eco/src/rtl/gru_pkg.sv",
    "build/eco/src/rtl/gru_pwl_table.sv",
    "build/eco/src/rtl/dewberry_gru.sv",
    "build/eco/src/rtl/gru_axi_slave.sv",
    "build/eco/src/rtl/gru_booth_multiplier.sv",
    "build/eco/src/rtl/gru_clock_gate.sv",
    "build/eco/src/rtl/gru_column_feed.sv",
    "build/eco/src/rtl/gru_frame_loader.sv",
    "build/eco/src/rtl/gru_frame_store.sv",
    "build/eco/src/rtl/gru_gate_lane.sv",
    "build/eco/src/rtl/gru_gate_unit.sv",
    "build/eco/src/rtl/gru_mac_array.sv",
    "build/eco/src/rtl/gru_mac_cell.sv",
    "build/eco/src/rtl/gru_pipelined_multiplier.sv",
    "build/eco/src/rtl/gru_pwl.sv",
    "build/eco/src/rtl/gru_register_file.sv",
    "build/eco/src/rtl/gru_requantizer.sv",
    "build/eco/src/rtl/gru_reset_sync.sv",
    "build/eco/src/rtl/gru_row_feed.sv",
    "build/eco/src/rtl/gru_sequencer.sv",
    "build/eco/src/rtl/gru_sram_256x128.sv",
    "build/eco/src/rtl/gru_sram_256x64.sv",
    "build/eco/src/rtl/gru_state_out.sv",
    "build/eco/src/rtl/gru_state_store.sv",
    "build/eco/src/rtl/gru_weight_buffer.sv",
    "build/eco/src/rtl/gru_weight_chain.sv",
    "build/eco/src/rtl/gru_weight_framer.sv"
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
      "build/eco/src/tb/gru_tb_pkg.sv",
      "build/eco/src/tb/gru_tb_weight_source.sv",
      "build/eco/src/tb/gru_tb_frame_dma.sv",
      "build/eco/src/tb/gru_tb_state_sink.sv",
      "build/eco/src/tb/gru_tb_axi_master.sv",
      "build/eco/src/tb/dewberry_gru_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=small +cases=build/eco/src/tests/cases",
      "+test=large +cases=build/eco/src/tests/cases",
      "+test=idle +cases=build/eco/src/tests/cases",
      "+test=utterances +cases=build/eco/src/tests/cases",
      "+test=core_reset +cases=build/eco/src/tests/cases",
      "+test=axi_reset +cases=build/eco/src/tests/cases",
      "+test=resets +cases=build/eco/src/tests/cases",
      "+test=framing +cases=build/eco/src/tests/cases",
      "+test=sizechange +cases=build/eco/src/tests/cases",
      "+test=registers +cases=build/eco/src/tests/cases",
      "+test=saturation +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/gru_model.py",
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
