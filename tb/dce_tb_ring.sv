// Packet ring driver and checker

`timescale 1ns/1ps

module dce_tb_ring (
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  output logic [511:0] ring_in_data,
  output logic [63:0]  ring_in_side,
  input  logic [511:0] ring_out_data,
  input  logic [63:0]  ring_out_side,
  output longint       checked
);
  import dce_tb_pkg::*;

  localparam int DEPTH = 4;

  longint ring_cycle;
  longint fall_cycle;
  longint rise_cycle;
  bit pin_last;
  logic [511:0] data_sent [DEPTH];
  logic [63:0] side_sent [DEPTH];
  random_stream ring_random;

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    ring_random = new(seed, 6);
    ring_cycle = 0;
    fall_cycle = -1000;
    rise_cycle = -1000;
    pin_last = 1;
    checked = 0;
    ring_in_data = '0;
    ring_in_side = '0;
    for (int i = 0; i < DEPTH; i++) begin
      data_sent[i] = '0;
      side_sent[i] = '0;
    end
  end

  always @(posedge ring_clk) begin
    logic [511:0] data;
    logic [63:0] side;

    // Follow the reset pin
    if (!ring_rst_n && pin_last)
      fall_cycle = ring_cycle;
    if (ring_rst_n && !pin_last)
      rise_cycle = ring_cycle;
    pin_last = ring_rst_n;

    // Check the sideband while the ring is in reset
    if (!ring_rst_n && ring_cycle >= fall_cycle + 3 || ring_rst_n && ring_cycle <= rise_cycle + 4) begin
      if (ring_out_side !== '0 && ring_cycle >= fall_cycle + 3)
        fail($sformatf("ring_out_side %h while the ring is in reset", ring_out_side));
    end

    // Check the two-cycle delay away from resets
    // Nothing is judged before the first reset, because reset_min toggles scan_en there and a scanned netlist shifts its ring flops.
    else if (ring_rst_n && ring_cycle >= rise_cycle + 8 && fall_cycle >= 0) begin
      if (ring_out_data !== data_sent[2] || ring_out_side !== side_sent[2])
        fail($sformatf("ring output %h/%h, expected %h/%h", ring_out_side, ring_out_data[31:0],
                       side_sent[2], data_sent[2][31:0]));
      checked++;
    end

    // Drive new random words
    for (int w = 0; w < 16; w++)
      data[32 * w +: 32] = ring_random.word();
    side = {ring_random.word(), ring_random.word()};
    for (int i = DEPTH - 1; i > 0; i--) begin
      data_sent[i] = data_sent[i - 1];
      side_sent[i] = side_sent[i - 1];
    end
    data_sent[0] = data;
    side_sent[0] = side;
    ring_in_data <= data;
    ring_in_side <= side;
    ring_cycle++;
  end

endmodule
