{
  "top": "txc_tile",
  "files": [
    "rtl/txc_pkg.sv",
    "rtl/txc_clock_mux.sv",
    "rtl/txc_crossbar.sv",
    "rtl/txc_feed_decoder.sv",
    "rtl/txc_above_buffer.sv",
    "rtl/txc_repacker.sv",
    "rtl/txc_block_fetch.sv",
    "rtl/txc_selector_history.sv",
    "rtl/txc_endpoint_predictor.sv",
    "rtl/txc_huffman_decoder.sv",
    "rtl/txc_input_fifo.sv",
    "rtl/txc_lane_tables.sv",
    "rtl/txc_line_buffer.sv",
    "rtl/txc_symbol_lookup.sv",
    "rtl/txc_lane.sv",
    "rtl/txc_line_arbiter.sv",
    "rtl/txc_mbist_engine.sv",
    "rtl/txc_sync.sv",
    "rtl/txc_reset_sync.sv",
    "rtl/txc_ring_stop.sv",
    "rtl/txc_sram_256x128.sv",
    "rtl/txc_sram_256x32.sv",
    "rtl/txc_sram_256x64.sv",
    "rtl/txc_tile.sv"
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
      "period_ns": 10,
      "target_ns": 10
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
    "top": "txc_tb",
    "files": [
      "rtl/txc_dispatcher.sv",
      "rtl/txc_output_merger.sv",
      "rtl/txc_ring_master.sv",
      "rtl/txc_stream_input.sv",
      "rtl/txc_builder_bit_reader.sv",
      "rtl/txc_builder_code_builder.sv",
      "rtl/txc_builder_bc1_extremes.sv",
      "rtl/txc_builder_endpoint_decoder.sv",
      "rtl/txc_builder_feed_sequencer.sv",
      "rtl/txc_builder_huffman_decoder.sv",
      "rtl/txc_builder_length_decoder.sv",
      "rtl/txc_builder_length_store.sv",
      "rtl/txc_builder_rank_scan.sv",
      "rtl/txc_builder_selector_decoder.sv",
      "rtl/txc_table_builder.sv",
      "rtl/txc_clock_gate.sv",
      "rtl/txc_test_control.sv",
      "rtl/txc_top.sv",
      "tb/txc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=all_delta",
      "+test=table_masks",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=rates",
      "+test=limits",
      "+test=ring",
      "+test=backpressure",
      "+test=mbist",
      "+test=mbist +sram_fault=u_tile2.u_sel_bank1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/txc_model.py",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": "tb/models/fakeram_256x64.v"
    },
    {
      "name": "fakeram_256x128",
      "model": "tb/models/fakeram_256x128.v"
    },
    {
      "name": "fakeram7_256x32",
      "model": "tb/models/fakeram7_256x32.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/txc_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_blocks_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Basis Universal ETC1S and UASTC formats"
    ]
  }
}
