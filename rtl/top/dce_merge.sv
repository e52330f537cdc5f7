// Output merge

module dce_merge (
  input  logic             core_clk,
  input  logic             core_reset,
  input  logic             scan_en,

  // Heads of the hub queues
  input  logic [3:0]       head_valid,
  input  logic [3:0]       head_row,
  input  logic [3:0][62:0] head_data,
  output logic             accept,
  output logic [7:0]       leaving,

  // Token port
  output logic             tok_valid,
  input  logic             tok_ready,
  output logic [255:0]     tok_data
);

  logic            stall;
  logic            push;
  logic            skid_valid;
  logic            taken;
  logic [7:0]      packed_lanes;
  logic [1:0][7:0] beat_lanes;
  logic            lanes_write;
  logic            lanes_read;

  // Port stage control
  // Only the port stage sees tok_ready. The hub queues give up their heads on accept, which comes from the
  // skid flag, so the beat packed in a cycle in which the port stalls is kept in the skid entry.
  assign stall  = tok_valid && !tok_ready;
  assign push   = accept && (head_valid != 4'd0);
  assign accept = !skid_valid;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      tok_valid  <= 1'b0;
      skid_valid <= 1'b0;
      taken      <= 1'b0;
    end else begin
      tok_valid  <= stall || skid_valid || push;
      skid_valid <= stall && (skid_valid || push);
      taken      <= tok_valid && tok_ready;
    end
  end

  // Mark the lanes of the waiting heads
  for (genvar hub = 0; hub < 4; hub++) begin : g_lanes
    assign packed_lanes[hub]     = head_valid[hub] && !head_row[hub];
    assign packed_lanes[hub + 4] = head_valid[hub] && head_row[hub];
  end

  // Keep the lanes of the two beats that the port stage can hold, in order
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      lanes_write <= 1'b0;
      lanes_read  <= 1'b0;
    end else begin
      if (push) begin
        lanes_write <= !lanes_write;
      end
      if (tok_valid && tok_ready) begin
        lanes_read <= !lanes_read;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (push) begin
      beat_lanes[lanes_write] <= packed_lanes;
    end
  end

  // Release the lanes of the beat taken in the last cycle
  assign leaving = taken ? beat_lanes[!lanes_read] : 8'd0;

  // Pack the waiting heads from slot 0 upward, in hub order
  dce_merge_slot #(.SLOT(0)) u_slot0 (
    .core_clk     (core_clk),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .push         (push),
    .stall        (stall),
    .tok_slot     (tok_data[63:0])
  );

  dce_merge_slot #(.SLOT(1)) u_slot1 (
    .core_clk     (core_clk),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .push         (push),
    .stall        (stall),
    .tok_slot     (tok_data[127:64])
  );

  dce_merge_slot #(.SLOT(2)) u_slot2 (
    .core_clk     (core_clk),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .push         (push),
    .stall        (stall),
    .tok_slot     (tok_data[191:128])
  );

  dce_merge_slot #(.SLOT(3)) u_slot3 (
    .core_clk     (core_clk),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .push         (push),
    .stall        (stall),
    .tok_slot     (tok_data[255:192])
  );

endmodule
