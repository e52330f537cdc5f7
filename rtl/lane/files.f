rtl/common/dce_clock_gate.sv
rtl/lane/dce_lane_pkg.sv
rtl/lane/dce_ram_bank.sv
rtl/lane/dce_ram_command.sv
rtl/lane/dce_ram_row.sv
rtl/lane/dce_input_buffer.sv
rtl/lane/dce_bit_reader.sv
rtl/lane/dce_prefix_decoder.sv
rtl/lane/dce_symbol_engine.sv
rtl/lane/dce_length_code.sv
rtl/lane/dce_length_writer.sv
rtl/lane/dce_table_builder_compact.sv
rtl/lane/dce_table_builder_banks.sv
rtl/lane/dce_table_builder_rows.sv
rtl/lane/dce_table_builder.sv
rtl/lane/dce_tree_cache.sv
rtl/lane/dce_context_model.sv
rtl/lane/dce_history.sv
rtl/lane/dce_distance_unit.sv
rtl/lane/dce_token_queue.sv
rtl/lane/dce_memory_port.sv
rtl/lane/dce_lane_registers.sv
rtl/lane/dce_stream_record.sv
rtl/lane/dce_header_decoder.sv
rtl/lane/dce_map_decoder.sv
rtl/lane/dce_command_sequencer.sv
rtl/lane/dce_lane.sv
