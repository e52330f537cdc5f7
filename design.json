{
  "top": "dce_top",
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
    "rtl/lane/dce_lane.sv",
    "rtl/common/dce_sync.sv",
    "rtl/common/dce_reset_sync.sv",
    "rtl/top/dce_top_pkg.sv",
    "rtl/top/dce_reset_delay.sv",
    "rtl/top/dce_round_robin.sv",
    "rtl/top/dce_ring_stage.sv",
    "rtl/top/dce_register_cfg.sv",
    "rtl/top/dce_register_core.sv",
    "rtl/top/dce_region_file.sv",
    "rtl/top/dce_command_queue.sv",
    "rtl/top/dce_event_queue.sv",
    "rtl/top/dce_scheduler.sv",
    "rtl/top/dce_input.sv",
    "rtl/top/dce_arbiter.sv",
    "rtl/top/dce_merge_queue.sv",
    "rtl/top/dce_merge_slot.sv",
    "rtl/top/dce_merge.sv",
    "rtl/top/dce_hub.sv",
    "rtl/top/dce_top.sv"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dce_top_tb",
    "files": [
      "tb/dce_tb_pkg.sv",
      "tb/dce_tb_ring.sv",
      "tb/dce_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=trees",
      "+test=scheduler",
      "+test=history",
      "+test=backpressure",
      "+test=credits",
      "+test=registers",
      "+test=resets",
      "+test=reset_min",
      "+test=save_random +seed=1",
      "+test=save_random +seed=2",
      "+test=errors"
    ]
  },
  "macros": [
    "fakeram7_128x64",
    "fakeram7_256x32",
    "fakeram7_64x256",
    "dce_lane"
  ],
  "flow": {
    "config": "flow/dce_top/config.mk",
    "sdc": [
      "constraints/dce_top.sdc"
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
