// Output history, last 32 bytes

module dce_history (
  input  logic              core_clk,
  input  logic              core_rst_n,

  input  logic              clear,
  input  logic              load,
  input  logic [31:0][7:0]  load_bytes,
  input  logic [31:0]       load_valid,
  input  logic [1:0]        load_recent,

  input  logic              push,
  input  logic [7:0]        push_byte,

  input  logic              copy,
  input  logic              copy_unknown,
  input  logic [5:0]        copy_distance,
  input  logic [24:0]       copy_length,

  input  logic              merge,
  input  logic [23:0][7:0]  merge_bytes,

  output logic [31:0][7:0]  bytes,
  output logic [31:0]       valid,
  output logic [1:0]        recent,
  output logic              busy
);

  typedef enum logic [1:0] {
    HISTORY_IDLE,
    HISTORY_PHASE,
    HISTORY_COPY
  } history_state_t;

  history_state_t state;

  logic [6:0]       left;
  logic [5:0]       distance;
  logic             unknown;
  logic [25:0]      dividend;
  logic [5:0]       remainder;
  logic [3:0]       pairs;
  logic [4:0]       step;
  logic [3:0][7:0]  fresh_byte;
  logic [3:0]       fresh_valid;
  logic [31:0][7:0] shifted_bytes;
  logic [31:0]      shifted_valid;
  logic [7:0]       trial;
  logic [7:0]       trial_one;
  logic [7:0]       trial_two;
  logic [7:0]       trial_three;
  logic [5:0]       next_remainder;

  // Copy each byte of this step from the distance back. A literal is a
  // one-byte step. A far copy or a dictionary word writes invalid bytes, so
  // it steps 16 or 8 bytes at a time to stay within one command's cycles.
  always_comb begin
    if (push) begin
      step = 5'd1;
    end
    else if (unknown && (left >= 7'd16)) begin
      step = 5'd16;
    end
    else if (unknown && (left >= 7'd8)) begin
      step = 5'd8;
    end
    else if (left > 7'd4) begin
      step = 5'd4;
    end
    else begin
      step = left[4:0];
    end
  end

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      logic [5:0] source;
      logic [5:0] phase;
      case (distance)
        6'd1:    phase = 6'd0;
        6'd2:    phase = {5'd0, index[0]};
        6'd3:    phase = (index == 3) ? 6'd0 : index[5:0];
        default: phase = index[5:0];
      endcase
      source             = 6'd32 - distance + phase;
      fresh_byte[index]  = bytes[source[4:0]];
      fresh_valid[index] = valid[source[4:0]] && !unknown;
    end
    if (push) begin
      fresh_byte[0]  = push_byte;
      fresh_valid[0] = 1'b1;
    end
  end

  // Shift the history by the step and append
  always_comb begin
    for (int index = 0; index < 32; index++) begin
      shifted_bytes[index] = bytes[index];
      shifted_valid[index] = valid[index];
      for (int count = 1; count <= 4; count++) begin
        if (step == count[4:0]) begin
          if (index < 32 - count) begin
            shifted_bytes[index] = bytes[index + count];
            shifted_valid[index] = valid[index + count];
          end
          else begin
            shifted_bytes[index] = fresh_byte[index - (32 - count)];
            shifted_valid[index] = fresh_valid[index - (32 - count)];
          end
        end
      end
      for (int count = 8; count <= 16; count += 8) begin
        if (step == count[4:0]) begin
          if (index < 32 - count) begin
            shifted_bytes[index] = bytes[index + count];
            shifted_valid[index] = valid[index + count];
          end
          else begin
            shifted_bytes[index] = 8'd0;
            shifted_valid[index] = 1'b0;
          end
        end
      end
    end
  end

  // Two quotient bits a cycle of the copy length less 32, modulo the distance
  assign trial       = {remainder, dividend[25:24]};
  assign trial_one   = trial - {2'b00, distance};
  assign trial_two   = trial - {1'b0, distance, 1'b0};
  assign trial_three = trial - {2'b00, distance} - {1'b0, distance, 1'b0};

  always_comb begin
    if (!trial_three[7]) begin
      next_remainder = trial_three[5:0];
    end
    else if (!trial_two[7]) begin
      next_remainder = trial_two[5:0];
    end
    else if (!trial_one[7]) begin
      next_remainder = trial_one[5:0];
    end
    else begin
      next_remainder = trial[5:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state <= HISTORY_IDLE;
    end
    else if (clear || load) begin
      state <= HISTORY_IDLE;
    end
    else begin
      case (state)
        HISTORY_IDLE: begin
          if (copy) begin
            distance <= copy_distance;
            unknown  <= copy_unknown;
            if (copy_unknown || (copy_length <= 25'd32)) begin
              left  <= (copy_length > 25'd32) ? 7'd32 : copy_length[6:0];
              state <= HISTORY_COPY;
            end
            else begin
              dividend  <= {1'b0, copy_length - 25'd32};
              remainder <= 6'd0;
              pairs     <= 4'd0;
              state     <= HISTORY_PHASE;
            end
          end
        end
        HISTORY_PHASE: begin
          remainder <= next_remainder;
          dividend  <= {dividend[23:0], 2'b00};
          pairs     <= pairs + 4'd1;
          if (pairs == 4'd12) begin
            left  <= 7'd32 + {1'b0, next_remainder};
            state <= HISTORY_COPY;
          end
        end
        HISTORY_COPY: begin
          left <= left - {2'd0, step};
          if (left == {2'd0, step}) begin
            state <= HISTORY_IDLE;
          end
        end
        default: begin
          state <= HISTORY_IDLE;
        end
      endcase
    end
  end

  assign busy = (state != HISTORY_IDLE);

  // History bytes and their valid bits
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || clear) begin
      bytes  <= '0;
      valid  <= '1;
      recent <= 2'd2;
    end
    else if (load) begin
      bytes  <= load_bytes;
      valid  <= load_valid;
      recent <= load_recent;
    end
    else if (push) begin
      bytes  <= shifted_bytes;
      valid  <= shifted_valid;
      recent <= (recent == 2'd2) ? 2'd2 : recent + 2'd1;
    end
    else if (merge) begin
      if (recent == 2'd0) begin
        bytes[31:8] <= merge_bytes;
        valid[31:8] <= '1;
      end
      else begin
        bytes[30:7] <= merge_bytes;
        valid[30:7] <= '1;
      end
    end
    else begin
      if (state == HISTORY_COPY) begin
        bytes <= shifted_bytes;
        valid <= shifted_valid;
      end
      if (copy) begin
        recent <= 2'd0;
      end
    end
  end

endmodule
