// Stream and meta-block header decoder

module dce_header_decoder
  import dce_lane_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  decoder_state_t   state,
  output logic             state_owned,
  output decoder_state_t   state_next,
  input  decoder_state_t   return_state,
  output logic             return_load,
  output decoder_state_t   return_next,

  input  logic [95:0]      window,
  input  logic [6:0]       fill,
  input  logic             input_done,
  input  logic             halt,
  input  logic [2:0]       nibbles,
  input  logic             stream_open,
  input  logic             pending_save,
  input  logic             stop_request,
  input  logic             stop_readers,
  input  logic [15:0]      region_size,
  input  record_state_t    restore_state,
  input  record_block_t    restore_block,
  input  record_modes_t    restore_modes,
  input  logic             restore_state_load,
  input  logic             restore_block_load,
  input  logic             restore_modes_load,
  input  logic             resume_uncompressed,

  input  logic             cache_idle,
  input  logic             cache_request,
  input  logic             cache_started,
  input  logic             cache_finished,
  input  logic             cache_all_built,
  input  logic             writer_busy,
  input  logic             writer_done,
  input  logic             code_call,
  input  logic             switch_call,
  input  logic             switch_done,
  input  switch_state_t    switch_state,
  input  logic [2:0][7:0]  type_count,
  input  logic             map_code_load,
  input  logic [9:0]       map_code_alphabet,

  input  logic             code_ready,
  input  logic [4:0]       code_symbol,
  input  logic [15:0]      code_cost,
  input  logic [5:0]       code_advance,
  input  logic [6:0]       code_extra,

  output logic [4:0]       window_bits,
  output logic             last,
  output logic             uncompressed,
  output logic [24:0]      block_length,
  output logic [1:0]       meta_bytes,
  output logic [1:0]       category,
  output logic             half,
  output logic [1:0]       postfix,
  output logic [3:0]       direct_code,
  output logic [6:0]       direct,
  output logic [7:0]       literal_trees,
  output logic [7:0]       distance_trees,
  output logic             large_literal_set,
  output logic [9:0]       distance_alphabet,
  output logic [3:0]       distance_rows,
  output logic [3:0]       distance_stride,
  output logic [15:0]      map_literal_base,
  output logic [15:0]      map_distance_base,
  output logic [15:0]      tree_literal_base,
  output logic [15:0]      tree_command_base,
  output logic [15:0]      tree_distance_base,
  output logic [8:0]       map_trees,
  output logic [12:0]      map_size,
  output logic [15:0]      map_base,
  output logic [9:0]       code_alphabet,
  output logic             code_to_buffer,
  output logic             code_save,
  output logic [15:0]      code_offset,
  output code_state_t      code_state,
  output logic             code_free,
  output logic             code_done,
  output logic             cache_requested,
  output logic [3:0]       alphabet_bits,

  output logic             type_load,
  output logic [7:0]       type_value,
  output logic             remaining_load,
  output logic [24:0]      remaining_value,
  output logic             header_stop,
  output logic [3:0]       header_stop_code,
  output logic             fault_state,
  output logic             fault_code,

  output logic [5:0]       control_advance,
  output logic             code_call_request,
  output logic             switch_call_request,
  output logic             writer_begin,
  output logic             cache_request_header,
  output logic [2:0]       cache_kind,
  output logic [7:0]       cache_tree,
  output logic [2:0]       cache_switch,
  output logic [9:0]       cache_count,
  output logic             cache_header,
  output logic             cache_reset_all,
  output logic             cache_reset_pool,
  output logic             rows_clear,
  output logic             modes_write,
  output logic [1:0]       modes_group,

  output logic             code_clear,
  output logic             code_set,
  output logic [4:0]       code_set_symbol,
  output logic [2:0]       code_set_length,
  output logic             code_build,
  output logic             code_advance_valid,
  output logic [5:0]       code_control_advance,
  output logic             code_put_valid,
  output logic             code_put,
  output logic             code_value_valid,
  output logic [7:0]       code_put_value,
  output logic             code_count_valid,
  output logic [12:0]      code_put_count,
  output logic             code_finish_valid,
  output logic             code_finish,
  output logic             writer_set,
  output logic [5:0]       writer_set_index,
  output logic             writer_next_row
);

  logic [6:0]       mode_index;
  logic             map_distance;
  logic [1:0]       tree_category;
  logic [8:0]       tree_index;
  logic [15:0]      tree_running;
  logic             code_called;
  logic             switch_called;
  logic             code_build_sent;

  logic [8:0]       literal_types;
  logic [8:0]       command_types;
  logic [8:0]       distance_types;
  logic [8:0]       literal_tree_count;
  logic [8:0]       distance_tree_count;
  logic [15:0]      distance_words;
  logic [15:0]      region_maps_end;
  logic [15:0]      region_end;

  logic [7:0]       var_value;
  logic [5:0]       var_advance;
  logic [4:0]       window_bits_value;
  logic [5:0]       window_bits_advance;
  logic             window_bits_fault;
  logic             firmware_types;
  logic [23:0]      length_field;
  logic [3:0]       length_top;
  logic [23:0]      meta_field;
  logic [7:0]       meta_top;
  logic [2:0]       align_bits;
  logic [7:0]       align_mask;
  logic [3:0]       tree_stride;
  logic [9:0]       tree_alphabet;
  logic [8:0]       tree_total;
  logic             tree_buildable;

  // Prefix code reader
  logic [2:0]       simple_count;
  logic [2:0]       simple_index;
  logic [3:0][9:0]  simple_symbol;
  logic             simple_tree;
  logic [3:0]       simple_row;
  logic [3:0]       simple_rows;
  logic [4:0]       length_order;
  logic [6:0]       length_space;
  logic [4:0]       length_used;
  logic [10:0]      length_symbol;
  logic [3:0]       length_previous;
  logic [15:0]      length_repeat;
  logic [3:0]       length_repeat_value;
  logic [16:0]      length_budget;
  logic [16:0]      budget_after_length;
  logic [16:0]      budget_after_repeat;
  logic             repeat_previous;
  logic [6:0]       repeat_extra;
  logic             length_step;
  logic [9:0]       alphabet_last;
  logic [9:0]       simple_value;
  logic             simple_repeated;
  logic [2:0]       simple_length;
  logic [3:0]       length_code_index;
  logic [2:0]       length_code_bits;
  logic             code_fit;
  logic             length_lengths_ready;
  logic             lengths_ready;
  logic [2:0]       length_code_value;
  logic [6:0]       length_space_next;
  logic [4:0]       length_used_next;
  logic             length_lengths_end;
  logic [4:0]       repeat_bits;
  logic [3:0]       repeat_value;
  logic [15:0]      repeat_base;
  logic [15:0]      repeat_next;
  logic [15:0]      repeat_delta;
  logic [25:0]      length_cost;

  // Order in which code-length code lengths are sent
  function automatic logic [4:0] length_order_symbol(input logic [4:0] index);
    case (index)
      5'd0: return 5'd1;
      5'd1: return 5'd2;
      5'd2: return 5'd3;
      5'd3: return 5'd4;
      5'd4: return 5'd0;
      5'd5: return 5'd5;
      5'd6: return 5'd17;
      5'd7: return 5'd6;
      5'd8: return 5'd16;
      default: return index - 5'd2;
    endcase
  endfunction

  // Subtract with a prefix carry network, for an operand that arrives late
  function automatic logic [16:0] fast_subtract(input logic [16:0] minuend, input logic [16:0] subtrahend);
    logic [16:0] generate_bit;
    logic [16:0] propagate_bit;
    logic [16:0] next_generate;
    logic [16:0] next_propagate;
    logic [16:0] carry;
    generate_bit  = minuend & ~subtrahend;
    propagate_bit = minuend ^ ~subtrahend;
    for (int span = 1; span < 17; span = span * 2) begin
      next_generate  = generate_bit;
      next_propagate = propagate_bit;
      for (int index = span; index < 17; index++) begin
        next_generate[index]  = generate_bit[index] | (propagate_bit[index] & generate_bit[index - span]);
        next_propagate[index] = propagate_bit[index] & propagate_bit[index - span];
      end
      generate_bit  = next_generate;
      propagate_bit = next_propagate;
    end
    carry = {generate_bit[15:0] | propagate_bit[15:0], 1'b1};
    return (minuend ^ ~subtrahend) ^ carry;
  endfunction

  // Region layout of the meta-block
  assign literal_types       = {1'b0, type_count[0]} + 9'd1;
  assign command_types       = {1'b0, type_count[1]} + 9'd1;
  assign distance_types      = {1'b0, type_count[2]} + 9'd1;
  assign literal_tree_count  = {1'b0, literal_trees} + 9'd1;
  assign distance_tree_count = {1'b0, distance_trees} + 9'd1;
  assign large_literal_set   = (literal_trees >= 8'd32);

  assign direct             = {3'd0, direct_code} << postfix;
  assign distance_alphabet  = 10'd16 + {3'd0, direct} + (10'd48 << postfix);
  assign distance_rows      = 4'((distance_alphabet + 10'd63) >> 6);
  assign distance_stride    = distance_rows + 4'd1;
  assign map_literal_base   = REGION_MAPS;
  assign map_distance_base  = REGION_MAPS + {6'd0, literal_types, 1'b0};
  assign distance_words     = ({7'd0, distance_types} + 16'd7) >> 3;
  assign region_maps_end    = map_distance_base + distance_words;
  assign tree_literal_base  = region_maps_end;
  assign tree_command_base  = tree_literal_base + {5'd0, literal_tree_count, 2'b00} + {7'd0, literal_tree_count};
  assign tree_distance_base = tree_command_base + {4'd0, command_types, 3'b000} + {5'd0, command_types, 2'b00};
  assign region_end         = tree_distance_base + ({7'd0, distance_tree_count} * {12'd0, distance_stride});

  // VarLenUint8 field
  always_comb begin
    if (!window[0]) begin
      var_value   = 8'd0;
      var_advance = 6'd1;
    end
    else if (window[3:1] == 3'd0) begin
      var_value   = 8'd1;
      var_advance = 6'd4;
    end
    else begin
      var_value   = (8'd1 << window[3:1]) + (window[11:4] & 8'(low_mask({2'b00, window[3:1]})));
      var_advance = 6'd4 + {3'd0, window[3:1]};
    end
  end

  // Window size of the stream header
  always_comb begin
    window_bits_fault = 1'b0;
    if (!window[0]) begin
      window_bits_value   = 5'd16;
      window_bits_advance = 6'd1;
    end
    else if (window[3:1] != 3'd0) begin
      window_bits_value   = 5'd17 + {2'd0, window[3:1]};
      window_bits_advance = 6'd4;
    end
    else begin
      window_bits_advance = 6'd7;
      window_bits_fault   = (window[6:4] == 3'd1);
      window_bits_value   = (window[6:4] == 3'd0) ? 5'd17 : 5'd8 + {2'd0, window[6:4]};
    end
  end

  // Meta-block length and metadata length fields
  assign length_field = window[23:0] & low_mask({nibbles, 2'b00});
  assign length_top   = window[4 * (nibbles - 3'd1) +: 4];
  assign meta_field   = window[23:0] & low_mask({meta_bytes, 3'b000});
  assign meta_top     = window[8 * ({1'b0, meta_bytes} - 3'd1) +: 8];

  // Padding up to the next byte
  assign align_bits = fill[2:0];
  assign align_mask = 8'((9'd1 << align_bits) - 9'd1);

  // Code-length code lengths use a fixed variable-length code
  assign length_code_index = window[3:0];

  always_comb begin
    case (length_code_index)
      4'd0, 4'd4, 4'd8, 4'd12:  length_code_value = 3'd0;
      4'd1, 4'd5, 4'd9, 4'd13:  length_code_value = 3'd4;
      4'd2, 4'd6, 4'd10, 4'd14: length_code_value = 3'd3;
      4'd3, 4'd11:              length_code_value = 3'd2;
      4'd7:                     length_code_value = 3'd1;
      default:                  length_code_value = 3'd5;
    endcase
    case (length_code_index)
      4'd3, 4'd11: length_code_bits = 3'd3;
      4'd7, 4'd15: length_code_bits = 3'd4;
      default:     length_code_bits = 3'd2;
    endcase
  end

  // A code-length step may also go on a window shorter than its longest
  // form, once a check one cycle late has found its own bits there. The check
  // is valid only while no bit has been taken since.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      code_fit <= 1'b0;
    end
    else begin
      code_fit <= !code_advance_valid &&
                  (((code_state == CODE_LENGTH_LENGTHS) && (fill >= {4'd0, length_code_bits})) ||
                   ((code_state == CODE_LENGTHS) && code_ready && (fill >= {1'b0, code_advance})));
    end
  end

  assign length_lengths_ready = have(fill, input_done, 7'd4) || code_fit;
  assign lengths_ready        = have(fill, input_done, 7'd8) || code_fit;

  assign length_space_next  = length_space - ((length_code_value == 3'd0) ? 7'd0 : (7'd32 >> length_code_value));
  assign length_used_next   = length_used + {4'd0, (length_code_value != 3'd0)};
  assign length_lengths_end = (length_order == 5'd17) ||
                              ((length_code_value != 3'd0) && (length_space_next[6] || (length_space_next == 7'd0)));

  // Width and value of a simple-code symbol
  assign alphabet_last = code_alphabet - 10'd1;

  always_comb begin
    alphabet_bits = 4'd0;
    for (int index = 0; index < 10; index++) begin
      if (alphabet_last[index]) begin
        alphabet_bits = index[3:0] + 4'd1;
      end
    end
  end

  assign simple_value = window[9:0] & 10'(low_mask({1'b0, alphabet_bits}));

  always_comb begin
    simple_repeated = 1'b0;
    for (int index = 0; index < 3; index++) begin
      if ((index < simple_index) && (simple_symbol[index] == simple_value)) begin
        simple_repeated = 1'b1;
      end
    end
  end

  // Lengths of a simple code in the order its symbols are sent
  always_comb begin
    simple_length = 3'd1;
    case (simple_count)
      3'd3: simple_length = (simple_index == 3'd0) ? 3'd1 : 3'd2;
      3'd4: begin
        if (!simple_tree) begin
          simple_length = 3'd2;
        end
        else begin
          case (simple_index)
            3'd0:    simple_length = 3'd1;
            3'd1:    simple_length = 3'd2;
            default: simple_length = 3'd3;
          endcase
        end
      end
      default: simple_length = 3'd1;
    endcase
  end

  // Repeat codes of the code lengths, worked out in the cycle after the code
  assign repeat_bits  = repeat_previous ? 5'd2 : 5'd3;
  assign repeat_value = repeat_previous ? length_previous : 4'd0;
  assign repeat_base  = (length_repeat_value != repeat_value) ? 16'd0 :
                        (length_repeat != 16'd0) ? ((length_repeat - 16'd2) << repeat_bits) : 16'd0;
  assign repeat_next  = repeat_base + {9'd0, repeat_extra} + 16'd3;
  assign repeat_delta = repeat_next - ((length_repeat_value != repeat_value) ? 16'd0 : length_repeat);
  assign length_cost  = (code_state == CODE_REPEAT) ?
                        ((repeat_value == 4'd0) ? 26'd0 : ({10'd0, repeat_delta} << (4'd15 - repeat_value))) :
                        {10'd0, code_cost};

  // Code space left after a length, or after a repeat; a repeat that
  // overfills the space leaves it negative
  assign budget_after_length = fast_subtract(length_budget, {1'b0, length_cost[15:0]});
  assign budget_after_repeat = (length_cost > {9'd0, length_budget}) ? 17'h10000 : length_budget - length_cost[16:0];

  // Saved tree of the header loop. The trees of the three categories lie
  // back to back, so a running offset steps through all of them.
  always_comb begin
    case (tree_category)
      2'd0:    tree_stride = 4'd5;
      2'd1:    tree_stride = 4'd12;
      default: tree_stride = distance_stride;
    endcase
  end

  always_comb begin
    case (tree_category)
      2'd0: begin
        tree_alphabet  = 10'd256;
        tree_total     = literal_tree_count;
        tree_buildable = (tree_index < 9'd32);
      end
      2'd1: begin
        tree_alphabet  = 10'd704;
        tree_total     = command_types;
        tree_buildable = (tree_index == 9'd0);
      end
      default: begin
        tree_alphabet  = distance_alphabet;
        tree_total     = distance_tree_count;
        tree_buildable = 1'b0;
      end
    endcase
  end

  assign code_free   = (code_state == CODE_IDLE) && !code_called;
  assign modes_group = mode_index[5:4];
  assign type_value  = var_value;
  assign type_load   = (state == S_TYPES) && have(fill, input_done, 7'd11);

  // More than 64 literal block types go to firmware. The stop is taken from the registered count one
  // cycle after NBLTYPESL is read, so that a field cut by the end of the input is a fault instead.
  assign firmware_types = (category == 2'd0) && (type_count[0] >= 8'd64);

  // Faults of the header fields
  always_comb begin
    fault_state = 1'b0;
    fault_code  = 1'b0;
    case (state)
      S_STREAM_HEADER: fault_state = (!pending_save && have(fill, input_done, 7'd7) && window_bits_fault);
      S_LENGTH:        fault_state = (have(fill, input_done, {2'd0, nibbles, 2'b00}) && (nibbles > 3'd4) && (length_top == 4'd0));
      S_META_RESERVED: fault_state = (have(fill, input_done, 7'd3) && window[0]);
      S_META_BYTES:    fault_state = (have(fill, input_done, {2'b00, meta_bytes, 3'b000}) && (meta_bytes > 2'd1) && (meta_top == 8'd0));
      S_ALIGN:         fault_state = ((window[7:0] & align_mask) != 8'd0);
      default: begin
      end
    endcase
    case (code_state)
      CODE_SIMPLE_SYMBOL:  fault_code = (have(fill, input_done, {3'd0, alphabet_bits}) &&
                                             ((simple_value >= code_alphabet) || simple_repeated));
      CODE_LENGTH_LENGTHS: fault_code = (length_lengths_ready && length_lengths_end &&
                                             !((length_used_next == 5'd1) || ((length_code_value == 3'd0) ? (length_space == 7'd0) : (length_space_next == 7'd0))));
      CODE_LENGTHS: begin
        if ((length_symbol >= {1'b0, code_alphabet}) || length_budget[16] || (length_budget == 17'd0)) begin
          fault_code = (length_budget != 17'd0);
        end
      end
      CODE_REPEAT: begin
        fault_code = (({6'd0, length_symbol} + {1'b0, repeat_delta}) > {7'd0, code_alphabet});
      end
      default: begin
      end
    endcase
  end

  // Strobes of the header states
  always_comb begin
    control_advance      = 6'd0;
    code_call_request    = 1'b0;
    switch_call_request  = 1'b0;
    writer_begin         = 1'b0;
    cache_request_header = 1'b0;
    cache_kind           = 3'd0;
    cache_tree           = 8'd0;
    cache_switch         = 3'd0;
    cache_count          = 10'd0;
    cache_header         = 1'b0;
    cache_reset_all      = 1'b0;
    cache_reset_pool     = 1'b0;
    rows_clear           = 1'b0;
    modes_write          = 1'b0;
    remaining_load       = 1'b0;
    remaining_value      = 25'd0;
    header_stop          = 1'b0;
    header_stop_code     = EVENT_REGION;

    case (state)
      S_STREAM_HEADER: begin
        if (!pending_save && !stop_request && have(fill, input_done, 7'd7)) begin
          control_advance = window_bits_advance;
        end
      end

      S_ISLAST: begin
        if (have(fill, input_done, 7'd2)) begin
          control_advance = window[0] ? 6'd2 : 6'd1;
        end
      end

      S_NIBBLES: begin
        if (have(fill, input_done, 7'd2)) begin
          control_advance = 6'd2;
        end
      end

      S_LENGTH: begin
        if (have(fill, input_done, {2'd0, nibbles, 2'b00})) begin
          control_advance = {1'b0, nibbles, 2'b00};
          remaining_load  = 1'b1;
          remaining_value = {1'b0, length_field} + 25'd1;
        end
      end

      S_UNCOMPRESSED_BIT: begin
        if (have(fill, input_done, 7'd1)) begin
          control_advance = 6'd1;
        end
      end

      S_META_RESERVED: begin
        if (have(fill, input_done, 7'd3)) begin
          control_advance = 6'd3;
          remaining_load  = 1'b1;
          remaining_value = 25'd0;
        end
      end

      S_META_BYTES: begin
        if (have(fill, input_done, {2'b00, meta_bytes, 3'b000})) begin
          control_advance = {1'b0, meta_bytes, 3'b000};
          remaining_load  = 1'b1;
          remaining_value = {1'b0, meta_field} + 25'd1;
        end
      end

      S_ALIGN: begin
        control_advance = {3'd0, align_bits};
      end

      // A stop in the cycle after a field read is held while halt is high, because the field may have
      // been read past the end of the input and the fault must win
      S_COMPRESSED: begin
        cache_reset_all = 1'b1;
        rows_clear      = 1'b1;
        header_stop     = (region_size < REGION_MAPS) && !halt;
      end

      S_TYPES: begin
        if (have(fill, input_done, 7'd11)) begin
          control_advance = var_advance;
        end
      end

      S_TREE_COUNT: begin
        if (have(fill, input_done, 7'd11)) begin
          control_advance = var_advance;
        end
      end

      S_TYPE_CODE: begin
        if (firmware_types) begin
          header_stop      = !halt;
          header_stop_code = EVENT_FIRMWARE;
        end
        else if (code_free && !writer_busy) begin
          code_call_request = 1'b1;
          writer_begin      = 1'b1;
        end
      end

      S_COUNT_CODE,
      S_TREE_CODE: begin
        if (code_free && !writer_busy) begin
          code_call_request = 1'b1;
          writer_begin      = 1'b1;
        end
      end

      S_TYPE_BUILD,
      S_COUNT_BUILD: begin
        cache_request_header = cache_idle && !cache_requested;
        cache_kind           = 3'd3;
        cache_switch         = {category, (state == S_COUNT_BUILD)};
        cache_count          = (state == S_COUNT_BUILD) ? 10'd26 : {2'b00, type_count[category]} + 10'd3;
        cache_header         = 1'b1;
      end

      S_COUNT_READ: begin
        switch_call_request = (switch_state == SWITCH_IDLE) && !switch_called;
      end

      S_DISTANCE_PARAMS: begin
        if (have(fill, input_done, 7'd6)) begin
          control_advance = 6'd6;
        end
      end

      S_MODES: begin
        if (have(fill, input_done, 7'd32)) begin
          modes_write     = 1'b1;
          control_advance = ((literal_types - {2'd0, mode_index}) >= 9'd16) ? 6'd32 : {literal_types[4:0] - mode_index[4:0], 1'b0};
        end
      end

      S_TREE_CHECK: begin
        header_stop = ((map_distance ? region_end : region_maps_end) > region_size) && !halt;
      end

      S_MAP_DONE: begin
        cache_reset_pool = 1'b1;
      end

      S_TREE_BUILD: begin
        cache_request_header = cache_idle && !cache_requested;
        cache_kind           = (tree_category == 2'd0) ? 3'd0 : 3'd1;
        cache_tree           = tree_index[7:0];
        cache_count          = tree_alphabet;
        cache_header         = 1'b1;
      end

      default: begin
      end
    endcase
  end

  // Next state of the header states
  always_comb begin
    state_owned = 1'b1;
    state_next  = state;
    return_load = 1'b0;
    return_next = S_UNCOMPRESSED;
    case (state)
      S_STREAM_HEADER: begin
        if (pending_save) begin
          state_next = S_SAVE;
        end
        else if (have(fill, input_done, 7'd7)) begin
          state_next = S_BLOCK_START;
        end
      end

      S_ISLAST: begin
        if (have(fill, input_done, 7'd2)) begin
          state_next = (window[0] && window[1]) ? S_STREAM_END : S_NIBBLES;
        end
      end

      S_NIBBLES: begin
        if (have(fill, input_done, 7'd2)) begin
          state_next = (window[1:0] == 2'd3) ? S_META_RESERVED : S_LENGTH;
        end
      end

      S_LENGTH: begin
        if (have(fill, input_done, {2'd0, nibbles, 2'b00})) begin
          state_next = last ? S_COMPRESSED : S_UNCOMPRESSED_BIT;
        end
      end

      S_UNCOMPRESSED_BIT: begin
        if (have(fill, input_done, 7'd1)) begin
          return_load = 1'b1;
          return_next = S_UNCOMPRESSED;
          state_next  = window[0] ? S_ALIGN : S_COMPRESSED;
        end
      end

      S_META_RESERVED: begin
        if (have(fill, input_done, 7'd3)) begin
          return_load = 1'b1;
          return_next = S_METADATA;
          state_next  = (window[2:1] == 2'd0) ? S_ALIGN : S_META_BYTES;
        end
      end

      S_META_BYTES: begin
        if (have(fill, input_done, {2'b00, meta_bytes, 3'b000})) begin
          state_next = S_ALIGN;
        end
      end

      S_ALIGN: begin
        state_next = return_state;
      end

      S_COMPRESSED: begin
        if (!halt) begin
          state_next = (region_size < REGION_MAPS) ? S_STOP : S_TYPES;
        end
      end

      S_TYPES: begin
        if (have(fill, input_done, 7'd11)) begin
          if (var_value != 8'd0) begin
            state_next = S_TYPE_CODE;
          end
          else if (category == 2'd2) begin
            state_next = S_DISTANCE_PARAMS;
          end
        end
      end

      S_TYPE_CODE: begin
        if (firmware_types) begin
          if (!halt) begin
            state_next = S_STOP;
          end
        end
        else if (code_done) begin
          state_next = S_TYPE_BUILD;
        end
      end

      S_TYPE_BUILD: begin
        if (cache_started) begin
          state_next = S_COUNT_CODE;
        end
      end

      S_COUNT_CODE: begin
        if (code_done) begin
          state_next = S_COUNT_BUILD;
        end
      end

      S_COUNT_BUILD: begin
        if (cache_started) begin
          state_next = S_COUNT_WAIT;
        end
      end

      S_COUNT_WAIT: begin
        if (cache_all_built && !writer_busy) begin
          state_next = S_COUNT_READ;
        end
      end

      S_COUNT_READ: begin
        if (switch_done) begin
          state_next = (category == 2'd2) ? S_DISTANCE_PARAMS : S_TYPES;
        end
      end

      S_DISTANCE_PARAMS: begin
        if (have(fill, input_done, 7'd6)) begin
          state_next = S_MODES;
        end
      end

      S_MODES: begin
        if (have(fill, input_done, 7'd32) && (({2'd0, mode_index} + 9'd16) >= literal_types)) begin
          state_next = S_TREE_COUNT;
        end
      end

      S_TREE_COUNT: begin
        if (have(fill, input_done, 7'd11)) begin
          state_next = S_TREE_CHECK;
        end
      end

      S_TREE_CHECK: begin
        if (halt) begin
          state_next = S_TREE_CHECK;
        end
        else if ((map_distance ? region_end : region_maps_end) > region_size) begin
          state_next = S_STOP;
        end
        else if (map_trees == 9'd1) begin
          state_next = S_MAP_DONE;
        end
        else begin
          state_next = S_MAP_START;
        end
      end

      S_MAP_DONE: begin
        state_next = !map_distance ? S_TREE_COUNT : S_TREE;
      end

      S_TREE: begin
        if (tree_index == tree_total) begin
          if (tree_category == 2'd2) begin
            state_next = S_HEADER_WAIT;
          end
        end
        else begin
          state_next = S_TREE_CODE;
        end
      end

      S_TREE_CODE: begin
        if (code_done) begin
          state_next = code_to_buffer ? S_TREE_BUILD : S_TREE;
        end
      end

      S_TREE_BUILD: begin
        if (cache_started) begin
          state_next = S_TREE;
        end
      end

      S_HEADER_WAIT: begin
        if (cache_all_built && !writer_busy) begin
          state_next = S_DATA_START;
        end
      end

      default: begin
        state_owned = 1'b0;
      end
    endcase
  end

  // Prefix code reader strobes, which take over the writer and the window
  always_comb begin
    code_clear           = 1'b0;
    code_set             = 1'b0;
    code_set_symbol      = length_order_symbol(length_order);
    code_set_length      = length_code_value;
    code_build           = 1'b0;
    length_step          = 1'b0;
    code_advance_valid   = 1'b0;
    code_control_advance = 6'd0;
    code_put_valid       = 1'b0;
    code_put             = 1'b0;
    code_value_valid     = 1'b0;
    code_put_value       = 8'd0;
    code_count_valid     = 1'b0;
    code_put_count       = 13'd1;
    code_finish_valid    = 1'b0;
    code_finish          = 1'b0;
    writer_set           = 1'b0;
    writer_set_index     = 6'd0;
    writer_next_row      = 1'b0;

    case (code_state)
      CODE_HSKIP: begin
        if (have(fill, input_done, 7'd2)) begin
          code_advance_valid   = 1'b1;
          code_control_advance = 6'd2;
          code_clear           = 1'b1;
        end
      end
      CODE_SIMPLE_COUNT: begin
        if (have(fill, input_done, 7'd2)) begin
          code_advance_valid   = 1'b1;
          code_control_advance = 6'd2;
        end
      end
      CODE_SIMPLE_SYMBOL: begin
        if (have(fill, input_done, {3'd0, alphabet_bits})) begin
          code_advance_valid   = 1'b1;
          code_control_advance = {2'd0, alphabet_bits};
        end
      end
      CODE_SIMPLE_TREE: begin
        if (have(fill, input_done, 7'd1)) begin
          code_advance_valid   = 1'b1;
          code_control_advance = 6'd1;
        end
      end
      CODE_SIMPLE_WRITE: begin
        if (!writer_busy) begin
          if (simple_row == simple_rows) begin
            code_finish_valid = 1'b1;
            code_finish       = 1'b1;
          end
          else if (simple_index == simple_count) begin
            writer_next_row = 1'b1;
          end
          else if (simple_symbol[simple_index[1:0]][9:6] == simple_row) begin
            writer_set       = 1'b1;
            writer_set_index = simple_symbol[simple_index[1:0]][5:0];
            code_value_valid = 1'b1;
            code_put_value   = {5'd0, simple_length};
          end
        end
      end
      CODE_LENGTH_LENGTHS: begin
        if (length_lengths_ready) begin
          code_advance_valid   = 1'b1;
          code_control_advance = {3'd0, length_code_bits};
          code_set             = 1'b1;
        end
      end
      CODE_LENGTH_BUILD: begin
        code_build = !code_build_sent;
      end
      CODE_LENGTHS: begin
        if ((length_symbol < {1'b0, code_alphabet}) && !length_budget[16] && (length_budget != 17'd0) &&
            code_ready && !writer_busy && lengths_ready) begin
          code_advance_valid   = 1'b1;
          code_control_advance = code_advance;
          length_step          = 1'b1;
          code_put_valid       = 1'b1;
          code_put             = (code_symbol < 5'd16);
          code_value_valid     = 1'b1;
          code_put_value       = {3'd0, code_symbol};
          code_count_valid     = 1'b1;
          code_put_count       = 13'd1;
        end
      end
      CODE_REPEAT: begin
        code_put_valid   = 1'b1;
        code_put         = 1'b1;
        code_value_valid = 1'b1;
        code_put_value   = {4'd0, repeat_value};
        code_count_valid = 1'b1;
        code_put_count   = repeat_delta[12:0];
      end
      CODE_FINISH: begin
        code_finish_valid = 1'b1;
        code_finish       = !writer_busy;
      end
      default: begin
      end
    endcase

    // Start nothing in the cycle after a fault
    if (halt) begin
      writer_set      = 1'b0;
      writer_next_row = 1'b0;
      length_step     = 1'b0;
    end
  end

  // Header registers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      code_state      <= CODE_IDLE;
      code_done       <= 1'b0;
      code_called     <= 1'b0;
      switch_called   <= 1'b0;
      cache_requested <= 1'b0;
    end
    else begin
      code_done <= 1'b0;

      // Track the calls to the readers and the tree cache
      if (code_call) begin
        code_called <= 1'b1;
      end
      if (code_done) begin
        code_called <= 1'b0;
      end
      if (switch_call) begin
        switch_called <= 1'b1;
      end
      if (switch_done) begin
        switch_called <= 1'b0;
      end
      if (cache_request) begin
        cache_requested <= 1'b1;
      end
      if (cache_started || cache_finished) begin
        cache_requested <= 1'b0;
      end

      // Restore the header fields of a saved stream
      if (restore_state_load) begin
        window_bits <= restore_state.window_bits;
        last        <= restore_state.last;
      end
      if (restore_block_load) begin
        literal_trees  <= restore_block.literal_trees;
        distance_trees <= restore_block.distance_trees;
        postfix        <= restore_block.postfix;
        direct_code    <= restore_block.direct_code;
      end
      if (restore_modes_load) begin
        block_length <= restore_modes.length;
      end
      if (resume_uncompressed) begin
        uncompressed <= 1'b1;
      end

      // Take the code of a context map
      if (map_code_load) begin
        code_alphabet  <= map_code_alphabet;
        code_to_buffer <= 1'b1;
        code_save      <= 1'b0;
      end

      case (state)
        S_IDLE: begin
          if (stream_open) begin
            half            <= 1'b0;
            last            <= 1'b0;
            uncompressed    <= 1'b0;
            code_called     <= 1'b0;
            switch_called   <= 1'b0;
            cache_requested <= 1'b0;
            code_build_sent <= 1'b0;
          end
        end

        S_STREAM_HEADER: begin
          if (!pending_save && have(fill, input_done, 7'd7)) begin
            window_bits <= window_bits_value;
          end
        end

        S_ISLAST: begin
          if (have(fill, input_done, 7'd2)) begin
            last         <= window[0];
            uncompressed <= 1'b0;
          end
        end

        S_LENGTH: begin
          if (have(fill, input_done, {2'd0, nibbles, 2'b00})) begin
            block_length <= {1'b0, length_field} + 25'd1;
          end
        end

        S_UNCOMPRESSED_BIT: begin
          if (have(fill, input_done, 7'd1)) begin
            uncompressed <= window[0];
          end
        end

        S_META_RESERVED: begin
          if (have(fill, input_done, 7'd3)) begin
            meta_bytes <= window[2:1];
          end
        end

        S_COMPRESSED: begin
          category <= 2'd0;
          half     <= 1'b0;
        end

        S_TYPES: begin
          if (have(fill, input_done, 7'd11)) begin
            code_alphabet  <= {2'b00, var_value} + 10'd3;
            code_to_buffer <= 1'b1;
            code_save      <= 1'b1;
            code_offset    <= REGION_SWITCH_CODE + {11'd0, category, 3'b000};
            if (!((category == 2'd0) && (var_value >= 8'd64)) && (var_value == 8'd0) && (category != 2'd2)) begin
              category <= category + 2'd1;
            end
          end
        end

        S_TYPE_BUILD: begin
          if (cache_started) begin
            half          <= !half;
            code_alphabet <= 10'd26;
            code_offset   <= code_offset + 16'd6;
          end
        end

        S_COUNT_BUILD,
        S_MAP_BUILD: begin
          if (cache_started) begin
            half <= !half;
          end
        end

        S_COUNT_READ: begin
          if (switch_done && (category != 2'd2)) begin
            category <= category + 2'd1;
          end
        end

        S_DISTANCE_PARAMS: begin
          if (have(fill, input_done, 7'd6)) begin
            postfix     <= window[1:0];
            direct_code <= window[5:2];
            mode_index  <= 7'd0;
          end
        end

        S_MODES: begin
          if (have(fill, input_done, 7'd32)) begin
            mode_index <= mode_index + 7'd16;
            if (({2'd0, mode_index} + 9'd16) >= literal_types) begin
              map_distance <= 1'b0;
            end
          end
        end

        S_TREE_COUNT: begin
          if (have(fill, input_done, 7'd11)) begin
            if (map_distance) begin
              distance_trees <= var_value;
            end
            else begin
              literal_trees <= var_value;
            end
            map_trees <= {1'b0, var_value} + 9'd1;
          end
        end

        S_TREE_CHECK: begin
          map_size <= map_distance ? {2'd0, distance_types, 2'b00} : {literal_types[6:0], 6'd0};
          map_base <= map_distance ? map_distance_base : map_literal_base;
        end

        S_MAP_DONE: begin
          if (!map_distance) begin
            map_distance <= 1'b1;
          end
          else begin
            tree_category <= 2'd0;
            tree_index    <= 9'd0;
            tree_running  <= tree_literal_base;
          end
        end

        S_TREE: begin
          if (tree_index == tree_total) begin
            tree_index <= 9'd0;
            if (tree_category != 2'd2) begin
              tree_category <= tree_category + 2'd1;
            end
          end
          else begin
            code_alphabet  <= tree_alphabet;
            code_to_buffer <= tree_buildable;
            code_save      <= 1'b1;
            code_offset    <= tree_running;
          end
        end

        S_TREE_CODE: begin
          if (code_done && !code_to_buffer) begin
            tree_index   <= tree_index + 9'd1;
            tree_running <= tree_running + {12'd0, tree_stride};
          end
        end

        S_TREE_BUILD: begin
          if (cache_started) begin
            half         <= !half;
            tree_index   <= tree_index + 9'd1;
            tree_running <= tree_running + {12'd0, tree_stride};
          end
        end

        default: begin
        end
      endcase

      // Prefix code reader
      case (code_state)
        CODE_IDLE: begin
          if (code_call) begin
            simple_rows <= 4'(({1'b0, code_alphabet} + 11'd63) >> 6);
            code_state  <= CODE_HSKIP;
          end
        end
        CODE_HSKIP: begin
          if (have(fill, input_done, 7'd2)) begin
            length_order <= {3'd0, window[1:0]};
            length_space <= 7'd32;
            length_used  <= 5'd0;
            code_state   <= (window[1:0] == 2'd1) ? CODE_SIMPLE_COUNT : CODE_LENGTH_LENGTHS;
          end
        end
        CODE_SIMPLE_COUNT: begin
          if (have(fill, input_done, 7'd2)) begin
            simple_count <= {1'b0, window[1:0]} + 3'd1;
            simple_index <= 3'd0;
            simple_tree  <= 1'b0;
            code_state   <= CODE_SIMPLE_SYMBOL;
          end
        end
        CODE_SIMPLE_SYMBOL: begin
          if (have(fill, input_done, {3'd0, alphabet_bits})) begin
            simple_symbol[simple_index[1:0]] <= simple_value;
            simple_index                     <= simple_index + 3'd1;
            if ((simple_index + 3'd1) == simple_count) begin
              simple_index <= 3'd0;
              simple_row   <= 4'd0;
              code_state   <= (simple_count == 3'd4) ? CODE_SIMPLE_TREE : CODE_SIMPLE_WRITE;
            end
          end
        end
        CODE_SIMPLE_TREE: begin
          if (have(fill, input_done, 7'd1)) begin
            simple_tree <= window[0];
            code_state  <= CODE_SIMPLE_WRITE;
          end
        end
        CODE_SIMPLE_WRITE: begin
          if (!writer_busy) begin
            if (simple_row == simple_rows) begin
              code_state <= CODE_WAIT;
            end
            else if (simple_index == simple_count) begin
              simple_index <= 3'd0;
              simple_row   <= simple_row + 4'd1;
            end
            else begin
              simple_index <= simple_index + 3'd1;
            end
          end
        end
        CODE_LENGTH_LENGTHS: begin
          if (length_lengths_ready) begin
            length_space <= length_space_next;
            length_used  <= length_used_next;
            length_order <= length_order + 5'd1;
            if (length_lengths_end) begin
              code_build_sent <= 1'b0;
              code_state      <= CODE_LENGTH_BUILD;
            end
          end
        end
        CODE_LENGTH_BUILD: begin
          if (code_build) begin
            code_build_sent <= 1'b1;
          end
          if (code_build_sent && code_ready) begin
            length_symbol       <= 11'd0;
            length_previous     <= 4'd8;
            length_repeat       <= 16'd0;
            length_repeat_value <= 4'd0;
            length_budget       <= 17'd32768;
            code_state          <= CODE_LENGTHS;
          end
        end
        CODE_LENGTHS: begin
          if ((length_symbol >= {1'b0, code_alphabet}) || length_budget[16] || (length_budget == 17'd0)) begin
            code_state <= CODE_FINISH;
          end
          else if (length_step) begin
            if (code_symbol < 5'd16) begin
              length_budget <= budget_after_length;
              length_symbol <= length_symbol + 11'd1;
              length_repeat <= 16'd0;
              if (code_symbol != 5'd0) begin
                length_previous <= code_symbol[3:0];
              end
            end
            else begin
              repeat_previous <= (code_symbol == 5'd16);
              repeat_extra    <= code_extra;
              code_state      <= CODE_REPEAT;
            end
          end
        end
        CODE_REPEAT: begin
          length_budget       <= budget_after_repeat;
          length_symbol       <= length_symbol + repeat_delta[10:0];
          length_repeat       <= repeat_next;
          length_repeat_value <= repeat_value;
          code_state          <= CODE_LENGTHS;
        end
        CODE_FINISH: begin
          if (!writer_busy) begin
            code_state <= CODE_WAIT;
          end
        end
        CODE_WAIT: begin
          if (writer_done) begin
            code_done  <= 1'b1;
            code_state <= CODE_IDLE;
          end
        end
        default: begin
          code_state <= CODE_IDLE;
        end
      endcase

      if (stop_readers) begin
        code_state <= CODE_IDLE;
      end
    end
  end

endmodule
