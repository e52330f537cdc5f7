// Context-memory arbiter

module dce_arbiter (
  input  logic             core_clk,
  input  logic             core_reset,
  input  logic             scan_en,

  // Requests from the hubs
  input  logic [7:0]       lane_req_valid,
  input  logic [7:0]       lane_req_write,
  input  logic [7:0][19:0] lane_req_addr,
  input  logic [7:0][2:0]  lane_req_tag,
  output logic [7:0]       lane_grant,
  output logic [7:0]       lane_flit_select,
  input  logic [3:0][63:0] hub_flit,

  // Responses to the hubs
  output logic [7:0]       lane_rsp_valid,
  output logic [2:0]       lane_rsp_tag,
  output logic [255:0]     lane_rsp_data,

  // Context-memory port
  output logic             cm_req_valid,
  output logic             cm_req_write,
  output logic [19:0]      cm_req_addr,
  output logic [5:0]       cm_req_tag,
  output logic [255:0]     cm_req_wdata,
  input  logic             cm_credit,
  input  logic             cm_rsp_valid,
  input  logic [5:0]       cm_rsp_tag,
  input  logic [255:0]     cm_rsp_data,

  // CM_CREDITS
  input  logic [4:0]       credit_limit,
  input  logic             credit_load
);

  localparam int ISSUE_STAGES = 7;

  logic [7:0]                     eligible;
  logic [7:0]                     decide_lane;
  logic [2:0]                     decide_index;
  logic                           decide;
  logic                           write_open;
  logic [7:0]                     grant_age2;
  logic [7:0]                     grant_age3;
  logic [4:0]                     credits;
  logic                           credit_in;
  logic [2:0]                     write_lane;
  logic [ISSUE_STAGES-1:0]        stage_valid;
  logic [ISSUE_STAGES-1:0]        stage_write;
  logic [ISSUE_STAGES-1:1][19:0]  stage_addr;
  logic [ISSUE_STAGES-1:1][5:0]   stage_tag;
  logic [2:0]                     issue_index;
  logic [19:0]                    issue_addr;
  logic [2:0]                     issue_tag;
  logic [ISSUE_STAGES-1:0]        write_stage;
  logic [63:0]                    flit_bus;
  logic [2:0][63:0]               assembly;
  logic                           wdata_clock;
  logic                           rsp_valid;
  logic [5:0]                     rsp_tag;
  logic                           rsp_accept;
  logic [5:0]                     reads_pending;
  logic                           reads_open;

  assign write_stage = stage_valid & stage_write;

  // Grant one lane a cycle against a credit
  assign write_open = !(write_stage[0] || write_stage[1] || write_stage[2]);

  for (genvar lane = 0; lane < 8; lane++) begin : g_eligible
    // Skip a lane for three cycles after its grant, while its old request is still seen
    assign eligible[lane] = lane_req_valid[lane]
                         && !(lane_grant[lane] || grant_age2[lane] || grant_age3[lane])
                         && (!lane_req_write[lane] || write_open)
                         && (credits != 5'd0);
  end

  dce_round_robin #(
    .WIDTH (8)
  ) u_lane_arbiter (
    .clock       (core_clk),
    .reset       (core_reset),
    .request     (eligible),
    .advance     (decide),
    .grant       (decide_lane),
    .grant_index (decide_index)
  );

  assign decide = |eligible;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      lane_grant <= '0;
      grant_age2 <= '0;
      grant_age3 <= '0;
    end else begin
      lane_grant <= decide_lane;
      grant_age2 <= lane_grant;
      grant_age3 <= grant_age2;
    end
  end

  // Count credits, reloaded from CM_CREDITS, and ignore a credit while none is out
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= cm_credit;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset || credit_load) begin
      credits <= credit_limit;
    end else begin
      credits <= credits - {4'd0, decide} + {4'd0, credit_in && (credits != credit_limit)};
    end
  end

  // Issue every request a fixed eight cycles after its grant, which keeps grant order
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[ISSUE_STAGES-2:0], decide};
    end
  end

  always_ff @(posedge core_clk) begin
    stage_write <= {stage_write[ISSUE_STAGES-2:0], lane_req_write[decide_index]};
    issue_index <= decide_index;
  end

  // Take the address and tag one cycle after the decision, selected by the grant flop, so that the select
  // does not load the decision. The hub still shows the granted request then.
  always_comb begin
    issue_addr = '0;
    issue_tag  = '0;
    for (int lane = 0; lane < 8; lane++) begin
      issue_addr = issue_addr | (lane_req_addr[lane] & {20{lane_grant[lane]}});
      issue_tag  = issue_tag | (lane_req_tag[lane] & {3{lane_grant[lane]}});
    end
  end

  always_ff @(posedge core_clk) begin
    stage_addr <= {stage_addr[ISSUE_STAGES-2:1], issue_addr};
    stage_tag  <= {stage_tag[ISSUE_STAGES-2:1], {issue_index, issue_tag}};
  end

  // Steer the write flits of the granted lane onto the hub buses
  always_ff @(posedge core_clk) begin
    if (decide && lane_req_write[decide_index]) begin
      write_lane <= decide_index;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      lane_flit_select <= '0;
    end else if (|write_stage[3:0]) begin
      lane_flit_select <= 8'd1 << write_lane;
    end else begin
      lane_flit_select <= '0;
    end
  end

  // Assemble the flits, which arrive four to seven cycles after the grant
  assign flit_bus = hub_flit[0] | hub_flit[1] | hub_flit[2] | hub_flit[3];

  for (genvar flit = 0; flit < 3; flit++) begin : g_assembly
    logic flit_clock;

    dce_clock_gate u_flit_gate (
      .clock       (core_clk),
      .enable      (write_stage[3 + flit]),
      .test_enable (scan_en),
      .gated_clock (flit_clock)
    );

    always_ff @(posedge flit_clock) begin
      assembly[flit] <= flit_bus;
    end
  end

  // Port registers
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      cm_req_valid <= 1'b0;
    end else begin
      cm_req_valid <= stage_valid[ISSUE_STAGES-1];
    end
  end

  always_ff @(posedge core_clk) begin
    cm_req_write <= stage_write[ISSUE_STAGES-1];
    cm_req_addr  <= stage_addr[ISSUE_STAGES-1];
    cm_req_tag   <= stage_tag[ISSUE_STAGES-1];
  end

  dce_clock_gate u_wdata_gate (
    .clock       (core_clk),
    .enable      (write_stage[ISSUE_STAGES-1]),
    .test_enable (scan_en),
    .gated_clock (wdata_clock)
  );

  always_ff @(posedge wdata_clock) begin
    cm_req_wdata <= {flit_bus, assembly[2], assembly[1], assembly[0]};
  end

  // Ignore a response while no read is outstanding, as after a core reset
  assign reads_open = (reads_pending > {5'd0, rsp_valid});
  assign rsp_accept = cm_rsp_valid && reads_open;

  // Count an accepted response one cycle late, from rsp_valid, so that cm_rsp_valid reaches only one register.
  // reads_open takes that late response off again.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      reads_pending <= 6'd0;
    end else begin
      reads_pending <= reads_pending + {5'd0, cm_req_valid && !cm_req_write} - {5'd0, rsp_valid};
    end
  end

  // Route read responses by the lane number in the tag
  // The response port registers take the port in every cycle, with no clock gate: an enable from cm_rsp_valid
  // would meet a gate that is clocked ahead of the registers by its own branch of the tree, inside the port's
  // budget. The lanes read the data only with lane_rsp_valid.
  always_ff @(posedge core_clk) begin
    rsp_tag       <= cm_rsp_tag;
    lane_rsp_data <= cm_rsp_data;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= rsp_accept;
    end
  end

  assign lane_rsp_valid = rsp_valid ? (8'd1 << rsp_tag[5:3]) : 8'd0;
  assign lane_rsp_tag   = rsp_tag[2:0];

endmodule
