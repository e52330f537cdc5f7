// Stream control and stream record

module dce_stream_record
  import dce_lane_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  decoder_state_t   state,
  output logic             state_owned,
  output decoder_state_t   state_next,

  input  logic             lctl_cmd_valid,
  input  logic [1:0]       lctl_cmd_op,
  input  logic [5:0]       lctl_cmd_stream,
  input  logic [19:0]      lctl_cmd_base,
  input  logic [15:0]      lctl_cmd_size,
  output logic             lctl_busy,
  output logic             lctl_evt_valid,
  input  logic             lctl_evt_ready,
  output logic [3:0]       lctl_evt_code,
  output logic [31:0]      lctl_evt_info,
  output logic             lctl_safe,

  output logic [5:0]       stream,
  output logic [19:0]      region_base,
  output logic [15:0]      region_size,
  output logic             stream_open,
  output logic             pending_save,
  output logic             stop_request,
  output logic             final_state,
  output logic             stop_readers,

  input  logic             fault_decode,
  input  logic             fault_state,
  input  logic             fault_code,
  output logic             fault_q,
  input  logic             header_stop,
  input  logic [3:0]       header_stop_code,

  input  logic [6:0]       fill,
  input  logic             input_done,
  input  logic [34:0]      position,
  input  logic             symbol_busy,
  input  logic             build_busy,
  input  logic             writer_busy,
  input  logic             history_busy,
  input  logic             commit_pending,
  input  logic             resolve_request,
  input  code_state_t      code_state,
  input  switch_state_t    switch_state,
  input  logic             cache_idle,
  input  logic             cache_request,
  input  logic             cache_finished,
  input  logic             token_room,
  input  logic             token_push,
  input  logic             token_empty,
  input  logic             memory_accept,
  input  logic             memory_quiet,
  input  logic             response_valid,
  input  logic [255:0]     response_data,

  input  logic [31:0][7:0] history_bytes,
  input  logic [31:0]      history_valid,
  input  logic [1:0]       history_recent,
  input  logic [3:0][23:0] ring,
  input  logic [31:0]      output_position,
  input  logic [31:0]      distance_count,
  input  logic [4:0]       window_bits,
  input  logic             last,
  input  logic [24:0]      remaining,
  input  logic [24:0]      insert_left,
  input  logic [24:0]      copy_length,
  input  logic             implicit_distance,
  input  logic [2:0][7:0]  type_count,
  input  logic [2:0][7:0]  type_current,
  input  logic [2:0][7:0]  type_previous,
  input  logic [2:0][24:0] block_left,
  input  logic [7:0]       literal_trees,
  input  logic [7:0]       distance_trees,
  input  logic [1:0]       postfix,
  input  logic [3:0]       direct_code,
  input  logic [127:0]     modes,
  input  logic [24:0]      block_length,

  output record_state_t    restore_state,
  output record_block_t    restore_block,
  output record_modes_t    restore_modes,
  output logic             restore_state_load,
  output logic             restore_block_load,
  output logic             restore_modes_load,
  output logic             resume_uncompressed,

  output logic             input_enable,
  output logic             input_flush,
  output logic             reader_hold,
  output logic             reader_clear,
  output logic [31:0]      reader_clear_byte,
  output logic [5:0]       control_advance,
  output logic             token_clear,
  output logic             token_flush,
  output logic             token_push_request,
  output logic [53:0]      token_payload,
  output logic             cache_reset_all,
  output logic             rows_clear,
  output logic             cache_request_resume,
  output logic [2:0]       cache_kind,
  output logic [2:0]       cache_switch,
  output logic [9:0]       cache_count,
  output logic [15:0]      cache_offset,
  output logic [3:0]       cache_rows,
  output logic             history_clear,
  output logic             history_load,
  output logic [31:0][7:0] history_load_bytes,
  output logic [31:0]      history_load_valid,
  output logic             distance_clear,
  output logic             distance_load,
  output logic             modes_load,
  output logic             memory_valid,
  output logic             memory_write,
  output logic [15:0]      memory_offset,
  output logic [255:0]     memory_data
);

  logic             pending_close;
  logic [2:0]       save_phase;
  logic [34:0]      block_start_position;
  logic [2:0]       resume_word;
  logic [2:0]       resume_bit;
  logic [2:0]       resume_switch;
  logic             resume_waiting;
  logic [2:0]       resume_phase;
  logic [2:0]       record_word;
  logic             record_boundary;
  logic [3:0]       final_code;
  logic [31:0]      final_info;
  logic             final_token;
  logic             final_pushed;
  logic             readback_sent;
  logic [2:0]       fault_terms;
  logic [34:0]      fault_position;
  logic             safe_point;
  logic             quiet;
  logic             needs_readback;
  record_state_t    record_state;
  record_block_t    record_block;
  record_modes_t    record_modes;
  logic [255:0]     record_word_data;

  assign stream_open = (state == S_IDLE) && lctl_cmd_valid && ((lctl_cmd_op == COMMAND_OPEN) || (lctl_cmd_op == COMMAND_RESUME));

  // Safe points
  always_comb begin
    case (state)
      S_STREAM_HEADER,
      S_BLOCK_START,
      S_COMMAND,
      S_LITERAL,
      S_DISTANCE,
      S_UNCOMPRESSED,
      S_METADATA: safe_point = 1'b1;
      default:    safe_point = 1'b0;
    endcase
  end

  always_comb begin
    case (state)
      S_IDLE,
      S_FAIL,
      S_STOP,
      S_CLOSE,
      S_FINAL,
      S_EVENT: final_state = 1'b1;
      default: final_state = 1'b0;
    endcase
  end

  // Read the last record word back before an event that hands the record
  // over, so that its writes have been executed whatever the memory latency
  assign needs_readback = ((final_code == EVENT_SAVED) || (final_code == EVENT_FIRMWARE) || (final_code == EVENT_REGION)) &&
                          (region_size >= 16'd8);

  // Show a safe point only with the save already pending, which is the cycle
  // that takes it. A save on lctl_cmd is noted a cycle later, when the lane
  // may have left for a header or a block switch that needs more input.
  assign lctl_safe    = lctl_busy && pending_save && safe_point;
  assign stop_request = pending_close && !final_state;
  assign quiet        = !symbol_busy && cache_idle && !build_busy && !writer_busy && !history_busy &&
                        !commit_pending && !resolve_request &&
                        (code_state == CODE_IDLE) && (switch_state == SWITCH_IDLE);
  assign fault_q      = |fault_terms;
  assign stop_readers = (fault_q || stop_request || (state == S_FAIL) || (state == S_STOP) || (state == S_CLOSE)) &&
                        !(state == S_FINAL) && !(state == S_EVENT);

  assign lctl_evt_code = final_code;
  assign lctl_evt_info = final_info;

  // Record words
  always_comb begin
    record_state                 = '0;
    record_state.history_valid   = history_valid;
    record_state.ring            = ring;
    record_state.input_byte      = position[34:3];
    record_state.input_bit       = position[2:0];
    record_state.output_position = output_position;
    record_state.distance_count  = distance_count;
    record_state.window_bits     = window_bits;
    record_state.phase           = record_boundary ? PHASE_BOUNDARY : save_phase;
    record_state.last            = last;
    record_state.recent          = history_recent;

    record_block                   = '0;
    record_block.remaining         = remaining;
    record_block.insert_left       = insert_left;
    record_block.copy_length       = copy_length;
    record_block.implicit_distance = implicit_distance;
    record_block.type_count        = type_count;
    record_block.type_current      = type_current;
    record_block.type_previous     = type_previous;
    record_block.block_left        = block_left;
    record_block.literal_trees     = literal_trees;
    record_block.distance_trees    = distance_trees;
    record_block.postfix           = postfix;
    record_block.direct_code       = direct_code;

    record_modes        = '0;
    record_modes.modes  = modes;
    record_modes.length = block_length;

    case (record_word)
      3'd0:    record_word_data = history_bytes;
      3'd1:    record_word_data = record_state;
      3'd2:    record_word_data = record_block;
      default: record_word_data = record_modes;
    endcase
  end

  assign restore_state = record_state_t'(response_data);
  assign restore_block = record_block_t'(response_data);
  assign restore_modes = record_modes_t'(response_data);

  // Resume loads, one record word at a time
  assign restore_state_load  = (state == S_RESUME_WAIT) && response_valid && (resume_word == 3'd1);
  assign restore_block_load  = (state == S_RESUME_WAIT) && response_valid && (resume_word == 3'd2);
  assign restore_modes_load  = (state == S_RESUME_WAIT) && response_valid && (resume_word == 3'd3);
  assign resume_uncompressed = (state == S_RESUME_DISPATCH) && (resume_phase == PHASE_UNCOMPRESSED);

  // Strobes of the stream states
  always_comb begin
    input_enable         = lctl_busy;
    reader_hold          = ((state == S_RESUME_READ) || (state == S_RESUME_WAIT)) && (resume_word < 3'd2);
    input_flush          = 1'b0;
    reader_clear         = 1'b0;
    reader_clear_byte    = 32'd0;
    control_advance      = 6'd0;
    token_clear          = 1'b0;
    token_flush          = 1'b0;
    token_push_request   = 1'b0;
    token_payload        = 54'd0;
    cache_reset_all      = 1'b0;
    rows_clear           = 1'b0;
    cache_request_resume = 1'b0;
    cache_kind           = 3'd0;
    cache_switch         = 3'd0;
    cache_count          = 10'd0;
    cache_offset         = 16'd0;
    cache_rows           = 4'd0;
    history_clear        = 1'b0;
    history_load         = 1'b0;
    history_load_bytes   = history_bytes;
    history_load_valid   = history_valid;
    distance_clear       = 1'b0;
    distance_load        = 1'b0;
    modes_load           = 1'b0;
    memory_valid         = 1'b0;
    memory_write         = 1'b0;
    memory_offset        = 16'd0;
    memory_data          = record_word_data;

    case (state)
      S_IDLE: begin
        if (stream_open) begin
          input_flush     = 1'b1;
          reader_clear    = 1'b1;
          token_clear     = 1'b1;
          cache_reset_all = 1'b1;
          rows_clear      = 1'b1;
          history_clear   = 1'b1;
          distance_clear  = 1'b1;
        end
      end

      S_OPEN: begin
        memory_valid  = (region_size >= 16'd8);
        memory_write  = 1'b1;
        memory_offset = REGION_TAIL;
        memory_data   = {64'hFFFF_FFFF_FFFF_FFFF, 192'd0};
      end

      S_OPEN_READ: begin
        memory_valid  = 1'b1;
        memory_offset = REGION_TAIL;
      end

      S_RESUME_READ: begin
        memory_valid  = 1'b1;
        memory_offset = {13'd0, resume_word};
      end

      S_RESUME_WAIT: begin
        if (response_valid) begin
          case (resume_word)
            3'd0: begin
              history_load       = 1'b1;
              history_load_bytes = response_data;
              history_load_valid = '1;
            end
            3'd1: begin
              history_load       = 1'b1;
              history_load_valid = restore_state.history_valid;
              distance_load      = 1'b1;
              reader_clear       = 1'b1;
              reader_clear_byte  = restore_state.input_byte;
            end
            3'd3: begin
              modes_load = 1'b1;
            end
            default: begin
            end
          endcase
        end
      end

      S_RESUME_SKIP: begin
        if (have(fill, input_done, {4'd0, resume_bit})) begin
          control_advance = {3'd0, resume_bit};
        end
      end

      // Rebuild the block-switch tables of the saved meta-block
      S_RESUME_SWITCH: begin
        if (cache_idle && !resume_waiting && (resume_switch < 3'd6) && (type_count[resume_switch[2:1]] != 8'd0)) begin
          cache_request_resume = 1'b1;
          cache_kind           = 3'd3;
          cache_switch         = resume_switch;
          cache_count          = resume_switch[0] ? 10'd26 : {2'b00, type_count[resume_switch[2:1]]} + 10'd3;
          cache_offset         = REGION_SWITCH_CODE + {11'd0, resume_switch[2:1], 3'b000} + (resume_switch[0] ? 16'd6 : 16'd0);
          cache_rows           = resume_switch[0] ? 4'd1 : 4'((({2'b00, type_count[resume_switch[2:1]]} + 10'd3) + 10'd63) >> 6);
        end
      end

      S_BLOCK_RECORD: begin
        memory_valid  = 1'b1;
        memory_write  = 1'b1;
        memory_offset = {13'd0, record_word};
      end

      S_SAVE: begin
        token_flush = 1'b1;
      end

      S_SAVE_WRITE: begin
        memory_valid  = (record_word < 3'd4);
        memory_write  = 1'b1;
        memory_offset = {13'd0, record_word};
        input_flush   = (record_word == 3'd4);
      end

      S_CLOSE,
      S_FAIL,
      S_STOP: begin
        input_flush = 1'b1;
        token_flush = 1'b1;
      end

      S_FINAL: begin
        token_flush = 1'b1;
        if (needs_readback && !readback_sent) begin
          memory_valid  = 1'b1;
          memory_offset = REGION_RECORD_LAST;
        end
        if (final_token && !final_pushed && token_room) begin
          token_push_request = 1'b1;
          token_payload      = {18'd0, final_info, final_code};
        end
      end

      default: begin
      end
    endcase
  end

  // Next state of the stream states
  always_comb begin
    state_owned = 1'b1;
    state_next  = state;
    case (state)
      S_IDLE: begin
        if (stream_open) begin
          state_next = (lctl_cmd_op == COMMAND_OPEN) ? S_OPEN : S_RESUME_READ;
        end
      end

      S_OPEN: begin
        if (region_size < 16'd8) begin
          state_next = S_STOP;
        end
        else if (memory_accept) begin
          state_next = S_OPEN_READ;
        end
      end

      // Read the tail word back before decoding, so that the write at open
      // has been executed before the window-copy engine can write its count
      S_OPEN_READ: begin
        if (memory_accept) begin
          state_next = S_OPEN_WAIT;
        end
      end

      S_OPEN_WAIT: begin
        if (response_valid) begin
          state_next = S_STREAM_HEADER;
        end
      end

      S_RESUME_READ: begin
        if (memory_accept) begin
          state_next = S_RESUME_WAIT;
        end
      end

      S_RESUME_WAIT: begin
        if (response_valid) begin
          state_next = (resume_word == 3'd3) ? S_RESUME_SKIP : S_RESUME_READ;
        end
      end

      S_RESUME_SKIP: begin
        if (have(fill, input_done, {4'd0, resume_bit})) begin
          state_next = ((resume_phase == PHASE_COMMAND) || (resume_phase == PHASE_LITERAL) || (resume_phase == PHASE_DISTANCE)) ?
                       S_RESUME_SWITCH : S_RESUME_DISPATCH;
        end
      end

      S_RESUME_SWITCH: begin
        if (resume_switch == 3'd6) begin
          state_next = S_RESUME_DISPATCH;
        end
      end

      S_RESUME_DISPATCH: begin
        case (resume_phase)
          PHASE_STREAM:       state_next = S_STREAM_HEADER;
          PHASE_BOUNDARY:     state_next = S_BLOCK_START;
          PHASE_COMMAND:      state_next = S_COMMAND;
          PHASE_LITERAL:      state_next = S_LITERAL;
          PHASE_DISTANCE:     state_next = S_DISTANCE;
          PHASE_UNCOMPRESSED: state_next = S_UNCOMPRESSED;
          default:            state_next = S_METADATA;
        endcase
      end

      S_BLOCK_START: begin
        if (pending_save) begin
          state_next = S_SAVE;
        end
        else if (!history_busy) begin
          state_next = S_BLOCK_RECORD;
        end
      end

      S_BLOCK_RECORD: begin
        if (memory_accept && (record_word == 3'd3)) begin
          state_next = S_ISLAST;
        end
      end

      S_SAVE: begin
        if (quiet) begin
          state_next = S_SAVE_WRITE;
        end
      end

      S_SAVE_WRITE: begin
        if (record_word == 3'd4) begin
          state_next = S_FINAL;
        end
      end

      S_FAIL,
      S_STOP,
      S_CLOSE: begin
        if (quiet) begin
          state_next = S_FINAL;
        end
      end

      S_FINAL: begin
        if (token_empty && memory_quiet && (!final_token || final_pushed) && !token_push &&
            (!needs_readback || readback_sent)) begin
          state_next = S_EVENT;
        end
      end

      S_EVENT: begin
        if (lctl_evt_ready) begin
          state_next = S_IDLE;
        end
      end

      default: begin
        state_owned = 1'b0;
      end
    endcase
  end

  // Stream registers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lctl_busy       <= 1'b0;
      lctl_evt_valid  <= 1'b0;
      pending_save    <= 1'b0;
      pending_close   <= 1'b0;
      record_boundary <= 1'b0;
      fault_terms     <= 3'd0;
    end
    else begin
      // Take commands for a busy lane
      if (lctl_cmd_valid && lctl_busy) begin
        if ((lctl_cmd_op == COMMAND_SAVE) && !pending_close) begin
          pending_save <= 1'b1;
        end
        if (lctl_cmd_op == COMMAND_CLOSE) begin
          pending_close <= 1'b1;
          pending_save  <= 1'b0;
        end
      end

      // Note the phase of a save at its safe point
      if (pending_save) begin
        case (state)
          S_STREAM_HEADER: save_phase <= PHASE_STREAM;
          S_BLOCK_START:   save_phase <= PHASE_BOUNDARY;
          S_UNCOMPRESSED:  save_phase <= PHASE_UNCOMPRESSED;
          S_METADATA:      save_phase <= PHASE_METADATA;
          S_COMMAND:       save_phase <= PHASE_COMMAND;
          S_LITERAL:       save_phase <= PHASE_LITERAL;
          S_DISTANCE:      save_phase <= PHASE_DISTANCE;
          default: begin
          end
        endcase
      end

      // Stop on a header that the lane cannot take
      if (header_stop) begin
        final_code  <= header_stop_code;
        final_info  <= block_start_position[34:3];
        final_token <= 1'b1;
      end

      case (state)
        S_IDLE: begin
          if (stream_open) begin
            stream        <= lctl_cmd_stream;
            region_base   <= lctl_cmd_base;
            region_size   <= lctl_cmd_size;
            lctl_busy     <= 1'b1;
            pending_save  <= 1'b0;
            pending_close <= 1'b0;
            resume_word   <= 3'd0;
            final_pushed  <= 1'b0;
            readback_sent <= 1'b0;
            final_token   <= 1'b0;
          end
        end

        S_OPEN: begin
          if (region_size < 16'd8) begin
            final_code  <= EVENT_REGION;
            final_info  <= 32'd0;
            final_token <= 1'b1;
          end
        end

        S_RESUME_WAIT: begin
          if (response_valid) begin
            if (resume_word == 3'd1) begin
              resume_bit   <= restore_state.input_bit;
              resume_phase <= restore_state.phase;
            end
            resume_word <= resume_word + 3'd1;
          end
        end

        S_RESUME_SKIP: begin
          if (have(fill, input_done, {4'd0, resume_bit})) begin
            resume_switch  <= 3'd0;
            resume_waiting <= 1'b0;
          end
        end

        S_RESUME_SWITCH: begin
          if (resume_switch != 3'd6) begin
            if (resume_waiting) begin
              if (cache_finished) begin
                resume_waiting <= 1'b0;
                resume_switch  <= resume_switch + 3'd1;
              end
            end
            else if (type_count[resume_switch[2:1]] == 8'd0) begin
              resume_switch <= resume_switch + 3'd1;
            end
            else if (cache_request) begin
              resume_waiting <= 1'b1;
            end
          end
        end

        S_RESUME_DISPATCH: begin
          save_phase <= resume_phase;
        end

        S_BLOCK_START: begin
          if (!pending_save && !history_busy) begin
            block_start_position <= position;
            record_boundary      <= 1'b1;
            record_word          <= 3'd0;
          end
        end

        S_BLOCK_RECORD: begin
          if (memory_accept) begin
            record_word <= record_word + 3'd1;
            if (record_word == 3'd3) begin
              record_boundary <= 1'b0;
            end
          end
        end

        S_STREAM_TAIL: begin
          if (token_push) begin
            final_code  <= EVENT_END;
            final_info  <= position[34:3];
            final_token <= 1'b0;
          end
        end

        S_SAVE: begin
          if (quiet) begin
            record_word     <= 3'd0;
            record_boundary <= 1'b0;
          end
        end

        S_SAVE_WRITE: begin
          if (memory_accept) begin
            record_word <= record_word + 3'd1;
          end
          if (record_word == 3'd4) begin
            final_code  <= EVENT_SAVED;
            final_info  <= position[34:3];
            final_token <= 1'b0;
          end
        end

        S_FINAL: begin
          if (token_push) begin
            final_pushed <= 1'b1;
          end
          if (memory_accept) begin
            readback_sent <= 1'b1;
          end
          if (token_empty && memory_quiet && (!final_token || final_pushed) && !token_push &&
              (!needs_readback || readback_sent)) begin
            lctl_evt_valid <= 1'b1;
          end
        end

        S_EVENT: begin
          if (lctl_evt_ready) begin
            lctl_evt_valid <= 1'b0;
            lctl_busy      <= 1'b0;
          end
        end

        default: begin
        end
      endcase

      // End decoding on a fault or a close, from any state
      fault_terms <= {fault_decode, fault_state, fault_code} & {3{!final_state}};
      if (!fault_q) begin
        fault_position <= position;
      end
      if (fault_q && !final_state) begin
        final_code  <= EVENT_ERROR;
        final_info  <= fault_position[34:3];
        final_token <= 1'b1;
      end
      else if (stop_request) begin
        final_code  <= EVENT_CLOSED;
        final_info  <= position[34:3];
        final_token <= 1'b1;
      end
    end
  end

endmodule
