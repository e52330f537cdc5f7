{
  "top": "dce_lane",
  "files": [
    "rtl/common/dce_clock_gate.sv",
    "rtl/lane/dce_lane_pkg.sv",
    "rtl/lane/dce_ram_bank.sv",
    "rtl/lane/dce_ram_command.sv",
    "rtl/lane/dce_ram_row.sv",
    "rtl/lane/dce_input_buffer.sv",
    "rtl/lane/dce_bit_reader.sv",
    "rtl/lane/dce_prefix_decoder.sv",
    "rtl/lane/dce_symbol_engine.sv",
    "rtl/lane/dce_length_code.sv",
    "rtl/lane/dce_length_writer.sv",
    "rtl/lane/dce_table_builder_compact.sv",
    "rtl/lane/dce_table_builder_banks.sv",
    "rtl/lane/dce_table_builder_rows.sv",
    "rtl/lane/dce_table_builder.sv",
    "rtl/lane/dce_tree_cache.sv",
    "rtl/lane/dce_context_model.sv",
    "rtl/lane/dce_history.sv",
    "rtl/lane/dce_distance_unit.sv",
    "rtl/lane/dce_token_queue.sv",
    "rtl/lane/dce_memory_port.sv",
    "rtl/lane/dce_lane_registers.sv",
    "rtl/lane/dce_stream_record.sv",
    "rtl/lane/dce_header_decoder.sv",
    "rtl/lane/dce_map_decoder.sv",
    "rtl/lane/dce_command_sequencer.sv",
    "rtl/lane/dce_lane.sv"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dce_lane_tb",
    "files": [
      "tb/dce_tb_pkg.sv",
      "tb/dce_tb_ring.sv",
      "tb/dce_lane_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=vectors",
      "+test=hand",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=save +seed=1",
      "+test=save +seed=2",
      "+test=save_hand",
      "+test=special",
      "+test=registers",
      "+test=history",
      "+test=bytes",
      "+test=block_ends"
    ]
  },
  "macros": [
    "fakeram7_128x64",
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "flow": {
    "config": "flow/dce_lane/config.mk",
    "sdc": [
      "constraints/dce_lane.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_literal",
    "claimed": null
  },
  "inc": [],
  "spec": "doc/plan.rst",
  "model": "model/dce_model.py",
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
