// Context engine top

module dce_top (
  // Clocks and resets
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,
  input  logic         cfg_rst_n,

  // Compressed input
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic [5:0]   in_stream,
  input  logic [5:0]   in_bytes,
  input  logic         in_last,
  output logic         in_credit_valid,
  output logic [5:0]   in_credit_stream,
  output logic [1:0]   in_credit_count,

  // Context memory
  output logic         cm_req_valid,
  output logic         cm_req_write,
  output logic [19:0]  cm_req_addr,
  output logic [5:0]   cm_req_tag,
  output logic [255:0] cm_req_wdata,
  input  logic         cm_credit,
  input  logic         cm_rsp_valid,
  input  logic [5:0]   cm_rsp_tag,
  input  logic [255:0] cm_rsp_data,

  // Tokens
  output logic         tok_valid,
  input  logic         tok_ready,
  output logic [255:0] tok_data,

  // Packet ring
  input  logic [511:0] ring_in_data,
  input  logic [63:0]  ring_in_side,
  output logic [511:0] ring_out_data,
  output logic [63:0]  ring_out_side,

  // Register port
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_irq,

  // Scan
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  // Resets
  logic core_reset_n_sync;
  logic ring_reset_n_sync;
  logic cfg_reset_n_sync;
  logic core_reset;
  logic ring_reset;
  logic cfg_reset;

  // Spine, by lane
  logic [7:0]          beat_valid;
  logic [255:0]        beat_data;
  logic [5:0]          beat_bytes;
  logic                beat_last;
  logic [7:0]          beat_free;
  logic [7:0]          lane_stream_accept;
  logic [7:0]          lane_start;
  logic [7:0][5:0]     lane_stream;
  logic [7:0]          lane_req_valid;
  logic [7:0]          lane_req_write;
  logic [7:0][19:0]    lane_req_addr;
  logic [7:0][2:0]     lane_req_tag;
  logic [7:0]          lane_grant;
  logic [7:0]          lane_flit_select;
  logic [7:0]          lane_rsp_valid;
  logic [2:0]          rsp_tag;
  logic [255:0]        rsp_data;
  logic [7:0]          drained;
  logic [7:0]          leaving;
  logic [7:0]          lane_cmd_valid;
  logic [1:0]          cmd_op;
  logic [5:0]          cmd_stream;
  logic [19:0]         cmd_base;
  logic [15:0]         cmd_size;
  logic [7:0]          lane_busy;
  logic [7:0]          lane_safe;
  logic [7:0]          lane_evt_valid;
  logic [7:0][3:0]     lane_evt_code;
  logic [7:0][31:0]    lane_evt_info;
  logic [7:0]          lane_evt_ready;
  logic [7:0]          lane_owned;
  logic [7:0]          spine_lreg_valid;
  logic                spine_lreg_write;
  logic [5:0]          spine_lreg_addr;
  logic [31:0]         spine_lreg_wdata;

  // Spine, by hub, index 0 for the north lane and 1 for the south lane
  logic [3:0][1:0]        hub_in_valid;
  logic [3:0][1:0]        hub_in_free;
  logic [3:0][1:0]        hub_rsp_valid;
  logic [3:0][1:0]        hub_req_valid;
  logic [3:0][1:0]        hub_req_write;
  logic [3:0][1:0][19:0]  hub_req_addr;
  logic [3:0][1:0][2:0]   hub_req_tag;
  logic [3:0][1:0]        hub_grant;
  logic [3:0][1:0]        hub_flit_select;
  logic [3:0][63:0]       hub_flit;
  logic [3:0]             hub_tok_valid;
  logic [3:0]             hub_tok_row;
  logic [3:0][63:0]       hub_tok_data;
  logic [3:0][1:0]        hub_tok_full;
  logic [3:0]             hub_tok_credit;
  logic [3:0][1:0]        hub_drained;
  logic [3:0][1:0]        hub_leaving;
  logic [3:0]             head_valid;
  logic [3:0]             head_row;
  logic [3:0][62:0]       head_data;
  logic                   merge_accept;
  logic [3:0][1:0]        hub_cmd_valid;
  logic [3:0][1:0]        hub_busy;
  logic [3:0][1:0]        hub_safe;
  logic [3:0][1:0]        hub_evt_valid;
  logic [3:0][1:0][3:0]   hub_evt_code;
  logic [3:0][1:0][31:0]  hub_evt_info;
  logic [3:0][1:0]        hub_evt_ready;
  logic [3:0][1:0]        hub_lreg_valid;
  logic [3:0][31:0]       hub_lreg_rdata;

  // Lane ports, by hub
  logic [3:0]             lane_rst_n;
  logic [3:0][1:0]        lin_valid;
  logic [3:0][255:0]      lin_data;
  logic [3:0][5:0]        lin_bytes;
  logic [3:0]             lin_last;
  logic [3:0][1:0]        lin_free;
  logic [3:0][1:0]        lcm_req_valid;
  logic [3:0][1:0]        lcm_req_write;
  logic [3:0][1:0][19:0]  lcm_req_addr;
  logic [3:0][1:0][2:0]   lcm_req_tag;
  logic [3:0][1:0]        lcm_req_grant;
  logic [3:0][1:0][63:0]  lcm_wdata;
  logic [3:0][1:0]        lcm_rsp_valid;
  logic [3:0][2:0]        lcm_rsp_tag;
  logic [3:0][255:0]      lcm_rsp_data;
  logic [3:0][1:0]        ltok_valid;
  logic [3:0][1:0]        ltok_ready;
  logic [3:0][1:0][63:0]  ltok_data;
  logic [3:0][1:0]        lctl_cmd_valid;
  logic [3:0][1:0]        lctl_cmd_op;
  logic [3:0][5:0]        lctl_cmd_stream;
  logic [3:0][19:0]       lctl_cmd_base;
  logic [3:0][15:0]       lctl_cmd_size;
  logic [3:0][1:0]        lctl_busy;
  logic [3:0][1:0]        lctl_evt_valid;
  logic [3:0][1:0]        lctl_evt_ready;
  logic [3:0][1:0][3:0]   lctl_evt_code;
  logic [3:0][1:0][31:0]  lctl_evt_info;
  logic [3:0][1:0]        lctl_safe;
  logic [3:0][1:0]        lreg_valid;
  logic [3:0]             lreg_write;
  logic [3:0][5:0]        lreg_addr;
  logic [3:0][31:0]       lreg_wdata;
  logic [3:0][1:0][31:0]  lreg_rdata;
  logic [7:0][7:0]        lane_scan_out;

  // Register port crossing
  logic                request_level;
  logic                request_write;
  logic [15:0]         request_addr;
  logic [31:0]         request_wdata;
  logic                request_done;
  logic [31:0]         request_read_data;
  logic                irq;

  // Scheduler operations from the register port
  logic                op_valid;
  logic [2:0]          op_kind;
  logic [5:0]          op_stream;
  logic [31:0]         op_word;
  logic                op_accept;
  logic                op_done;
  logic [31:0]         op_rdata;

  // Registers and events
  logic [4:0]          credit_limit;
  logic                credit_load;
  logic                irq_enable;
  logic                drop_clear;
  logic [31:0]         drop_count;
  logic                drop_event_valid;
  logic [5:0]          drop_event_stream;
  logic                drop_event_taken;
  logic [6:0]          queue_count;
  logic [5:0]          region_read_stream;
  logic [19:0]         region_read_base;
  logic [15:0]         region_read_size;
  logic                region_write_base;
  logic                region_write_size;
  logic [5:0]          region_write_stream;
  logic [31:0]         region_write_data;
  logic                event_push;
  logic [3:0]          event_push_code;
  logic [5:0]          event_push_stream;
  logic [2:0]          event_push_lane;
  logic [31:0]         event_push_info;
  logic                event_head_valid;
  logic [3:0]          event_head_code;
  logic [5:0]          event_head_stream;
  logic [2:0]          event_head_lane;
  logic [31:0]         event_head_info;
  logic                event_overflow;
  logic                event_pop;
  logic [4:0]          event_count;
  logic                overflow_clear;

  // Packet ring
  logic [511:0]        ring_middle_data;
  logic [63:0]         ring_middle_side;

  // Reset synchronizers, each followed by two plain flops
  dce_reset_sync u_core_reset_sync (
    .clock       (core_clk),
    .reset_n_in  (core_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_reset_n_sync)
  );

  dce_reset_delay u_core_reset_delay (
    .clock      (core_clk),
    .reset_n_in (core_reset_n_sync),
    .reset      (core_reset)
  );

  dce_reset_sync u_ring_reset_sync (
    .clock       (ring_clk),
    .reset_n_in  (ring_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (ring_reset_n_sync)
  );

  dce_reset_delay u_ring_reset_delay (
    .clock      (ring_clk),
    .reset_n_in (ring_reset_n_sync),
    .reset      (ring_reset)
  );

  dce_reset_sync u_cfg_reset_sync (
    .clock       (cfg_clk),
    .reset_n_in  (cfg_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (cfg_reset_n_sync)
  );

  dce_reset_delay u_cfg_reset_delay (
    .clock      (cfg_clk),
    .reset_n_in (cfg_reset_n_sync),
    .reset      (cfg_reset)
  );

  // Packet ring
  dce_ring_stage u_ring_stage0 (
    .ring_clk   (ring_clk),
    .ring_reset (ring_reset),
    .data_in    (ring_in_data),
    .side_in    (ring_in_side),
    .data_out   (ring_middle_data),
    .side_out   (ring_middle_side)
  );

  dce_ring_stage u_ring_stage1 (
    .ring_clk   (ring_clk),
    .ring_reset (ring_reset),
    .data_in    (ring_middle_data),
    .side_in    (ring_middle_side),
    .data_out   (ring_out_data),
    .side_out   (ring_out_side)
  );

  // Register port
  dce_register_cfg u_register_cfg (
    .cfg_clk       (cfg_clk),
    .cfg_reset     (cfg_reset),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_irq       (reg_irq),
    .request_level (request_level),
    .request_write (request_write),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .done          (request_done),
    .read_data     (request_read_data),
    .irq           (irq)
  );

  dce_register_core u_register_core (
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .request_level     (request_level),
    .request_write     (request_write),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .done              (request_done),
    .read_data         (request_read_data),
    .op_valid          (op_valid),
    .op_kind           (op_kind),
    .op_stream         (op_stream),
    .op_word           (op_word),
    .op_accept         (op_accept),
    .op_done           (op_done),
    .op_rdata          (op_rdata),
    .credit_limit      (credit_limit),
    .credit_load       (credit_load),
    .irq_enable        (irq_enable),
    .drop_clear        (drop_clear),
    .drop_count        (drop_count),
    .lane_owned        (lane_owned),
    .queue_count       (queue_count),
    .event_valid       (event_head_valid),
    .event_code        (event_head_code),
    .event_stream      (event_head_stream),
    .event_lane        (event_head_lane),
    .event_info        (event_head_info),
    .event_overflow    (event_overflow),
    .event_pop         (event_pop),
    .overflow_clear    (overflow_clear),
    .region_write_base (region_write_base),
    .region_write_size (region_write_size),
    .region_stream     (region_write_stream),
    .region_data       (region_write_data),
    .lreg_valid        (spine_lreg_valid),
    .lreg_write        (spine_lreg_write),
    .lreg_addr         (spine_lreg_addr),
    .lreg_wdata        (spine_lreg_wdata),
    .hub_lreg_rdata    (hub_lreg_rdata)
  );

  dce_region_file u_region_file (
    .core_clk     (core_clk),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .write_base   (region_write_base),
    .write_size   (region_write_size),
    .write_stream (region_write_stream),
    .write_data   (region_write_data),
    .read_stream  (region_read_stream),
    .read_base    (region_read_base),
    .read_size    (region_read_size)
  );

  // Stream scheduler and events
  dce_scheduler u_scheduler (
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .op_valid        (op_valid),
    .op_kind         (op_kind),
    .op_stream       (op_stream),
    .op_word         (op_word),
    .op_accept       (op_accept),
    .op_done         (op_done),
    .op_rdata        (op_rdata),
    .lane_busy       (lane_busy),
    .lane_safe       (lane_safe),
    .lane_evt_valid  (lane_evt_valid),
    .lane_evt_code   (lane_evt_code),
    .lane_evt_info   (lane_evt_info),
    .lane_evt_ready  (lane_evt_ready),
    .drained         (drained),
    .lane_cmd_valid  (lane_cmd_valid),
    .lane_cmd_op     (cmd_op),
    .lane_cmd_stream (cmd_stream),
    .lane_cmd_base   (cmd_base),
    .lane_cmd_size   (cmd_size),
    .lane_stream     (lane_stream),
    .lane_accept     (lane_stream_accept),
    .lane_start      (lane_start),
    .lane_owned      (lane_owned),
    .region_stream   (region_read_stream),
    .region_base     (region_read_base),
    .region_size     (region_read_size),
    .event_valid     (event_push),
    .event_code      (event_push_code),
    .event_stream    (event_push_stream),
    .event_lane      (event_push_lane),
    .event_info      (event_push_info),
    .event_count     (event_count),
    .queue_count     (queue_count)
  );

  dce_event_queue u_event_queue (
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .push_valid     (event_push),
    .push_code      (event_push_code),
    .push_stream    (event_push_stream),
    .push_lane      (event_push_lane),
    .push_info      (event_push_info),
    .drop_valid     (drop_event_valid),
    .drop_stream    (drop_event_stream),
    .drop_info      (drop_count),
    .drop_taken     (drop_event_taken),
    .pop            (event_pop),
    .overflow_clear (overflow_clear),
    .irq_enable     (irq_enable),
    .head_valid     (event_head_valid),
    .head_code      (event_head_code),
    .head_stream    (event_head_stream),
    .head_lane      (event_head_lane),
    .head_info      (event_head_info),
    .overflow       (event_overflow),
    .irq            (irq),
    .count          (event_count)
  );

  // Input distribution
  dce_input u_input (
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .in_valid          (in_valid),
    .in_ready          (in_ready),
    .in_data           (in_data),
    .in_stream         (in_stream),
    .in_bytes          (in_bytes),
    .in_last           (in_last),
    .in_credit_valid   (in_credit_valid),
    .in_credit_stream  (in_credit_stream),
    .in_credit_count   (in_credit_count),
    .lane_stream       (lane_stream),
    .lane_accept       (lane_stream_accept),
    .lane_start        (lane_start),
    .lane_busy         (lane_busy),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_bytes        (beat_bytes),
    .beat_last         (beat_last),
    .beat_free         (beat_free),
    .drop_clear        (drop_clear),
    .drop_count        (drop_count),
    .drop_event_valid  (drop_event_valid),
    .drop_event_stream (drop_event_stream),
    .drop_event_taken  (drop_event_taken)
  );

  // Context-memory arbiter
  dce_arbiter u_arbiter (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .lane_req_valid   (lane_req_valid),
    .lane_req_write   (lane_req_write),
    .lane_req_addr    (lane_req_addr),
    .lane_req_tag     (lane_req_tag),
    .lane_grant       (lane_grant),
    .lane_flit_select (lane_flit_select),
    .hub_flit         (hub_flit),
    .lane_rsp_valid   (lane_rsp_valid),
    .lane_rsp_tag     (rsp_tag),
    .lane_rsp_data    (rsp_data),
    .cm_req_valid     (cm_req_valid),
    .cm_req_write     (cm_req_write),
    .cm_req_addr      (cm_req_addr),
    .cm_req_tag       (cm_req_tag),
    .cm_req_wdata     (cm_req_wdata),
    .cm_credit        (cm_credit),
    .cm_rsp_valid     (cm_rsp_valid),
    .cm_rsp_tag       (cm_rsp_tag),
    .cm_rsp_data      (cm_rsp_data),
    .credit_limit     (credit_limit),
    .credit_load      (credit_load)
  );

  // Output merge, slot packing and token port by the south pins
  dce_merge u_merge (
    .core_clk   (core_clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .head_valid (head_valid),
    .head_row   (head_row),
    .head_data  (head_data),
    .accept     (merge_accept),
    .leaving    (leaving),
    .tok_valid  (tok_valid),
    .tok_ready  (tok_ready),
    .tok_data   (tok_data)
  );

  // Hub token queues, one beside each hub
  dce_merge_queue u_merge_queue0 (
    .core_clk   (core_clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .tok_valid  (hub_tok_valid[0]),
    .tok_row    (hub_tok_row[0]),
    .tok_data   (hub_tok_data[0][62:0]),
    .tok_full   (hub_tok_full[0]),
    .tok_credit (hub_tok_credit[0]),
    .accept     (merge_accept),
    .head_valid (head_valid[0]),
    .head_row   (head_row[0]),
    .head_data  (head_data[0]),
    .leaving    (hub_leaving[0]),
    .drained    (hub_drained[0])
  );

  dce_merge_queue u_merge_queue1 (
    .core_clk   (core_clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .tok_valid  (hub_tok_valid[1]),
    .tok_row    (hub_tok_row[1]),
    .tok_data   (hub_tok_data[1][62:0]),
    .tok_full   (hub_tok_full[1]),
    .tok_credit (hub_tok_credit[1]),
    .accept     (merge_accept),
    .head_valid (head_valid[1]),
    .head_row   (head_row[1]),
    .head_data  (head_data[1]),
    .leaving    (hub_leaving[1]),
    .drained    (hub_drained[1])
  );

  dce_merge_queue u_merge_queue2 (
    .core_clk   (core_clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .tok_valid  (hub_tok_valid[2]),
    .tok_row    (hub_tok_row[2]),
    .tok_data   (hub_tok_data[2][62:0]),
    .tok_full   (hub_tok_full[2]),
    .tok_credit (hub_tok_credit[2]),
    .accept     (merge_accept),
    .head_valid (head_valid[2]),
    .head_row   (head_row[2]),
    .head_data  (head_data[2]),
    .leaving    (hub_leaving[2]),
    .drained    (hub_drained[2])
  );

  dce_merge_queue u_merge_queue3 (
    .core_clk   (core_clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .tok_valid  (hub_tok_valid[3]),
    .tok_row    (hub_tok_row[3]),
    .tok_data   (hub_tok_data[3][62:0]),
    .tok_full   (hub_tok_full[3]),
    .tok_credit (hub_tok_credit[3]),
    .accept     (merge_accept),
    .head_valid (head_valid[3]),
    .head_row   (head_row[3]),
    .head_data  (head_data[3]),
    .leaving    (hub_leaving[3]),
    .drained    (hub_drained[3])
  );

  // Map lane numbers onto hubs, lane k and lane k + 4 on hub k
  for (genvar column = 0; column < 4; column++) begin : g_column
    for (genvar row = 0; row < 2; row++) begin : g_row
      localparam int LANE = column + 4 * row;

      assign hub_in_valid[column][row]    = beat_valid[LANE];
      assign hub_rsp_valid[column][row]   = lane_rsp_valid[LANE];
      assign hub_grant[column][row]       = lane_grant[LANE];
      assign hub_flit_select[column][row] = lane_flit_select[LANE];
      assign hub_cmd_valid[column][row]   = lane_cmd_valid[LANE];
      assign hub_evt_ready[column][row]   = lane_evt_ready[LANE];
      assign hub_lreg_valid[column][row]  = spine_lreg_valid[LANE];
      assign hub_leaving[column][row]     = leaving[LANE];

      assign beat_free[LANE]      = hub_in_free[column][row];
      assign lane_req_valid[LANE] = hub_req_valid[column][row];
      assign lane_req_write[LANE] = hub_req_write[column][row];
      assign lane_req_addr[LANE]  = hub_req_addr[column][row];
      assign lane_req_tag[LANE]   = hub_req_tag[column][row];
      assign drained[LANE]        = hub_drained[column][row];
      assign lane_busy[LANE]      = hub_busy[column][row];
      assign lane_safe[LANE]      = hub_safe[column][row];
      assign lane_evt_valid[LANE] = hub_evt_valid[column][row];
      assign lane_evt_code[LANE]  = hub_evt_code[column][row];
      assign lane_evt_info[LANE]  = hub_evt_info[column][row];
    end
  end

  // Column hubs
  dce_hub u_hub0 (
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .spine_in_valid    (hub_in_valid[0]),
    .spine_in_data     (beat_data),
    .spine_in_bytes    (beat_bytes),
    .spine_in_last     (beat_last),
    .spine_in_free     (hub_in_free[0]),
    .spine_rsp_valid   (hub_rsp_valid[0]),
    .spine_rsp_tag     (rsp_tag),
    .spine_rsp_data    (rsp_data),
    .spine_req_valid   (hub_req_valid[0]),
    .spine_req_write   (hub_req_write[0]),
    .spine_req_addr    (hub_req_addr[0]),
    .spine_req_tag     (hub_req_tag[0]),
    .spine_grant       (hub_grant[0]),
    .spine_flit_select (hub_flit_select[0]),
    .spine_flit        (hub_flit[0]),
    .spine_tok_valid   (hub_tok_valid[0]),
    .spine_tok_row     (hub_tok_row[0]),
    .spine_tok_data    (hub_tok_data[0]),
    .spine_tok_full    (hub_tok_full[0]),
    .spine_tok_credit  (hub_tok_credit[0]),
    .spine_cmd_valid   (hub_cmd_valid[0]),
    .spine_cmd_op      (cmd_op),
    .spine_cmd_stream  (cmd_stream),
    .spine_cmd_base    (cmd_base),
    .spine_cmd_size    (cmd_size),
    .spine_busy        (hub_busy[0]),
    .spine_safe        (hub_safe[0]),
    .spine_evt_valid   (hub_evt_valid[0]),
    .spine_evt_code    (hub_evt_code[0]),
    .spine_evt_info    (hub_evt_info[0]),
    .spine_evt_ready   (hub_evt_ready[0]),
    .spine_lreg_valid  (hub_lreg_valid[0]),
    .spine_lreg_write  (spine_lreg_write),
    .spine_lreg_addr   (spine_lreg_addr),
    .spine_lreg_wdata  (spine_lreg_wdata),
    .spine_lreg_rdata  (hub_lreg_rdata[0]),
    .lane_rst_n        (lane_rst_n[0]),
    .lin_valid         (lin_valid[0]),
    .lin_data          (lin_data[0]),
    .lin_bytes         (lin_bytes[0]),
    .lin_last          (lin_last[0]),
    .lin_free          (lin_free[0]),
    .lcm_req_valid     (lcm_req_valid[0]),
    .lcm_req_write     (lcm_req_write[0]),
    .lcm_req_addr      (lcm_req_addr[0]),
    .lcm_req_tag       (lcm_req_tag[0]),
    .lcm_req_grant     (lcm_req_grant[0]),
    .lcm_wdata         (lcm_wdata[0]),
    .lcm_rsp_valid     (lcm_rsp_valid[0]),
    .lcm_rsp_tag       (lcm_rsp_tag[0]),
    .lcm_rsp_data      (lcm_rsp_data[0]),
    .ltok_valid        (ltok_valid[0]),
    .ltok_ready        (ltok_ready[0]),
    .ltok_data         (ltok_data[0]),
    .lctl_cmd_valid    (lctl_cmd_valid[0]),
    .lctl_cmd_op       (lctl_cmd_op[0]),
    .lctl_cmd_stream   (lctl_cmd_stream[0]),
    .lctl_cmd_base     (lctl_cmd_base[0]),
    .lctl_cmd_size     (lctl_cmd_size[0]),
    .lctl_busy         (lctl_busy[0]),
    .lctl_evt_valid    (lctl_evt_valid[0]),
    .lctl_evt_ready    (lctl_evt_ready[0]),
    .lctl_evt_code     (lctl_evt_code[0]),
    .lctl_evt_info     (lctl_evt_info[0]),
    .lctl_safe         (lctl_safe[0]),
    .lreg_valid        (lreg_valid[0]),
    .lreg_write        (lreg_write[0]),
    .lreg_addr         (lreg_addr[0]),
    .lreg_wdata        (lreg_wdata[0]),
    .lreg_rdata        (lreg_rdata[0])
  );

  dce_hub u_hub1 (
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .spine_in_valid    (hub_in_valid[1]),
    .spine_in_data     (beat_data),
    .spine_in_bytes    (beat_bytes),
    .spine_in_last     (beat_last),
    .spine_in_free     (hub_in_free[1]),
    .spine_rsp_valid   (hub_rsp_valid[1]),
    .spine_rsp_tag     (rsp_tag),
    .spine_rsp_data    (rsp_data),
    .spine_req_valid   (hub_req_valid[1]),
    .spine_req_write   (hub_req_write[1]),
    .spine_req_addr    (hub_req_addr[1]),
    .spine_req_tag     (hub_req_tag[1]),
    .spine_grant       (hub_grant[1]),
    .spine_flit_select (hub_flit_select[1]),
    .spine_flit        (hub_flit[1]),
    .spine_tok_valid   (hub_tok_valid[1]),
    .spine_tok_row     (hub_tok_row[1]),
    .spine_tok_data    (hub_tok_data[1]),
    .spine_tok_full    (hub_tok_full[1]),
    .spine_tok_credit  (hub_tok_credit[1]),
    .spine_cmd_valid   (hub_cmd_valid[1]),
    .spine_cmd_op      (cmd_op),
    .spine_cmd_stream  (cmd_stream),
    .spine_cmd_base    (cmd_base),
    .spine_cmd_size    (cmd_size),
    .spine_busy        (hub_busy[1]),
    .spine_safe        (hub_safe[1]),
    .spine_evt_valid   (hub_evt_valid[1]),
    .spine_evt_code    (hub_evt_code[1]),
    .spine_evt_info    (hub_evt_info[1]),
    .spine_evt_ready   (hub_evt_ready[1]),
    .spine_lreg_valid  (hub_lreg_valid[1]),
    .spine_lreg_write  (spine_lreg_write),
    .spine_lreg_addr   (spine_lreg_addr),
    .spine_lreg_wdata  (spine_lreg_wdata),
    .spine_lreg_rdata  (hub_lreg_rdata[1]),
    .lane_rst_n        (lane_rst_n[1]),
    .lin_valid         (lin_valid[1]),
    .lin_data          (lin_data[1]),
    .lin_bytes         (lin_bytes[1]),
    .lin_last          (lin_last[1]),
    .lin_free          (lin_free[1]),
    .lcm_req_valid     (lcm_req_valid[1]),
    .lcm_req_write     (lcm_req_write[1]),
    .lcm_req_addr      (lcm_req_addr[1]),
    .lcm_req_tag       (lcm_req_tag[1]),
    .lcm_req_grant     (lcm_req_grant[1]),
    .lcm_wdata         (lcm_wdata[1]),
    .lcm_rsp_valid     (lcm_rsp_valid[1]),
    .lcm_rsp_tag       (lcm_rsp_tag[1]),
    .lcm_rsp_data      (lcm_rsp_data[1]),
    .ltok_valid        (ltok_valid[1]),
    .ltok_ready        (ltok_ready[1]),
    .ltok_data         (ltok_data[1]),
    .lctl_cmd_valid    (lctl_cmd_valid[1]),
    .lctl_cmd_op       (lctl_cmd_op[1]),
    .lctl_cmd_stream   (lctl_cmd_stream[1]),
    .lctl_cmd_base     (lctl_cmd_base[1]),
    .lctl_cmd_size     (lctl_cmd_size[1]),
    .lctl_busy         (lctl_busy[1]),
    .lctl_evt_valid    (lctl_evt_valid[1]),
    .lctl_evt_ready    (lctl_evt_ready[1]),
    .lctl_evt_code     (lctl_evt_code[1]),
    .lctl_evt_info     (lctl_evt_info[1]),
    .lctl_safe         (lctl_safe[1]),
    .lreg_valid        (lreg_valid[1]),
    .lreg_write        (lreg_write[1]),
    .lreg_addr         (lreg_addr[1]),
    .lreg_wdata        (lreg_wdata[1]),
    .lreg_rdata        (lreg_rdata[1])
  );

  dce_hub u_hub2 (
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .spine_in_valid    (hub_in_valid[2]),
    .spine_in_data     (beat_data),
    .spine_in_bytes    (beat_bytes),
    .spine_in_last     (beat_last),
    .spine_in_free     (hub_in_free[2]),
    .spine_rsp_valid   (hub_rsp_valid[2]),
    .spine_rsp_tag     (rsp_tag),
    .spine_rsp_data    (rsp_data),
    .spine_req_valid   (hub_req_valid[2]),
    .spine_req_write   (hub_req_write[2]),
    .spine_req_addr    (hub_req_addr[2]),
    .spine_req_tag     (hub_req_tag[2]),
    .spine_grant       (hub_grant[2]),
    .spine_flit_select (hub_flit_select[2]),
    .spine_flit        (hub_flit[2]),
    .spine_tok_valid   (hub_tok_valid[2]),
    .spine_tok_row     (hub_tok_row[2]),
    .spine_tok_data    (hub_tok_data[2]),
    .spine_tok_full    (hub_tok_full[2]),
    .spine_tok_credit  (hub_tok_credit[2]),
    .spine_cmd_valid   (hub_cmd_valid[2]),
    .spine_cmd_op      (cmd_op),
    .spine_cmd_stream  (cmd_stream),
    .spine_cmd_base    (cmd_base),
    .spine_cmd_size    (cmd_size),
    .spine_busy        (hub_busy[2]),
    .spine_safe        (hub_safe[2]),
    .spine_evt_valid   (hub_evt_valid[2]),
    .spine_evt_code    (hub_evt_code[2]),
    .spine_evt_info    (hub_evt_info[2]),
    .spine_evt_ready   (hub_evt_ready[2]),
    .spine_lreg_valid  (hub_lreg_valid[2]),
    .spine_lreg_write  (spine_lreg_write),
    .spine_lreg_addr   (spine_lreg_addr),
    .spine_lreg_wdata  (spine_lreg_wdata),
    .spine_lreg_rdata  (hub_lreg_rdata[2]),
    .lane_rst_n        (lane_rst_n[2]),
    .lin_valid         (lin_valid[2]),
    .lin_data          (lin_data[2]),
    .lin_bytes         (lin_bytes[2]),
    .lin_last          (lin_last[2]),
    .lin_free          (lin_free[2]),
    .lcm_req_valid     (lcm_req_valid[2]),
    .lcm_req_write     (lcm_req_write[2]),
    .lcm_req_addr      (lcm_req_addr[2]),
    .lcm_req_tag       (lcm_req_tag[2]),
    .lcm_req_grant     (lcm_req_grant[2]),
    .lcm_wdata         (lcm_wdata[2]),
    .lcm_rsp_valid     (lcm_rsp_valid[2]),
    .lcm_rsp_tag       (lcm_rsp_tag[2]),
    .lcm_rsp_data      (lcm_rsp_data[2]),
    .ltok_valid        (ltok_valid[2]),
    .ltok_ready        (ltok_ready[2]),
    .ltok_data         (ltok_data[2]),
    .lctl_cmd_valid    (lctl_cmd_valid[2]),
    .lctl_cmd_op       (lctl_cmd_op[2]),
    .lctl_cmd_stream   (lctl_cmd_stream[2]),
    .lctl_cmd_base     (lctl_cmd_base[2]),
    .lctl_cmd_size     (lctl_cmd_size[2]),
    .lctl_busy         (lctl_busy[2]),
    .lctl_evt_valid    (lctl_evt_valid[2]),
    .lctl_evt_ready    (lctl_evt_ready[2]),
    .lctl_evt_code     (lctl_evt_code[2]),
    .lctl_evt_info     (lctl_evt_info[2]),
    .lctl_safe         (lctl_safe[2]),
    .lreg_valid        (lreg_valid[2]),
    .lreg_write        (lreg_write[2]),
    .lreg_addr         (lreg_addr[2]),
    .lreg_wdata        (lreg_wdata[2]),
    .lreg_rdata        (lreg_rdata[2])
  );

  dce_hub u_hub3 (
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .spine_in_valid    (hub_in_valid[3]),
    .spine_in_data     (beat_data),
    .spine_in_bytes    (beat_bytes),
    .spine_in_last     (beat_last),
    .spine_in_free     (hub_in_free[3]),
    .spine_rsp_valid   (hub_rsp_valid[3]),
    .spine_rsp_tag     (rsp_tag),
    .spine_rsp_data    (rsp_data),
    .spine_req_valid   (hub_req_valid[3]),
    .spine_req_write   (hub_req_write[3]),
    .spine_req_addr    (hub_req_addr[3]),
    .spine_req_tag     (hub_req_tag[3]),
    .spine_grant       (hub_grant[3]),
    .spine_flit_select (hub_flit_select[3]),
    .spine_flit        (hub_flit[3]),
    .spine_tok_valid   (hub_tok_valid[3]),
    .spine_tok_row     (hub_tok_row[3]),
    .spine_tok_data    (hub_tok_data[3]),
    .spine_tok_full    (hub_tok_full[3]),
    .spine_tok_credit  (hub_tok_credit[3]),
    .spine_cmd_valid   (hub_cmd_valid[3]),
    .spine_cmd_op      (cmd_op),
    .spine_cmd_stream  (cmd_stream),
    .spine_cmd_base    (cmd_base),
    .spine_cmd_size    (cmd_size),
    .spine_busy        (hub_busy[3]),
    .spine_safe        (hub_safe[3]),
    .spine_evt_valid   (hub_evt_valid[3]),
    .spine_evt_code    (hub_evt_code[3]),
    .spine_evt_info    (hub_evt_info[3]),
    .spine_evt_ready   (hub_evt_ready[3]),
    .spine_lreg_valid  (hub_lreg_valid[3]),
    .spine_lreg_write  (spine_lreg_write),
    .spine_lreg_addr   (spine_lreg_addr),
    .spine_lreg_wdata  (spine_lreg_wdata),
    .spine_lreg_rdata  (hub_lreg_rdata[3]),
    .lane_rst_n        (lane_rst_n[3]),
    .lin_valid         (lin_valid[3]),
    .lin_data          (lin_data[3]),
    .lin_bytes         (lin_bytes[3]),
    .lin_last          (lin_last[3]),
    .lin_free          (lin_free[3]),
    .lcm_req_valid     (lcm_req_valid[3]),
    .lcm_req_write     (lcm_req_write[3]),
    .lcm_req_addr      (lcm_req_addr[3]),
    .lcm_req_tag       (lcm_req_tag[3]),
    .lcm_req_grant     (lcm_req_grant[3]),
    .lcm_wdata         (lcm_wdata[3]),
    .lcm_rsp_valid     (lcm_rsp_valid[3]),
    .lcm_rsp_tag       (lcm_rsp_tag[3]),
    .lcm_rsp_data      (lcm_rsp_data[3]),
    .ltok_valid        (ltok_valid[3]),
    .ltok_ready        (ltok_ready[3]),
    .ltok_data         (ltok_data[3]),
    .lctl_cmd_valid    (lctl_cmd_valid[3]),
    .lctl_cmd_op       (lctl_cmd_op[3]),
    .lctl_cmd_stream   (lctl_cmd_stream[3]),
    .lctl_cmd_base     (lctl_cmd_base[3]),
    .lctl_cmd_size     (lctl_cmd_size[3]),
    .lctl_busy         (lctl_busy[3]),
    .lctl_evt_valid    (lctl_evt_valid[3]),
    .lctl_evt_ready    (lctl_evt_ready[3]),
    .lctl_evt_code     (lctl_evt_code[3]),
    .lctl_evt_info     (lctl_evt_info[3]),
    .lctl_safe         (lctl_safe[3]),
    .lreg_valid        (lreg_valid[3]),
    .lreg_write        (lreg_write[3]),
    .lreg_addr         (lreg_addr[3]),
    .lreg_wdata        (lreg_wdata[3]),
    .lreg_rdata        (lreg_rdata[3])
  );

  // Lanes, north row u_lane0 to u_lane3 west to east, south row u_lane4 to u_lane7
  dce_lane u_lane0 (
    .core_clk        (core_clk),
    .core_rst_n      (lane_rst_n[0]),
    .lin_valid       (lin_valid[0][0]),
    .lin_ready       (),
    .lin_data        (lin_data[0]),
    .lin_bytes       (lin_bytes[0]),
    .lin_last        (lin_last[0]),
    .lin_free        (lin_free[0][0]),
    .lcm_req_valid   (lcm_req_valid[0][0]),
    .lcm_req_write   (lcm_req_write[0][0]),
    .lcm_req_addr    (lcm_req_addr[0][0]),
    .lcm_req_tag     (lcm_req_tag[0][0]),
    .lcm_req_grant   (lcm_req_grant[0][0]),
    .lcm_wdata       (lcm_wdata[0][0]),
    .lcm_rsp_valid   (lcm_rsp_valid[0][0]),
    .lcm_rsp_tag     (lcm_rsp_tag[0]),
    .lcm_rsp_data    (lcm_rsp_data[0]),
    .ltok_valid      (ltok_valid[0][0]),
    .ltok_ready      (ltok_ready[0][0]),
    .ltok_data       (ltok_data[0][0]),
    .lctl_cmd_valid  (lctl_cmd_valid[0][0]),
    .lctl_cmd_op     (lctl_cmd_op[0]),
    .lctl_cmd_stream (lctl_cmd_stream[0]),
    .lctl_cmd_base   (lctl_cmd_base[0]),
    .lctl_cmd_size   (lctl_cmd_size[0]),
    .lctl_busy       (lctl_busy[0][0]),
    .lctl_evt_valid  (lctl_evt_valid[0][0]),
    .lctl_evt_ready  (lctl_evt_ready[0][0]),
    .lctl_evt_code   (lctl_evt_code[0][0]),
    .lctl_evt_info   (lctl_evt_info[0][0]),
    .lctl_safe       (lctl_safe[0][0]),
    .lreg_valid      (lreg_valid[0][0]),
    .lreg_write      (lreg_write[0]),
    .lreg_addr       (lreg_addr[0]),
    .lreg_wdata      (lreg_wdata[0]),
    .lreg_rdata      (lreg_rdata[0][0]),
    .scan_in         (8'd0),
    .scan_out        (lane_scan_out[0]),
    .scan_en         (scan_en)
  );

  dce_lane u_lane1 (
    .core_clk        (core_clk),
    .core_rst_n      (lane_rst_n[1]),
    .lin_valid       (lin_valid[1][0]),
    .lin_ready       (),
    .lin_data        (lin_data[1]),
    .lin_bytes       (lin_bytes[1]),
    .lin_last        (lin_last[1]),
    .lin_free        (lin_free[1][0]),
    .lcm_req_valid   (lcm_req_valid[1][0]),
    .lcm_req_write   (lcm_req_write[1][0]),
    .lcm_req_addr    (lcm_req_addr[1][0]),
    .lcm_req_tag     (lcm_req_tag[1][0]),
    .lcm_req_grant   (lcm_req_grant[1][0]),
    .lcm_wdata       (lcm_wdata[1][0]),
    .lcm_rsp_valid   (lcm_rsp_valid[1][0]),
    .lcm_rsp_tag     (lcm_rsp_tag[1]),
    .lcm_rsp_data    (lcm_rsp_data[1]),
    .ltok_valid      (ltok_valid[1][0]),
    .ltok_ready      (ltok_ready[1][0]),
    .ltok_data       (ltok_data[1][0]),
    .lctl_cmd_valid  (lctl_cmd_valid[1][0]),
    .lctl_cmd_op     (lctl_cmd_op[1]),
    .lctl_cmd_stream (lctl_cmd_stream[1]),
    .lctl_cmd_base   (lctl_cmd_base[1]),
    .lctl_cmd_size   (lctl_cmd_size[1]),
    .lctl_busy       (lctl_busy[1][0]),
    .lctl_evt_valid  (lctl_evt_valid[1][0]),
    .lctl_evt_ready  (lctl_evt_ready[1][0]),
    .lctl_evt_code   (lctl_evt_code[1][0]),
    .lctl_evt_info   (lctl_evt_info[1][0]),
    .lctl_safe       (lctl_safe[1][0]),
    .lreg_valid      (lreg_valid[1][0]),
    .lreg_write      (lreg_write[1]),
    .lreg_addr       (lreg_addr[1]),
    .lreg_wdata      (lreg_wdata[1]),
    .lreg_rdata      (lreg_rdata[1][0]),
    .scan_in         (8'd0),
    .scan_out        (lane_scan_out[1]),
    .scan_en         (scan_en)
  );

  dce_lane u_lane2 (
    .core_clk        (core_clk),
    .core_rst_n      (lane_rst_n[2]),
    .lin_valid       (lin_valid[2][0]),
    .lin_ready       (),
    .lin_data        (lin_data[2]),
    .lin_bytes       (lin_bytes[2]),
    .lin_last        (lin_last[2]),
    .lin_free        (lin_free[2][0]),
    .lcm_req_valid   (lcm_req_valid[2][0]),
    .lcm_req_write   (lcm_req_write[2][0]),
    .lcm_req_addr    (lcm_req_addr[2][0]),
    .lcm_req_tag     (lcm_req_tag[2][0]),
    .lcm_req_grant   (lcm_req_grant[2][0]),
    .lcm_wdata       (lcm_wdata[2][0]),
    .lcm_rsp_valid   (lcm_rsp_valid[2][0]),
    .lcm_rsp_tag     (lcm_rsp_tag[2]),
    .lcm_rsp_data    (lcm_rsp_data[2]),
    .ltok_valid      (ltok_valid[2][0]),
    .ltok_ready      (ltok_ready[2][0]),
    .ltok_data       (ltok_data[2][0]),
    .lctl_cmd_valid  (lctl_cmd_valid[2][0]),
    .lctl_cmd_op     (lctl_cmd_op[2]),
    .lctl_cmd_stream (lctl_cmd_stream[2]),
    .lctl_cmd_base   (lctl_cmd_base[2]),
    .lctl_cmd_size   (lctl_cmd_size[2]),
    .lctl_busy       (lctl_busy[2][0]),
    .lctl_evt_valid  (lctl_evt_valid[2][0]),
    .lctl_evt_ready  (lctl_evt_ready[2][0]),
    .lctl_evt_code   (lctl_evt_code[2][0]),
    .lctl_evt_info   (lctl_evt_info[2][0]),
    .lctl_safe       (lctl_safe[2][0]),
    .lreg_valid      (lreg_valid[2][0]),
    .lreg_write      (lreg_write[2]),
    .lreg_addr       (lreg_addr[2]),
    .lreg_wdata      (lreg_wdata[2]),
    .lreg_rdata      (lreg_rdata[2][0]),
    .scan_in         (8'd0),
    .scan_out        (lane_scan_out[2]),
    .scan_en         (scan_en)
  );

  dce_lane u_lane3 (
    .core_clk        (core_clk),
    .core_rst_n      (lane_rst_n[3]),
    .lin_valid       (lin_valid[3][0]),
    .lin_ready       (),
    .lin_data        (lin_data[3]),
    .lin_bytes       (lin_bytes[3]),
    .lin_last        (lin_last[3]),
    .lin_free        (lin_free[3][0]),
    .lcm_req_valid   (lcm_req_valid[3][0]),
    .lcm_req_write   (lcm_req_write[3][0]),
    .lcm_req_addr    (lcm_req_addr[3][0]),
    .lcm_req_tag     (lcm_req_tag[3][0]),
    .lcm_req_grant   (lcm_req_grant[3][0]),
    .lcm_wdata       (lcm_wdata[3][0]),
    .lcm_rsp_valid   (lcm_rsp_valid[3][0]),
    .lcm_rsp_tag     (lcm_rsp_tag[3]),
    .lcm_rsp_data    (lcm_rsp_data[3]),
    .ltok_valid      (ltok_valid[3][0]),
    .ltok_ready      (ltok_ready[3][0]),
    .ltok_data       (ltok_data[3][0]),
    .lctl_cmd_valid  (lctl_cmd_valid[3][0]),
    .lctl_cmd_op     (lctl_cmd_op[3]),
    .lctl_cmd_stream (lctl_cmd_stream[3]),
    .lctl_cmd_base   (lctl_cmd_base[3]),
    .lctl_cmd_size   (lctl_cmd_size[3]),
    .lctl_busy       (lctl_busy[3][0]),
    .lctl_evt_valid  (lctl_evt_valid[3][0]),
    .lctl_evt_ready  (lctl_evt_ready[3][0]),
    .lctl_evt_code   (lctl_evt_code[3][0]),
    .lctl_evt_info   (lctl_evt_info[3][0]),
    .lctl_safe       (lctl_safe[3][0]),
    .lreg_valid      (lreg_valid[3][0]),
    .lreg_write      (lreg_write[3]),
    .lreg_addr       (lreg_addr[3]),
    .lreg_wdata      (lreg_wdata[3]),
    .lreg_rdata      (lreg_rdata[3][0]),
    .scan_in         (8'd0),
    .scan_out        (lane_scan_out[3]),
    .scan_en         (scan_en)
  );

  dce_lane u_lane4 (
    .core_clk        (core_clk),
    .core_rst_n      (lane_rst_n[0]),
    .lin_valid       (lin_valid[0][1]),
    .lin_ready       (),
    .lin_data        (lin_data[0]),
    .lin_bytes       (lin_bytes[0]),
    .lin_last        (lin_last[0]),
    .lin_free        (lin_free[0][1]),
    .lcm_req_valid   (lcm_req_valid[0][1]),
    .lcm_req_write   (lcm_req_write[0][1]),
    .lcm_req_addr    (lcm_req_addr[0][1]),
    .lcm_req_tag     (lcm_req_tag[0][1]),
    .lcm_req_grant   (lcm_req_grant[0][1]),
    .lcm_wdata       (lcm_wdata[0][1]),
    .lcm_rsp_valid   (lcm_rsp_valid[0][1]),
    .lcm_rsp_tag     (lcm_rsp_tag[0]),
    .lcm_rsp_data    (lcm_rsp_data[0]),
    .ltok_valid      (ltok_valid[0][1]),
    .ltok_ready      (ltok_ready[0][1]),
    .ltok_data       (ltok_data[0][1]),
    .lctl_cmd_valid  (lctl_cmd_valid[0][1]),
    .lctl_cmd_op     (lctl_cmd_op[0]),
    .lctl_cmd_stream (lctl_cmd_stream[0]),
    .lctl_cmd_base   (lctl_cmd_base[0]),
    .lctl_cmd_size   (lctl_cmd_size[0]),
    .lctl_busy       (lctl_busy[0][1]),
    .lctl_evt_valid  (lctl_evt_valid[0][1]),
    .lctl_evt_ready  (lctl_evt_ready[0][1]),
    .lctl_evt_code   (lctl_evt_code[0][1]),
    .lctl_evt_info   (lctl_evt_info[0][1]),
    .lctl_safe       (lctl_safe[0][1]),
    .lreg_valid      (lreg_valid[0][1]),
    .lreg_write      (lreg_write[0]),
    .lreg_addr       (lreg_addr[0]),
    .lreg_wdata      (lreg_wdata[0]),
    .lreg_rdata      (lreg_rdata[0][1]),
    .scan_in         (8'd0),
    .scan_out        (lane_scan_out[4]),
    .scan_en         (scan_en)
  );

  dce_lane u_lane5 (
    .core_clk        (core_clk),
    .core_rst_n      (lane_rst_n[1]),
    .lin_valid       (lin_valid[1][1]),
    .lin_ready       (),
    .lin_data        (lin_data[1]),
    .lin_bytes       (lin_bytes[1]),
    .lin_last        (lin_last[1]),
    .lin_free        (lin_free[1][1]),
    .lcm_req_valid   (lcm_req_valid[1][1]),
    .lcm_req_write   (lcm_req_write[1][1]),
    .lcm_req_addr    (lcm_req_addr[1][1]),
    .lcm_req_tag     (lcm_req_tag[1][1]),
    .lcm_req_grant   (lcm_req_grant[1][1]),
    .lcm_wdata       (lcm_wdata[1][1]),
    .lcm_rsp_valid   (lcm_rsp_valid[1][1]),
    .lcm_rsp_tag     (lcm_rsp_tag[1]),
    .lcm_rsp_data    (lcm_rsp_data[1]),
    .ltok_valid      (ltok_valid[1][1]),
    .ltok_ready      (ltok_ready[1][1]),
    .ltok_data       (ltok_data[1][1]),
    .lctl_cmd_valid  (lctl_cmd_valid[1][1]),
    .lctl_cmd_op     (lctl_cmd_op[1]),
    .lctl_cmd_stream (lctl_cmd_stream[1]),
    .lctl_cmd_base   (lctl_cmd_base[1]),
    .lctl_cmd_size   (lctl_cmd_size[1]),
    .lctl_busy       (lctl_busy[1][1]),
    .lctl_evt_valid  (lctl_evt_valid[1][1]),
    .lctl_evt_ready  (lctl_evt_ready[1][1]),
    .lctl_evt_code   (lctl_evt_code[1][1]),
    .lctl_evt_info   (lctl_evt_info[1][1]),
    .lctl_safe       (lctl_safe[1][1]),
    .lreg_valid      (lreg_valid[1][1]),
    .lreg_write      (lreg_write[1]),
    .lreg_addr       (lreg_addr[1]),
    .lreg_wdata      (lreg_wdata[1]),
    .lreg_rdata      (lreg_rdata[1][1]),
    .scan_in         (8'd0),
    .scan_out        (lane_scan_out[5]),
    .scan_en         (scan_en)
  );

  dce_lane u_lane6 (
    .core_clk        (core_clk),
    .core_rst_n      (lane_rst_n[2]),
    .lin_valid       (lin_valid[2][1]),
    .lin_ready       (),
    .lin_data        (lin_data[2]),
    .lin_bytes       (lin_bytes[2]),
    .lin_last        (lin_last[2]),
    .lin_free        (lin_free[2][1]),
    .lcm_req_valid   (lcm_req_valid[2][1]),
    .lcm_req_write   (lcm_req_write[2][1]),
    .lcm_req_addr    (lcm_req_addr[2][1]),
    .lcm_req_tag     (lcm_req_tag[2][1]),
    .lcm_req_grant   (lcm_req_grant[2][1]),
    .lcm_wdata       (lcm_wdata[2][1]),
    .lcm_rsp_valid   (lcm_rsp_valid[2][1]),
    .lcm_rsp_tag     (lcm_rsp_tag[2]),
    .lcm_rsp_data    (lcm_rsp_data[2]),
    .ltok_valid      (ltok_valid[2][1]),
    .ltok_ready      (ltok_ready[2][1]),
    .ltok_data       (ltok_data[2][1]),
    .lctl_cmd_valid  (lctl_cmd_valid[2][1]),
    .lctl_cmd_op     (lctl_cmd_op[2]),
    .lctl_cmd_stream (lctl_cmd_stream[2]),
    .lctl_cmd_base   (lctl_cmd_base[2]),
    .lctl_cmd_size   (lctl_cmd_size[2]),
    .lctl_busy       (lctl_busy[2][1]),
    .lctl_evt_valid  (lctl_evt_valid[2][1]),
    .lctl_evt_ready  (lctl_evt_ready[2][1]),
    .lctl_evt_code   (lctl_evt_code[2][1]),
    .lctl_evt_info   (lctl_evt_info[2][1]),
    .lctl_safe       (lctl_safe[2][1]),
    .lreg_valid      (lreg_valid[2][1]),
    .lreg_write      (lreg_write[2]),
    .lreg_addr       (lreg_addr[2]),
    .lreg_wdata      (lreg_wdata[2]),
    .lreg_rdata      (lreg_rdata[2][1]),
    .scan_in         (8'd0),
    .scan_out        (lane_scan_out[6]),
    .scan_en         (scan_en)
  );

  dce_lane u_lane7 (
    .core_clk        (core_clk),
    .core_rst_n      (lane_rst_n[3]),
    .lin_valid       (lin_valid[3][1]),
    .lin_ready       (),
    .lin_data        (lin_data[3]),
    .lin_bytes       (lin_bytes[3]),
    .lin_last        (lin_last[3]),
    .lin_free        (lin_free[3][1]),
    .lcm_req_valid   (lcm_req_valid[3][1]),
    .lcm_req_write   (lcm_req_write[3][1]),
    .lcm_req_addr    (lcm_req_addr[3][1]),
    .lcm_req_tag     (lcm_req_tag[3][1]),
    .lcm_req_grant   (lcm_req_grant[3][1]),
    .lcm_wdata       (lcm_wdata[3][1]),
    .lcm_rsp_valid   (lcm_rsp_valid[3][1]),
    .lcm_rsp_tag     (lcm_rsp_tag[3]),
    .lcm_rsp_data    (lcm_rsp_data[3]),
    .ltok_valid      (ltok_valid[3][1]),
    .ltok_ready      (ltok_ready[3][1]),
    .ltok_data       (ltok_data[3][1]),
    .lctl_cmd_valid  (lctl_cmd_valid[3][1]),
    .lctl_cmd_op     (lctl_cmd_op[3]),
    .lctl_cmd_stream (lctl_cmd_stream[3]),
    .lctl_cmd_base   (lctl_cmd_base[3]),
    .lctl_cmd_size   (lctl_cmd_size[3]),
    .lctl_busy       (lctl_busy[3][1]),
    .lctl_evt_valid  (lctl_evt_valid[3][1]),
    .lctl_evt_ready  (lctl_evt_ready[3][1]),
    .lctl_evt_code   (lctl_evt_code[3][1]),
    .lctl_evt_info   (lctl_evt_info[3][1]),
    .lctl_safe       (lctl_safe[3][1]),
    .lreg_valid      (lreg_valid[3][1]),
    .lreg_write      (lreg_write[3]),
    .lreg_addr       (lreg_addr[3]),
    .lreg_wdata      (lreg_wdata[3]),
    .lreg_rdata      (lreg_rdata[3][1]),
    .scan_in         (8'd0),
    .scan_out        (lane_scan_out[7]),
    .scan_en         (scan_en)
  );

  // Scan chains are stitched by the flow
  assign scan_out = '0;

endmodule
