// Input distribution

module dce_input (
  input  logic            core_clk,
  input  logic            core_reset,
  input  logic            scan_en,

  // Compressed input port
  input  logic            in_valid,
  output logic            in_ready,
  input  logic [255:0]    in_data,
  input  logic [5:0]      in_stream,
  input  logic [5:0]      in_bytes,
  input  logic            in_last,
  output logic            in_credit_valid,
  output logic [5:0]      in_credit_stream,
  output logic [1:0]      in_credit_count,

  // Resident streams
  input  logic [7:0][5:0] lane_stream,
  input  logic [7:0]      lane_accept,
  input  logic [7:0]      lane_start,
  input  logic [7:0]      lane_busy,

  // Beats to the hubs
  output logic [7:0]      beat_valid,
  output logic [255:0]    beat_data,
  output logic [5:0]      beat_bytes,
  output logic            beat_last,
  input  logic [7:0]      beat_free,

  // Dropped beats
  input  logic            drop_clear,
  output logic [31:0]     drop_count,
  output logic            drop_event_valid,
  output logic [5:0]      drop_event_stream,
  input  logic            drop_event_taken
);

  logic           hold_valid;
  logic [255:0]   hold_data;
  logic [5:0]     hold_stream;
  logic [5:0]     hold_bytes;
  logic           hold_last;
  logic           hold_clock;
  logic           beat_clock;
  logic [7:0]     match;
  logic [7:0]     starting;
  logic [7:0]     wait_busy;
  logic [7:0]     credit_out;
  logic [7:0]     credit_seen;
  logic [7:0]     send_lane;
  logic           send;
  logic           drop;
  logic           raise;
  logic [7:0][1:0] space;
  logic [7:0][1:0] pending;
  logic [7:0]     has_pending;
  logic [7:0]     served;
  logic [2:0]     served_index;

  // Take a beat in every cycle out of reset
  always_ff @(posedge core_clk) begin
    in_ready <= !core_reset;
  end

  // Holding register
  dce_clock_gate u_hold_gate (
    .clock       (core_clk),
    .enable      (in_valid && in_ready),
    .test_enable (scan_en),
    .gated_clock (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_data   <= in_data;
    hold_stream <= in_stream;
    hold_bytes  <= in_bytes;
    hold_last   <= in_last;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= in_valid && in_ready;
    end
  end

  // Hold a new stream's first credits until its lane has taken the start command (seen as lane_busy), and
  // drop its beats in the holding register up to the cycle after the first credit leaves the port. A beat
  // there was sent before the NPU could see that credit, so it carries none.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      wait_busy   <= '0;
      starting    <= '0;
      credit_out  <= '0;
      credit_seen <= '0;
    end else begin
      wait_busy   <= lane_start | (wait_busy & ~lane_busy);
      starting    <= lane_start | (starting & ~credit_seen);
      credit_out  <= served & has_pending;
      credit_seen <= credit_out;
    end
  end

  // Look the stream up among the lanes that accept input
  for (genvar lane = 0; lane < 8; lane++) begin : g_match
    assign match[lane]     = lane_accept[lane] && !starting[lane] && (lane_stream[lane] == hold_stream);
    assign send_lane[lane] = hold_valid && match[lane] && (space[lane] != 2'd0);
  end

  assign send = |send_lane;
  assign drop = hold_valid && !send;

  // Beat register toward the hubs
  dce_clock_gate u_beat_gate (
    .clock       (core_clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clock (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_data  <= hold_data;
    beat_bytes <= hold_bytes;
    beat_last  <= hold_last;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      beat_valid <= '0;
    end else begin
      beat_valid <= send_lane;
    end
  end

  // Count free lane buffers and credits owed: two buffers at the start of a stream, and two credits once its
  // lane takes input
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    assign has_pending[lane] = (pending[lane] != 2'd0);

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        space[lane]   <= 2'd0;
        pending[lane] <= 2'd0;
      end else if (lane_start[lane]) begin
        space[lane]   <= 2'd2;
        pending[lane] <= 2'd0;
      end else begin
        space[lane] <= space[lane] + {1'b0, beat_free[lane]} - {1'b0, send_lane[lane]};
        if (!lane_accept[lane]) begin
          pending[lane] <= 2'd0;
        end else if (wait_busy[lane]) begin
          pending[lane] <= lane_busy[lane] ? 2'd2 : 2'd0;
        end else if (served[lane]) begin
          pending[lane] <= pending[lane] + {1'b0, beat_free[lane]} - (pending[lane][1] ? 2'd2 : 2'd1);
        end else begin
          pending[lane] <= pending[lane] + {1'b0, beat_free[lane]};
        end
      end
    end
  end

  // Return credits, one lane a cycle
  dce_round_robin #(
    .WIDTH (8)
  ) u_credit_arbiter (
    .clock       (core_clk),
    .reset       (core_reset),
    .request     (has_pending),
    .advance     (|has_pending),
    .grant       (served),
    .grant_index (served_index)
  );

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      in_credit_valid <= 1'b0;
    end else begin
      in_credit_valid <= |has_pending;
    end
  end

  always_ff @(posedge core_clk) begin
    in_credit_stream <= lane_stream[served_index];
    in_credit_count  <= pending[served_index][1] ? 2'd2 : 2'd1;
  end

  // Count dropped beats, raising an event on the first after a clear
  assign raise = drop && !drop_clear && (drop_count == 32'd0);

  always_ff @(posedge core_clk) begin
    if (core_reset || drop_clear) begin
      drop_count <= '0;
    end else begin
      drop_count <= drop_count + {31'd0, drop};
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      drop_event_valid <= 1'b0;
    end else if (raise) begin
      drop_event_valid <= 1'b1;
    end else if (drop_event_taken) begin
      drop_event_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (raise) begin
      drop_event_stream <= hold_stream;
    end
  end

endmodule
