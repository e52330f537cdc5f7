// Hub token queue

module dce_merge_queue (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        scan_en,

  // Hub side
  input  logic        tok_valid,
  input  logic        tok_row,
  input  logic [62:0] tok_data,
  input  logic [1:0]  tok_full,
  output logic        tok_credit,

  // Port side
  input  logic        accept,
  output logic        head_valid,
  output logic        head_row,
  output logic [62:0] head_data,
  input  logic [1:0]  leaving,

  // Lanes with no token left in the top, index 0 for the north lane
  output logic [1:0]  drained
);

  logic [2:0][63:0] entry;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [1:0]       count;
  logic             pop;
  logic [1:0]       arrive;

  // Three entries, enough to cover the credit loop
  for (genvar index = 0; index < 3; index++) begin : g_entry
    logic        entry_clock;
    logic [63:0] entry_value;

    dce_clock_gate u_entry_gate (
      .clock       (core_clk),
      .enable      (tok_valid && (write_pointer == 2'(index))),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_value <= {tok_row, tok_data};
    end

    assign entry[index] = entry_value;
  end

  assign head_valid            = (count != 2'd0);
  assign {head_row, head_data} = entry[read_pointer];

  // Give up the head whenever the port stage accepts a beat
  assign pop = accept && head_valid;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      count         <= 2'd0;
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      tok_credit    <= 1'b0;
    end else begin
      count      <= count + {1'b0, tok_valid} - {1'b0, pop};
      tok_credit <= pop;
      if (tok_valid) begin
        write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
      end
    end
  end

  // Count each lane's tokens from the queue until the cycle after they leave the port
  for (genvar row = 0; row < 2; row++) begin : g_row
    logic [2:0] in_flight;

    assign arrive[row] = tok_valid && (tok_row == row);

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        in_flight <= 3'd0;
      end else begin
        in_flight <= in_flight + {2'd0, arrive[row]} - {2'd0, leaving[row]};
      end
    end

    assign drained[row] = (in_flight == 3'd0) && !tok_full[row];
  end

endmodule
