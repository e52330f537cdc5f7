// Data-phase command sequencer and block-switch state

module dce_command_sequencer
  import dce_lane_pkg::*;
(
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  decoder_state_t     state,
  output logic               state_owned,
  output decoder_state_t     state_next,
  output logic               return_load,
  output decoder_state_t     return_next,
  input  decoder_state_t     return_state,

  input  logic [95:0]        window,
  input  logic [6:0]         fill,
  input  logic               input_done,
  input  logic               overrun,
  input  logic               fault_q,
  input  logic               halt,
  input  logic               stream_open,
  input  logic               pending_save,
  input  logic               stop_request,
  input  logic               stop_readers,
  input  logic               final_state,
  input  record_state_t      restore_state,
  input  record_block_t      restore_block,
  input  logic               restore_state_load,
  input  logic               restore_block_load,

  input  logic [1:0]         category,
  input  logic               type_load,
  input  logic [7:0]         type_value,
  input  logic               remaining_load,
  input  logic [24:0]        remaining_value,
  input  logic [4:0]         window_bits,
  input  logic               last,
  input  logic               uncompressed,
  input  logic [24:0]        block_length,
  input  logic [7:0]         literal_trees,
  input  logic [7:0]         distance_trees,
  input  logic               large_literal_set,
  input  logic [9:0]         distance_alphabet,
  input  logic [3:0]         distance_rows,
  input  logic [3:0]         distance_stride,
  input  logic [15:0]        map_literal_base,
  input  logic [15:0]        map_distance_base,
  input  logic [15:0]        tree_literal_base,
  input  logic [15:0]        tree_command_base,
  input  logic [15:0]        tree_distance_base,

  input  logic               map_symbol_start,
  input  logic [5:0]         map_symbol_row,
  input  logic [7:0]         map_symbol_pool_base,
  input  logic               switch_call,
  input  logic               cache_request,
  input  logic               memory_valid,
  input  logic               memory_write,
  input  logic               memory_accept,
  input  logic               response_valid,
  input  logic [255:0]       response_data,

  input  logic               symbol_busy,
  input  logic               probe_done,
  input  logic [3:0]         probe_length,
  input  logic               input_empty,
  input  logic               symbol_no_match,
  input  logic [9:0]         symbol,
  input  logic [7:0]         literal,
  input  logic [9:0]         switch_symbol,
  input  logic               build_busy,
  input  logic               cache_idle,
  input  logic               cache_finished,
  input  logic               command_hit,
  input  logic               command_row,
  input  logic [3:0]         map_hit,
  input  logic [3:0][2:0]    map_slot,
  input  logic [9:0][7:0]    pool_base,
  input  logic               literal_hit,
  input  logic [4:0]         literal_slot,
  input  logic [31:0]        literal_valid,
  input  logic               row_lookup_hit,
  input  logic               row_lookup_row,
  input  logic               current_row,
  input  logic [5:0]         context_id,
  input  logic [4:0]         context_slot,
  input  logic               context_miss,
  input  logic               context_uniform,
  input  logic               needs_second,
  input  logic [31:0]        history_valid,
  input  logic               history_busy,
  input  logic               token_room,
  input  logic               token_push,
  input  logic               distance_result_valid,
  input  logic [25:0]        distance_value,
  input  logic               distance_dictionary,
  input  logic [25:0]        distance_payload,
  input  logic [24:0]        distance_produced,
  input  logic               distance_fault,
  input  logic [4:0]         distance_extra_bits,
  input  logic [9:0]         distance_bias,

  output logic [2:0][7:0]    type_count,
  output logic [2:0][7:0]    type_current,
  output logic [2:0][7:0]    type_previous,
  output logic [2:0][24:0]   block_left,
  output switch_state_t      switch_state,
  output logic               switch_done,
  output logic [24:0]        remaining,
  output logic [24:0]        insert_left,
  output logic [24:0]        copy_length,
  output logic               implicit_distance,
  output logic [9:0]         distance_symbol,
  output logic [23:0]        distance_extra,
  output logic [31:0]        output_position,
  output logic [31:0]        distance_count,
  output logic [23:0]        max_distance,
  output logic               commit_pending,
  output logic               resolve_request,
  output logic               fault_decode,
  output logic               fault_state,

  output logic [5:0]         control_advance,
  output logic               switch_advance_valid,
  output logic [5:0]         switch_control_advance,
  output logic               late_select,
  output logic [5:0]         late_advance,
  output logic               late_pending,
  output logic               switch_call_request,
  output logic               symbol_start,
  output logic [1:0]         symbol_kind,
  output logic [5:0]         symbol_row,
  output logic [7:0]         symbol_pool_base,
  output logic [8:0]         symbol_switch_base,
  output logic               symbol_switch_upper,
  output logic               symbol_abort,
  output logic               symbol_probe,
  output logic               cache_request_data,
  output logic [2:0]         cache_kind,
  output logic [7:0]         cache_tree,
  output logic [9:0]         cache_count,
  output logic [15:0]        cache_offset,
  output logic [3:0]         cache_rows,
  output logic [3:0][7:0]    distance_current,
  output logic [7:0]         literal_lookup,
  output logic               literal_touch,
  output logic [4:0]         literal_touch_slot,
  output logic               rows_clear,
  output logic               half_write,
  output logic               half_row,
  output logic               half_index,
  output logic [31:0][4:0]   half_slots,
  output logic [31:0]        half_miss,
  output logic               entry_write,
  output logic               load_row,
  output logic [5:0]         entry_index,
  output logic [4:0]         entry_slot,
  output logic               entry_hit,
  output logic               info_write,
  output logic               info_uniform,
  output logic               row_select,
  output logic               row_select_row,
  output logic               history_push,
  output logic [7:0]         history_push_byte,
  output logic               history_copy,
  output logic               history_merge,
  output logic               distance_resolve,
  output logic               distance_commit,
  output logic               token_literal,
  output logic [7:0]         token_literal_byte,
  output logic               token_flush,
  output logic               token_push_request,
  output logic [2:0]         token_kind,
  output logic [53:0]        token_payload,
  output logic               memory_valid_data,
  output logic [15:0]        memory_offset,
  output logic               literal_decoded,
  output logic               command_decoded,
  output logic               tail_waiting
);

  // Commands
  logic [4:0]           insert_code;
  logic [4:0]           copy_code;
  logic [47:0]          extra_raw;
  logic [4:0]           literal_slot_q;
  logic                 literal_miss_q;
  logic [5:0]           literal_context_q;
  logic [7:0]           miss_tree;
  logic                 miss_requested;
  logic                 read_pending;
  logic [3:0]           tail_pause;
  logic                 result_seen;
  logic                 implicit_chain;
  logic                 command_extra_next;
  logic                 distance_extra_next;
  logic [23:0]          window_limit;
  logic [1:0]           switch_category;
  logic                 metadata_step;

  // Distance context map rows of the current and previous type
  logic [1:0][3:0][7:0] distance_map;
  logic [1:0][7:0]      distance_map_type;
  logic [1:0]           distance_map_valid;
  logic                 distance_map_current;
  logic                 distance_map_target;

  // Literal row loads
  logic                 load_half;
  logic [5:0]           load_entry;
  logic [7:0]           load_first;
  logic                 load_uniform;
  logic                 lookup_pending;
  logic [7:0]           lookup_tree;
  logic [5:0]           lookup_entry;
  logic                 entry_pending;
  logic [5:0]           entry_target;

  logic [3:0]           command_cell;
  logic [4:0]           insert_extra;
  logic [4:0]           copy_extra;
  logic [24:0]          insert_value;
  logic [24:0]          copy_value;
  logic [47:0]          copy_raw;
  logic [24:0]          insert_total;
  logic [24:0]          copy_total;
  logic [1:0]           distance_context;
  logic [7:0]           distance_tree;
  logic                 distance_hit;
  logic [2:0]           distance_slot;
  logic [9:0]           new_type;
  logic [1:0]           switch_call_category;
  logic [2:0]           align_bits;
  logic [7:0]           align_mask;
  logic [15:0]          literal_map_offset;
  logic [15:0]          distance_map_offset;
  logic [15:0]          command_tree_offset;
  logic [7:0]           command_tree_key;
  logic [15:0]          literal_tree_offset;
  logic [7:0]           literal_tree_key;
  logic [15:0]          distance_tree_offset;
  logic [7:0]           distance_tree_key;
  logic                 literal_row_ready;
  logic                 literal_needs_tail;
  logic                 distance_map_ready;
  logic                 distance_map_other;
  logic [7:0]           map_first;
  logic                 map_word_uniform;
  logic [3:0]           map_hit_q;
  logic [3:0][2:0]      map_slot_q;
  logic [4:0]           insert_code_now;
  logic [4:0]           copy_code_now;
  logic [3:0]           context_select;
  logic [3:0][5:0]      candidate_row;
  logic [3:0][7:0]      candidate_base;
  logic [5:0]           context_row;
  logic [7:0]           context_base;
  logic                 context_hit;
  logic                 distance_allowed;
  logic                 distance_next;
  logic                 fast_ready;
  logic                 fast_distance;
  logic                 early_distance;
  logic                 implicit_fast;
  logic                 implicit_room;
  logic                 implicit_next;
  logic                 next_command;
  logic                 resolve_launch;
  logic                 commit_ready;
  logic                 commit_fire;
  logic                 commit_sealed;
  logic                 commit_keep;
  logic [5:0]           command_extra_advance;

  // Trial decodes in a short window
  logic                 probe_active;
  logic                 probe_evaluate;
  logic                 probe_fit;
  logic                 probe_short;
  logic                 probe_same;
  logic [6:0]           probe_fill;
  decoder_state_t       probe_state;
  switch_state_t        probe_switch;
  logic                 probe_literal;
  logic                 probe_command;
  logic                 probe_distance;
  logic                 probe_count;
  logic [3:0]           probe_code;
  logic [5:0]           probe_command_extra;
  logic [4:0]           probe_distance_extra;
  logic [5:0]           probe_extra;
  logic [6:0]           probe_need;
  logic                 probe_open;
  logic                 short_fit;

  function automatic logic [4:0] insert_offset(input logic [3:0] group_index);
    case (group_index)
      4'd4, 4'd5, 4'd8: return 5'd8;
      4'd7, 4'd9, 4'd10: return 5'd16;
      default: return 5'd0;
    endcase
  endfunction

  function automatic logic [4:0] copy_offset(input logic [3:0] group_index);
    case (group_index)
      4'd1, 4'd3, 4'd5, 4'd9: return 5'd8;
      4'd6, 4'd8, 4'd10: return 5'd16;
      default: return 5'd0;
    endcase
  endfunction

  function automatic logic [4:0] insert_bits(input logic [4:0] insert);
    case (insert)
      5'd0, 5'd1, 5'd2, 5'd3, 5'd4, 5'd5: return 5'd0;
      5'd6, 5'd7:   return 5'd1;
      5'd8, 5'd9:   return 5'd2;
      5'd10, 5'd11: return 5'd3;
      5'd12, 5'd13: return 5'd4;
      5'd14, 5'd15: return 5'd5;
      5'd16: return 5'd6;
      5'd17: return 5'd7;
      5'd18: return 5'd8;
      5'd19: return 5'd9;
      5'd20: return 5'd10;
      5'd21: return 5'd12;
      5'd22: return 5'd14;
      default: return 5'd24;
    endcase
  endfunction

  function automatic logic [24:0] insert_base(input logic [4:0] insert);
    case (insert)
      5'd0: return 25'd0;
      5'd1: return 25'd1;
      5'd2: return 25'd2;
      5'd3: return 25'd3;
      5'd4: return 25'd4;
      5'd5: return 25'd5;
      5'd6: return 25'd6;
      5'd7: return 25'd8;
      5'd8: return 25'd10;
      5'd9: return 25'd14;
      5'd10: return 25'd18;
      5'd11: return 25'd26;
      5'd12: return 25'd34;
      5'd13: return 25'd50;
      5'd14: return 25'd66;
      5'd15: return 25'd98;
      5'd16: return 25'd130;
      5'd17: return 25'd194;
      5'd18: return 25'd322;
      5'd19: return 25'd578;
      5'd20: return 25'd1090;
      5'd21: return 25'd2114;
      5'd22: return 25'd6210;
      default: return 25'd22594;
    endcase
  endfunction

  function automatic logic [4:0] copy_bits(input logic [4:0] copy);
    case (copy)
      5'd8, 5'd9:   return 5'd1;
      5'd10, 5'd11: return 5'd2;
      5'd12, 5'd13: return 5'd3;
      5'd14, 5'd15: return 5'd4;
      5'd16, 5'd17: return 5'd5;
      5'd18: return 5'd6;
      5'd19: return 5'd7;
      5'd20: return 5'd8;
      5'd21: return 5'd9;
      5'd22: return 5'd10;
      5'd23: return 5'd24;
      default: return 5'd0;
    endcase
  endfunction

  function automatic logic [24:0] copy_base(input logic [4:0] copy);
    case (copy)
      5'd0: return 25'd2;
      5'd1: return 25'd3;
      5'd2: return 25'd4;
      5'd3: return 25'd5;
      5'd4: return 25'd6;
      5'd5: return 25'd7;
      5'd6: return 25'd8;
      5'd7: return 25'd9;
      5'd8: return 25'd10;
      5'd9: return 25'd12;
      5'd10: return 25'd14;
      5'd11: return 25'd18;
      5'd12: return 25'd22;
      5'd13: return 25'd30;
      5'd14: return 25'd38;
      5'd15: return 25'd54;
      5'd16: return 25'd70;
      5'd17: return 25'd102;
      5'd18: return 25'd134;
      5'd19: return 25'd198;
      5'd20: return 25'd326;
      5'd21: return 25'd582;
      5'd22: return 25'd1094;
      default: return 25'd2118;
    endcase
  endfunction

  function automatic logic [4:0] count_bits(input logic [4:0] code);
    case (code)
      5'd0, 5'd1, 5'd2, 5'd3: return 5'd2;
      5'd4, 5'd5, 5'd6, 5'd7: return 5'd3;
      5'd8, 5'd9, 5'd10, 5'd11: return 5'd4;
      5'd12, 5'd13, 5'd14, 5'd15: return 5'd5;
      5'd16, 5'd17: return 5'd6;
      5'd18: return 5'd7;
      5'd19: return 5'd8;
      5'd20: return 5'd9;
      5'd21: return 5'd10;
      5'd22: return 5'd11;
      5'd23: return 5'd12;
      5'd24: return 5'd13;
      default: return 5'd24;
    endcase
  endfunction

  function automatic logic [24:0] count_base(input logic [4:0] code);
    case (code)
      5'd0: return 25'd1;
      5'd1: return 25'd5;
      5'd2: return 25'd9;
      5'd3: return 25'd13;
      5'd4: return 25'd17;
      5'd5: return 25'd25;
      5'd6: return 25'd33;
      5'd7: return 25'd41;
      5'd8: return 25'd49;
      5'd9: return 25'd65;
      5'd10: return 25'd81;
      5'd11: return 25'd97;
      5'd12: return 25'd113;
      5'd13: return 25'd145;
      5'd14: return 25'd177;
      5'd15: return 25'd209;
      5'd16: return 25'd241;
      5'd17: return 25'd305;
      5'd18: return 25'd369;
      5'd19: return 25'd497;
      5'd20: return 25'd753;
      5'd21: return 25'd1265;
      5'd22: return 25'd2289;
      5'd23: return 25'd4337;
      5'd24: return 25'd8433;
      default: return 25'd16625;
    endcase
  endfunction

  // Extra bits of every insert-and-copy symbol, looked up whole so that no
  // adder follows the table read
  function automatic logic [1023:0][5:0] command_extra_table();
    logic [1023:0][5:0] result;
    for (int index = 0; index < 1024; index++) begin
      logic [3:0] group_index;
      group_index   = index[9:6];
      result[index] = {1'b0, insert_bits(insert_offset(group_index) | {2'b00, index[5:3]})} +
                      {1'b0, copy_bits(copy_offset(group_index) | {2'b00, index[2:0]})};
    end
    return result;
  endfunction

  localparam logic [1023:0][5:0] COMMAND_EXTRA = command_extra_table();

  // Switch table bases, see the tree cache for the same layout
  function automatic logic [8:0] switch_table_base(input logic [1:0] which, input logic count);
    case ({which, count})
      3'b000:  return 9'd275;
      3'b001:  return 9'd350;
      3'b010:  return 9'd0;
      3'b011:  return 9'd275;
      3'b100:  return 9'd0;
      default: return 9'd325;
    endcase
  endfunction


  // Insert-and-copy symbol fields
  assign command_cell = symbol[9:6];
  assign insert_extra = insert_bits(insert_code);
  assign copy_extra   = copy_bits(copy_code);
  assign copy_raw     = extra_raw >> insert_extra;
  assign insert_value = extra_raw[24:0] & {1'b0, low_mask(insert_extra)};
  assign copy_value   = copy_raw[24:0] & {1'b0, low_mask(copy_extra)};
  assign insert_total = insert_base(insert_code) + insert_value;
  assign copy_total   = copy_base(copy_code) + copy_value;

  assign distance_context = (copy_length > 25'd4) ? 2'd3 : 2'(copy_length - 25'd2);

  // Padding up to the next byte at the stream end
  assign align_bits = fill[2:0];
  assign align_mask = 8'((9'd1 << align_bits) - 9'd1);

  // Block type symbols: 0 repeats the previous type, 1 steps to the next
  always_comb begin
    if (switch_symbol == 10'd0) begin
      new_type = {2'b00, type_previous[switch_category]};
    end
    else if (switch_symbol == 10'd1) begin
      new_type = (type_current[switch_category] == type_count[switch_category]) ? 10'd0 : {2'b00, type_current[switch_category]} + 10'd1;
    end
    else begin
      new_type = switch_symbol - 10'd2;
    end
  end

  // Distance limit of the window
  always_ff @(posedge core_clk) begin
    window_limit <= (24'd1 << window_bits) - 24'd16;
    max_distance <= (output_position < {8'd0, window_limit}) ? output_position[23:0] : window_limit;
  end

  // Work out the saved trees that the data phase misses one cycle ahead. A
  // request waits until the key matches the tree it needs.
  always_ff @(posedge core_clk) begin
    command_tree_offset  <= tree_command_base + {5'd0, type_current[1], 3'b000} + {6'd0, type_current[1], 2'b00};
    command_tree_key     <= type_current[1];
    literal_tree_offset  <= tree_literal_base + {6'd0, miss_tree, 2'b00} + {8'd0, miss_tree};
    literal_tree_key     <= miss_tree;
    distance_tree_offset <= tree_distance_base + ({8'd0, distance_tree} * {12'd0, distance_stride});
    distance_tree_key    <= distance_tree;
  end

  assign literal_map_offset  = map_literal_base + {7'd0, type_current[0], 1'b0};
  assign distance_map_offset = map_distance_base + {11'd0, type_current[2][7:3]};

  // Literal readiness
  assign literal_row_ready  = row_lookup_hit && (row_lookup_row == current_row);
  assign literal_needs_tail = !context_uniform && (!history_valid[31] || (needs_second && !history_valid[30]));

  // Distance map rows
  assign distance_map_ready = distance_map_valid[distance_map_current] && (distance_map_type[distance_map_current] == type_current[2]);
  assign distance_map_other = distance_map_valid[!distance_map_current] && (distance_map_type[!distance_map_current] == type_current[2]);
  assign distance_current   = distance_map[distance_map_current];
  assign distance_tree      = distance_map[distance_map_current][distance_context];
  assign distance_hit       = map_hit[distance_context];
  assign distance_slot      = map_slot[distance_context];

  always_ff @(posedge core_clk) begin
    map_hit_q  <= map_hit;
    map_slot_q <= map_slot;
  end

  // The distance symbol may start as soon as its context is known
  assign insert_code_now  = insert_offset(command_cell) | {2'b00, symbol[5:3]};
  assign copy_code_now    = copy_offset(command_cell) | {2'b00, symbol[2:0]};

  // Select the distance row of the new context one-hot, from candidates
  // registered a cycle ahead
  assign context_select[0] = (copy_code_now[4:2] == 3'd0) && (symbol[1:0] == 2'd0);
  assign context_select[1] = (copy_code_now[4:2] == 3'd0) && (symbol[1:0] == 2'd1);
  assign context_select[2] = (copy_code_now[4:2] == 3'd0) && (symbol[1:0] == 2'd2);
  assign context_select[3] = !(context_select[0] || context_select[1] || context_select[2]);

  always_ff @(posedge core_clk) begin
    for (int context_index = 0; context_index < 4; context_index++) begin
      candidate_row[context_index]  <= ROW_DISTANCE + {3'd0, map_slot[context_index]};
      candidate_base[context_index] <= pool_base[4'd2 + {1'b0, map_slot[context_index]}];
    end
  end

  always_comb begin
    context_row  = 6'd0;
    context_base = 8'd0;
    for (int context_index = 0; context_index < 4; context_index++) begin
      context_row  = context_row | (candidate_row[context_index] & {6{context_select[context_index]}});
      context_base = context_base | (candidate_base[context_index] & {8{context_select[context_index]}});
    end
  end

  assign context_hit = |(map_hit_q & context_select);
  assign distance_allowed = !pending_save && !stop_request && !build_busy && distance_map_ready &&
                            ((type_count[2] == 8'd0) || (block_left[2] != 25'd0));
  assign distance_next    = (insert_code_now == 5'd0) && (command_cell >= 4'd2);
  assign fast_ready       = distance_allowed && (fill >= 7'd63) && (!commit_pending || commit_fire);
  assign fast_distance    = fast_ready && distance_next && context_hit;
  assign early_distance   = distance_allowed && (insert_left == 25'd1) && (remaining != 25'd0) && !implicit_distance &&
                            map_hit_q[distance_context] && (fill >= 7'd39) && token_room;

  // A command that reuses the last distance and inserts nothing resolves its
  // distance at once
  assign implicit_fast = !pending_save && !stop_request && (command_cell < 4'd2) && (symbol[5:3] == 3'd0) &&
                         (!commit_pending || commit_fire);
  // Start the next command in S3 of an implicit one. The copy of cells 0
  // and 1 is at most 69 bytes with at most 4 extra bits, so the checks use
  // those bounds and need nothing from this symbol but its cell. A commit
  // that fires in this S3 has not yet taken its copy off remaining, so the
  // bound then adds that copy. The 14-byte rule in 83 covers a dictionary
  // word of that commit, since this command produces at most 69 bytes even
  // as a dictionary word.
  assign implicit_room = commit_pending ? (remaining >= copy_length + 25'd83) : (remaining >= 25'd83);
  assign implicit_next = implicit_fast && !build_busy && command_hit && token_room &&
                         ((type_count[1] == 8'd0) || (block_left[1] != 25'd1)) &&
                         implicit_room && (fill >= 7'd67);

  // The next command may start while this distance resolves, when no
  // dictionary word can end the meta-block (a transform adds at most 13 bytes)
  assign next_command = !pending_save && !stop_request && !build_busy && command_hit && token_room &&
                        ((type_count[1] == 8'd0) || (block_left[1] != 25'd0)) &&
                        (remaining >= copy_length + 25'd14) && (fill >= 7'd87);

  // A distance resolves after a distance symbol, for an implicit distance
  // after literals, or straight after an implicit command with no insert
  assign resolve_launch = !fault_q && !overrun &&
                          ((state == S_DIST_3) ||
                           ((state == S_DISTANCE) && implicit_distance && !pending_save) ||
                           ((state == S_IC_3) && implicit_fast && !fast_distance));

  // Commit of a resolved distance. A fault found while a commit waits (for
  // the history engine or token room) belongs to a later symbol once the
  // commit is sealed: pending for two cycles with no fault acted on, so that
  // an advance past the end by the distance's own extra bits (seen one cycle
  // after its S3) and faults found up to its launch drop it. A sealed commit
  // is then made in S_FAIL, once the fault no longer halts the token push,
  // and S_FAIL waits for it before the EVENT token. A close still drops it.
  assign commit_ready = commit_pending && (result_seen || distance_result_valid);
  assign commit_fire  = commit_ready && !distance_fault && !history_busy && token_room && !halt &&
                        (commit_sealed ? (!final_state || (state == S_FAIL)) : (!final_state && !fault_q));
  assign commit_keep  = commit_sealed && (state == S_FAIL) && !(commit_ready && distance_fault);

  assign fault_decode = overrun || symbol_no_match || (commit_ready && distance_fault);

  // A symbol that finds fewer bits than its longest form while the input
  // buffer is empty first runs as a trial, which takes no bits. Its code
  // length and extra bits, added one cycle after S3, tell whether the window
  // holds the whole symbol, and the real start follows while the decoder
  // stays in the state that started the trial. At the end of a stream the
  // last symbols never find their longest form. A trial that finds the
  // window short is not repeated until the window gains bits, to save the
  // macro reads while the input waits.
  assign probe_same = (state == probe_state) && (switch_state == probe_switch);
  assign probe_open = !probe_active && input_empty && !(probe_short && probe_same && (fill == probe_fill));
  assign short_fit  = probe_fit && probe_same;

  always_comb begin
    if (probe_command) begin
      probe_extra = probe_command_extra;
    end
    else if (probe_distance) begin
      probe_extra = {1'b0, probe_distance_extra};
    end
    else if (probe_count) begin
      probe_extra = {1'b0, count_bits(switch_symbol[4:0])};
    end
    else begin
      probe_extra = 6'd0;
    end
  end

  assign probe_need = {3'd0, probe_code} + {1'b0, probe_extra};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      probe_active   <= 1'b0;
      probe_evaluate <= 1'b0;
      probe_fit      <= 1'b0;
      probe_short    <= 1'b0;
    end
    else begin
      probe_evaluate <= probe_done;

      // A literal on a tree that is not resident starts at once, to take
      // the miss path in L1
      if (probe_evaluate && probe_active) begin
        probe_active <= 1'b0;
        probe_fit    <= (probe_literal && literal_miss_q) || (probe_need <= probe_fill);
        probe_short  <= !(probe_literal && literal_miss_q) && (probe_need > probe_fill);
      end
      else if (!probe_same) begin
        probe_fit <= 1'b0;
      end
      if (symbol_start) begin
        probe_active <= symbol_probe;
        probe_fit    <= 1'b0;
        probe_short  <= 1'b0;
      end
    end
  end

  // Compare with the fill at the start, whose bits alone the trial saw whole
  always_ff @(posedge core_clk) begin
    if (symbol_start && symbol_probe) begin
      probe_fill     <= fill;
      probe_state    <= state;
      probe_switch   <= switch_state;
      probe_literal  <= (state == S_LITERAL);
      probe_command  <= (state == S_COMMAND);
      probe_distance <= (state == S_DISTANCE);
      probe_count    <= (switch_state == SWITCH_COUNT);
    end
    if (probe_done) begin
      probe_code           <= probe_length;
      probe_command_extra  <= command_extra_advance;
      probe_distance_extra <= distance_extra_bits;
    end
  end

  // Look up the slot of each map entry in three steps: the tree number, the
  // slot, then the entry write
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lookup_pending <= 1'b0;
      entry_pending  <= 1'b0;
    end
    else begin
      lookup_pending <= (state == S_ROW_LOOKUP);
      entry_pending  <= lookup_pending;
    end
  end

  always_ff @(posedge core_clk) begin
    lookup_tree  <= response_data[8 * load_entry[4:0] +: 8];
    lookup_entry <= load_entry;
    entry_slot   <= literal_slot;
    entry_hit    <= literal_hit;
    entry_target <= lookup_entry;
  end

  // Uniform test of one word of the literal map
  assign map_first = load_half ? load_first : response_data[7:0];

  always_comb begin
    map_word_uniform = 1'b1;
    for (int index = 0; index < 32; index++) begin
      if (response_data[8 * index +: 8] != map_first) begin
        map_word_uniform = 1'b0;
      end
      half_slots[index] = (literal_trees == 8'd0) ? 5'd0 : response_data[8 * index +: 5];
    end
  end

  assign half_miss          = 32'd0;
  assign literal_touch_slot = literal_slot_q;

  always_comb begin
    case (state)
      S_LITERAL: switch_call_category = 2'd0;
      S_COMMAND: switch_call_category = 2'd1;
      S_DISTANCE: switch_call_category = 2'd2;
      default:   switch_call_category = category;
    endcase
  end

  // Faults of the data phase and the stream end
  always_comb begin
    case (state)
      S_STREAM_END: fault_state = ((window[7:0] & align_mask) != 8'd0);
      S_STREAM_TAIL: fault_state = (fill != 7'd0);
      S_IC_LENGTHS: fault_state = (insert_total > remaining);
      default:      fault_state = 1'b0;
    endcase
  end

  // Strobes of the data phase
  always_comb begin
    control_advance        = 6'd0;
    switch_advance_valid   = 1'b0;
    switch_control_advance = 6'd0;
    switch_call_request    = 1'b0;
    metadata_step          = 1'b0;

    symbol_start           = map_symbol_start;
    symbol_kind            = TABLE_POOL;
    symbol_row             = map_symbol_row;
    symbol_pool_base       = map_symbol_pool_base;
    symbol_switch_base     = 9'd0;
    symbol_switch_upper    = 1'b0;
    symbol_abort           = 1'b0;
    symbol_probe           = 1'b0;

    cache_request_data     = 1'b0;
    cache_kind             = 3'd0;
    cache_tree             = 8'd0;
    cache_count            = 10'd0;
    cache_offset           = 16'd0;
    cache_rows             = 4'd0;
    literal_lookup         = lookup_tree;
    literal_touch          = 1'b0;

    rows_clear             = 1'b0;
    half_write             = 1'b0;
    half_row               = load_row;
    half_index             = load_half;
    entry_write            = entry_pending;
    entry_index            = entry_target;
    info_write             = 1'b0;
    info_uniform           = load_uniform;
    row_select             = 1'b0;
    row_select_row         = load_row;

    history_push           = 1'b0;
    history_push_byte      = literal;
    history_copy           = 1'b0;
    history_merge          = 1'b0;
    distance_resolve       = 1'b0;
    distance_commit        = 1'b0;

    token_literal          = 1'b0;
    token_literal_byte     = literal;
    token_flush            = 1'b0;
    token_push_request     = 1'b0;
    token_kind             = TOKEN_EVENT;
    token_payload          = 54'd0;

    memory_valid_data      = 1'b0;
    memory_offset          = 16'd0;

    literal_decoded        = 1'b0;
    command_decoded        = 1'b0;
    tail_waiting           = (state == S_TAIL_READ) || (state == S_TAIL_WAIT) || (state == S_TAIL_PAUSE);

    case (state)
      // Take a byte only while the window holds one. At the end of the input the step still advances, so
      // that the overrun ends the stream with ERROR, but it sends nothing.
      S_UNCOMPRESSED: begin
        if (!pending_save && !stop_request && (remaining != 25'd0) && have(fill, input_done, 7'd8) && token_room && !history_busy) begin
          control_advance    = 6'd8;
          token_literal      = (fill >= 7'd8);
          token_literal_byte = window[7:0];
          history_push       = (fill >= 7'd8);
          history_push_byte  = window[7:0];
          token_flush        = (remaining == 25'd1);
        end
      end

      S_METADATA: begin
        if (!pending_save && !stop_request && (remaining != 25'd0) && have(fill, input_done, 7'd8)) begin
          control_advance = 6'd8;
          metadata_step   = 1'b1;
        end
      end

      S_DATA_START: begin
        rows_clear = 1'b1;
      end

      S_COMMAND: begin
        if (!pending_save && !stop_request) begin
          if ((type_count[1] != 8'd0) && (block_left[1] == 25'd0)) begin
            switch_call_request = 1'b1;
          end
          else if (!command_hit) begin
            cache_request_data = cache_idle && (command_tree_key == type_current[1]);
            cache_kind         = 3'd1;
            cache_tree         = type_current[1];
            cache_count        = 10'd704;
            cache_offset       = command_tree_offset;
            cache_rows         = 4'd11;
          end
          else if (!symbol_busy && !build_busy && (have(fill, input_done, 7'd63) || short_fit || probe_open) && token_room) begin
            symbol_start     = 1'b1;
            symbol_probe     = !have(fill, input_done, 7'd63) && !short_fit;
            symbol_kind      = TABLE_POOL;
            symbol_row       = ROW_COMMAND + {5'd0, command_row};
            symbol_pool_base = pool_base[{3'd0, command_row}];
          end
        end
      end

      // The row is picked by the symbol bits alone, and the start is joined
      // below the case, to keep the late symbol off the other states' logic
      S_IC_3: begin
        command_decoded  = 1'b1;
        symbol_kind      = TABLE_POOL;
        symbol_row       = distance_next ? context_row : ROW_COMMAND + {5'd0, command_row};
        symbol_pool_base = distance_next ? context_base : pool_base[{3'd0, command_row}];
      end

      S_IC_FAST,
      S_IC_IMPLICIT: begin
        token_push_request = 1'b1;
        token_kind         = TOKEN_INSERT_COPY;
        token_payload      = {4'd0, copy_total, insert_total};
      end

      S_IC_LENGTHS: begin
        if (!commit_pending && (insert_total <= remaining)) begin
          token_push_request = 1'b1;
          token_kind         = TOKEN_INSERT_COPY;
          token_payload      = {4'd0, copy_total, insert_total};
        end
      end

      S_LITERAL: begin
        if (!pending_save && !stop_request) begin
          if ((type_count[0] != 8'd0) && (block_left[0] == 25'd0)) begin
            switch_call_request = 1'b1;
          end
          else if (history_busy) begin
            token_flush = 1'b0;
          end
          else if (!literal_row_ready) begin
            if (row_lookup_hit) begin
              row_select     = 1'b1;
              row_select_row = row_lookup_row;
            end
          end
          else if (literal_needs_tail) begin
            token_flush = 1'b1;
          end
          else if (!symbol_busy && !build_busy && (have(fill, input_done, 7'd15) || short_fit || probe_open) && token_room) begin
            symbol_start = 1'b1;
            symbol_probe = !have(fill, input_done, 7'd15) && !short_fit;
            symbol_kind  = TABLE_LITERAL;
            symbol_row   = {1'b0, context_slot};
          end
        end
      end

      S_LIT_1: begin
        symbol_abort  = literal_miss_q;
        literal_touch = !literal_miss_q;
      end

      S_LIT_3: begin
        token_literal   = 1'b1;
        token_flush     = (insert_left == 25'd1);
        history_push    = 1'b1;
        literal_decoded = 1'b1;
        if (early_distance) begin
          symbol_start     = 1'b1;
          symbol_kind      = TABLE_POOL;
          symbol_row       = ROW_DISTANCE + {3'd0, map_slot_q[distance_context]};
          symbol_pool_base = pool_base[4'd2 + {1'b0, map_slot_q[distance_context]}];
        end
      end

      S_LITERAL_MISS: begin
        if (large_literal_set && !read_pending) begin
          memory_valid_data = 1'b1;
          memory_offset     = literal_map_offset + {15'd0, literal_context_q[5]};
        end
      end

      S_MISS_WAIT: begin
        cache_request_data = cache_idle && !miss_requested && (literal_tree_key == miss_tree);
        cache_kind         = 3'd0;
        cache_tree         = miss_tree;
        cache_count        = 10'd256;
        cache_offset       = literal_tree_offset;
        cache_rows         = 4'd4;
        rows_clear         = cache_finished && large_literal_set;
      end

      S_ROW_LOAD: begin
        if (literal_trees == 8'd0) begin
          half_write = 1'b1;
          if (load_half) begin
            info_write = 1'b1;
            row_select = 1'b1;
          end
        end
        else if (!read_pending) begin
          memory_valid_data = 1'b1;
          memory_offset     = literal_map_offset + {15'd0, load_half};
        end
      end

      S_ROW_WAIT: begin
        if (response_valid && !large_literal_set) begin
          half_write = 1'b1;
        end
      end

      S_ROW_DONE: begin
        info_write = 1'b1;
        row_select = 1'b1;
      end

      S_TAIL_READ: begin
        memory_valid_data = 1'b1;
        memory_offset     = REGION_TAIL;
      end

      S_TAIL_WAIT: begin
        if (response_valid && (response_data[255:192] == {32'd0, distance_count})) begin
          history_merge = 1'b1;
        end
      end

      S_DISTANCE: begin
        if (!pending_save && !stop_request) begin
          if (implicit_distance) begin
            token_flush = 1'b0;
          end
          else if ((type_count[2] != 8'd0) && (block_left[2] == 25'd0)) begin
            switch_call_request = 1'b1;
          end
          else if (!distance_map_ready) begin
            token_flush = 1'b0;
          end
          else if (!distance_hit) begin
            cache_request_data = cache_idle && (distance_tree_key == distance_tree);
            cache_kind         = 3'd2;
            cache_tree         = distance_tree;
            cache_count        = distance_alphabet;
            cache_offset       = distance_tree_offset;
            cache_rows         = distance_rows;
          end
          else if (!symbol_busy && !build_busy && (have(fill, input_done, 7'd39) || short_fit || probe_open) && token_room) begin
            symbol_start     = 1'b1;
            symbol_probe     = !have(fill, input_done, 7'd39) && !short_fit;
            symbol_kind      = TABLE_POOL;
            symbol_row       = ROW_DISTANCE + {3'd0, distance_slot};
            symbol_pool_base = pool_base[4'd2 + {1'b0, distance_slot}];
          end
        end
      end

      S_DIST_3: begin
        if (next_command) begin
          symbol_start     = 1'b1;
          symbol_kind      = TABLE_POOL;
          symbol_row       = ROW_COMMAND + {5'd0, command_row};
          symbol_pool_base = pool_base[{3'd0, command_row}];
        end
      end

      S_DMAP_LOAD: begin
        if ((distance_trees != 8'd0) && !read_pending) begin
          memory_valid_data = 1'b1;
          memory_offset     = distance_map_offset;
        end
      end

      S_BLOCK_END: begin
        if (token_room) begin
          token_push_request = 1'b1;
          token_kind         = TOKEN_END_BLOCK;
          token_payload      = {28'd0, uncompressed, block_length};
        end
      end

      S_STREAM_END: begin
        control_advance = {3'd0, align_bits};
      end

      // The stream ends on its last meta-block and padding, with or without
      // the last beat flag
      S_STREAM_TAIL: begin
        if ((fill == 7'd0) && token_room) begin
          token_push_request = 1'b1;
          token_kind         = TOKEN_END_STREAM;
        end
      end

      default: begin
      end
    endcase

    // Commit a distance, overlapping the next command
    distance_resolve = resolve_request;
    if (commit_fire) begin
      token_push_request = 1'b1;
      token_kind         = TOKEN_DISTANCE;
      token_payload      = distance_dictionary ? {27'd0, 1'b1, distance_payload} : {27'd0, 1'b0, distance_value};
      distance_commit    = 1'b1;
      history_copy       = 1'b1;
    end

    // Block switch reader
    case (switch_state)
      SWITCH_TYPE: begin
        if (!symbol_busy && !build_busy && (have(fill, input_done, 7'd15) || short_fit || probe_open)) begin
          symbol_start        = 1'b1;
          symbol_probe        = !have(fill, input_done, 7'd15) && !short_fit;
          symbol_kind         = TABLE_SWITCH;
          symbol_row          = ROW_TYPE_CODE + {3'd0, switch_category, 1'b0};
          symbol_switch_base  = switch_table_base(switch_category, 1'b0);
          symbol_switch_upper = (switch_category == 2'd2);
        end
      end
      SWITCH_COUNT: begin
        if (!symbol_busy && !build_busy && (have(fill, input_done, 7'd39) || short_fit || probe_open)) begin
          symbol_start        = 1'b1;
          symbol_probe        = !have(fill, input_done, 7'd39) && !short_fit;
          symbol_kind         = TABLE_SWITCH;
          symbol_row          = ROW_TYPE_CODE + {3'd0, switch_category, 1'b1};
          symbol_switch_base  = switch_table_base(switch_category, 1'b1);
          symbol_switch_upper = (switch_category != 2'd0);
        end
      end
      SWITCH_COUNT_4: begin
        switch_advance_valid   = 1'b1;
        switch_control_advance = {1'b0, count_bits(switch_symbol[4:0])};
      end
      default: begin
      end
    endcase

    if (state == S_IC_3) begin
      symbol_start = fast_distance || implicit_next;
    end

    // A fault is acted on one cycle late, so nothing is started in that cycle
    if (halt) begin
      symbol_start  = 1'b0;
      symbol_probe  = 1'b0;
      token_literal = 1'b0;
      history_push  = 1'b0;
      history_copy  = 1'b0;
      history_merge = 1'b0;
      half_write    = 1'b0;
      entry_write   = 1'b0;
      info_write    = 1'b0;
    end
  end

  // Take the extra bits of an insert-and-copy or distance symbol straight
  // from the symbol and join them to the other advances last. Each source is
  // gated by a flag registered one cycle ahead, so the slow state mux stays
  // off this path.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      command_extra_next  <= 1'b0;
      distance_extra_next <= 1'b0;
    end
    else begin
      command_extra_next  <= (state == S_IC_2);
      distance_extra_next <= (state == S_DIST_2);
    end
  end

  assign command_extra_advance = COMMAND_EXTRA[symbol];
  assign late_select           = (command_extra_next || distance_extra_next) && !fault_q && !overrun;
  assign late_advance          = command_extra_next ? command_extra_advance : {1'b0, distance_extra_bits};
  assign late_pending          = command_extra_next || distance_extra_next;

  // Next state of the data phase
  always_comb begin
    state_owned = 1'b1;
    state_next  = state;
    return_load = 1'b0;
    return_next = state;
    case (state)
      S_UNCOMPRESSED: begin
        if (pending_save) begin
          state_next = S_SAVE;
        end
        else if (remaining == 25'd0) begin
          state_next = S_BLOCK_END;
        end
      end

      S_METADATA: begin
        if (pending_save) begin
          state_next = S_SAVE;
        end
        else if (remaining == 25'd0) begin
          state_next = last ? S_STREAM_END : S_BLOCK_START;
        end
      end

      S_DATA_START: begin
        state_next = S_COMMAND;
      end

      S_COMMAND: begin
        if (pending_save) begin
          state_next = S_SAVE;
        end
        else if (switch_call) begin
          return_load = 1'b1;
          state_next  = S_SWITCH;
        end
        else if (cache_request) begin
          return_load = 1'b1;
          state_next  = S_CACHE_WAIT;
        end
        else if (symbol_start && !symbol_probe) begin
          state_next = S_IC_1;
        end
      end

      S_IC_1: begin
        state_next = S_IC_2;
      end

      S_IC_2: begin
        state_next = S_IC_3;
      end

      S_IC_3: begin
        state_next = fast_distance ? S_IC_FAST : implicit_fast ? S_IC_IMPLICIT : S_IC_LENGTHS;
      end

      S_IC_FAST: begin
        state_next = S_DIST_2;
      end

      S_IC_IMPLICIT: begin
        state_next = implicit_chain ? S_IC_2 : S_COMMIT_WAIT;
      end

      S_IC_LENGTHS: begin
        if (!commit_pending) begin
          state_next = (insert_total != 25'd0) ? S_LITERAL : S_DISTANCE;
        end
      end

      S_LITERAL: begin
        if (pending_save) begin
          state_next = S_SAVE;
        end
        else if (switch_call) begin
          return_load = 1'b1;
          state_next  = S_SWITCH;
        end
        else if (!history_busy && !literal_row_ready && !row_lookup_hit) begin
          state_next = S_ROW_LOAD;
        end
        else if (!history_busy && literal_row_ready && literal_needs_tail) begin
          state_next = S_TAIL_READ;
        end
        else if (symbol_start && !symbol_probe) begin
          state_next = S_LIT_1;
        end
      end

      S_LIT_1: begin
        state_next = literal_miss_q ? S_LITERAL_MISS : S_LIT_2;
      end

      S_LIT_2: begin
        state_next = S_LIT_3;
      end

      S_LIT_3: begin
        if (insert_left == 25'd1) begin
          state_next = (remaining == 25'd0) ? S_BLOCK_END : early_distance ? S_DIST_1 : S_DISTANCE;
        end
        else begin
          state_next = S_LITERAL;
        end
      end

      S_LITERAL_MISS: begin
        if (!large_literal_set || (read_pending && response_valid)) begin
          state_next = S_MISS_WAIT;
        end
      end

      S_MISS_WAIT: begin
        if (cache_finished) begin
          state_next = S_LITERAL;
        end
      end

      S_ROW_LOAD: begin
        if (literal_trees == 8'd0) begin
          if (load_half) begin
            state_next = S_LITERAL;
          end
        end
        else if (memory_accept) begin
          state_next = S_ROW_WAIT;
        end
      end

      S_ROW_WAIT: begin
        if (response_valid) begin
          if (large_literal_set) begin
            state_next = S_ROW_LOOKUP;
          end
          else if (load_half) begin
            state_next = S_ROW_DONE;
          end
          else begin
            state_next = S_ROW_LOAD;
          end
        end
      end

      S_ROW_LOOKUP: begin
        if (load_entry[4:0] == 5'd31) begin
          state_next = load_half ? S_ROW_DONE : S_ROW_LOAD;
        end
      end

      S_ROW_DONE: begin
        if (!lookup_pending && !entry_pending) begin
          state_next = S_LITERAL;
        end
      end

      S_TAIL_READ: begin
        if (memory_accept) begin
          state_next = S_TAIL_WAIT;
        end
      end

      // Wait 16 cycles before reading a stale tail word again, to leave the
      // context memory to the other lanes
      S_TAIL_WAIT: begin
        if (response_valid) begin
          state_next = history_merge ? S_LITERAL : S_TAIL_PAUSE;
        end
      end

      S_TAIL_PAUSE: begin
        if (tail_pause == 4'd15) begin
          state_next = S_TAIL_READ;
        end
      end

      S_DISTANCE: begin
        if (pending_save) begin
          state_next = S_SAVE;
        end
        else if (implicit_distance) begin
          state_next = S_COMMIT_WAIT;
        end
        else if (switch_call) begin
          return_load = 1'b1;
          state_next  = S_SWITCH;
        end
        else if (!distance_map_ready && !stop_request) begin
          if (!distance_map_other) begin
            state_next = S_DMAP_LOAD;
          end
        end
        else if (cache_request) begin
          return_load = 1'b1;
          state_next  = S_CACHE_WAIT;
        end
        else if (symbol_start && !symbol_probe) begin
          state_next = S_DIST_1;
        end
      end

      S_DIST_1: begin
        state_next = S_DIST_2;
      end

      S_DIST_2: begin
        state_next = S_DIST_3;
      end

      S_DIST_3: begin
        state_next = next_command ? S_IC_1 : S_COMMIT_WAIT;
      end

      S_DMAP_LOAD: begin
        if (distance_trees == 8'd0) begin
          state_next = S_DISTANCE;
        end
        else if (memory_accept) begin
          state_next = S_DMAP_WAIT;
        end
      end

      S_DMAP_WAIT: begin
        if (response_valid) begin
          state_next = S_DISTANCE;
        end
      end

      S_COMMIT_WAIT: begin
        if (!commit_pending) begin
          state_next = (remaining == 25'd0) ? S_BLOCK_END : S_COMMAND;
        end
      end

      S_SWITCH: begin
        if (switch_done) begin
          state_next = return_state;
        end
      end

      S_CACHE_WAIT: begin
        if (cache_finished) begin
          state_next = return_state;
        end
      end

      S_BLOCK_END: begin
        if (token_push) begin
          state_next = last ? S_STREAM_END : S_BLOCK_START;
        end
      end

      S_STREAM_END: begin
        state_next = S_STREAM_TAIL;
      end

      S_STREAM_TAIL: begin
        if (token_push) begin
          state_next = S_FINAL;
        end
      end

      default: begin
        state_owned = 1'b0;
      end
    endcase
  end

  // Command registers and block-switch state
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      switch_state    <= SWITCH_IDLE;
      switch_done     <= 1'b0;
      read_pending    <= 1'b0;
      resolve_request <= 1'b0;
      commit_pending  <= 1'b0;
      commit_sealed   <= 1'b0;
      result_seen     <= 1'b0;
    end
    else begin
      switch_done <= 1'b0;

      // Track the read of a row or a miss
      if (memory_valid && memory_accept && !memory_write) begin
        read_pending <= 1'b1;
      end
      if (response_valid && cache_idle) begin
        read_pending <= 1'b0;
      end

      // Restore the command state of a saved stream
      if (restore_state_load) begin
        output_position <= restore_state.output_position;
        distance_count  <= restore_state.distance_count;
      end
      if (restore_block_load) begin
        remaining         <= restore_block.remaining;
        insert_left       <= restore_block.insert_left;
        copy_length       <= restore_block.copy_length;
        implicit_distance <= restore_block.implicit_distance;
        // Clear the distance code, which the record does not hold, so that a
        // saved implicit distance resolves from the ring alone.
        distance_symbol   <= 10'd0;
        distance_extra    <= 24'd0;
        type_count        <= restore_block.type_count;
        type_current      <= restore_block.type_current;
        type_previous     <= restore_block.type_previous;
        block_left        <= restore_block.block_left;
      end

      // Take the header fields
      if (remaining_load) begin
        remaining <= remaining_value;
      end
      if (type_load) begin
        type_count[category]    <= type_value;
        type_current[category]  <= 8'd0;
        type_previous[category] <= 8'd1;
        block_left[category]    <= 25'h1000000;
      end

      case (state)
        S_IDLE: begin
          if (stream_open) begin
            output_position    <= 32'd0;
            distance_count     <= 32'd0;
            distance_map_valid <= 2'b00;
            read_pending       <= 1'b0;
            miss_requested     <= 1'b0;
          end
        end

        S_COMPRESSED,
        S_DATA_START: begin
          distance_map_valid <= 2'b00;
        end

        S_UNCOMPRESSED: begin
          if (!pending_save && (remaining != 25'd0) && token_literal) begin
            remaining       <= remaining - 25'd1;
            output_position <= output_position + 32'd1;
          end
        end

        S_METADATA: begin
          if (!pending_save && (remaining != 25'd0) && metadata_step) begin
            remaining <= remaining - 25'd1;
          end
        end

        S_IC_3: begin
          insert_code       <= insert_offset(command_cell) + {2'b00, symbol[5:3]};
          copy_code         <= copy_offset(command_cell) + {2'b00, symbol[2:0]};
          implicit_distance <= (command_cell < 4'd2);
          extra_raw         <= window[47:0];
          distance_symbol   <= 10'd0;
          distance_extra    <= 24'd0;
          if (type_count[1] != 8'd0) begin
            block_left[1] <= block_left[1] - 25'd1;
          end
          implicit_chain    <= implicit_next && symbol_start;
        end

        S_IC_FAST,
        S_IC_IMPLICIT: begin
          insert_left <= 25'd0;
          copy_length <= copy_total;
        end

        S_IC_LENGTHS: begin
          if (!commit_pending) begin
            insert_left <= insert_total;
            copy_length <= copy_total;
            remaining   <= remaining - insert_total;
          end
        end

        S_LITERAL: begin
          if (state_next == S_ROW_LOAD) begin
            load_row     <= !current_row;
            load_half    <= 1'b0;
            load_uniform <= 1'b1;
          end
          if ((state_next == S_LIT_1) || symbol_probe) begin
            literal_slot_q    <= context_slot;
            literal_miss_q    <= context_miss || !literal_valid[context_slot];
            literal_context_q <= context_id;
          end
        end

        S_LIT_1: begin
          miss_requested <= 1'b0;
        end

        S_LIT_3: begin
          output_position <= output_position + 32'd1;
          insert_left     <= insert_left - 25'd1;
          if (type_count[0] != 8'd0) begin
            block_left[0] <= block_left[0] - 25'd1;
          end
        end

        S_LITERAL_MISS: begin
          if (!large_literal_set) begin
            miss_tree <= {3'd0, literal_slot_q};
          end
          else if (read_pending && response_valid) begin
            miss_tree <= response_data[8 * literal_context_q[4:0] +: 8];
          end
        end

        S_MISS_WAIT: begin
          if (cache_request) begin
            miss_requested <= 1'b1;
          end
        end

        S_ROW_LOAD: begin
          if (literal_trees == 8'd0) begin
            load_half <= 1'b1;
          end
        end

        S_ROW_WAIT: begin
          if (response_valid) begin
            load_first   <= load_half ? load_first : response_data[7:0];
            load_uniform <= load_uniform && map_word_uniform;
            load_entry   <= {load_half, 5'd0};
            if (!large_literal_set && !load_half) begin
              load_half <= 1'b1;
            end
          end
        end

        S_ROW_LOOKUP: begin
          load_entry <= load_entry + 6'd1;
          if ((load_entry[4:0] == 5'd31) && !load_half) begin
            load_half <= 1'b1;
          end
        end

        S_TAIL_WAIT: begin
          if (response_valid) begin
            tail_pause <= 4'd0;
          end
        end

        S_TAIL_PAUSE: begin
          tail_pause <= tail_pause + 4'd1;
        end

        S_DISTANCE: begin
          if (!pending_save && !implicit_distance && !switch_call && !distance_map_ready && !stop_request) begin
            if (distance_map_other) begin
              distance_map_current <= !distance_map_current;
            end
            else begin
              distance_map_target <= !distance_map_current;
            end
          end
        end

        S_DIST_3: begin
          distance_symbol <= symbol + distance_bias;
          distance_extra  <= window[23:0] & low_mask(distance_extra_bits);
          if (type_count[2] != 8'd0) begin
            block_left[2] <= block_left[2] - 25'd1;
          end
        end

        S_DMAP_LOAD: begin
          if (distance_trees == 8'd0) begin
            distance_map[distance_map_target]       <= '0;
            distance_map_type[distance_map_target]  <= type_current[2];
            distance_map_valid[distance_map_target] <= 1'b1;
            distance_map_current                    <= distance_map_target;
          end
        end

        S_DMAP_WAIT: begin
          if (response_valid) begin
            distance_map[distance_map_target]       <= response_data[32 * type_current[2][2:0] +: 32];
            distance_map_type[distance_map_target]  <= type_current[2];
            distance_map_valid[distance_map_target] <= 1'b1;
            distance_map_current                    <= distance_map_target;
          end
        end

        default: begin
        end
      endcase

      // Commit the resolved distance
      if (distance_result_valid) begin
        result_seen <= 1'b1;
      end
      resolve_request <= resolve_launch;
      commit_pending  <= resolve_launch || (commit_pending && !commit_fire);
      commit_sealed   <= commit_pending && !commit_fire &&
                         (commit_sealed || (!resolve_request && !fault_q && !final_state));
      if (commit_fire) begin
        result_seen     <= 1'b0;
        remaining       <= remaining - distance_produced;
        output_position <= output_position + {7'd0, distance_produced};
        distance_count  <= distance_count + 32'd1;
      end

      // Block switch reader
      case (switch_state)
        SWITCH_IDLE: begin
          if (switch_call) begin
            switch_category <= switch_call_category;
            switch_state    <= (state == S_COUNT_READ) ? SWITCH_COUNT : SWITCH_TYPE;
          end
        end
        SWITCH_TYPE: begin
          if (symbol_start && !symbol_probe) begin
            switch_state <= SWITCH_TYPE_1;
          end
        end
        SWITCH_TYPE_1: begin
          switch_state <= SWITCH_TYPE_2;
        end
        SWITCH_TYPE_2: begin
          switch_state <= SWITCH_TYPE_3;
        end
        SWITCH_TYPE_3: begin
          switch_state <= SWITCH_TYPE_4;
        end
        SWITCH_TYPE_4: begin
          type_previous[switch_category] <= type_current[switch_category];
          type_current[switch_category]  <= new_type[7:0];
          switch_state                   <= SWITCH_COUNT;
        end
        SWITCH_COUNT: begin
          if (symbol_start && !symbol_probe) begin
            switch_state <= SWITCH_COUNT_1;
          end
        end
        SWITCH_COUNT_1: begin
          switch_state <= SWITCH_COUNT_2;
        end
        SWITCH_COUNT_2: begin
          switch_state <= SWITCH_COUNT_3;
        end
        SWITCH_COUNT_3: begin
          switch_state <= SWITCH_COUNT_4;
        end
        SWITCH_COUNT_4: begin
          block_left[switch_category] <= count_base(switch_symbol[4:0]) + ({1'b0, window[23:0]} & {1'b0, low_mask(count_bits(switch_symbol[4:0]))});
          switch_done                 <= 1'b1;
          switch_state                <= SWITCH_IDLE;
        end
        default: begin
          switch_state <= SWITCH_IDLE;
        end
      endcase

      // Drop the distance commit and the switch on a fault or a close, but
      // make a sealed commit first on a fault
      if (final_state && !commit_keep) begin
        commit_pending <= 1'b0;
        commit_sealed  <= 1'b0;
        result_seen    <= 1'b0;
      end
      if (stop_readers) begin
        switch_state <= SWITCH_IDLE;
      end
    end
  end

endmodule
