// Code-length row writer

module dce_length_writer (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic         begin_tree,
  input  logic [12:0]  entry_count,
  input  logic         byte_mode,
  input  logic         half,
  input  logic         to_buffer,
  input  logic         save,
  input  logic [15:0]  save_offset,

  input  logic         put,
  input  logic [7:0]   put_value,
  input  logic [12:0]  put_count,
  input  logic         set,
  input  logic [5:0]   set_index,
  input  logic         next_row,
  input  logic         finish,

  output logic         busy,
  output logic         done,
  output logic [14:0][9:0] histogram,
  output logic [10:0]  symbol_total,

  input  logic         length_port_free,
  output logic         length_write,
  output logic [5:0]   length_address,
  output logic [255:0] length_data,

  output logic         memory_valid,
  output logic [15:0]  memory_offset,
  output logic [255:0] memory_data,
  input  logic         memory_accept
);

  typedef enum logic [2:0] {
    WRITER_IDLE,
    WRITER_SET,
    WRITER_RUN,
    WRITER_FLUSH,
    WRITER_FINISH,
    WRITER_HISTOGRAM
  } writer_state_t;

  writer_state_t state;
  writer_state_t after_flush;

  logic [255:0] row;
  logic         row_clock;
  logic         row_enable;
  logic         row_clear;
  logic         row_put;
  logic [5:0]   put_position;
  logic [7:0]   row_value;
  logic [7:0]   value;
  logic [5:0]   set_position;
  logic [12:0]  run_left;
  logic [6:0]   position;
  logic [7:0]   row_count;
  logic [7:0]   row_total;
  logic         mode_byte;
  logic         mode_half;
  logic         mode_buffer;
  logic         mode_save;
  logic [15:0]  base_offset;
  logic         buffer_pending;
  logic         memory_pending;
  logic [6:0]   per_row;
  logic [6:0]   room;
  logic [12:0]  skip;
  logic [13:0]  rows_needed;
  logic         last_row;
  logic         histogram_count;
  logic [3:0]   histogram_value;
  logic [9:0]   histogram_step;
  logic [255:0] histogram_word;
  logic [10:0]  total_next;

  assign per_row = mode_byte ? 7'd32 : 7'd64;
  assign room    = per_row - position;
  assign skip    = ({6'd0, room} < run_left) ? {6'd0, room} : run_left;
  assign busy    = (state != WRITER_IDLE);

  // End a run at the last row of its tree or map. A run past the alphabet or the map is found as a fault
  // only in the cycle the run is taken, and its later rows would fall outside the region.
  assign last_row = (row_count + 8'd1 == row_total);

  // Gate the row on its writes and clears
  assign row_enable = row_put || row_clear;

  dce_clock_gate u_row_gate (
    .clock       (core_clk),
    .enable      (row_enable),
    .test_enable (scan_en),
    .gated_clock (row_clock)
  );

  // Entries are stored by mask and shift, because Yosys writes a variable
  // part-select store out as a select with a negative base, which Verilator
  // evaluates wrongly when sign-off simulates the Yosys output.
  always_ff @(posedge row_clock) begin
    if (row_clear) begin
      row <= 256'd0;
    end
    else if (mode_byte) begin
      row <= (row & ~(256'hff << (8 * put_position[4:0]))) | (256'(row_value) << (8 * put_position[4:0]));
    end
    else begin
      row <= (row & ~(256'hf << (4 * put_position))) | (256'(row_value[3:0]) << (4 * put_position));
    end
  end

  // Row writes
  assign length_write   = (state == WRITER_FLUSH) && buffer_pending && length_port_free;
  assign length_address = {mode_half, row_count[4:0]};
  assign length_data    = row;

  always_comb begin
    histogram_word = 256'd0;
    for (int index = 0; index < 15; index++) begin
      histogram_word[10 * index +: 10] = histogram[index];
    end
  end

  assign memory_valid   = ((state == WRITER_FLUSH) && memory_pending) || (state == WRITER_HISTOGRAM);
  assign memory_offset = (state == WRITER_HISTOGRAM) ? base_offset : base_offset + {8'd0, row_count} + {15'd0, !mode_byte};
  assign memory_data    = (state == WRITER_HISTOGRAM) ? histogram_word : row;

  // Entries land in the row at the current position
  always_comb begin
    row_put         = 1'b0;
    row_clear       = 1'b0;
    put_position    = position[5:0];
    row_value       = value;
    histogram_count = 1'b0;
    histogram_value = value[3:0];
    case (state)
      WRITER_IDLE: begin
        row_clear = begin_tree;
      end
      WRITER_SET: begin
        row_put         = 1'b1;
        put_position    = set_position;
        histogram_count = !mode_byte && (value != 8'd0);
      end
      WRITER_RUN: begin
        row_put         = (value != 8'd0);
        histogram_count = !mode_byte && (value != 8'd0);
      end
      WRITER_FLUSH: begin
        row_clear = !buffer_pending && !memory_pending;
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    rows_needed = {1'b0, entry_count} + (byte_mode ? 14'd31 : 14'd63);
  end

  assign histogram_step = 10'd1;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state          <= WRITER_IDLE;
      done           <= 1'b0;
      buffer_pending <= 1'b0;
      memory_pending <= 1'b0;
    end
    else begin
      done <= 1'b0;
      case (state)
        WRITER_IDLE: begin
          if (begin_tree) begin
            mode_byte    <= byte_mode;
            mode_half    <= half;
            mode_buffer  <= to_buffer;
            mode_save    <= save;
            base_offset <= save_offset;
            position     <= 7'd0;
            row_count    <= 8'd0;
            row_total    <= byte_mode ? rows_needed[12:5] : {2'b00, rows_needed[11:6]};
            histogram    <= '0;
          end
          else if (put) begin
            value    <= put_value;
            run_left <= put_count;
            state    <= WRITER_RUN;
          end
          else if (set) begin
            value        <= put_value;
            set_position <= set_index;
            state        <= WRITER_SET;
          end
          else if (next_row) begin
            buffer_pending <= mode_buffer;
            memory_pending <= mode_save;
            after_flush    <= WRITER_IDLE;
            state          <= WRITER_FLUSH;
          end
          else if (finish) begin
            state <= WRITER_FINISH;
          end
        end

        WRITER_SET: begin
          state <= WRITER_IDLE;
        end

        // Zero runs skip to the row end, other runs write one entry a cycle
        WRITER_RUN: begin
          if (value == 8'd0) begin
            position <= position + skip[6:0];
            run_left <= run_left - skip;
            if (skip[6:0] == room) begin
              buffer_pending <= mode_buffer;
              memory_pending <= mode_save;
              after_flush    <= ((run_left == skip) || last_row) ? WRITER_IDLE : WRITER_RUN;
              state          <= WRITER_FLUSH;
            end
            else if (run_left == skip) begin
              state <= WRITER_IDLE;
            end
          end
          else begin
            position <= position + 7'd1;
            run_left <= run_left - 13'd1;
            if (room == 7'd1) begin
              buffer_pending <= mode_buffer;
              memory_pending <= mode_save;
              after_flush    <= ((run_left == 13'd1) || last_row) ? WRITER_IDLE : WRITER_RUN;
              state          <= WRITER_FLUSH;
            end
            else if (run_left == 13'd1) begin
              state <= WRITER_IDLE;
            end
          end
        end

        // Write the row to the buffer and the region, then clear it
        WRITER_FLUSH: begin
          if (length_write) begin
            buffer_pending <= 1'b0;
          end
          if (memory_accept) begin
            memory_pending <= 1'b0;
          end
          if (!buffer_pending && !memory_pending) begin
            position  <= 7'd0;
            row_count <= row_count + 8'd1;
            state     <= after_flush;
          end
        end

        // Write the rows left, zero or partly filled, and the histogram
        WRITER_FINISH: begin
          if ((position != 7'd0) || (row_count < row_total)) begin
            buffer_pending <= mode_buffer;
            memory_pending <= mode_save;
            after_flush    <= WRITER_FINISH;
            state          <= WRITER_FLUSH;
          end
          else if (mode_save && !mode_byte) begin
            state <= WRITER_HISTOGRAM;
          end
          else begin
            done  <= 1'b1;
            state <= WRITER_IDLE;
          end
        end

        WRITER_HISTOGRAM: begin
          if (memory_accept) begin
            done  <= 1'b1;
            state <= WRITER_IDLE;
          end
        end

        default: begin
          state <= WRITER_IDLE;
        end
      endcase

      if (histogram_count) begin
        histogram[histogram_value - 4'd1] <= histogram[histogram_value - 4'd1] + histogram_step;
      end
    end
  end

  // Registered, the total is read only once the tree is finished
  always_comb begin
    total_next = 11'd0;
    for (int index = 0; index < 15; index++) begin
      total_next = total_next + {1'b0, histogram[index]};
    end
  end

  always_ff @(posedge core_clk) begin
    symbol_total <= total_next;
  end

endmodule
