// Token port slot

module dce_merge_slot #(
  parameter int SLOT = 0
) (
  input  logic             core_clk,
  input  logic             core_reset,
  input  logic             scan_en,

  // Heads of the hub queues
  input  logic [3:0]       head_valid,
  input  logic [3:0][62:0] head_data,

  // Port stage control
  input  logic             push,
  input  logic             stall,

  // Port bits of this slot
  output logic [63:0]      tok_slot
);

  logic [3:0]  select;
  logic [62:0] packed_data;
  logic        packed_valid;
  logic        skid_valid;
  logic        skid_clock;
  logic [62:0] skid_data;
  logic        port_valid;
  logic        port_clock;
  logic [62:0] port_data;

  // Take the head that finds exactly SLOT waiting heads below it
  always_comb begin
    logic [2:0] below;
    below = '0;
    for (int hub = 0; hub < 4; hub++) begin
      select[hub] = head_valid[hub] && (below == 3'(SLOT));
      below       = below + {2'd0, head_valid[hub]};
    end
  end

  always_comb begin
    packed_data = '0;
    for (int hub = SLOT; hub < 4; hub++) begin
      packed_data = packed_data | ({63{select[hub]}} & head_data[hub]);
    end
  end

  assign packed_valid = (select != 4'd0);

  // Skid entry, written only when the beat meets a stalled port
  // The flag is kept for each slot, so that each slot's port register selects on a register of its own.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= stall && (skid_valid || (push && packed_valid));
    end
  end

  dce_clock_gate u_skid_gate (
    .clock       (core_clk),
    .enable      (stall && push && packed_valid),
    .test_enable (scan_en),
    .gated_clock (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= packed_data;
  end

  // Port register, from the skid entry while it holds a token
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      port_valid <= 1'b0;
    end else if (!stall) begin
      port_valid <= skid_valid || (push && packed_valid);
    end
  end

  dce_clock_gate u_port_gate (
    .clock       (core_clk),
    .enable      (!stall && (skid_valid || (push && packed_valid))),
    .test_enable (scan_en),
    .gated_clock (port_clock)
  );

  always_ff @(posedge port_clock) begin
    port_data <= skid_valid ? skid_data : packed_data;
  end

  assign tok_slot = {port_valid, port_data};

endmodule
