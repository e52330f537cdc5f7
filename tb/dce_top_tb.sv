// Top-level testbench

`timescale 1ns/1ps

module dce_top_tb;
  import dce_tb_pkg::*;

  localparam int LANES = 8;
  localparam int STREAMS = 64;

  // Clocks, asynchronous to each other
  real core_period;
  realtime core_half;
  logic core_clk;
  logic ring_clk;
  logic cfg_clk;

  initial begin
    core_period = 1.25;
    void'($value$plusargs("period_ns=%f", core_period));
    core_half = core_period / 2.0;
    core_clk = 0;
    forever #core_half core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 0;
    #0.37;
    forever #0.5 ring_clk = ~ring_clk;
  end

  initial begin
    cfg_clk = 0;
    #3.17;
    forever #5.0 cfg_clk = ~cfg_clk;
  end

  // Ports
  logic         core_rst_n;
  logic         ring_rst_n;
  logic         cfg_rst_n;
  logic         in_valid;
  logic         in_ready;
  logic [255:0] in_data;
  logic [5:0]   in_stream;
  logic [5:0]   in_bytes;
  logic         in_last;
  logic         in_credit_valid;
  logic [5:0]   in_credit_stream;
  logic [1:0]   in_credit_count;
  logic         cm_req_valid;
  logic         cm_req_write;
  logic [19:0]  cm_req_addr;
  logic [5:0]   cm_req_tag;
  logic [255:0] cm_req_wdata;
  logic         cm_credit;
  logic         cm_rsp_valid;
  logic [5:0]   cm_rsp_tag;
  logic [255:0] cm_rsp_data;
  logic         tok_valid;
  logic         tok_ready;
  logic [255:0] tok_data;
  logic [511:0] ring_in_data;
  logic [63:0]  ring_in_side;
  logic [511:0] ring_out_data;
  logic [63:0]  ring_out_side;
  logic         reg_req;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_irq;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;
  logic         scan_en;
  logic         test_mode;

  dce_top dut (
    .core_clk         (core_clk),
    .ring_clk         (ring_clk),
    .cfg_clk          (cfg_clk),
    .core_rst_n       (core_rst_n),
    .ring_rst_n       (ring_rst_n),
    .cfg_rst_n        (cfg_rst_n),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_data          (in_data),
    .in_stream        (in_stream),
    .in_bytes         (in_bytes),
    .in_last          (in_last),
    .in_credit_valid  (in_credit_valid),
    .in_credit_stream (in_credit_stream),
    .in_credit_count  (in_credit_count),
    .cm_req_valid     (cm_req_valid),
    .cm_req_write     (cm_req_write),
    .cm_req_addr      (cm_req_addr),
    .cm_req_tag       (cm_req_tag),
    .cm_req_wdata     (cm_req_wdata),
    .cm_credit        (cm_credit),
    .cm_rsp_valid     (cm_rsp_valid),
    .cm_rsp_tag       (cm_rsp_tag),
    .cm_rsp_data      (cm_rsp_data),
    .tok_valid        (tok_valid),
    .tok_ready        (tok_ready),
    .tok_data         (tok_data),
    .ring_in_data     (ring_in_data),
    .ring_in_side     (ring_in_side),
    .ring_out_data    (ring_out_data),
    .ring_out_side    (ring_out_side),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .reg_irq          (reg_irq),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .scan_en          (scan_en),
    .test_mode        (test_mode)
  );

  // Packet ring
  longint ring_checked;

  dce_tb_ring u_ring (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_data  (ring_in_data),
    .ring_in_side  (ring_in_side),
    .ring_out_data (ring_out_data),
    .ring_out_side (ring_out_side),
    .checked       (ring_checked)
  );

  // Run settings
  string test;
  int seed;
  longint cycle_limit;
  int tok_ready_percent;
  bit tok_hold;
  int tok_burst;
  bit random_beat_sizes;
  int input_gap_percent;
  int latency_min;
  int latency_max;
  int credit_delay_min;
  int credit_delay_max;
  int tail_delay_near;
  int tail_delay_far;
  bit random_inputs;
  bit verbose;
  bit checks_on;
  int tail_delay_long;
  bit drop_open_write;

  // Random streams by model, and one for each stream's test thread
  random_stream register_random;
  random_stream input_random;
  random_stream memory_random;
  random_stream token_random;
  random_stream test_random;
  random_stream stream_random[STREAMS];

  // Cycle counts and reset windows of each domain
  longint core_cycle;
  longint cfg_cycle;
  longint core_fall;
  longint core_rise;
  longint cfg_fall;
  longint cfg_rise;
  bit core_pin_last;
  bit cfg_pin_last;
  longint progress_cycle;

  function automatic bit core_quiet();
    return (!core_rst_n && core_cycle >= core_fall + 3) || (core_rst_n && core_cycle <= core_rise + 3);
  endfunction

  function automatic bit cfg_quiet();
    return (!cfg_rst_n && cfg_cycle >= cfg_fall + 3) || (cfg_rst_n && cfg_cycle <= cfg_rise + 3);
  endfunction

  function automatic bit cfg_unsettled();
    return !cfg_rst_n || cfg_cycle <= cfg_rise + 5;
  endfunction

  // Check that no core port moves in reset
  always @(posedge core_clk) begin : core_reset_monitor
    if (!core_rst_n && core_pin_last)
      core_fall = core_cycle;
    if (core_rst_n && !core_pin_last)
      core_rise = core_cycle;
    core_pin_last = core_rst_n;
    if (core_quiet()) begin
      if (in_ready !== 1'b0)
        fail("in_ready high while the core is in reset");
      if (in_credit_valid !== 1'b0)
        fail("in_credit_valid high while the core is in reset");
      if (cm_req_valid !== 1'b0)
        fail("cm_req_valid high while the core is in reset");
      if (tok_valid !== 1'b0)
        fail("tok_valid high while the core is in reset");
    end
    core_cycle++;
  end

  // Check that the register port is quiet in reset and follows the handshake
  bit ack_last;
  bit req_last;

  always @(posedge cfg_clk) begin : cfg_reset_monitor
    if (!cfg_rst_n && cfg_pin_last)
      cfg_fall = cfg_cycle;
    if (cfg_rst_n && !cfg_pin_last)
      cfg_rise = cfg_cycle;
    cfg_pin_last = cfg_rst_n;
    if (cfg_quiet()) begin
      if (reg_ack !== 1'b0)
        fail("reg_ack high while the register port is in reset");
      if (reg_irq !== 1'b0)
        fail("reg_irq high while the register port is in reset");
    end else if (!cfg_unsettled() && checks_on && !random_inputs) begin
      if (reg_ack && !ack_last && !req_last)
        fail("reg_ack rose without a request");
      if (!reg_ack && ack_last && req_last)
        fail("reg_ack fell while the request was high");
    end
    ack_last = reg_ack;
    req_last = reg_req;
    cfg_cycle++;
  end

  // Register port driver, four-phase handshake in cfg_clk
  bit reg_request;
  bit reg_request_write;
  logic [15:0] reg_request_address;
  logic [31:0] reg_request_data;
  logic [31:0] reg_result;
  bit reg_result_ok;
  int reg_phase;
  int reg_wait;
  bit reg_busy;
  longint reg_accesses;

  always @(posedge cfg_clk) begin : register_driver
    if (random_inputs) begin
      if (register_random.range(0, 7) == 0) begin
        reg_req <= 1'(register_random.word());
        reg_write <= 1'(register_random.word());
        reg_addr <= 16'(register_random.word());
        reg_wdata <= register_random.word();
      end
    end else if (!cfg_rst_n) begin
      reg_req <= 0;
      if (reg_phase != 0) begin
        reg_result_ok = 0;
        reg_phase = 0;
        reg_request = 0;
      end
    end else begin
      case (reg_phase)
        0: if (reg_request) begin
          if (verbose)
            progress($sformatf("register %s %h in core cycle %0d", reg_request_write ? "write" : "read",
                               reg_request_address, core_cycle));
          reg_req <= 1;
          reg_write <= reg_request_write;
          reg_addr <= reg_request_address;
          reg_wdata <= reg_request_data;
          reg_phase = 1;
          reg_wait = 0;
        end
        1: if (reg_ack && reg_req) begin
          reg_result = reg_rdata;
          reg_req <= 0;
          reg_phase = 2;
          reg_wait = 0;
        end else if (++reg_wait > 400) begin
          fail($sformatf("no reg_ack for %0d cfg_clk cycles (address %h)", reg_wait, reg_request_address));
          reg_req <= 0;
          reg_result_ok = 0;
          reg_request = 0;
          reg_phase = 0;
        end
        default: if (!reg_ack) begin
          reg_result_ok = 1;
          reg_request = 0;
          reg_phase = 0;
          reg_accesses++;
          reg_write <= 1'(register_random.word());
          reg_addr <= 16'(register_random.word());
          reg_wdata <= register_random.word();
        end else begin
          if (!reg_request_write && reg_rdata !== reg_result)
            fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high", reg_result, reg_rdata));
          if (++reg_wait > 400) begin
            fail("reg_ack stuck high");
            reg_result_ok = 0;
            reg_request = 0;
            reg_phase = 0;
          end
        end
      endcase
    end
  end

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] value, output bit ok);
    while (reg_busy)
      @(posedge cfg_clk);
    reg_busy = 1;

    // Pass the request to the driver only while cfg_clk is low. At a rising edge the caller can run
    // before or after the driver, in an order that is not defined.
    if (cfg_clk)
      @(negedge cfg_clk);
    reg_request_write = write;
    reg_request_address = address;
    reg_request_data = data;
    reg_result_ok = 0;
    reg_request = 1;

    // Wait for the driver to finish
    while (reg_request)
      @(negedge cfg_clk);
    value = reg_result;
    ok = reg_result_ok;
    reg_busy = 0;
  endtask

  task automatic reg_write_word(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit ok;
    reg_access(1, address, data, unused, ok);
    if (!ok)
      fail($sformatf("register write %h was cut off", address));
  endtask

  task automatic reg_read_word(input logic [15:0] address, output logic [31:0] value);
    bit ok;
    reg_access(0, address, '0, value, ok);
    if (!ok)
      fail($sformatf("register read %h was cut off", address));
  endtask

  task automatic lane_read(input int lane, input int register, output logic [31:0] value);
    reg_read_word(lane_register_address(lane, register), value);
  endtask

  // Stream model of the NPU
  stream_checker checkers[STREAMS];
  case_vectors stream_case[STREAMS];
  int state[STREAMS];
  int lane_of[STREAMS];
  int lane_stream[LANES];
  bit lane_conflict[LANES];
  logic [19:0] region_base[STREAMS];
  logic [15:0] region_size[STREAMS];
  logic [19:0] active_base[STREAMS];
  logic [15:0] active_size[STREAMS];
  bit feed[STREAMS];
  int send_position[STREAMS];
  int accepted_end[STREAMS];
  int credits[STREAMS];
  int credits_unpaid[STREAMS];
  bit open_tail_written[STREAMS];
  bit old_tail_known[STREAMS];
  logic [255:0] old_tail[STREAMS];
  bit tail_written[STREAMS];
  int pending_rejects[STREAMS];
  int expected_rejects[STREAMS];
  int feed_limit[STREAMS];
  int beat_limit[STREAMS];
  int beat_gap[STREAMS];
  longint resend_after[STREAMS];
  int first_lane[STREAMS];
  bit closed_resident[STREAMS];
  int slot_of[STREAMS];
  int slot_owner[16];
  bit awaiting_lane[STREAMS];
  int stray_closes[STREAMS];
  int region_stops_seen[STREAMS];
  bit reported_resident[STREAMS];
  int saves_issued[STREAMS];
  longint resident_serial[STREAMS];

  // Events read from the register port
  int event_code[STREAMS][$];
  logic [31:0] event_info[STREAMS][$];
  logic [31:0] dropped_info[$];
  int dropped_stream[$];
  bit events_enabled;
  bit events_brief;
  bit events_polled;
  bit event_reading;
  longint events_read;
  longint empty_polls;

  function automatic void record_command(int op, int stream);
    case (op)
      OP_OPEN, OP_RESUME: begin
        closed_resident[stream] = 0;
        record_written[stream] = 0;
        record_read_back[stream] = 0;
        saves_issued[stream] = 0;
        awaiting_lane[stream] = 1;
        active_base[stream] = region_base[stream];
        active_size[stream] = region_size[stream];
        state[stream] = ST_QUEUED;
        feed[stream] = 1;
        credits[stream] = 0;
        if (op == OP_OPEN) begin
          open_read_back[stream] = 0;
          open_tail_written[stream] = 0;
          tail_written[stream] = 0;
        end
      end
      OP_SAVE: begin
        state[stream] = ST_SAVING;
        saves_issued[stream]++;
      end
      default: begin
        if (state[stream] == ST_RESIDENT)
          state[stream] = ST_CLOSING;
        if (checkers[stream] != null)
          checkers[stream].closing = 1;
      end
    endcase
  endfunction

  task automatic command(int op, int stream);
    record_command(op, stream);
    reg_write_word(REG_COMMAND, {18'd0, 6'(stream), 6'd0, 2'(op)});
  endtask

  // Send a command that the scheduler must refuse
  task automatic command_rejected(int op, int stream);
    expected_rejects[stream]++;
    reg_write_word(REG_COMMAND, {18'd0, 6'(stream), 6'd0, 2'(op)});
  endtask

  // A final event is queued only once every token of the lane has left on tok_
  function automatic void check_tokens_out(int stream, int code);
    stream_checker scoreboard;
    scoreboard = checkers[stream];
    case (code)
      EV_END:
        if (!scoreboard.complete())
          fail($sformatf("END event before the stream's tokens left: %s", scoreboard.where()));
      EV_FIRMWARE, EV_ERROR, EV_CLOSED:
        if (!scoreboard.finished)
          fail($sformatf("%s event before the stream's EVENT token left: %s", event_name(code), scoreboard.where()));
      EV_REGION: begin
        if (scoreboard.region_stops <= region_stops_seen[stream])
          fail($sformatf("REGION event before the stream's EVENT token left: %s", scoreboard.where()));
        region_stops_seen[stream] = scoreboard.region_stops;
      end
      default: ;
    endcase
  endfunction

  function automatic void handle_event(logic [31:0] value, logic [31:0] info);
    int code;
    int stream;
    int lane;
    code = int'(value[27:24]);
    stream = int'(value[21:16]);
    lane = int'(value[10:8]);
    events_read++;
    progress_cycle = core_cycle;
    progress($sformatf("event %s stream %0d lane %0d info %0d", event_name(code), stream, lane, info));
    case (code)
      EV_RESIDENT: begin
        if (!events_brief && info != 32'(lane))
          fail($sformatf("RESIDENT event of stream %0d: info %0d, lane field %0d", stream, info, lane));
        if (!awaiting_lane[stream])
          fail($sformatf("RESIDENT event of stream %0d, which was not opened or resumed", stream));
        awaiting_lane[stream] = 0;
        if (lane_stream[lane] >= 0)
          lane_conflict[lane] = 1;
        lane_stream[lane] = stream;
        lane_of[stream] = lane;
        reported_resident[stream] = 1;
        resident_serial[stream] = events_read;
        if (first_lane[stream] < 0)
          first_lane[stream] = lane;
        if (state[stream] == ST_QUEUED)
          state[stream] = ST_RESIDENT;
      end
      EV_END, EV_SAVED, EV_FIRMWARE, EV_REGION, EV_ERROR, EV_CLOSED: begin

        // A close that met the stream's own end may still be answered
        if (code == EV_CLOSED && state[stream] == ST_IDLE && stray_closes[stream] > 0) begin
          stray_closes[stream]--;
          if (!events_brief && info != 0)
            fail($sformatf("CLOSED event of idle stream %0d with information %0d", stream, info));
          return;
        end
        if (state[stream] inside {ST_RESIDENT, ST_SAVING, ST_CLOSING} && checkers[stream] != null)
          check_tokens_out(stream, code);
        if (state[stream] inside {ST_RESIDENT, ST_SAVING, ST_CLOSING}) begin
          if (lane != lane_of[stream])
            fail($sformatf("%s event of stream %0d from lane %0d, resident in lane %0d",
                           event_name(code), stream, lane, lane_of[stream]));
          if (reads_in_flight[stream] != 0)
            fail($sformatf("%s event of stream %0d with %0d context-memory reads of its region in flight",
                           event_name(code), stream, reads_in_flight[stream]));
          if (code inside {EV_SAVED, EV_FIRMWARE, EV_REGION}) begin
            if (record_pending[stream] != 0)
              fail($sformatf("%s event of stream %0d before its record writes were executed", event_name(code),
                             stream));
            else if (record_written[stream] && !record_read_back[stream])
              fail($sformatf("%s event of stream %0d before record word %h was read back", event_name(code),
                             stream, last_record_address[stream]));
            else if (!record_written[stream] && !(code == EV_REGION && active_size[stream] < 8))
              fail($sformatf("%s event of stream %0d without a record written", event_name(code), stream));
          end
          if (lane_stream[lane_of[stream]] == stream)
            lane_stream[lane_of[stream]] = -1;
          lane_conflict[lane_of[stream]] = 0;
          if (code == EV_CLOSED)
            closed_resident[stream] = 1;
        end else if (code != EV_CLOSED) begin
          fail($sformatf("%s event of stream %0d in state %0d", event_name(code), stream, state[stream]));
        end else if (!events_brief && info != 0) begin
          fail($sformatf("CLOSED event of stream %0d outside a lane with information %0d", stream, info));
        end else begin

          // A stream closed while queued was never given a lane, or its RESIDENT event would have come first
          awaiting_lane[stream] = 0;
        end
        feed[stream] = 0;
        credits[stream] = 0;
        reported_resident[stream] = 0;
        case (code)
          EV_SAVED: state[stream] = ST_SAVED;
          EV_FIRMWARE, EV_REGION: state[stream] = ST_FIRMWARE;
          default: state[stream] = ST_IDLE;
        endcase
      end
      EV_DROPPED: begin
        dropped_info.push_back(info);
        dropped_stream.push_back(stream);
        return;
      end
      EV_REJECTED: begin
        if (events_brief)
          fail($sformatf("REJECTED event for stream %0d while only EVENT is read", stream));
        else if (int'(info[13:8]) != stream)
          fail($sformatf("REJECTED event for stream %0d carries command %h", stream, info));

        // Events are read in queue order, so a RESIDENT event read earlier means the stream was resident
        if (reported_resident[stream] && int'(info[1:0]) == OP_SAVE && saves_issued[stream] == 1)
          fail($sformatf("first save of stream %0d refused after its RESIDENT event", stream));
        if (reported_resident[stream] && int'(info[1:0]) == OP_CLOSE && saves_issued[stream] == 0)
          fail($sformatf("close of stream %0d refused after its RESIDENT event, with no save", stream));
        if (expected_rejects[stream] > 0)
          expected_rejects[stream]--;
        else if (pending_rejects[stream] > 0)
          pending_rejects[stream]--;
        else
          fail($sformatf("unexpected REJECTED event for stream %0d, command %h", stream, info));
        return;
      end
      default: begin
        fail($sformatf("unknown event code %0d (EVENT %h)", code, value));
        return;
      end
    endcase
    event_code[stream].push_back(code);
    event_info[stream].push_back(info);
  endfunction

  // Read one event, information first unless only EVENT is read to halve the register traffic
  task automatic read_event(output bit found);
    logic [31:0] info;
    logic [31:0] value;
    info = '0;
    if (!events_brief)
      reg_read_word(REG_EVENT_INFO, info);
    reg_read_word(REG_EVENT, value);
    found = value[31];
    if (found)
      handle_event(value, info);
    else if (value != 0 || info != 0)
      fail($sformatf("empty event queue reads EVENT %h, EVENT_INFO %h", value, info));
  endtask

  // Sample reg_irq on the falling edge, away from the rising edge at which it and cfg_cycle change
  initial begin : event_reader
    forever begin
      @(negedge cfg_clk);
      if (events_enabled && reg_irq && !cfg_unsettled()) begin
        bit found;
        event_reading = 1;
        read_event(found);
        event_reading = 0;

        // Leave the port to the runs while reg_irq falls, since a pair read then finds the queue empty
        repeat (4)
          @(negedge cfg_clk);
      end
    end
  end

  // Poll without the interrupt: the next pair at once after an event, two cfg_clk cycles after an empty pair
  initial begin : event_poller
    forever begin
      if (events_polled && !cfg_unsettled()) begin
        bit found;
        event_reading = 1;
        read_event(found);
        event_reading = 0;
        if (!found) begin
          empty_polls++;
          repeat (2)
            @(negedge cfg_clk);
        end
      end else begin
        @(negedge cfg_clk);
      end
    end
  end

  task automatic pause_events();
    events_enabled = 0;
    events_polled = 0;
    while (event_reading)
      @(posedge cfg_clk);
  endtask

  // Report the state seen at the ports when a run stalls
  bit diagnosed;
  bit diagnosis_done;

  task automatic diagnose();
    logic [31:0] value;
    if (diagnosed) begin
      while (!diagnosis_done)
        @(posedge core_clk);
      return;
    end
    diagnosed = 1;
    progress($sformatf("reg_irq %b, events %s, %0d context-memory requests in flight, %0d tail writes queued",
                       reg_irq, events_enabled ? "read" : "paused", outstanding, tail_due.size()));
    reg_read_word(REG_STATUS, value);
    progress($sformatf("STATUS %h", value));
    for (int l = 0; l < LANES; l++) begin
      logic [31:0] position;
      lane_read(l, LANE_STATUS, value);
      lane_read(l, INPUT_POSITION, position);
      progress($sformatf("lane %0d: LANE_STATUS %h, INPUT_POSITION %0d, bench stream %0d", l, value, position,
                         lane_stream[l]));
    end
    diagnosis_done = 1;
  endtask

  function automatic bit has_final_event(int stream);
    foreach (event_code[stream][i])
      if (event_code[stream][i] != EV_RESIDENT)
        return 1;
    return 0;
  endfunction

  // Wait for the next event of a stream
  task automatic next_event(input int stream, output int code, output logic [31:0] info);
    longint start;
    start = core_cycle;
    while (event_code[stream].size() == 0) begin
      @(posedge core_clk);
      if (core_cycle - progress_cycle > 60000) begin
        fail($sformatf("watchdog: stream %0d has no event after %0d cycles (%s)", stream,
                       core_cycle - start, checkers[stream] == null ? "no case" : checkers[stream].where()));
        diagnose();
        finish_run();
      end
    end
    code = event_code[stream].pop_front();
    info = event_info[stream].pop_front();
  endtask

  function automatic bit wants_beat(int stream);
    if (!feed[stream] || credits[stream] <= 0 || stream_case[stream] == null || core_cycle < resend_after[stream])
      return 0;
    return send_position[stream] < stream_case[stream].byte_count && send_position[stream] < feed_limit[stream];
  endfunction

  // Input driver
  int in_ready_low;
  int core_high_cycles;
  int offer_stream;
  int offer_end;
  bit offer_drop;
  bit offer_early;
  logic early_beat;
  int drop_stream[$];
  int early_stream[$];
  int early_end;
  int feed_next;

  always @(posedge core_clk) begin : input_driver
    if (random_inputs) begin
      in_valid <= 1'(input_random.word());
      in_stream <= 6'(input_random.word());
      in_bytes <= 6'(input_random.word());
      in_last <= 1'(input_random.word());
      in_data <= {8{input_random.word()}};
      early_beat <= 0;
    end else if (!core_rst_n) begin

      // Offer a beat in reset to check that it is refused
      offer_stream = -1;
      offer_early = 0;
      early_beat <= 0;
      core_high_cycles = 0;
      in_valid <= 1;
      in_stream <= 6'(input_random.word());
      in_bytes <= 6'(input_random.range(1, 32));
      in_last <= 1'(input_random.word());
      in_data <= {8{input_random.word()}};
    end else begin

      // Account for a beat taken
      if (in_valid && in_ready) begin
        progress_cycle = core_cycle;
        if (!offer_drop && offer_stream >= 0) begin
          credits[offer_stream]--;
          send_position[offer_stream] = offer_end;
          accepted_end[offer_stream] = offer_end;

          // Hold back the next beat of a stream fed slowly
          if (beat_gap[offer_stream] > 0)
            resend_after[offer_stream] = core_cycle + longint'(beat_gap[offer_stream]);
        end else if (offer_early) begin
          early_end = offer_end;
        end
        offer_stream = -1;
        offer_drop = 0;
        offer_early = 0;
      end

      // Check that in_ready stays high out of reset, counting edges here to avoid a race with the reset monitor
      core_high_cycles++;
      if (!in_ready && core_high_cycles > 7 && checks_on) begin
        if (in_ready_low == 0)
          fail($sformatf("in_ready low in cycle %0d, %0d cycles after core_rst_n rose (ring_rst_n %b, cfg_rst_n %b)",
                         core_cycle, core_cycle - core_rise, ring_rst_n, cfg_rst_n));
        in_ready_low++;
      end else if (in_ready_low > 0) begin
        progress($sformatf("in_ready was low for %0d cycles", in_ready_low));
        in_ready_low = 0;
      end

      // Withdraw a beat of a stream that stopped
      if (offer_stream >= 0 && !offer_drop && !feed[offer_stream])
        offer_stream = -1;

      // Pick a deliberate drop or a credited stream
      if (offer_stream < 0 && !input_random.chance(input_gap_percent)) begin
        if (drop_stream.size() > 0) begin
          offer_stream = drop_stream.pop_front();
          offer_drop = 1;
          offer_end = 32;
        end else if (early_stream.size() > 0) begin

          // Offer the stream's own next bytes without a credit, so that a lane that takes them decodes them twice
          offer_stream = early_stream.pop_front();
          offer_drop = 1;
          offer_early = 1;
          offer_end = send_position[offer_stream] + 32;
          if (offer_end > stream_case[offer_stream].byte_count)
            offer_end = stream_case[offer_stream].byte_count;
        end else begin
          for (int i = 0; i < STREAMS; i++) begin
            int s;
            s = (feed_next + i) % STREAMS;
            if (wants_beat(s)) begin
              int count;
              count = random_beat_sizes ? input_random.range(1, 32) : 32;
              if (beat_limit[s] < 32)
                count = input_random.range(1, beat_limit[s]);
              if (send_position[s] + count > stream_case[s].byte_count)
                count = stream_case[s].byte_count - send_position[s];
              if (send_position[s] + count > feed_limit[s])
                count = feed_limit[s] - send_position[s];
              offer_stream = s;
              offer_drop = 0;
              offer_end = send_position[s] + count;
              feed_next = s + 1;
              break;
            end
          end
        end
        if (offer_stream >= 0) begin
          logic [255:0] data;
          for (int w = 0; w < 8; w++)
            data[32 * w +: 32] = input_random.word();
          if (!offer_drop || offer_early)
            for (int b = send_position[offer_stream]; b < offer_end; b++)
              data[8 * (b - send_position[offer_stream]) +: 8] = stream_case[offer_stream].data[b];
          in_data <= data;
          in_stream <= 6'(offer_stream);
          if (offer_drop && !offer_early) begin
            in_bytes <= 6'd32;
            in_last <= 1'b0;
          end else begin
            in_bytes <= 6'(offer_end - send_position[offer_stream]);
            in_last <= (offer_end == stream_case[offer_stream].byte_count);
          end
        end
      end
      in_valid <= (offer_stream >= 0);
      early_beat <= (offer_stream >= 0) && offer_early;
    end
  end

  // Input credits
  always @(posedge core_clk) begin : credit_monitor
    if (core_rst_n && in_credit_valid && checks_on && !random_inputs) begin
      int s;
      s = int'(in_credit_stream);
      if (in_credit_count == 2'd0 || in_credit_count == 2'd3)
        fail($sformatf("in_credit_count %0d for stream %0d", in_credit_count, s));
      credits[s] += int'(in_credit_count);
      if (credits[s] > 2 + credits_unpaid[s])
        fail($sformatf("stream %0d holds %0d input credits", s, credits[s]));
      if (state[s] inside {ST_IDLE, ST_SAVED, ST_FIRMWARE})
        fail($sformatf("input credit for stream %0d in state %0d, which has no lane", s, state[s]));
    end
  end

  // Edges of a watched stream's beat without a credit and of its first credit, counted here alone so that
  // both are seen at the same edge
  int watch_stream;
  longint watch_edge;
  longint early_edge;
  longint first_credit_edge;
  longint other_credit_edge;
  longint request_edge;

  always @(posedge core_clk) begin : dispatch_monitor
    watch_edge++;
    if (core_rst_n && watch_stream >= 0) begin
      if (reg_req && reg_addr == REG_COMMAND && int'(reg_wdata[13:8]) == watch_stream && request_edge < 0)
        request_edge = watch_edge;
      if (in_valid && in_ready && early_beat && int'(in_stream) == watch_stream)
        early_edge = watch_edge;
      if (in_credit_valid && int'(in_credit_stream) == watch_stream && first_credit_edge < 0)
        first_credit_edge = watch_edge;
      else if (in_credit_valid && int'(in_credit_stream) != watch_stream)
        other_credit_edge = watch_edge;
    end
  end

  // Context memory
  context_memory memory;
  int credit_limit;
  int outstanding;
  logic [5:0] response_tag[$];
  logic [255:0] response_data[$];
  longint response_due[$];
  int response_owner[$];
  logic [19:0] response_address[$];
  longint credit_due[$];
  longint cm_requests;

  // Requests waiting for execution in a slow memory
  bit memory_slow;
  int execute_min;
  int execute_max;
  int answer_min;
  int answer_max;
  int read_delay_max;
  bit pending_write[$];
  logic [19:0] pending_address[$];
  logic [255:0] pending_data[$];
  logic [5:0] pending_tag[$];
  int pending_owner[$];
  longint pending_due[$];
  int pending_answer[$];

  // Read held back for a close
  localparam int LATE_READ_CYCLES = 1000;
  int late_read_stream;
  bit late_read_held;

  // Cycles from each read's issue to its answer
  longint read_issued[$];
  bit read_counted[$];
  longint read_delay_least;
  longint read_delay_most;
  longint read_delay_count[5];

  // Read-back tracking of each stream
  int reads_in_flight[STREAMS];
  bit open_read_back[STREAMS];
  int record_pending[STREAMS];
  bit record_written[STREAMS];
  bit record_read_back[STREAMS];
  logic [19:0] last_record_address[STREAMS];

  // Tag of the next read of each lane, counted from 0 after a core reset
  logic [2:0] read_tag_next[LANES];

  function automatic int region_owner(logic [19:0] address);
    for (int s = 0; s < STREAMS; s++)
      if (state[s] != ST_IDLE && address >= active_base[s] && address < active_base[s] + 20'(active_size[s]))
        return s;
    return -1;
  endfunction

  function automatic void forget_memory_traffic();
    outstanding = 0;
    response_tag.delete();
    response_data.delete();
    response_due.delete();
    response_owner.delete();
    response_address.delete();
    credit_due.delete();
    pending_write.delete();
    pending_address.delete();
    pending_data.delete();
    pending_tag.delete();
    pending_owner.delete();
    pending_due.delete();
    pending_answer.delete();
    read_issued.delete();
    read_counted.delete();
    for (int s = 0; s < STREAMS; s++) begin
      reads_in_flight[s] = 0;
      record_pending[s] = 0;
    end
  endfunction

  function automatic void forget_read_tags();
    for (int l = 0; l < LANES; l++)
      read_tag_next[l] = '0;
  endfunction

  // Carry out one request in issue order
  function automatic void execute_request(bit write, logic [19:0] address, logic [255:0] data, logic [5:0] tag,
                                          int owner, int answer);
    if (write) begin
      bit open_write;
      open_write = owner >= 0 && address == active_base[owner] + 4;
      if (open_write)
        open_tail_written[owner] = 1;
      if (owner >= 0 && address < active_base[owner] + 4)
        record_pending[owner]--;

      // Lose the lane's write at open over an old tail word, a fault that only a reopened stream ID shows
      if (!(open_write && drop_open_write && memory.written(address)))
        memory.write(address, data);
    end else begin
      longint due;
      if (!memory.written(address))
        fail($sformatf("read of context-memory word %h that was never written", address));
      else if (owner >= 0 && address == active_base[owner] + 4 && old_tail_known[owner] && !tail_written[owner] &&
               memory.read(address) === old_tail[owner])
        fail($sformatf("stream %0d: tail word %h read back with the count %0d that was there before the open",
                       owner, address, old_tail[owner][255:192]));
      if (owner >= 0 && address == last_record_address[owner] && record_written[owner] && record_pending[owner] == 0)
        record_read_back[owner] = 1;
      due = memory_slow ? core_cycle + longint'(answer) :
                          core_cycle + longint'(memory_random.range(latency_min, latency_max));
      if (response_due.size() > 0 && due <= response_due[response_due.size() - 1])
        due = response_due[response_due.size() - 1] + 1;
      response_tag.push_back(tag);
      response_data.push_back(memory.read(address));
      response_owner.push_back(owner);
      response_address.push_back(address);
      response_due.push_back(due);
    end
  endfunction

  always @(posedge core_clk) begin : memory_model
    if (random_inputs) begin
      cm_credit <= 1'(memory_random.word());
      cm_rsp_valid <= 1'(memory_random.word());
      cm_rsp_tag <= 6'(memory_random.word());
      cm_rsp_data <= {8{memory_random.word()}};
    end else if (!core_rst_n || !checks_on) begin

      // Lose everything in flight, and offer junk once the core is in reset
      forget_memory_traffic();
      if (!core_rst_n)
        forget_read_tags();
      credit_limit = 8;
      cm_credit <= core_cycle >= core_fall + 5 && memory_random.chance(50);
      cm_rsp_valid <= core_cycle >= core_fall + 5 && memory_random.chance(50);
      cm_rsp_tag <= 6'(memory_random.word());
      cm_rsp_data <= {8{memory_random.word()}};
    end else begin

      // Take a request
      if (cm_req_valid) begin
        int owner;
        if (verbose)
          progress($sformatf("memory %s %h tag %h", cm_req_write ? "write" : "read", cm_req_addr, cm_req_tag));
        cm_requests++;
        outstanding++;
        if (outstanding > credit_limit)
          fail($sformatf("%0d context-memory requests in flight with %0d credits", outstanding,
                         credit_limit));
        owner = region_owner(cm_req_addr);
        if (owner < 0)
          fail($sformatf("context-memory %s %h outside every open region", cm_req_write ? "write" : "read",
                         cm_req_addr));
        if (cm_req_write && owner >= 0 && cm_req_addr == active_base[owner] + 4) begin
          if (cm_req_wdata[255:192] !== '1)
            fail($sformatf("stream %0d: tail word written with count %h", owner, cm_req_wdata[255:192]));
          if (tail_written[owner])
            fail($sformatf("stream %0d: the lane wrote the tail word after the window-copy engine", owner));
        end

        // Note record writes, which must be read back before the event that follows them
        if (cm_req_write && owner >= 0 && cm_req_addr < active_base[owner] + 4) begin
          record_pending[owner]++;
          record_written[owner] = 1;
          record_read_back[owner] = 0;
          last_record_address[owner] = cm_req_addr;
        end

        // Check that every lane tags its reads 0 to 7 in issue order
        if (!cm_req_write) begin
          int lane;
          lane = int'(cm_req_tag[5:3]);
          if (cm_req_tag[2:0] !== read_tag_next[lane])
            fail($sformatf("read %h of lane %0d tagged %h, expected lane tag %0d", cm_req_addr, lane, cm_req_tag,
                           read_tag_next[lane]));
          read_tag_next[lane] = cm_req_tag[2:0] + 3'd1;
        end
        if (!cm_req_write && owner >= 0) begin
          reads_in_flight[owner]++;
          if (state[owner] == ST_RESIDENT && lane_of[owner] >= 0 && int'(cm_req_tag[5:3]) != lane_of[owner])
            fail($sformatf("read %h of stream %0d tagged %h, stream is in lane %0d", cm_req_addr, owner,
                           cm_req_tag, lane_of[owner]));
        end
        if (!cm_req_write) begin
          read_issued.push_back(core_cycle);
          read_counted.push_back(!(memory_slow && owner >= 0 && owner == late_read_stream));
        end
        if (memory_slow) begin
          longint due;
          int answer;
          answer = memory_random.range(answer_min, answer_max);
          due = core_cycle + longint'(memory_random.range(execute_min, execute_max));

          // Split a read's whole delay at random between its execution and its answer
          if (!cm_req_write && read_delay_max > 0) begin
            int delay;
            delay = memory_random.range(0, read_delay_max);
            answer = memory_random.range(0, delay);
            due = core_cycle + longint'(delay - answer);
          end

          // Hold the next read of a chosen stream, so that a close meets it in flight, and leave it out of the spread
          if (!cm_req_write && owner >= 0 && owner == late_read_stream) begin
            due = core_cycle + longint'(LATE_READ_CYCLES);
            answer = 1;
            late_read_stream = -1;
            late_read_held = 1;
          end
          if (pending_due.size() > 0 && due <= pending_due[pending_due.size() - 1])
            due = pending_due[pending_due.size() - 1] + 1;
          pending_write.push_back(cm_req_write);
          pending_address.push_back(cm_req_addr);
          pending_data.push_back(cm_req_wdata);
          pending_tag.push_back(cm_req_tag);
          pending_owner.push_back(owner);
          pending_due.push_back(due);
          pending_answer.push_back(answer);
        end else begin
          execute_request(cm_req_write, cm_req_addr, cm_req_wdata, cm_req_tag, owner, 0);
        end
        begin
          longint due;
          due = core_cycle + longint'(memory_random.range(credit_delay_min, credit_delay_max));
          if (credit_due.size() > 0 && due <= credit_due[credit_due.size() - 1])
            due = credit_due[credit_due.size() - 1] + 1;
          credit_due.push_back(due);
        end
      end

      // Execute held requests in order
      while (pending_due.size() > 0 && pending_due[0] <= core_cycle) begin
        execute_request(pending_write[0], pending_address[0], pending_data[0], pending_tag[0], pending_owner[0],
                        pending_answer[0]);
        void'(pending_write.pop_front());
        void'(pending_address.pop_front());
        void'(pending_data.pop_front());
        void'(pending_tag.pop_front());
        void'(pending_owner.pop_front());
        void'(pending_due.pop_front());
        void'(pending_answer.pop_front());
      end

      // Return read data in order
      if (response_due.size() > 0 && response_due[0] <= core_cycle) begin
        int owner;
        logic [19:0] address;
        longint delay;
        owner = response_owner.pop_front();
        address = response_address.pop_front();
        delay = core_cycle - read_issued.pop_front();
        if (read_counted.pop_front()) begin
          if (delay < read_delay_least)
            read_delay_least = delay;
          if (delay > read_delay_most)
            read_delay_most = delay;
          read_delay_count[delay >= 64 ? 4 : delay / 16]++;
        end
        if (owner >= 0) begin
          reads_in_flight[owner]--;
          if (address == active_base[owner] + 4)
            open_read_back[owner] = 1;
        end
        cm_rsp_valid <= 1;
        cm_rsp_tag <= response_tag.pop_front();
        cm_rsp_data <= response_data.pop_front();
        void'(response_due.pop_front());
      end else begin
        cm_rsp_valid <= 0;
        cm_rsp_tag <= 6'(memory_random.word());
        cm_rsp_data <= {8{memory_random.word()}};
      end

      // Return credits, one a cycle
      if (credit_due.size() > 0 && credit_due[0] <= core_cycle) begin
        cm_credit <= 1;
        outstanding--;
        void'(credit_due.pop_front());
      end else begin
        cm_credit <= 0;
      end
    end
  end

  // Window-copy engine
  int tail_stream[$];
  int tail_index[$];
  longint tail_due[$];
  longint beats_taken;
  longint tokens_taken;
  int tok_low_left;
  int hold_tail_stream;
  longint hold_tail_until;
  bit offered_waiting;
  logic [255:0] offered_data;

  always @(posedge core_clk) begin : token_consumer
    if (random_inputs) begin
      tok_ready <= 1'(token_random.word());
      offered_waiting = 0;
    end else if (!core_rst_n || !checks_on) begin
      tok_ready <= 1;
      offered_waiting = 0;
      tail_stream.delete();
      tail_index.delete();
      tail_due.delete();
    end else begin

      // Check that a beat not taken is offered again unchanged
      if (offered_waiting && (tok_valid !== 1'b1 || tok_data !== offered_data))
        fail($sformatf("beat %h changed before it was taken", offered_data));
      offered_waiting = tok_valid && !tok_ready;
      offered_data = tok_data;

      // Check and take a beat
      if (tok_valid && tok_ready) begin
        bit gap;
        beats_taken++;
        progress_cycle = core_cycle;
        gap = 0;
        if (!tok_data[63])
          fail($sformatf("tok_valid with slot 0 empty: %h", tok_data));
        for (int i = 0; i < 4; i++) begin
          logic [63:0] slot;
          slot = tok_data[64 * i +: 64];
          if (!slot[63]) begin
            gap = 1;
          end else if (gap) begin
            fail($sformatf("slot %0d valid above an empty slot: %h", i, tok_data));
          end else begin
            int s;
            s = token_stream(slot);
            tokens_taken++;
            if (checkers[s] == null) begin
              fail($sformatf("token %h for stream %0d, which is not open", slot, s));
            end else begin
              int k;
              logic [63:0] distance;
              if (state[s] == ST_SAVED)
                fail($sformatf("token %h of stream %0d after its SAVED event", slot, s));
              if (!open_read_back[s])
                fail($sformatf("token %h of stream %0d before its tail word was read back at open", slot, s));
              k = checkers[s].receive(slot, core_cycle, distance);
              if (k > 0) begin
                int delay;
                delay = is_far_copy(distance) ? tail_delay_far : tail_delay_near;
                if (is_far_copy(distance) && tail_delay_long > 0 && token_random.chance(10))
                  delay = tail_delay_long;
                tail_stream.push_back(s);
                tail_index.push_back(k);
                tail_due.push_back(core_cycle + longint'(token_random.range(delay / 2 + 1, delay)));
              end
            end
          end
        end
      end

      // Set tok_ready for the next cycle
      if (tok_hold)
        tok_ready <= 0;
      else if (tok_low_left > 0) begin
        tok_low_left--;
        tok_ready <= 0;
      end else if (tok_burst > 0 && token_random.chance(2)) begin
        tok_low_left = token_random.range(1, tok_burst);
        tok_ready <= 0;
      end else
        tok_ready <= token_random.chance(tok_ready_percent);
    end
  end

  // Write tail words in order for each stream
  always @(posedge core_clk) begin : tail_writer
    bit blocked[int];
    int index;
    index = 0;
    blocked.delete();
    while (index < tail_due.size()) begin
      int s;
      s = tail_stream[index];
      if (!blocked.exists(s) && tail_due[index] <= core_cycle && open_tail_written[s] &&
          !(s == hold_tail_stream && core_cycle < hold_tail_until)) begin
        memory.write(active_base[s] + 4, {64'(tail_index[index]), stream_case[s].tails[tail_index[index]]});
        if (verbose)
          progress($sformatf("tail word %0d of stream %0d at %h", tail_index[index], s, active_base[s] + 4));
        tail_written[s] = 1;
        tail_stream.delete(index);
        tail_index.delete(index);
        tail_due.delete(index);
      end else begin
        blocked[s] = 1;
        index++;
      end
    end
  end

  // Watchdog
  always @(posedge core_clk) begin
    if (core_cycle > cycle_limit) begin
      fail($sformatf("watchdog: cycle limit %0d reached", cycle_limit));
      finish_run();
    end
  end

`include "dce_top_tests.svh"

endmodule
