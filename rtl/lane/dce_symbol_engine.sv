// Prefix symbol pipeline

module dce_symbol_engine
  import dce_lane_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         start,
  input  logic [1:0]   kind,
  input  logic [5:0]   row,
  input  logic [7:0]   pool_base,
  input  logic [8:0]   switch_base,
  input  logic         switch_upper,
  input  logic         abort,
  input  logic         probe,

  input  logic [95:0]  window,
  input  logic [255:0] limit_data,
  input  logic [255:0] offset_data,
  input  logic [7:0][63:0] bank_data,
  input  logic [3:0][31:0] command_data,

  output logic         decode_active,
  output logic [3:0]   advance,
  output logic         no_match,

  output logic [7:0]   bank_read,
  output logic [6:0]   bank_address,
  output logic [3:0]   command_read,
  output logic [7:0]   command_address,
  output logic         switch_read,
  output logic         switch_read_upper,
  output logic [5:0]   switch_address,

  output logic         symbol_valid,
  output logic [9:0]   symbol,
  output logic [7:0]   literal,
  output logic [9:0]   switch_symbol,
  output logic         probe_done,
  output logic [3:0]   probe_length,
  output logic         busy
);

  logic         valid_1;
  logic [1:0]   kind_1;
  logic [4:0]   slot_1;
  logic [7:0]   pool_base_1;
  logic [8:0]   switch_base_1;
  logic         switch_upper_1;
  logic         probe_1;

  logic         valid_2;
  logic [1:0]   kind_2;
  logic [4:0]   slot_2;
  logic [7:0]   pool_base_2;
  logic [8:0]   switch_base_2;
  logic         switch_upper_2;
  logic         single_2;
  logic [9:0]   single_symbol_2;
  logic [14:0]  code_2;
  logic [15:0]  offset_2;
  logic [3:0]   length_2;
  logic         probe_2;

  logic         valid_3;
  logic         single_3;
  logic [9:0]   single_symbol_3;
  logic [4:0]   field_3;
  logic [63:0]  literal_pick_3;
  logic [11:0]  pool_pick_3;
  logic         switch_upper_3;
  logic [3:0]   length_3;
  logic         probe_3;

  logic [14:0]  head;
  logic         single;
  logic [9:0]   single_symbol;
  logic [3:0]   length;
  logic [14:0]  code;
  logic [15:0]  offset;
  logic         miss;

  logic [9:0]   index;
  logic [19:0]  third_product;
  logic [7:0]   third;
  logic [1:0]   third_field;
  logic [9:0]   slot;
  logic [15:0]  quarter_product;
  logic [3:0]   switch_row;
  logic [4:0]   switch_field;
  logic [4:0]   switch_skip;
  logic [255:0] switch_data;

  // S1: compare the window head with the row that S0 read
  for (genvar bit_index = 0; bit_index < 15; bit_index++) begin : g_head
    assign head[14 - bit_index] = window[bit_index];
  end

  dce_prefix_decoder u_prefix (
    .limit_row     (limit_data),
    .offset_row    (offset_data),
    .head          (head),
    .single        (single),
    .single_symbol (single_symbol),
    .length        (length),
    .code          (code),
    .offset        (offset),
    .no_match      (miss)
  );

  // A trial decode takes no bits and raises no fault. It runs on to S3 only
  // to find the symbol's extra bits.
  assign decode_active = valid_1 && !abort;
  assign advance       = (decode_active && !single && !probe_1) ? length : 4'd0;
  assign no_match      = decode_active && !probe_1 && miss;

  // S2: table index and table address
  assign index           = code_2[9:0] + offset_2[9:0];
  assign third_product   = {10'd0, index} * 20'd683;
  assign third           = third_product[18:11];
  assign third_field     = index[1:0] - third[1:0] - {third[0], 1'b0};
  assign slot            = {1'b0, switch_base_2} + index;
  assign quarter_product = {6'd0, slot} * 16'd41;
  assign switch_row      = quarter_product[13:10];
  assign switch_skip     = {1'b0, switch_row} + {switch_row[1:0], 3'b000} + {switch_row[0], 4'b0000};
  assign switch_field    = slot[4:0] - switch_skip;

  always_comb begin
    bank_read         = 8'd0;
    bank_address      = {slot_2, index[7:6]};
    command_read      = 4'd0;
    command_address   = pool_base_2 + {2'b00, third[7:2]};
    switch_read       = 1'b0;
    switch_read_upper = switch_upper_2;
    switch_address    = {2'b11, switch_row};
    if (valid_2 && !single_2) begin
      case (kind_2)
        TABLE_LITERAL: bank_read[index[5:3]] = 1'b1;
        TABLE_POOL:    command_read[third[1:0]] = 1'b1;
        default:       switch_read = 1'b1;
      endcase
    end
  end

  // S3: pick the symbol from the word that S2 read, a literal from the banks
  // and any other symbol from the command pool
  always_comb begin
    literal = single_3 ? single_symbol_3[7:0] : 8'd0;
    for (int pick = 0; pick < 64; pick++) begin
      literal = literal | (bank_data[pick / 8][8 * (pick % 8) +: 8] & {8{literal_pick_3[pick]}});
    end
    symbol = single_3 ? single_symbol_3 : 10'd0;
    for (int pick = 0; pick < 12; pick++) begin
      symbol = symbol | (command_data[pick / 3][10 * (pick % 3) +: 10] & {10{pool_pick_3[pick]}});
    end
  end

  assign symbol_valid = valid_3;
  assign probe_done   = valid_3 && probe_3;
  assign probe_length = single_3 ? 4'd0 : length_3;

  // A block-switch symbol is registered after its 25-way select
  assign switch_data = switch_upper_3 ? offset_data : limit_data;

  always_ff @(posedge core_clk) begin
    if (valid_3) begin
      switch_symbol <= single_3 ? single_symbol_3 : switch_data[10 * field_3 +: 10];
    end
  end
  assign busy         = valid_1 || valid_2;

  // Stage registers
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
    end
    else begin
      valid_1 <= start;
      valid_2 <= decode_active;
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge core_clk) begin
    if (start) begin
      kind_1         <= kind;
      slot_1         <= row[4:0];
      pool_base_1    <= pool_base;
      switch_base_1  <= switch_base;
      switch_upper_1 <= switch_upper;
      probe_1        <= probe;
    end
    if (valid_1) begin
      kind_2          <= kind_1;
      slot_2          <= slot_1;
      pool_base_2     <= pool_base_1;
      switch_base_2   <= switch_base_1;
      switch_upper_2  <= switch_upper_1;
      single_2        <= single;
      single_symbol_2 <= single_symbol;
      code_2          <= code;
      offset_2        <= offset;
      length_2        <= length;
      probe_2         <= probe_1;
    end
    if (valid_2) begin
      literal_pick_3  <= (!single_2 && (kind_2 == TABLE_LITERAL)) ? (64'd1 << index[5:0]) : 64'd0;
      pool_pick_3     <= (!single_2 && (kind_2 == TABLE_POOL)) ? (12'd1 << ({third[1:0], 2'b00} - {2'b00, third[1:0]} + {2'b00, third_field})) : 12'd0;
      single_3        <= single_2;
      single_symbol_3 <= single_symbol_2;
      switch_upper_3  <= switch_upper_2;
      field_3         <= switch_field;
      length_3        <= length_2;
      probe_3         <= probe_2;
    end
  end

endmodule
