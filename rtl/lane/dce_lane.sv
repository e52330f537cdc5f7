// Brotli decoder lane

module dce_lane
  import dce_lane_pkg::*;
#(
  parameter int BUILD_WIDTH = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         lin_valid,
  output logic         lin_ready,
  input  logic [255:0] lin_data,
  input  logic [5:0]   lin_bytes,
  input  logic         lin_last,
  output logic         lin_free,

  output logic         lcm_req_valid,
  output logic         lcm_req_write,
  output logic [19:0]  lcm_req_addr,
  output logic [2:0]   lcm_req_tag,
  input  logic         lcm_req_grant,
  output logic [63:0]  lcm_wdata,
  input  logic         lcm_rsp_valid,
  input  logic [2:0]   lcm_rsp_tag,
  input  logic [255:0] lcm_rsp_data,

  output logic         ltok_valid,
  input  logic         ltok_ready,
  output logic [63:0]  ltok_data,

  input  logic         lctl_cmd_valid,
  input  logic [1:0]   lctl_cmd_op,
  input  logic [5:0]   lctl_cmd_stream,
  input  logic [19:0]  lctl_cmd_base,
  input  logic [15:0]  lctl_cmd_size,
  output logic         lctl_busy,
  output logic         lctl_evt_valid,
  input  logic         lctl_evt_ready,
  output logic [3:0]   lctl_evt_code,
  output logic [31:0]  lctl_evt_info,
  output logic         lctl_safe,

  input  logic         lreg_valid,
  input  logic         lreg_write,
  input  logic [5:0]   lreg_addr,
  input  logic [31:0]  lreg_wdata,
  output logic [31:0]  lreg_rdata,

  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         scan_en
);

  // ---------------------------------------------------------------------
  // Decoder control

  decoder_state_t   state;
  decoder_state_t   state_next;
  decoder_state_t   return_state;
  code_state_t      code_state;
  switch_state_t    switch_state;
  logic [2:0]       nibbles;
  logic [6:0]       need_bits;
  logic             halt;
  logic             code_call;
  logic             switch_call;
  logic             late_select;
  logic             late_pending;
  logic [5:0]       late_advance;

  logic             record_owned;
  decoder_state_t   record_next;
  logic             header_owned;
  decoder_state_t   header_next;
  logic             header_return_load;
  decoder_state_t   header_return;
  logic             map_owned;
  decoder_state_t   map_next;
  logic             sequencer_owned;
  decoder_state_t   sequencer_next;
  logic             sequencer_return_load;
  decoder_state_t   sequencer_return;

  // Stream record
  logic [5:0]       stream;
  logic [19:0]      region_base;
  logic [15:0]      region_size;
  logic             stream_open;
  logic             pending_save;
  logic             stop_request;
  logic             final_state;
  logic             stop_readers;
  logic             fault_q;
  record_state_t    restore_state;
  record_block_t    restore_block;
  record_modes_t    restore_modes;
  logic             restore_state_load;
  logic             restore_block_load;
  logic             restore_modes_load;
  logic             resume_uncompressed;

  // Header fields
  logic [4:0]       window_bits;
  logic             last;
  logic             uncompressed;
  logic [24:0]      block_length;
  logic [1:0]       meta_bytes;
  logic [1:0]       category;
  logic             half;
  logic [1:0]       postfix;
  logic [3:0]       direct_code;
  logic [6:0]       direct;
  logic [7:0]       literal_trees;
  logic [7:0]       distance_trees;
  logic [9:0]       distance_alphabet;
  logic [3:0]       distance_rows;
  logic [3:0]       distance_stride;
  logic [15:0]      map_literal_base;
  logic [15:0]      map_distance_base;
  logic [15:0]      tree_literal_base;
  logic [15:0]      tree_command_base;
  logic [15:0]      tree_distance_base;
  logic [8:0]       map_trees;
  logic [12:0]      map_size;
  logic [15:0]      map_base;
  logic [9:0]       code_alphabet;
  logic             code_to_buffer;
  logic             code_save;
  logic [15:0]      code_offset;
  logic             code_free;
  logic             code_done;
  logic             cache_requested;
  logic [3:0]       alphabet_bits;
  logic             type_load;
  logic [7:0]       type_value;
  logic             remaining_load;
  logic [24:0]      remaining_value;
  logic             header_stop;
  logic [3:0]       header_stop_code;
  logic             map_code_load;
  logic [9:0]       map_code_alphabet;

  // Command state
  logic [2:0][7:0]  type_count;
  logic [2:0][7:0]  type_current;
  logic [2:0][7:0]  type_previous;
  logic [2:0][24:0] block_left;
  logic             switch_done;
  logic [24:0]      remaining;
  logic [24:0]      insert_left;
  logic [24:0]      copy_length;
  logic             implicit_distance;
  logic [9:0]       distance_symbol;
  logic [23:0]      distance_extra;
  logic [31:0]      output_position;
  logic [31:0]      distance_count;
  logic [23:0]      max_distance;
  logic             commit_pending;
  logic             resolve_request;
  logic [3:0]       map_hit;
  logic [3:0][2:0]  map_slot;
  logic [4:0]       literal_touch_slot;
  logic             load_row;

  // Faults
  logic             fault_decode;
  logic             fault_state;
  logic             fault_code;
  logic             header_fault;
  logic             map_fault;
  logic             sequencer_fault;

  // Strobes from the decoder units, merged below
  logic [5:0]       record_advance;
  logic [5:0]       header_advance;
  logic [5:0]       map_advance;
  logic [5:0]       sequencer_advance;
  logic             code_advance_valid;
  logic [5:0]       code_control_advance;
  logic             switch_advance_valid;
  logic [5:0]       switch_control_advance;
  logic             header_code_call;
  logic             map_code_call;
  logic             header_switch_call;
  logic             sequencer_switch_call;
  logic             header_writer_begin;
  logic             map_writer_begin;
  logic             map_writer_put;
  logic [7:0]       map_writer_put_value;
  logic [12:0]      map_writer_put_count;
  logic             map_writer_finish;
  logic             code_put_valid;
  logic             code_put;
  logic             code_value_valid;
  logic [7:0]       code_put_value;
  logic             code_count_valid;
  logic [12:0]      code_put_count;
  logic             code_finish_valid;
  logic             code_finish;
  logic             record_cache_request;
  logic [2:0]       record_cache_kind;
  logic [2:0]       record_cache_switch;
  logic [9:0]       record_cache_count;
  logic [15:0]      record_cache_offset;
  logic [3:0]       record_cache_rows;
  logic             header_cache_request;
  logic [2:0]       header_cache_kind;
  logic [7:0]       header_cache_tree;
  logic [2:0]       header_cache_switch;
  logic [9:0]       header_cache_count;
  logic             header_cache_header;
  logic             map_cache_request;
  logic [2:0]       map_cache_kind;
  logic [9:0]       map_cache_count;
  logic             map_cache_header;
  logic             sequencer_cache_request;
  logic [2:0]       sequencer_cache_kind;
  logic [7:0]       sequencer_cache_tree;
  logic [9:0]       sequencer_cache_count;
  logic [15:0]      sequencer_cache_offset;
  logic [3:0]       sequencer_cache_rows;
  logic             record_cache_reset;
  logic             header_cache_reset;
  logic             record_rows_clear;
  logic             header_rows_clear;
  logic             sequencer_rows_clear;
  logic             map_symbol_start;
  logic [5:0]       map_symbol_row;
  logic [7:0]       map_symbol_pool_base;
  logic             record_memory_valid;
  logic [15:0]      record_memory_offset;
  logic             map_memory_valid;
  logic [15:0]      map_memory_offset;
  logic             sequencer_memory_valid;
  logic [15:0]      sequencer_memory_offset;
  logic             record_token_flush;
  logic             sequencer_token_flush;
  logic             record_token_push;
  logic             sequencer_token_push;
  logic [53:0]      record_token_payload;
  logic [53:0]      sequencer_token_payload;

  // ---------------------------------------------------------------------
  // Unit connections

  logic [2:0]   input_avail;
  logic [31:0]  input_head;
  logic [2:0]   input_take;
  logic         input_ended;
  logic         input_empty;
  logic         input_enable;
  logic         input_flush;

  logic         reader_clear;
  logic         reader_hold;
  logic [31:0]  reader_clear_byte;
  logic [5:0]   reader_advance;
  logic [5:0]   control_advance;
  logic [95:0]  window;
  logic [6:0]   fill;
  logic         input_done;
  logic         overrun;
  logic [34:0]  position;

  logic         symbol_start;
  logic [1:0]   symbol_kind;
  logic [5:0]   symbol_row;
  logic [7:0]   symbol_pool_base;
  logic [8:0]   symbol_switch_base;
  logic         symbol_switch_upper;
  logic         symbol_abort;
  logic         symbol_probe;
  logic         probe_done;
  logic [3:0]   probe_length;
  logic         symbol_decode_active;
  logic [3:0]   symbol_advance;
  logic         symbol_no_match;
  logic [7:0]   symbol_bank_read;
  logic [6:0]   symbol_bank_address;
  logic [3:0]   symbol_command_read;
  logic [7:0]   symbol_command_address;
  logic         symbol_switch_read;
  logic         symbol_switch_read_upper;
  logic [5:0]   symbol_switch_address;
  logic         symbol_valid;
  logic [9:0]   symbol;
  logic [7:0]   literal;
  logic [9:0]   switch_symbol;
  logic         symbol_busy;

  logic         code_clear;
  logic         code_set;
  logic [4:0]   code_set_symbol;
  logic [2:0]   code_set_length;
  logic         code_build;
  logic         code_ready;
  logic [4:0]   code_symbol;
  logic [15:0]  code_cost;
  logic [5:0]   code_advance;
  logic [6:0]   code_extra;

  logic         writer_begin;
  logic [12:0]  writer_count;
  logic         writer_byte_mode;
  logic         writer_half;
  logic         writer_to_buffer;
  logic         writer_save;
  logic         writer_put;
  logic [7:0]   writer_put_value;
  logic [12:0]  writer_put_count;
  logic         writer_set;
  logic [5:0]   writer_set_index;
  logic         writer_next_row;
  logic         writer_finish;
  logic         writer_busy;
  logic         writer_done;
  logic [14:0][9:0] writer_histogram;
  logic [10:0]  writer_total;
  logic         writer_length_write;
  logic [5:0]   writer_length_address;
  logic [255:0] writer_length_data;
  logic         writer_memory_valid;
  logic [15:0]  writer_memory_offset;
  logic [255:0] writer_memory_data;
  logic         length_port_free;

  logic         cache_request;
  logic [2:0]   cache_kind;
  logic [7:0]   cache_tree;
  logic [2:0]   cache_switch;
  logic [15:0]  cache_offset;
  logic [9:0]   cache_count;
  logic         cache_header;
  logic [3:0]   cache_rows;
  logic         cache_reset_all;
  logic         cache_reset_pool;
  logic         cache_idle;
  logic         cache_started;
  logic         cache_finished;
  logic         cache_all_built;
  logic         large_literal_set;
  logic [3:0][7:0] distance_current;
  logic [7:0]   literal_lookup;
  logic         literal_hit;
  logic [4:0]   literal_slot;
  logic [31:0]  literal_valid;
  logic         literal_touch;
  logic         command_hit;
  logic         command_row;
  logic [9:0][7:0] pool_base;
  logic         switch_upper;
  logic         cache_memory_valid;
  logic [15:0]  cache_memory_offset;
  logic [15:0]  memory_offset;
  logic [15:0]  writer_offset;
  logic         cache_length_write;
  logic [5:0]   cache_length_address;

  logic         build_start;
  logic [1:0]   build_kind;
  logic         build_half;
  logic [9:0]   build_count;
  logic [5:0]   build_row;
  logic [11:0]  build_base;
  logic [14:0][9:0] build_histogram;
  logic         build_busy;
  logic         build_done;
  logic         build_measured;
  logic [15:0]  build_cycles;
  logic         builder_length_read;
  logic [5:0]   builder_length_address;
  logic [7:0]   builder_bank_write;
  logic [7:0][6:0]  builder_bank_address;
  logic [7:0][63:0] builder_bank_data;
  logic [3:0]   builder_command_write;
  logic [3:0][7:0]  builder_command_address;
  logic [3:0][31:0] builder_command_data;
  logic         builder_row_write;
  logic [5:0]   builder_row_address;
  logic [255:0] builder_limit_data;
  logic [255:0] builder_offset_data;

  logic         modes_write;
  logic [1:0]   modes_group;
  logic         modes_load;
  logic [127:0] modes;
  logic         rows_clear;
  logic         half_write;
  logic         half_row;
  logic         half_index;
  logic [31:0][4:0] half_slots;
  logic [31:0]  half_miss;
  logic         entry_write;
  logic [5:0]   entry_index;
  logic [4:0]   entry_slot;
  logic         entry_hit;
  logic         info_write;
  logic         info_uniform;
  logic         row_select;
  logic         row_select_row;
  logic         row_lookup_hit;
  logic         row_lookup_row;
  logic         current_row;
  logic [5:0]   context_id;
  logic [4:0]   context_slot;
  logic         context_miss;
  logic         context_uniform;
  logic         needs_second;

  logic         history_clear;
  logic         history_load;
  logic [31:0][7:0] history_load_bytes;
  logic [31:0]  history_load_valid;
  logic         history_push;
  logic [7:0]   history_push_byte;
  logic         history_copy;
  logic         history_merge;
  logic [31:0][7:0] history_bytes;
  logic [31:0]  history_valid;
  logic [1:0]   history_recent;
  logic         history_busy;

  logic         distance_clear;
  logic         distance_load;
  logic [3:0][23:0] ring;
  logic [4:0]   distance_extra_bits;
  logic [9:0]   distance_bias;
  logic         distance_resolve;
  logic         distance_result_valid;
  logic [25:0]  distance_value;
  logic         distance_dictionary;
  logic [25:0]  distance_payload;
  logic [24:0]  distance_produced;
  logic         distance_fault;
  logic         distance_commit;

  logic         token_clear;
  logic         token_literal;
  logic [7:0]   token_literal_byte;
  logic         token_flush;
  logic         token_push;
  logic [2:0]   token_kind;
  logic [53:0]  token_payload;
  logic         token_room;
  logic         token_empty;

  logic         memory_valid;
  logic         memory_write;
  logic [255:0] memory_data;
  logic [2:0]   memory_accept;
  logic         response_valid;
  logic [255:0] response_data;
  logic         memory_quiet;

  logic         list_read;
  logic         list_write;
  logic [5:0]   list_address;
  logic [255:0] list_data;

  logic [255:0] limit_read_data;
  logic [255:0] offset_read_data;
  logic [255:0] length_read_data;
  logic [7:0][63:0] bank_read_data;
  logic [3:0][31:0] command_read_data;

  // ---------------------------------------------------------------------
  // Input

  dce_input_buffer u_input (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .lin_valid  (lin_valid),
    .lin_ready  (lin_ready),
    .lin_data   (lin_data),
    .lin_bytes  (lin_bytes),
    .lin_last   (lin_last),
    .lin_free   (lin_free),
    .enable     (input_enable),
    .flush      (input_flush),
    .avail      (input_avail),
    .head_bytes (input_head),
    .take       (input_take),
    .ended      (input_ended)
  );

  assign input_empty = (input_avail == 3'd0);

  dce_bit_reader u_reader (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .clear      (reader_clear),
    .clear_byte (reader_clear_byte),
    .hold       (reader_hold),
    .avail      (input_avail),
    .head_bytes (input_head),
    .take       (input_take),
    .ended      (input_ended),
    .advance    (reader_advance),
    .late_select  (late_select),
    .late_advance (late_advance),
    .window     (window),
    .fill       (fill),
    .input_done (input_done),
    .overrun    (overrun),
    .position   (position)
  );

  // ---------------------------------------------------------------------
  // Symbol decoding

  dce_symbol_engine u_symbol (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .start             (symbol_start),
    .kind              (symbol_kind),
    .row               (symbol_row),
    .pool_base         (symbol_pool_base),
    .switch_base       (symbol_switch_base),
    .switch_upper      (symbol_switch_upper),
    .abort             (symbol_abort),
    .probe             (symbol_probe),
    .window            (window),
    .limit_data        (limit_read_data),
    .offset_data       (offset_read_data),
    .bank_data         (bank_read_data),
    .command_data      (command_read_data),
    .decode_active     (symbol_decode_active),
    .advance           (symbol_advance),
    .no_match          (symbol_no_match),
    .bank_read         (symbol_bank_read),
    .bank_address      (symbol_bank_address),
    .command_read      (symbol_command_read),
    .command_address   (symbol_command_address),
    .switch_read       (symbol_switch_read),
    .switch_read_upper (symbol_switch_read_upper),
    .switch_address    (symbol_switch_address),
    .symbol_valid      (symbol_valid),
    .symbol            (symbol),
    .literal           (literal),
    .switch_symbol     (switch_symbol),
    .probe_done        (probe_done),
    .probe_length      (probe_length),
    .busy              (symbol_busy)
  );

  dce_length_code u_length_code (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .clear      (code_clear),
    .set        (code_set),
    .set_symbol (code_set_symbol),
    .set_length (code_set_length),
    .build      (code_build),
    .ready      (code_ready),
    .window     (window[10:0]),
    .symbol     (code_symbol),
    .cost       (code_cost),
    .advance    (code_advance),
    .extra      (code_extra)
  );

  // ---------------------------------------------------------------------
  // Code lengths, trees and tables

  assign length_port_free = !builder_length_read && !cache_length_write && !list_read && !list_write;

  dce_length_writer u_writer (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .begin_tree       (writer_begin),
    .entry_count      (writer_count),
    .byte_mode        (writer_byte_mode),
    .half             (writer_half),
    .to_buffer        (writer_to_buffer),
    .save             (writer_save),
    .save_offset      (writer_offset),
    .put              (writer_put),
    .put_value        (writer_put_value),
    .put_count        (writer_put_count),
    .set              (writer_set),
    .set_index        (writer_set_index),
    .next_row         (writer_next_row),
    .finish           (writer_finish),
    .busy             (writer_busy),
    .done             (writer_done),
    .histogram        (writer_histogram),
    .symbol_total     (writer_total),
    .length_port_free (length_port_free),
    .length_write     (writer_length_write),
    .length_address   (writer_length_address),
    .length_data      (writer_length_data),
    .memory_valid     (writer_memory_valid),
    .memory_offset    (writer_memory_offset),
    .memory_data      (writer_memory_data),
    .memory_accept    (memory_accept[0])
  );

  dce_tree_cache u_cache (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .reset_all          (cache_reset_all),
    .reset_pool         (cache_reset_pool),
    .request            (cache_request),
    .request_kind       (cache_kind),
    .request_tree       (cache_tree),
    .request_switch     (cache_switch),
    .request_count      (cache_count),
    .request_header     (cache_header),
    .request_half       (half),
    .request_offset     (cache_offset),
    .request_rows       (cache_rows),
    .idle               (cache_idle),
    .started            (cache_started),
    .finished           (cache_finished),
    .all_built          (cache_all_built),
    .writer_histogram   (writer_histogram),
    .writer_total       (writer_total),
    .large_literal_set  (large_literal_set),
    .command_current    (type_current[1]),
    .command_previous   (type_previous[1]),
    .distance_current   (distance_current),
    .literal_lookup     (literal_lookup),
    .literal_hit        (literal_hit),
    .literal_slot       (literal_slot),
    .literal_valid      (literal_valid),
    .literal_touch      (literal_touch),
    .literal_touch_slot (literal_touch_slot),
    .command_hit        (command_hit),
    .command_row        (command_row),
    .context_hit        (map_hit),
    .context_slot       (map_slot),
    .pool_base          (pool_base),
    .switch_upper       (switch_upper),
    .memory_valid       (cache_memory_valid),
    .memory_offset      (cache_memory_offset),
    .memory_accept      (memory_accept[1]),
    .response_valid     (response_valid),
    .response_data      (response_data),
    .length_write       (cache_length_write),
    .length_address     (cache_length_address),
    .build_start        (build_start),
    .build_kind         (build_kind),
    .build_half         (build_half),
    .build_count        (build_count),
    .build_row          (build_row),
    .build_base         (build_base),
    .build_histogram    (build_histogram),
    .build_busy         (build_busy),
    .build_done         (build_done),
    .build_measured     (build_measured),
    .build_cycles       (build_cycles)
  );

  dce_table_builder #(
    .BUILD_WIDTH (BUILD_WIDTH)
  ) u_builder (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .build_start     (build_start),
    .build_kind      (build_kind),
    .build_half      (build_half),
    .build_count     (build_count),
    .build_row       (build_row),
    .build_base      (build_base),
    .build_histogram (build_histogram),
    .build_busy      (build_busy),
    .build_done      (build_done),
    .length_read     (builder_length_read),
    .length_addr     (builder_length_address),
    .length_data     (length_read_data),
    .bank_write      (builder_bank_write),
    .bank_addr       (builder_bank_address),
    .bank_data       (builder_bank_data),
    .command_write   (builder_command_write),
    .command_addr    (builder_command_address),
    .command_data    (builder_command_data),
    .row_write       (builder_row_write),
    .row_addr        (builder_row_address),
    .limit_data      (builder_limit_data),
    .offset_data     (builder_offset_data)
  );

  // ---------------------------------------------------------------------
  // Memories

  logic         limit_enable;
  logic         limit_write;
  logic [5:0]   limit_address;
  logic         offset_enable;
  logic         offset_write;
  logic [5:0]   offset_address;
  logic         switch_row;
  logic         length_enable;
  logic         length_write;
  logic [5:0]   length_address;
  logic [255:0] length_write_data;
  logic         distance_build;
  logic [3:0][31:0] command_write_data;
  logic [255:0] limit_write_data;

  // Bias the symbols of a distance table as the distance unit expects
  always_ff @(posedge core_clk) begin
    if (build_start) begin
      distance_build <= (build_row >= ROW_DISTANCE) && (build_row < ROW_DISTANCE + 6'd8);
    end
  end

  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      command_write_data[macro] = builder_command_data[macro];
      if (distance_build) begin
        for (int field = 0; field < 3; field++) begin
          command_write_data[macro][10 * field +: 10] = builder_command_data[macro][10 * field +: 10] - distance_bias;
        end
      end
    end
    limit_write_data = builder_limit_data;
    if (distance_build) begin
      limit_write_data[249:240] = builder_limit_data[249:240] - distance_bias;
    end
  end

  // The builder owns the write side while it runs, and a switch row goes to
  // one macro only.
  assign switch_row     = (builder_row_address >= 6'd48);
  assign limit_write    = builder_row_write && !(switch_row && switch_upper);
  assign offset_write   = builder_row_write && !(switch_row && !switch_upper);
  assign limit_enable   = limit_write || symbol_start || (symbol_switch_read && !symbol_switch_read_upper);
  assign offset_enable  = offset_write || symbol_start || (symbol_switch_read && symbol_switch_read_upper);
  assign limit_address  = builder_row_write ? builder_row_address : symbol_switch_read ? symbol_switch_address : symbol_row;
  assign offset_address = limit_address;

  dce_ram_row u_limit (
    .clock      (core_clk),
    .enable     (limit_enable),
    .write      (limit_write),
    .address    (limit_address),
    .write_data (limit_write_data),
    .read_data  (limit_read_data)
  );

  dce_ram_row u_offset (
    .clock      (core_clk),
    .enable     (offset_enable),
    .write      (offset_write),
    .address    (offset_address),
    .write_data (builder_offset_data),
    .read_data  (offset_read_data)
  );

  // Code-length buffer: builder reads first, then rebuild rows, the writer, the move-to-front list
  always_comb begin
    length_enable     = 1'b0;
    length_write      = 1'b0;
    length_address    = builder_length_address;
    length_write_data = writer_length_data;
    if (builder_length_read) begin
      length_enable = 1'b1;
    end
    else if (cache_length_write) begin
      length_enable     = 1'b1;
      length_write      = 1'b1;
      length_address    = cache_length_address;
      length_write_data = response_data;
    end
    else if (writer_length_write) begin
      length_enable  = 1'b1;
      length_write   = 1'b1;
      length_address = writer_length_address;
    end
    else if (list_read || list_write) begin
      length_enable     = 1'b1;
      length_write      = list_write;
      length_address    = list_address;
      length_write_data = list_data;
    end
  end

  dce_ram_row u_length (
    .clock      (core_clk),
    .enable     (length_enable),
    .write      (length_write),
    .address    (length_address),
    .write_data (length_write_data),
    .read_data  (length_read_data)
  );

  dce_ram_bank u_bank0 (
    .clock      (core_clk),
    .enable     (builder_bank_write[0] || symbol_bank_read[0]),
    .write      (builder_bank_write[0]),
    .address    (builder_bank_write[0] ? builder_bank_address[0] : symbol_bank_address),
    .write_data (builder_bank_data[0]),
    .read_data  (bank_read_data[0])
  );

  dce_ram_bank u_bank1 (
    .clock      (core_clk),
    .enable     (builder_bank_write[1] || symbol_bank_read[1]),
    .write      (builder_bank_write[1]),
    .address    (builder_bank_write[1] ? builder_bank_address[1] : symbol_bank_address),
    .write_data (builder_bank_data[1]),
    .read_data  (bank_read_data[1])
  );

  dce_ram_bank u_bank2 (
    .clock      (core_clk),
    .enable     (builder_bank_write[2] || symbol_bank_read[2]),
    .write      (builder_bank_write[2]),
    .address    (builder_bank_write[2] ? builder_bank_address[2] : symbol_bank_address),
    .write_data (builder_bank_data[2]),
    .read_data  (bank_read_data[2])
  );

  dce_ram_bank u_bank3 (
    .clock      (core_clk),
    .enable     (builder_bank_write[3] || symbol_bank_read[3]),
    .write      (builder_bank_write[3]),
    .address    (builder_bank_write[3] ? builder_bank_address[3] : symbol_bank_address),
    .write_data (builder_bank_data[3]),
    .read_data  (bank_read_data[3])
  );

  dce_ram_bank u_bank4 (
    .clock      (core_clk),
    .enable     (builder_bank_write[4] || symbol_bank_read[4]),
    .write      (builder_bank_write[4]),
    .address    (builder_bank_write[4] ? builder_bank_address[4] : symbol_bank_address),
    .write_data (builder_bank_data[4]),
    .read_data  (bank_read_data[4])
  );

  dce_ram_bank u_bank5 (
    .clock      (core_clk),
    .enable     (builder_bank_write[5] || symbol_bank_read[5]),
    .write      (builder_bank_write[5]),
    .address    (builder_bank_write[5] ? builder_bank_address[5] : symbol_bank_address),
    .write_data (builder_bank_data[5]),
    .read_data  (bank_read_data[5])
  );

  dce_ram_bank u_bank6 (
    .clock      (core_clk),
    .enable     (builder_bank_write[6] || symbol_bank_read[6]),
    .write      (builder_bank_write[6]),
    .address    (builder_bank_write[6] ? builder_bank_address[6] : symbol_bank_address),
    .write_data (builder_bank_data[6]),
    .read_data  (bank_read_data[6])
  );

  dce_ram_bank u_bank7 (
    .clock      (core_clk),
    .enable     (builder_bank_write[7] || symbol_bank_read[7]),
    .write      (builder_bank_write[7]),
    .address    (builder_bank_write[7] ? builder_bank_address[7] : symbol_bank_address),
    .write_data (builder_bank_data[7]),
    .read_data  (bank_read_data[7])
  );

  dce_ram_command u_command0 (
    .clock      (core_clk),
    .enable     (builder_command_write[0] || symbol_command_read[0]),
    .write      (builder_command_write[0]),
    .address    (builder_command_write[0] ? builder_command_address[0] : symbol_command_address),
    .write_data (command_write_data[0]),
    .read_data  (command_read_data[0])
  );

  dce_ram_command u_command1 (
    .clock      (core_clk),
    .enable     (builder_command_write[1] || symbol_command_read[1]),
    .write      (builder_command_write[1]),
    .address    (builder_command_write[1] ? builder_command_address[1] : symbol_command_address),
    .write_data (command_write_data[1]),
    .read_data  (command_read_data[1])
  );

  dce_ram_command u_command2 (
    .clock      (core_clk),
    .enable     (builder_command_write[2] || symbol_command_read[2]),
    .write      (builder_command_write[2]),
    .address    (builder_command_write[2] ? builder_command_address[2] : symbol_command_address),
    .write_data (command_write_data[2]),
    .read_data  (command_read_data[2])
  );

  dce_ram_command u_command3 (
    .clock      (core_clk),
    .enable     (builder_command_write[3] || symbol_command_read[3]),
    .write      (builder_command_write[3]),
    .address    (builder_command_write[3] ? builder_command_address[3] : symbol_command_address),
    .write_data (command_write_data[3]),
    .read_data  (command_read_data[3])
  );

  // ---------------------------------------------------------------------
  // Literal context, history and distances

  dce_context_model u_context (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .modes_write  (modes_write),
    .modes_group  (modes_group),
    .modes_data   (window[31:0]),
    .modes_load   (modes_load),
    .modes_all    (response_data[127:0]),
    .modes        (modes),
    .rows_clear   (rows_clear),
    .half_write   (half_write),
    .half_row     (half_row),
    .half_index   (half_index),
    .half_slots   (half_slots),
    .half_miss    (half_miss),
    .entry_write  (entry_write),
    .entry_row    (load_row),
    .entry_index  (entry_index),
    .entry_slot   (entry_slot),
    .entry_miss   (!entry_hit),
    .info_write   (info_write),
    .info_row     (load_row),
    .info_type    (type_current[0]),
    .info_uniform (info_uniform),
    .select       (row_select),
    .select_row   (row_select_row),
    .lookup_type  (type_current[0]),
    .lookup_hit   (row_lookup_hit),
    .lookup_row   (row_lookup_row),
    .current_row  (current_row),
    .last_byte    (history_bytes[31]),
    .second_byte  (history_bytes[30]),
    .context_id   (context_id),
    .slot         (context_slot),
    .miss         (context_miss),
    .uniform      (context_uniform),
    .needs_second (needs_second)
  );

  dce_history u_history (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .clear         (history_clear),
    .load          (history_load),
    .load_bytes    (history_load_bytes),
    .load_valid    (history_load_valid),
    .load_recent   (restore_state.recent),
    .push          (history_push),
    .push_byte     (history_push_byte),
    .copy          (history_copy),
    .copy_unknown  (distance_dictionary || (distance_value > 26'd32)),
    .copy_distance (distance_value[5:0]),
    .copy_length   (distance_produced),
    .merge         (history_merge),
    .merge_bytes   (response_data[191:0]),
    .bytes         (history_bytes),
    .valid         (history_valid),
    .recent        (history_recent),
    .busy          (history_busy)
  );

  dce_distance_unit u_distance (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .clear           (distance_clear),
    .load            (distance_load),
    .load_ring       (restore_state.ring),
    .ring            (ring),
    .postfix         (postfix),
    .direct          (direct),
    .code_symbol     (symbol),
    .code_extra_bits (distance_extra_bits),
    .symbol_bias     (distance_bias),
    .resolve         (distance_resolve),
    .code            (distance_symbol),
    .extra           (distance_extra),
    .copy_length     (copy_length),
    .remaining       (remaining),
    .max_distance    (max_distance),
    .result_valid    (distance_result_valid),
    .distance        (distance_value),
    .dictionary      (distance_dictionary),
    .payload         (distance_payload),
    .produced        (distance_produced),
    .fault           (distance_fault),
    .commit          (distance_commit)
  );

  // ---------------------------------------------------------------------
  // Tokens, context memory and registers

  dce_token_queue u_tokens (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .clear        (token_clear),
    .stream       (stream),
    .literal      (token_literal),
    .literal_byte (token_literal_byte),
    .flush        (token_flush),
    .push         (token_push),
    .push_kind    (token_kind),
    .push_payload (token_payload),
    .room         (token_room),
    .empty        (token_empty),
    .ltok_valid   (ltok_valid),
    .ltok_ready   (ltok_ready),
    .ltok_data    (ltok_data)
  );

  dce_memory_port u_memory (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .request_valid   ({memory_valid, cache_memory_valid, writer_memory_valid}),
    .request_write   ({memory_write, 1'b0, 1'b1}),
    .region_base     (region_base),
    .request_offset  ({memory_offset, cache_memory_offset, writer_memory_offset}),
    .request_data    ({memory_data, 256'd0, writer_memory_data}),
    .request_accept  (memory_accept),
    .lcm_req_valid   (lcm_req_valid),
    .lcm_req_write   (lcm_req_write),
    .lcm_req_addr    (lcm_req_addr),
    .lcm_req_tag     (lcm_req_tag),
    .lcm_req_grant   (lcm_req_grant),
    .lcm_wdata       (lcm_wdata),
    .lcm_rsp_valid   (lcm_rsp_valid),
    .lcm_rsp_tag     (lcm_rsp_tag),
    .lcm_rsp_data    (lcm_rsp_data),
    .response_valid  (response_valid),
    .response_data   (response_data),
    .quiet           (memory_quiet)
  );

  logic [3:0] status_phase;
  logic       literal_decoded;
  logic       command_decoded;
  logic       tail_waiting;
  logic       input_waiting;

  dce_lane_registers #(
    .BUILD_WIDTH (BUILD_WIDTH)
  ) u_registers (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .lreg_valid      (lreg_valid),
    .lreg_write      (lreg_write),
    .lreg_addr       (lreg_addr),
    .lreg_wdata      (lreg_wdata),
    .lreg_rdata      (lreg_rdata),
    .busy            (lctl_busy),
    .stream          (stream),
    .phase           (status_phase),
    .input_position  (position[34:3]),
    .literal_decoded (literal_decoded),
    .command_decoded (command_decoded),
    .build_finished  (build_done),
    .build_measured  (build_measured),
    .build_cycles    (build_cycles),
    .tail_waiting    (tail_waiting),
    .input_waiting   (input_waiting)
  );

  assign scan_out = 8'd0;


  // ---------------------------------------------------------------------
  // Decoder units

  dce_stream_record u_record (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .state                (state),
    .state_owned          (record_owned),
    .state_next           (record_next),
    .lctl_cmd_valid       (lctl_cmd_valid),
    .lctl_cmd_op          (lctl_cmd_op),
    .lctl_cmd_stream      (lctl_cmd_stream),
    .lctl_cmd_base        (lctl_cmd_base),
    .lctl_cmd_size        (lctl_cmd_size),
    .lctl_busy            (lctl_busy),
    .lctl_evt_valid       (lctl_evt_valid),
    .lctl_evt_ready       (lctl_evt_ready),
    .lctl_evt_code        (lctl_evt_code),
    .lctl_evt_info        (lctl_evt_info),
    .lctl_safe            (lctl_safe),
    .stream               (stream),
    .region_base          (region_base),
    .region_size          (region_size),
    .stream_open          (stream_open),
    .pending_save         (pending_save),
    .stop_request         (stop_request),
    .final_state          (final_state),
    .stop_readers         (stop_readers),
    .fault_decode         (fault_decode),
    .fault_state          (fault_state),
    .fault_code           (fault_code),
    .fault_q              (fault_q),
    .header_stop          (header_stop),
    .header_stop_code     (header_stop_code),
    .fill                 (fill),
    .input_done           (input_done),
    .position             (position),
    .symbol_busy          (symbol_busy),
    .build_busy           (build_busy),
    .writer_busy          (writer_busy),
    .history_busy         (history_busy),
    .commit_pending       (commit_pending),
    .resolve_request      (resolve_request),
    .code_state           (code_state),
    .switch_state         (switch_state),
    .cache_idle           (cache_idle),
    .cache_request        (cache_request),
    .cache_finished       (cache_finished),
    .token_room           (token_room),
    .token_push           (token_push),
    .token_empty          (token_empty),
    .memory_accept        (memory_accept[2]),
    .memory_quiet         (memory_quiet),
    .response_valid       (response_valid),
    .response_data        (response_data),
    .history_bytes        (history_bytes),
    .history_valid        (history_valid),
    .history_recent       (history_recent),
    .ring                 (ring),
    .output_position      (output_position),
    .distance_count       (distance_count),
    .window_bits          (window_bits),
    .last                 (last),
    .remaining            (remaining),
    .insert_left          (insert_left),
    .copy_length          (copy_length),
    .implicit_distance    (implicit_distance),
    .type_count           (type_count),
    .type_current         (type_current),
    .type_previous        (type_previous),
    .block_left           (block_left),
    .literal_trees        (literal_trees),
    .distance_trees       (distance_trees),
    .postfix              (postfix),
    .direct_code          (direct_code),
    .modes                (modes),
    .block_length         (block_length),
    .restore_state        (restore_state),
    .restore_block        (restore_block),
    .restore_modes        (restore_modes),
    .restore_state_load   (restore_state_load),
    .restore_block_load   (restore_block_load),
    .restore_modes_load   (restore_modes_load),
    .resume_uncompressed  (resume_uncompressed),
    .input_enable         (input_enable),
    .input_flush          (input_flush),
    .reader_hold          (reader_hold),
    .reader_clear         (reader_clear),
    .reader_clear_byte    (reader_clear_byte),
    .control_advance      (record_advance),
    .token_clear          (token_clear),
    .token_flush          (record_token_flush),
    .token_push_request   (record_token_push),
    .token_payload        (record_token_payload),
    .cache_reset_all      (record_cache_reset),
    .rows_clear           (record_rows_clear),
    .cache_request_resume (record_cache_request),
    .cache_kind           (record_cache_kind),
    .cache_switch         (record_cache_switch),
    .cache_count          (record_cache_count),
    .cache_offset         (record_cache_offset),
    .cache_rows           (record_cache_rows),
    .history_clear        (history_clear),
    .history_load         (history_load),
    .history_load_bytes   (history_load_bytes),
    .history_load_valid   (history_load_valid),
    .distance_clear       (distance_clear),
    .distance_load        (distance_load),
    .modes_load           (modes_load),
    .memory_valid         (record_memory_valid),
    .memory_write         (memory_write),
    .memory_offset        (record_memory_offset),
    .memory_data          (memory_data)
  );

  dce_header_decoder u_header (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .state                (state),
    .state_owned          (header_owned),
    .state_next           (header_next),
    .return_state         (return_state),
    .return_load          (header_return_load),
    .return_next          (header_return),
    .window               (window),
    .fill                 (fill),
    .input_done           (input_done),
    .halt                 (halt),
    .nibbles              (nibbles),
    .stream_open          (stream_open),
    .pending_save         (pending_save),
    .stop_request         (stop_request),
    .stop_readers         (stop_readers),
    .region_size          (region_size),
    .restore_state        (restore_state),
    .restore_block        (restore_block),
    .restore_modes        (restore_modes),
    .restore_state_load   (restore_state_load),
    .restore_block_load   (restore_block_load),
    .restore_modes_load   (restore_modes_load),
    .resume_uncompressed  (resume_uncompressed),
    .cache_idle           (cache_idle),
    .cache_request        (cache_request),
    .cache_started        (cache_started),
    .cache_finished       (cache_finished),
    .cache_all_built      (cache_all_built),
    .writer_busy          (writer_busy),
    .writer_done          (writer_done),
    .code_call            (code_call),
    .switch_call          (switch_call),
    .switch_done          (switch_done),
    .switch_state         (switch_state),
    .type_count           (type_count),
    .map_code_load        (map_code_load),
    .map_code_alphabet    (map_code_alphabet),
    .code_ready           (code_ready),
    .code_symbol          (code_symbol),
    .code_cost            (code_cost),
    .code_advance         (code_advance),
    .code_extra           (code_extra),
    .window_bits          (window_bits),
    .last                 (last),
    .uncompressed         (uncompressed),
    .block_length         (block_length),
    .meta_bytes           (meta_bytes),
    .category             (category),
    .half                 (half),
    .postfix              (postfix),
    .direct_code          (direct_code),
    .direct               (direct),
    .literal_trees        (literal_trees),
    .distance_trees       (distance_trees),
    .large_literal_set    (large_literal_set),
    .distance_alphabet    (distance_alphabet),
    .distance_rows        (distance_rows),
    .distance_stride      (distance_stride),
    .map_literal_base     (map_literal_base),
    .map_distance_base    (map_distance_base),
    .tree_literal_base    (tree_literal_base),
    .tree_command_base    (tree_command_base),
    .tree_distance_base   (tree_distance_base),
    .map_trees            (map_trees),
    .map_size             (map_size),
    .map_base             (map_base),
    .code_alphabet        (code_alphabet),
    .code_to_buffer       (code_to_buffer),
    .code_save            (code_save),
    .code_offset          (code_offset),
    .code_state           (code_state),
    .code_free            (code_free),
    .code_done            (code_done),
    .cache_requested      (cache_requested),
    .alphabet_bits        (alphabet_bits),
    .type_load            (type_load),
    .type_value           (type_value),
    .remaining_load       (remaining_load),
    .remaining_value      (remaining_value),
    .header_stop          (header_stop),
    .header_stop_code     (header_stop_code),
    .fault_state          (header_fault),
    .fault_code           (fault_code),
    .control_advance      (header_advance),
    .code_call_request    (header_code_call),
    .switch_call_request  (header_switch_call),
    .writer_begin         (header_writer_begin),
    .cache_request_header (header_cache_request),
    .cache_kind           (header_cache_kind),
    .cache_tree           (header_cache_tree),
    .cache_switch         (header_cache_switch),
    .cache_count          (header_cache_count),
    .cache_header         (header_cache_header),
    .cache_reset_all      (header_cache_reset),
    .cache_reset_pool     (cache_reset_pool),
    .rows_clear           (header_rows_clear),
    .modes_write          (modes_write),
    .modes_group          (modes_group),
    .code_clear           (code_clear),
    .code_set             (code_set),
    .code_set_symbol      (code_set_symbol),
    .code_set_length      (code_set_length),
    .code_build           (code_build),
    .code_advance_valid   (code_advance_valid),
    .code_control_advance (code_control_advance),
    .code_put_valid       (code_put_valid),
    .code_put             (code_put),
    .code_value_valid     (code_value_valid),
    .code_put_value       (code_put_value),
    .code_count_valid     (code_count_valid),
    .code_put_count       (code_put_count),
    .code_finish_valid    (code_finish_valid),
    .code_finish          (code_finish),
    .writer_set           (writer_set),
    .writer_set_index     (writer_set_index),
    .writer_next_row      (writer_next_row)
  );

  dce_map_decoder u_map (
    .core_clk              (core_clk),
    .core_rst_n            (core_rst_n),
    .state                 (state),
    .state_owned           (map_owned),
    .state_next            (map_next),
    .window                (window),
    .fill                  (fill),
    .input_done            (input_done),
    .halt                  (halt),
    .stream_open           (stream_open),
    .map_trees             (map_trees),
    .map_size              (map_size),
    .map_base              (map_base),
    .code_alphabet         (code_alphabet),
    .code_to_buffer        (code_to_buffer),
    .code_save             (code_save),
    .code_offset           (code_offset),
    .code_free             (code_free),
    .code_done             (code_done),
    .cache_idle            (cache_idle),
    .cache_requested       (cache_requested),
    .cache_started         (cache_started),
    .cache_all_built       (cache_all_built),
    .pool_base             (pool_base[0]),
    .symbol_busy           (symbol_busy),
    .build_busy            (build_busy),
    .symbol_start          (symbol_start),
    .symbol_valid          (symbol_valid),
    .symbol                (symbol),
    .writer_busy           (writer_busy),
    .writer_done           (writer_done),
    .writer_begin          (writer_begin),
    .writer_finish         (writer_finish),
    .memory_accept         (memory_accept[2]),
    .response_valid        (response_valid),
    .response_data         (response_data),
    .length_read_data      (length_read_data),
    .map_code_load         (map_code_load),
    .map_code_alphabet     (map_code_alphabet),
    .fault_state           (map_fault),
    .control_advance       (map_advance),
    .code_call_request     (map_code_call),
    .writer_begin_request  (map_writer_begin),
    .writer_count          (writer_count),
    .writer_byte_mode      (writer_byte_mode),
    .writer_to_buffer      (writer_to_buffer),
    .writer_save           (writer_save),
    .writer_offset         (writer_offset),
    .writer_put            (map_writer_put),
    .writer_put_value      (map_writer_put_value),
    .writer_put_count      (map_writer_put_count),
    .writer_finish_request (map_writer_finish),
    .cache_request_map     (map_cache_request),
    .cache_kind            (map_cache_kind),
    .cache_count           (map_cache_count),
    .cache_header          (map_cache_header),
    .symbol_start_request  (map_symbol_start),
    .symbol_row            (map_symbol_row),
    .symbol_pool_base      (map_symbol_pool_base),
    .memory_valid          (map_memory_valid),
    .memory_offset         (map_memory_offset),
    .list_read             (list_read),
    .list_write            (list_write),
    .list_address          (list_address),
    .list_data             (list_data)
  );

  dce_command_sequencer u_sequencer (
    .core_clk               (core_clk),
    .core_rst_n             (core_rst_n),
    .state                  (state),
    .state_owned            (sequencer_owned),
    .state_next             (sequencer_next),
    .return_load            (sequencer_return_load),
    .return_next            (sequencer_return),
    .return_state           (return_state),
    .window                 (window),
    .fill                   (fill),
    .input_done             (input_done),
    .overrun                (overrun),
    .fault_q                (fault_q),
    .halt                   (halt),
    .stream_open            (stream_open),
    .pending_save           (pending_save),
    .stop_request           (stop_request),
    .stop_readers           (stop_readers),
    .final_state            (final_state),
    .restore_state          (restore_state),
    .restore_block          (restore_block),
    .restore_state_load     (restore_state_load),
    .restore_block_load     (restore_block_load),
    .category               (category),
    .type_load              (type_load),
    .type_value             (type_value),
    .remaining_load         (remaining_load),
    .remaining_value        (remaining_value),
    .window_bits            (window_bits),
    .last                   (last),
    .uncompressed           (uncompressed),
    .block_length           (block_length),
    .literal_trees          (literal_trees),
    .distance_trees         (distance_trees),
    .large_literal_set      (large_literal_set),
    .distance_alphabet      (distance_alphabet),
    .distance_rows          (distance_rows),
    .distance_stride        (distance_stride),
    .map_literal_base       (map_literal_base),
    .map_distance_base      (map_distance_base),
    .tree_literal_base      (tree_literal_base),
    .tree_command_base      (tree_command_base),
    .tree_distance_base     (tree_distance_base),
    .map_symbol_start       (map_symbol_start),
    .map_symbol_row         (map_symbol_row),
    .map_symbol_pool_base   (map_symbol_pool_base),
    .switch_call            (switch_call),
    .cache_request          (cache_request),
    .memory_valid           (memory_valid),
    .memory_write           (memory_write),
    .memory_accept          (memory_accept[2]),
    .response_valid         (response_valid),
    .response_data          (response_data),
    .symbol_busy            (symbol_busy),
    .probe_done             (probe_done),
    .probe_length           (probe_length),
    .input_empty            (input_empty),
    .symbol_no_match        (symbol_no_match),
    .symbol                 (symbol),
    .literal                (literal),
    .switch_symbol          (switch_symbol),
    .build_busy             (build_busy),
    .cache_idle             (cache_idle),
    .cache_finished         (cache_finished),
    .command_hit            (command_hit),
    .command_row            (command_row),
    .map_hit                (map_hit),
    .map_slot               (map_slot),
    .pool_base              (pool_base),
    .literal_hit            (literal_hit),
    .literal_slot           (literal_slot),
    .literal_valid          (literal_valid),
    .row_lookup_hit         (row_lookup_hit),
    .row_lookup_row         (row_lookup_row),
    .current_row            (current_row),
    .context_id             (context_id),
    .context_slot           (context_slot),
    .context_miss           (context_miss),
    .context_uniform        (context_uniform),
    .needs_second           (needs_second),
    .history_valid          (history_valid),
    .history_busy           (history_busy),
    .token_room             (token_room),
    .token_push             (token_push),
    .distance_result_valid  (distance_result_valid),
    .distance_value         (distance_value),
    .distance_dictionary    (distance_dictionary),
    .distance_payload       (distance_payload),
    .distance_produced      (distance_produced),
    .distance_fault         (distance_fault),
    .distance_extra_bits    (distance_extra_bits),
    .distance_bias          (distance_bias),
    .type_count             (type_count),
    .type_current           (type_current),
    .type_previous          (type_previous),
    .block_left             (block_left),
    .switch_state           (switch_state),
    .switch_done            (switch_done),
    .remaining              (remaining),
    .insert_left            (insert_left),
    .copy_length            (copy_length),
    .implicit_distance      (implicit_distance),
    .distance_symbol        (distance_symbol),
    .distance_extra         (distance_extra),
    .output_position        (output_position),
    .distance_count         (distance_count),
    .max_distance           (max_distance),
    .commit_pending         (commit_pending),
    .resolve_request        (resolve_request),
    .fault_decode           (fault_decode),
    .fault_state            (sequencer_fault),
    .control_advance        (sequencer_advance),
    .switch_advance_valid   (switch_advance_valid),
    .switch_control_advance (switch_control_advance),
    .late_select            (late_select),
    .late_advance           (late_advance),
    .late_pending           (late_pending),
    .switch_call_request    (sequencer_switch_call),
    .symbol_start           (symbol_start),
    .symbol_kind            (symbol_kind),
    .symbol_row             (symbol_row),
    .symbol_pool_base       (symbol_pool_base),
    .symbol_switch_base     (symbol_switch_base),
    .symbol_switch_upper    (symbol_switch_upper),
    .symbol_abort           (symbol_abort),
    .symbol_probe           (symbol_probe),
    .cache_request_data     (sequencer_cache_request),
    .cache_kind             (sequencer_cache_kind),
    .cache_tree             (sequencer_cache_tree),
    .cache_count            (sequencer_cache_count),
    .cache_offset           (sequencer_cache_offset),
    .cache_rows             (sequencer_cache_rows),
    .distance_current       (distance_current),
    .literal_lookup         (literal_lookup),
    .literal_touch          (literal_touch),
    .literal_touch_slot     (literal_touch_slot),
    .rows_clear             (sequencer_rows_clear),
    .half_write             (half_write),
    .half_row               (half_row),
    .half_index             (half_index),
    .half_slots             (half_slots),
    .half_miss              (half_miss),
    .entry_write            (entry_write),
    .load_row               (load_row),
    .entry_index            (entry_index),
    .entry_slot             (entry_slot),
    .entry_hit              (entry_hit),
    .info_write             (info_write),
    .info_uniform           (info_uniform),
    .row_select             (row_select),
    .row_select_row         (row_select_row),
    .history_push           (history_push),
    .history_push_byte      (history_push_byte),
    .history_copy           (history_copy),
    .history_merge          (history_merge),
    .distance_resolve       (distance_resolve),
    .distance_commit        (distance_commit),
    .token_literal          (token_literal),
    .token_literal_byte     (token_literal_byte),
    .token_flush            (sequencer_token_flush),
    .token_push_request     (sequencer_token_push),
    .token_kind             (token_kind),
    .token_payload          (sequencer_token_payload),
    .memory_valid_data      (sequencer_memory_valid),
    .memory_offset          (sequencer_memory_offset),
    .literal_decoded        (literal_decoded),
    .command_decoded        (command_decoded),
    .tail_waiting           (tail_waiting)
  );

  // Size nibbles of the meta-block length
  // The register stays at the lane level because sign-off lists it by this name as one that synthesis trims.
  always_ff @(posedge core_clk) begin
    if (core_rst_n && (state == S_NIBBLES) && have(fill, input_done, 7'd2)) begin
      nibbles <= {1'b0, window[1:0]} + 3'd4;
    end
  end

  // ---------------------------------------------------------------------
  // Decoder state

  // Take the next state from the unit that owns the current one, then a
  // fault or a close
  always_comb begin
    state_next = S_IDLE;
    if (record_owned) begin
      state_next = record_next;
    end
    if (header_owned) begin
      state_next = header_next;
    end
    if (map_owned) begin
      state_next = map_next;
    end
    if (sequencer_owned) begin
      state_next = sequencer_next;
    end
    if (fault_q && !final_state) begin
      state_next = S_FAIL;
    end
    else if (stop_request) begin
      state_next = S_CLOSE;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state <= S_IDLE;
    end
    else begin
      state <= state_next;
      if (header_return_load) begin
        return_state <= header_return;
      end
      if (sequencer_return_load) begin
        return_state <= sequencer_return;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Strobes to the units

  // A fault is acted on one cycle late, so nothing is started in that cycle
  assign halt = fault_q || overrun;

  assign fault_state = header_fault || map_fault || sequencer_fault;

  always_comb begin
    control_advance = record_advance | header_advance | map_advance | sequencer_advance;
    if (code_advance_valid) begin
      control_advance = code_control_advance;
    end
    if (switch_advance_valid) begin
      control_advance = switch_control_advance;
    end

    writer_put       = map_writer_put;
    writer_put_value = map_writer_put_value;
    writer_put_count = map_writer_put_count;
    writer_finish    = map_writer_finish;
    if (code_put_valid) begin
      writer_put = code_put;
    end
    if (code_value_valid) begin
      writer_put_value = code_put_value;
    end
    if (code_count_valid) begin
      writer_put_count = code_put_count;
    end
    if (code_finish_valid) begin
      writer_finish = code_finish;
    end

    code_call     = header_code_call || map_code_call;
    switch_call   = header_switch_call || sequencer_switch_call;
    writer_begin  = header_writer_begin || map_writer_begin;
    cache_request = record_cache_request || header_cache_request || map_cache_request || sequencer_cache_request;
    memory_valid  = record_memory_valid || map_memory_valid || sequencer_memory_valid;
    token_push    = record_token_push || sequencer_token_push;

    if (halt) begin
      control_advance = 6'd0;
      writer_put      = 1'b0;
      writer_finish   = 1'b0;
      code_call       = 1'b0;
      switch_call     = 1'b0;
      writer_begin    = 1'b0;
      cache_request   = 1'b0;
      memory_valid    = 1'b0;
      token_push      = 1'b0;
    end
  end

  assign writer_half      = half;
  assign cache_kind       = record_cache_kind | header_cache_kind | map_cache_kind | sequencer_cache_kind;
  assign cache_tree       = header_cache_tree | sequencer_cache_tree;
  assign cache_switch     = record_cache_switch | header_cache_switch;
  assign cache_count      = record_cache_count | header_cache_count | map_cache_count | sequencer_cache_count;
  assign cache_header     = header_cache_header | map_cache_header;
  assign cache_offset     = record_cache_offset | sequencer_cache_offset;
  assign cache_rows       = record_cache_rows | sequencer_cache_rows;
  assign cache_reset_all  = record_cache_reset || header_cache_reset;
  assign rows_clear       = record_rows_clear || header_rows_clear || sequencer_rows_clear;
  assign memory_offset    = record_memory_offset | map_memory_offset | sequencer_memory_offset;
  assign token_flush      = record_token_flush || sequencer_token_flush;
  assign token_payload    = record_token_payload | sequencer_token_payload;

  // Take the extra bits of an insert-and-copy or distance symbol last, from
  // a select registered one cycle ahead
  assign reader_advance = ({2'b00, symbol_advance} & {6{symbol_decode_active}}) |
                          (control_advance & {6{!symbol_decode_active && !late_pending}});

  // ---------------------------------------------------------------------
  // Status

  // Bits that the current step waits for, counted in INPUT_WAIT when missing
  always_comb begin
    need_bits = 7'd0;
    case (state)
      S_STREAM_HEADER:     need_bits = 7'd7;
      S_ISLAST,
      S_NIBBLES:           need_bits = 7'd2;
      S_LENGTH:            need_bits = {2'd0, nibbles, 2'b00};
      S_UNCOMPRESSED_BIT,
      S_MAP_ORDER_BIT:     need_bits = 7'd1;
      S_META_RESERVED:     need_bits = 7'd3;
      S_META_BYTES:        need_bits = {2'b00, meta_bytes, 3'b000};
      S_UNCOMPRESSED,
      S_METADATA,
      S_RESUME_SKIP:       need_bits = 7'd8;
      S_TYPES,
      S_TREE_COUNT:        need_bits = 7'd11;
      S_DISTANCE_PARAMS:   need_bits = 7'd6;
      S_MODES:             need_bits = 7'd32;
      S_MAP_START:         need_bits = 7'd5;
      S_MAP_SYMBOL:        need_bits = 7'd31;
      S_COMMAND:           need_bits = 7'd63;
      S_LITERAL:           need_bits = 7'd15;
      S_DISTANCE:          need_bits = 7'd39;
      default:             need_bits = 7'd0;
    endcase
    case (code_state)
      CODE_HSKIP,
      CODE_SIMPLE_COUNT:   need_bits = 7'd2;
      CODE_SIMPLE_SYMBOL:  need_bits = {3'd0, alphabet_bits};
      CODE_SIMPLE_TREE:    need_bits = 7'd1;
      CODE_LENGTH_LENGTHS: need_bits = 7'd4;
      CODE_LENGTHS:        need_bits = 7'd8;
      default: begin
      end
    endcase
    case (switch_state)
      SWITCH_TYPE:         need_bits = 7'd15;
      SWITCH_COUNT:        need_bits = 7'd39;
      default: begin
      end
    endcase
  end

  assign input_waiting = lctl_busy && !final_state && (need_bits != 7'd0) && !have(fill, input_done, need_bits);

  // Decoder phase for LANE_STATUS
  always_comb begin
    case (state)
      S_IDLE:                                                  status_phase = 4'd0;
      S_OPEN, S_OPEN_READ, S_OPEN_WAIT, S_RESUME_READ, S_RESUME_WAIT, S_RESUME_SKIP,
      S_RESUME_SWITCH, S_RESUME_DISPATCH, S_STREAM_HEADER:     status_phase = 4'd1;
      S_COMMAND, S_IC_1, S_IC_2, S_IC_3, S_IC_LENGTHS,
      S_LITERAL, S_LIT_1, S_LIT_2, S_LIT_3, S_LITERAL_MISS,
      S_MISS_WAIT, S_ROW_LOAD, S_ROW_WAIT, S_ROW_LOOKUP,
      S_ROW_DONE, S_TAIL_READ, S_TAIL_WAIT, S_TAIL_PAUSE, S_DISTANCE,
      S_DIST_1, S_DIST_2, S_DIST_3, S_DMAP_LOAD, S_DMAP_WAIT,
      S_COMMIT_WAIT, S_IC_FAST, S_IC_IMPLICIT, S_SWITCH,
      S_CACHE_WAIT, S_BLOCK_END:                               status_phase = 4'd3;
      S_UNCOMPRESSED:                                          status_phase = 4'd4;
      S_METADATA:                                              status_phase = 4'd5;
      S_SAVE, S_SAVE_WRITE:                                    status_phase = 4'd6;
      S_STREAM_END, S_STREAM_TAIL, S_FAIL, S_STOP, S_CLOSE,
      S_FINAL, S_EVENT:                                        status_phase = 4'd7;
      default:                                                 status_phase = 4'd2;
    endcase
  end


endmodule
