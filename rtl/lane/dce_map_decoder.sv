// Context-map decoder

module dce_map_decoder
  import dce_lane_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  decoder_state_t   state,
  output logic             state_owned,
  output decoder_state_t   state_next,

  input  logic [95:0]      window,
  input  logic [6:0]       fill,
  input  logic             input_done,
  input  logic             halt,
  input  logic             stream_open,
  input  logic [8:0]       map_trees,
  input  logic [12:0]      map_size,
  input  logic [15:0]      map_base,
  input  logic [9:0]       code_alphabet,
  input  logic             code_to_buffer,
  input  logic             code_save,
  input  logic [15:0]      code_offset,
  input  logic             code_free,
  input  logic             code_done,
  input  logic             cache_idle,
  input  logic             cache_requested,
  input  logic             cache_started,
  input  logic             cache_all_built,
  input  logic [7:0]       pool_base,
  input  logic             symbol_busy,
  input  logic             build_busy,
  input  logic             symbol_start,
  input  logic             symbol_valid,
  input  logic [9:0]       symbol,
  input  logic             writer_busy,
  input  logic             writer_done,
  input  logic             writer_begin,
  input  logic             writer_finish,
  input  logic             memory_accept,
  input  logic             response_valid,
  input  logic [255:0]     response_data,
  input  logic [255:0]     length_read_data,

  output logic             map_code_load,
  output logic [9:0]       map_code_alphabet,
  output logic             fault_state,
  output logic [5:0]       control_advance,
  output logic             code_call_request,
  output logic             writer_begin_request,
  output logic [12:0]      writer_count,
  output logic             writer_byte_mode,
  output logic             writer_to_buffer,
  output logic             writer_save,
  output logic [15:0]      writer_offset,
  output logic             writer_put,
  output logic [7:0]       writer_put_value,
  output logic [12:0]      writer_put_count,
  output logic             writer_finish_request,
  output logic             cache_request_map,
  output logic [2:0]       cache_kind,
  output logic [9:0]       cache_count,
  output logic             cache_header,
  output logic             symbol_start_request,
  output logic [5:0]       symbol_row,
  output logic [7:0]       symbol_pool_base,
  output logic             memory_valid,
  output logic [15:0]      memory_offset,
  output logic             list_read,
  output logic             list_write,
  output logic [5:0]       list_address,
  output logic [255:0]     list_data
);

  logic [12:0]      map_index;
  logic [4:0]       map_run_limit;
  logic [9:0]       map_symbol;
  logic [9:0]       map_alphabet;
  logic             finish_sent;
  logic [7:0]       order_word;
  logic [5:0]       order_entry;
  logic [7:0]       order_value;
  logic [7:0]       order_taken;
  logic [7:0]       order_carry;
  logic [2:0]       order_row;
  logic [3:0]       order_init_row;
  logic [24:0]      run_value;
  logic [12:0]      map_run;
  logic [4:0]       order_column;
  logic [2:0]       order_top;
  logic [12:0]      order_index;
  logic [7:0]       order_insert;
  logic [4:0]       order_removed;
  logic [255:0]     order_front;

  // Move-to-front step on one row of the list
  function automatic logic [255:0] front_insert(input logic [255:0] row, input logic [7:0] value, input logic [4:0] removed);
    logic [255:0] result;
    result[7:0] = value;
    for (int index = 1; index < 32; index++) begin
      if (index <= removed) begin
        result[8 * index +: 8] = row[8 * (index - 1) +: 8];
      end
      else begin
        result[8 * index +: 8] = row[8 * index +: 8];
      end
    end
    return result;
  endfunction

  // Context map runs
  assign run_value = one_hot(map_symbol[4:0]) + ({1'b0, window[23:0]} & {1'b0, low_mask(map_symbol[4:0])});
  assign map_run   = run_value[12:0];

  // Move-to-front list position of the current entry
  assign order_column = order_value[4:0];
  assign order_top    = order_value[7:5];
  assign order_index  = {order_word[7:0], 5'd0} + {7'd0, order_entry};

  // One list row shifter serves both move-to-front steps
  assign order_insert  = (state == S_ORDER_TOP) ? length_read_data[8 * order_column +: 8] :
                         (order_row == 3'd0) ? order_taken : order_carry;
  assign order_removed = ((state == S_ORDER_TOP) || (order_row == order_top)) ? order_column : 5'd31;
  assign order_front   = front_insert(length_read_data, order_insert, order_removed);

  assign map_code_load     = (state == S_MAP_START) && have(fill, input_done, 7'd5);
  assign map_code_alphabet = {1'b0, map_trees} + (window[0] ? {5'd0, window[4:1]} + 10'd1 : 10'd0);

  // A run of RLEMAX 14 to 16 can reach 131,071 entries, more than map_run holds, and is past every map
  assign fault_state = (state == S_MAP_APPLY) && (map_symbol != 10'd0) && (map_symbol <= {5'd0, map_run_limit}) &&
                       (({1'b0, map_index} + {1'b0, map_run} > {1'b0, map_size}) || (run_value[16:13] != 4'd0));

  // Strobes of the map states
  always_comb begin
    control_advance       = 6'd0;
    code_call_request     = 1'b0;
    writer_begin_request  = 1'b0;
    writer_count          = {3'd0, code_alphabet};
    writer_byte_mode      = 1'b0;
    writer_to_buffer      = code_to_buffer;
    writer_save           = code_save;
    writer_offset         = code_offset;
    writer_put            = 1'b0;
    writer_put_value      = 8'd0;
    writer_put_count      = 13'd1;
    writer_finish_request = 1'b0;
    cache_request_map     = 1'b0;
    cache_kind            = 3'd0;
    cache_count           = 10'd0;
    cache_header          = 1'b0;
    symbol_start_request  = 1'b0;
    symbol_row            = 6'd0;
    symbol_pool_base      = 8'd0;
    memory_valid          = 1'b0;
    memory_offset         = 16'd0;
    list_read             = 1'b0;
    list_write            = 1'b0;
    list_address          = {3'd0, order_row};
    list_data             = 256'd0;

    case (state)
      S_MAP_START: begin
        if (have(fill, input_done, 7'd5)) begin
          control_advance = window[0] ? 6'd5 : 6'd1;
        end
      end

      S_MAP_CODE: begin
        if (code_free && !writer_busy) begin
          code_call_request    = 1'b1;
          writer_begin_request = 1'b1;
        end
      end

      S_MAP_BUILD: begin
        cache_request_map = cache_idle && !cache_requested;
        cache_kind        = 3'd4;
        cache_count       = map_alphabet;
        cache_header      = 1'b1;
      end

      S_MAP_WAIT: begin
        if (cache_all_built && !writer_busy) begin
          writer_begin_request = 1'b1;
          writer_count         = map_size;
          writer_byte_mode     = 1'b1;
          writer_to_buffer     = 1'b0;
          writer_save          = 1'b1;
          writer_offset        = map_base;
        end
      end

      S_MAP_SYMBOL: begin
        if ((map_index != map_size) && !symbol_busy && !build_busy && !writer_busy && have(fill, input_done, 7'd31)) begin
          symbol_start_request = 1'b1;
          symbol_row           = ROW_COMMAND;
          symbol_pool_base     = pool_base;
        end
      end

      S_MAP_APPLY: begin
        writer_put = 1'b1;
        if (map_symbol == 10'd0) begin
          writer_put_value = 8'd0;
        end
        else if (map_symbol <= {5'd0, map_run_limit}) begin
          writer_put_value = 8'd0;
          writer_put_count = map_run;
          control_advance  = {1'b0, map_symbol[4:0]};
        end
        else begin
          writer_put_value = 8'(map_symbol - {5'd0, map_run_limit});
        end
      end

      S_MAP_FINISH,
      S_ORDER_FINISH: begin
        writer_finish_request = !writer_busy && !finish_sent;
      end

      S_MAP_ORDER_BIT: begin
        if (have(fill, input_done, 7'd1)) begin
          control_advance = 6'd1;
        end
      end

      // Fill the list with 0 to 255, then start the second pass over the map
      S_ORDER_INIT: begin
        if (order_init_row < 4'd8) begin
          list_write   = 1'b1;
          list_address = {3'd0, order_init_row[2:0]};
          for (int index = 0; index < 32; index++) begin
            list_data[8 * index +: 8] = {order_init_row[2:0], index[4:0]};
          end
        end
        else if (!writer_busy) begin
          writer_begin_request = 1'b1;
          writer_count         = map_size;
          writer_byte_mode     = 1'b1;
          writer_to_buffer     = 1'b0;
          writer_save          = 1'b1;
          writer_offset        = map_base;
        end
      end

      S_ORDER_FETCH: begin
        memory_valid  = 1'b1;
        memory_offset = map_base + {8'd0, order_word};
      end

      S_ORDER_ENTRY: begin
        if (!writer_busy && (order_index != map_size) && !order_entry[5]) begin
          list_read    = 1'b1;
          list_address = {3'd0, response_data[8 * order_entry[4:0] + 5 +: 3]};
        end
      end

      S_ORDER_TOP: begin
        if (order_top == 3'd0) begin
          list_write       = 1'b1;
          list_address     = 6'd0;
          list_data        = order_front;
          writer_put       = 1'b1;
          writer_put_value = length_read_data[8 * order_column +: 8];
        end
        else begin
          list_read    = 1'b1;
          list_address = 6'd0;
        end
      end

      S_ORDER_ROW: begin
        list_write   = 1'b1;
        list_address = {3'd0, order_row};
        list_data    = order_front;
        if (order_row == order_top) begin
          writer_put       = 1'b1;
          writer_put_value = order_taken;
        end
      end

      S_ORDER_NEXT_ROW: begin
        list_read    = 1'b1;
        list_address = {3'd0, order_row};
      end

      default: begin
      end
    endcase

    if (halt) begin
      list_write = 1'b0;
    end
  end

  // Next state of the map states
  always_comb begin
    state_owned = 1'b1;
    state_next  = state;
    case (state)
      S_MAP_START: begin
        if (have(fill, input_done, 7'd5)) begin
          state_next = S_MAP_CODE;
        end
      end

      S_MAP_CODE: begin
        if (code_done) begin
          state_next = S_MAP_BUILD;
        end
      end

      S_MAP_BUILD: begin
        if (cache_started) begin
          state_next = S_MAP_WAIT;
        end
      end

      S_MAP_WAIT: begin
        if (cache_all_built && !writer_busy) begin
          state_next = S_MAP_SYMBOL;
        end
      end

      S_MAP_SYMBOL: begin
        if (map_index == map_size) begin
          state_next = S_MAP_FINISH;
        end
        else if (symbol_start) begin
          state_next = S_MAP_DECODE;
        end
      end

      // Register the map symbol before use, to keep the run arithmetic
      // off the table read
      S_MAP_DECODE: begin
        if (symbol_valid) begin
          state_next = S_MAP_APPLY;
        end
      end

      S_MAP_APPLY: begin
        state_next = S_MAP_SYMBOL;
      end

      S_MAP_FINISH: begin
        if (writer_done) begin
          state_next = S_MAP_ORDER_BIT;
        end
      end

      S_MAP_ORDER_BIT: begin
        if (have(fill, input_done, 7'd1)) begin
          state_next = window[0] ? S_ORDER_INIT : S_MAP_DONE;
        end
      end

      S_ORDER_INIT: begin
        if ((order_init_row >= 4'd8) && writer_begin) begin
          state_next = S_ORDER_FETCH;
        end
      end

      S_ORDER_FETCH: begin
        if (memory_accept) begin
          state_next = S_ORDER_FETCH_WAIT;
        end
      end

      S_ORDER_FETCH_WAIT: begin
        if (response_valid) begin
          state_next = S_ORDER_ENTRY;
        end
      end

      S_ORDER_ENTRY: begin
        if (order_index == map_size) begin
          state_next = S_ORDER_FINISH;
        end
        else if (order_entry[5]) begin
          state_next = S_ORDER_FETCH;
        end
        else if (list_read) begin
          state_next = S_ORDER_TOP;
        end
      end

      S_ORDER_TOP: begin
        state_next = (order_top == 3'd0) ? S_ORDER_ENTRY : S_ORDER_ROW;
      end

      S_ORDER_ROW: begin
        state_next = (order_row == order_top) ? S_ORDER_ENTRY : S_ORDER_NEXT_ROW;
      end

      S_ORDER_NEXT_ROW: begin
        state_next = S_ORDER_ROW;
      end

      S_ORDER_FINISH: begin
        if (writer_done) begin
          state_next = S_MAP_DONE;
        end
      end

      default: begin
        state_owned = 1'b0;
      end
    endcase
  end

  // Map registers
  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      case (state)
        S_IDLE: begin
          if (stream_open) begin
            finish_sent <= 1'b0;
          end
        end

        S_MAP_START: begin
          if (have(fill, input_done, 7'd5)) begin
            map_run_limit <= window[0] ? {1'b0, window[4:1]} + 5'd1 : 5'd0;
            map_alphabet  <= map_code_alphabet;
          end
        end

        S_MAP_WAIT: begin
          if (cache_all_built && !writer_busy) begin
            map_index <= 13'd0;
          end
        end

        S_MAP_SYMBOL: begin
          if (map_index == map_size) begin
            finish_sent <= 1'b0;
          end
        end

        S_MAP_DECODE: begin
          if (symbol_valid) begin
            map_symbol <= symbol;
          end
        end

        S_MAP_APPLY: begin
          if ((map_symbol != 10'd0) && (map_symbol <= {5'd0, map_run_limit})) begin
            map_index <= map_index + map_run;
          end
          else begin
            map_index <= map_index + 13'd1;
          end
        end

        S_MAP_FINISH,
        S_ORDER_FINISH: begin
          if (writer_finish) begin
            finish_sent <= 1'b1;
          end
        end

        S_MAP_ORDER_BIT: begin
          if (have(fill, input_done, 7'd1)) begin
            order_init_row <= 4'd0;
          end
        end

        S_ORDER_INIT: begin
          if (order_init_row < 4'd8) begin
            order_init_row <= order_init_row + 4'd1;
          end
          else if (writer_begin) begin
            order_word <= 8'd0;
          end
        end

        S_ORDER_FETCH_WAIT: begin
          if (response_valid) begin
            order_entry <= 6'd0;
          end
        end

        S_ORDER_ENTRY: begin
          if (order_index == map_size) begin
            finish_sent <= 1'b0;
          end
          else if (order_entry[5]) begin
            order_word <= order_word + 8'd1;
          end
          else if (list_read) begin
            order_value <= response_data[8 * order_entry[4:0] +: 8];
          end
        end

        S_ORDER_TOP: begin
          if (order_top == 3'd0) begin
            order_entry <= order_entry + 6'd1;
          end
          else begin
            order_taken <= length_read_data[8 * order_column +: 8];
            order_row   <= 3'd0;
          end
        end

        S_ORDER_ROW: begin
          order_carry <= length_read_data[255:248];
          if (order_row == order_top) begin
            order_entry <= order_entry + 6'd1;
          end
          else begin
            order_row <= order_row + 3'd1;
          end
        end

        default: begin
        end
      endcase
    end
  end

endmodule
