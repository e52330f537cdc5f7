// Lane testbench

`timescale 1ns/1ps

module dce_lane_tb;
  import dce_tb_pkg::*;

  // Clock and reset
  real period_ns;
  realtime half_period;
  logic core_clk;
  logic core_rst_n;
  longint cycle;

  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    half_period = period_ns / 2.0;
    core_clk = 0;
    forever #half_period core_clk = ~core_clk;
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // Lane ports
  logic         lin_valid;
  logic         lin_ready;
  logic [255:0] lin_data;
  logic [5:0]   lin_bytes;
  logic         lin_last;
  logic         lin_free;
  logic         lcm_req_valid;
  logic         lcm_req_write;
  logic [19:0]  lcm_req_addr;
  logic [2:0]   lcm_req_tag;
  logic         lcm_req_grant;
  logic [63:0]  lcm_wdata;
  logic         lcm_rsp_valid;
  logic [2:0]   lcm_rsp_tag;
  logic [255:0] lcm_rsp_data;
  logic         ltok_valid;
  logic         ltok_ready;
  logic [63:0]  ltok_data;
  logic         lctl_cmd_valid;
  logic [1:0]   lctl_cmd_op;
  logic [5:0]   lctl_cmd_stream;
  logic [19:0]  lctl_cmd_base;
  logic [15:0]  lctl_cmd_size;
  logic         lctl_busy;
  logic         lctl_evt_valid;
  logic         lctl_evt_ready;
  logic [3:0]   lctl_evt_code;
  logic [31:0]  lctl_evt_info;
  logic         lctl_safe;
  logic         lreg_valid;
  logic         lreg_write;
  logic [5:0]   lreg_addr;
  logic [31:0]  lreg_wdata;
  logic [31:0]  lreg_rdata;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         scan_en;

  dce_lane dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .lin_valid       (lin_valid),
    .lin_ready       (lin_ready),
    .lin_data        (lin_data),
    .lin_bytes       (lin_bytes),
    .lin_last        (lin_last),
    .lin_free        (lin_free),
    .lcm_req_valid   (lcm_req_valid),
    .lcm_req_write   (lcm_req_write),
    .lcm_req_addr    (lcm_req_addr),
    .lcm_req_tag     (lcm_req_tag),
    .lcm_req_grant   (lcm_req_grant),
    .lcm_wdata       (lcm_wdata),
    .lcm_rsp_valid   (lcm_rsp_valid),
    .lcm_rsp_tag     (lcm_rsp_tag),
    .lcm_rsp_data    (lcm_rsp_data),
    .ltok_valid      (ltok_valid),
    .ltok_ready      (ltok_ready),
    .ltok_data       (ltok_data),
    .lctl_cmd_valid  (lctl_cmd_valid),
    .lctl_cmd_op     (lctl_cmd_op),
    .lctl_cmd_stream (lctl_cmd_stream),
    .lctl_cmd_base   (lctl_cmd_base),
    .lctl_cmd_size   (lctl_cmd_size),
    .lctl_busy       (lctl_busy),
    .lctl_evt_valid  (lctl_evt_valid),
    .lctl_evt_ready  (lctl_evt_ready),
    .lctl_evt_code   (lctl_evt_code),
    .lctl_evt_info   (lctl_evt_info),
    .lctl_safe       (lctl_safe),
    .lreg_valid      (lreg_valid),
    .lreg_write      (lreg_write),
    .lreg_addr       (lreg_addr),
    .lreg_wdata      (lreg_wdata),
    .lreg_rdata      (lreg_rdata),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .scan_en         (scan_en)
  );

  // Run settings
  string test;
  int seed;
  int ready_percent;
  int input_gap_percent;
  bit random_beat_sizes;
  int beat_size;
  int beat_gap;
  bit send_last;
  int input_limit;
  int input_cut;
  int grant_delay_max;
  int latency_min;
  int latency_max;
  int event_ready_percent;
  int tail_delay_near;
  int tail_delay_far;
  int tail_hold;
  longint cycle_limit;
  longint progress_cycle;
  bit verbose;

  // Stream under test
  case_vectors vectors;
  stream_checker scoreboard;
  int stream_id;
  logic [19:0] region_base;
  logic [15:0] region_size;
  bit stream_open;
  bit busy_model;
  bit reset_seen;
  int send_position;
  int delivered;
  int beats_held;
  bit save_pending;
  bit save_taken;
  int taken_delivered;
  bit expect_open_write;
  int resume_reads;
  logic [3:0] record_mask;
  logic [19:0] record_last;
  bit record_written;
  bit readback_returned;
  int distance_map_word;
  int distance_map_reads;
  int distance_tree_word;
  int distance_tree_loads[8];
  int literals_out;
  int commands_out;
  int region_stops_before;

  // Events accepted from the lane
  int event_codes[$];
  logic [31:0] event_infos[$];

  // Context memory and tail writes
  context_memory memory;
  logic [19:0] tail_address[$];
  logic [255:0] tail_data[$];
  longint tail_due[$];
  int tail_stream[$];
  bit tail_open_written[int];

  // Register port lock
  bit register_busy;

  function automatic int random_range(int low, int high);
    return (high <= low) ? low : low + int'($urandom_range(high - low));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom_range(99)) < percent;
  endfunction

  function automatic bit in_region(logic [19:0] address);
    return address >= region_base && address < region_base + 20'(region_size);
  endfunction

  // End of the input, the whole case or the bytes before a cut
  function automatic int input_end();
    return (input_cut > 0 && input_cut < vectors.byte_count) ? input_cut : vectors.byte_count;
  endfunction

  // Input driver, which sends a beat only into a buffer known to be free
  int offer_end;
  bit poll_input;
  int free_cycles;
  bit input_stopped;
  longint last_beat;

  always @(posedge core_clk) begin : input_driver
    if (!core_rst_n) begin
      lin_valid <= 0;
      beats_held = 0;
      free_cycles = 0;
    end else begin

      // Count the beat sent in the last cycle and the buffers freed
      if (lin_valid) begin
        if (verbose)
          progress($sformatf("beat %0d to %0d sent, %0d held", send_position, offer_end, beats_held + 1));
        if (!stream_open)
          fail("beat sent with no stream open");
        if (!lin_ready && free_cycles > 2)
          fail($sformatf("lin_ready low with a beat buffer free for %0d cycles", free_cycles));
        beats_held++;
        delivered = offer_end;
        send_position = offer_end;
        progress_cycle = cycle;
      end
      if (lin_free) begin
        if (verbose)
          progress($sformatf("lin_free, %0d held", beats_held - 1));
        if (!busy_model)
          fail("lin_free while the lane is idle");
        beats_held--;
        if (beats_held < 0) begin
          fail("lin_free without a beat in the lane");
          beats_held = 0;
        end
      end
      free_cycles = (beats_held < 2 && busy_model) ? free_cycles + 1 : 0;

      // Poll INPUT_WAIT while a buffer is free and more input can come, BUILD_COUNT otherwise. Once the
      // last beat is sent with lin_last the lane cannot wait for input, and a later rebuild must still be
      // seen, or its reload counts as pipeline cycles.
      poll_input <= beats_held < 2 && !(send_last && vectors != null && send_position >= input_end());

      // Send the next beat while a buffer is free
      if (stream_open && busy_model && !input_stopped && beats_held < 2 && send_position < input_end() &&
          send_position < input_limit && cycle >= last_beat + longint'(beat_gap) && !chance(input_gap_percent)) begin
        int count;
        logic [255:0] data;
        count = random_beat_sizes ? random_range(1, 32) : 32;
        if (beat_size > 0)
          count = beat_size;
        if (send_position + count > input_end())
          count = input_end() - send_position;
        if (send_position + count > input_limit)
          count = input_limit - send_position;
        for (int b = 0; b < 8; b++)
          data[32 * b +: 32] = $urandom;
        for (int b = 0; b < count; b++)
          data[8 * b +: 8] = vectors.data[send_position + b];
        offer_end = send_position + count;
        last_beat = cycle;
        lin_valid <= 1;
        lin_data <= data;
        lin_bytes <= 6'(count);
        lin_last <= send_last && (offer_end == input_end());
      end else begin
        lin_valid <= 0;
        lin_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        lin_bytes <= 6'($urandom_range(32));
        lin_last <= 1'($urandom);
      end
    end
  end

  // Context memory
  int grant_wait;
  int grant_block;
  int flits_left;
  logic [19:0] write_address;
  logic [255:0] write_data;
  logic [2:0] response_tag[$];
  logic [255:0] response_data[$];
  longint response_due[$];
  bit response_tail[$];
  bit response_readback[$];
  logic lcm_rsp_tail;
  logic lcm_rsp_readback;
  bit request_waiting;
  logic [23:0] request_held;

  always @(posedge core_clk) begin : memory_model
    if (!core_rst_n) begin
      lcm_req_grant <= 0;
      lcm_rsp_valid <= 0;
      flits_left = 0;
      grant_wait = 0;
      grant_block = 0;
      request_waiting = 0;
      response_tag.delete();
      response_data.delete();
      response_due.delete();
      response_tail.delete();
      response_readback.delete();
      lcm_rsp_tail <= 0;
      lcm_rsp_readback <= 0;
    end else begin

      // Note the answer to a read-back of the last record word
      if (lcm_rsp_valid && lcm_rsp_readback)
        readback_returned = 1;

      // Collect write flits, low bits first
      if (flits_left > 0) begin
        write_data[64 * (4 - flits_left) +: 64] = lcm_wdata;
        flits_left--;
        if (flits_left == 0)
          finish_write(write_address, write_data);
      end

      // Check that a waiting request is held
      if (request_waiting) begin
        if (!lcm_req_valid)
          fail("lcm_req_valid dropped before its grant");
        else if ({lcm_req_write, lcm_req_addr, lcm_req_tag} !== request_held)
          fail($sformatf("request changed before its grant: %h to %h", request_held,
                         {lcm_req_write, lcm_req_addr, lcm_req_tag}));
      end

      // Take a granted request
      if (lcm_req_valid && lcm_req_grant) begin
        start_request(lcm_req_write, lcm_req_addr, lcm_req_tag);
        if (lcm_req_write) begin
          write_address = lcm_req_addr;
          flits_left = 4;
          grant_block = 4;
        end
        request_waiting = 0;
        grant_wait = 0;
        lcm_req_grant <= 0;
      end else if (lcm_req_valid) begin
        request_waiting = 1;
        request_held = {lcm_req_write, lcm_req_addr, lcm_req_tag};
        if (grant_block > 0)
          grant_block--;
        else if (grant_wait >= random_range(0, grant_delay_max))
          lcm_req_grant <= 1;
        else
          grant_wait++;
      end else begin
        if (grant_block > 0)
          grant_block--;
        lcm_req_grant <= 0;
      end

      // Return read data in order, with other lanes' data on the bus between
      if (response_due.size() > 0 && response_due[0] <= cycle) begin
        lcm_rsp_valid <= 1;
        lcm_rsp_tag <= response_tag.pop_front();
        lcm_rsp_data <= response_data.pop_front();
        lcm_rsp_tail <= response_tail.pop_front();
        lcm_rsp_readback <= response_readback.pop_front();
        void'(response_due.pop_front());
      end else begin
        lcm_rsp_valid <= 0;
        lcm_rsp_tail <= 0;
        lcm_rsp_readback <= 0;
        lcm_rsp_tag <= 3'($urandom);
        lcm_rsp_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      end
    end
  end

  function automatic void start_request(logic write, logic [19:0] address, logic [2:0] tag);
    if (verbose)
      progress($sformatf("%s %h tag %0d", write ? "write" : "read", address, tag));
    if (!stream_open) begin
      fail($sformatf("context-memory request %s %h with no stream open", write ? "write" : "read",
                     address));
      return;
    end
    if (!in_region(address))
      fail($sformatf("request %s %h outside the region %h + %h", write ? "write" : "read", address,
                     region_base, region_size));

    // Check the tail-word write that opens a stream
    if (expect_open_write) begin
      if (!write || address != region_base + 4)
        fail($sformatf("first request after open is %s %h, not the tail-word write",
                       write ? "write" : "read", address));
      expect_open_write = 0;
    end else if (write && address == region_base + 4) begin
      fail("the lane wrote the tail word other than at open");
    end

    // Check that a resume reads the record first
    if (resume_reads > 0) begin
      if (write || address < region_base || address > region_base + 3)
        fail($sformatf("request %s %h before the record was read", write ? "write" : "read",
                       address));
      resume_reads--;
    end

    // Follow the record writes and the read-back of the last one
    if (write && address >= region_base && address <= region_base + 3) begin
      record_last = address;
      record_written = 1;
      readback_returned = 0;
    end

    // Count reads of the distance context map
    if (!write && distance_map_word >= 0 && address == region_base + 20'(distance_map_word))
      distance_map_reads++;

    // Count loads of each distance tree by its histogram word, the first of its two words
    if (!write && distance_tree_word >= 0) begin
      int offset;
      offset = int'(address - region_base) - distance_tree_word;
      if (offset >= 0 && offset < 16 && offset % 2 == 0)
        distance_tree_loads[offset / 2]++;
    end

    // Queue the read data as it stands now
    if (!write) begin
      longint due;
      if (!memory.written(address))
        fail($sformatf("read of context-memory word %h that was never written", address));
      due = cycle + longint'(random_range(latency_min, latency_max));
      if (response_due.size() > 0 && due <= response_due[response_due.size() - 1])
        due = response_due[response_due.size() - 1] + 1;
      response_tag.push_back(tag);
      response_data.push_back(memory.read(address));
      response_due.push_back(due);
      response_tail.push_back(address == region_base + 4);
      response_readback.push_back(record_written && address == record_last);
    end
  endfunction

  function automatic void finish_write(logic [19:0] address, logic [255:0] data);
    if (address == region_base + 4) begin
      if (data[255:192] !== '1)
        fail($sformatf("open tail-word write with count %h", data[255:192]));
      tail_open_written[stream_id] = 1;
    end
    if (address >= region_base && address <= region_base + 3)
      record_mask[2'(address - region_base)] = 1'b1;
    memory.write(address, data);
  endfunction

  // Window-copy engine: tokens and tail words
  bit token_waiting;
  logic [63:0] token_held;

  always @(posedge core_clk) begin : token_monitor
    if (!core_rst_n) begin
      ltok_ready <= 0;
      token_waiting = 0;
    end else begin

      // Check that a waiting token is held
      if (token_waiting) begin
        if (!ltok_valid)
          fail("ltok_valid dropped before the token was taken");
        else if (ltok_data !== token_held)
          fail($sformatf("token changed from %h to %h before it was taken", token_held, ltok_data));
      end
      token_waiting = ltok_valid && !ltok_ready;
      token_held = ltok_data;

      // Check a token taken
      if (ltok_valid && ltok_ready) begin
        progress_cycle = cycle;
        if (!stream_open || scoreboard == null) begin
          fail($sformatf("token %h with no stream open", ltok_data));
        end else if (!ltok_data[63] || token_stream(ltok_data) != stream_id) begin
          fail($sformatf("token %h lacks the valid bit or stream %0d", ltok_data, stream_id));
        end else begin
          int k;
          logic [63:0] distance;
          k = scoreboard.receive(ltok_data, cycle, distance);
          if (token_kind(ltok_data) == KIND_LITERALS)
            literals_out += int'(ltok_data[50:48]);
          if (token_kind(ltok_data) == KIND_INSERT_COPY)
            commands_out++;
          if (k > 0)
            schedule_tail(k, distance);
        end
      end
      ltok_ready <= chance(ready_percent);
    end
  end

  function automatic void schedule_tail(int k, logic [63:0] distance);
    int delay;
    delay = is_far_copy(distance) ? tail_delay_far : tail_delay_near;
    delay = random_range(delay / 2 + 1, delay);
    if (tail_hold > 0 && k == 1)
      delay = tail_hold;
    tail_address.push_back(region_base + 4);
    tail_data.push_back({64'(k), vectors.tails[k]});
    tail_due.push_back(cycle + longint'(delay));
    tail_stream.push_back(stream_id);
  endfunction

  always @(posedge core_clk) begin : tail_writer
    bit blocked[int];
    int index;
    index = 0;
    blocked.delete();
    while (index < tail_due.size()) begin
      int owner;
      owner = tail_stream[index];
      if (!blocked.exists(owner) && tail_due[index] <= cycle && tail_open_written.exists(owner)) begin
        memory.write(tail_address[index], tail_data[index]);
        tail_address.delete(index);
        tail_data.delete(index);
        tail_due.delete(index);
        tail_stream.delete(index);
      end else begin
        blocked[owner] = 1;
        index++;
      end
    end
  end

  // Stall causes of the command rate, from the ports and the polled INPUT_WAIT and BUILD_COUNT. A cycle
  // with more than one cause counts under the first of output, tail word, input and rebuild.
  typedef enum int {CAUSE_PIPELINE, CAUSE_INPUT, CAUSE_TAIL, CAUSE_REBUILD, CAUSE_OUTPUT} cause_t;
  bit measuring;
  cause_t stall_cause[longint];
  bit tail_fence;
  bit tail_pending;
  bit request_logged;
  longint read_cycle[$];
  logic [19:0] read_offset[$];
  longint input_seen;
  logic [31:0] input_last;
  longint build_seen;
  logic [31:0] build_last;

  function automatic void mark_stall(longint stamp, cause_t cause);
    if (!stall_cause.exists(stamp))
      stall_cause[stamp] = cause;
  endfunction

  task automatic forget_stalls(bit opened);
    if (opened)
      stall_cause.delete();
    tail_fence = opened;
    tail_pending = 0;
    request_logged = 0;
    read_cycle.delete();
    read_offset.delete();
    input_seen = -10;
    build_seen = -10;
  endtask

  // Mark the reload of a saved tree up to the cycle its table was counted. The reload reads the tree's
  // rows and then its histogram word, the lowest of at most 12 words.
  function automatic void mark_rebuild(longint last_stamp);
    if (read_offset.size() > 0) begin
      int first;
      logic [19:0] histogram;
      first = read_offset.size() - 1;
      histogram = read_offset[first];
      while (first > 0 && read_offset[first - 1] > histogram && read_offset[first - 1] <= histogram + 11)
        first--;
      for (longint stamp = read_cycle[first]; stamp <= last_stamp; stamp++)
        mark_stall(stamp, CAUSE_REBUILD);
    end
    read_cycle.delete();
    read_offset.delete();
  endfunction

  // Take a polled counter, which holds the count up to two cycles before. A build counted between two
  // polls that are not consecutive is placed at the earliest cycle it can have.
  function automatic void take_poll(int register, logic [31:0] value);
    longint stamp;
    stamp = cycle - 2;
    if (register == INPUT_WAIT) begin
      if (input_seen == stamp - 1 && value != input_last)
        mark_stall(stamp, CAUSE_INPUT);
      input_seen = stamp;
      input_last = value;
    end else begin
      if (build_seen >= 0 && value != build_last)
        mark_rebuild(build_seen + 1);
      build_seen = stamp;
      build_last = value;
    end
  endfunction

  always @(posedge core_clk) begin : stall_monitor
    if (measuring && stream_open && core_rst_n) begin

      // Mark a token that the engine does not take
      if (ltok_valid && !ltok_ready)
        mark_stall(cycle, CAUSE_OUTPUT);

      // Log reads for the rebuilds, and follow tail-word reads after the one that opens the stream
      if (lcm_req_valid && !request_logged) begin
        if (lcm_req_write) begin
          read_cycle.delete();
          read_offset.delete();
        end else if (lcm_req_addr == region_base + 4) begin
          tail_pending = !tail_fence;
          tail_fence = 0;
        end else begin
          read_cycle.push_back(cycle);
          read_offset.push_back(lcm_req_addr - region_base);
        end
      end
      request_logged = lcm_req_valid && !lcm_req_grant;

      // Mark the tail wait up to the answer that carries the count of DISTANCE tokens taken
      if (tail_pending)
        mark_stall(cycle, CAUSE_TAIL);
      if (lcm_rsp_valid && lcm_rsp_tail && lcm_rsp_data[255:192] == 64'(scoreboard.distances))
        tail_pending = 0;
    end
  end

  // Lane control: busy, events and the safe flag
  bit event_waiting;
  logic [35:0] event_held;

  int reset_cycles;

  always @(posedge core_clk) begin : control_monitor
    if (!core_rst_n) begin
      lctl_evt_ready <= 0;
      busy_model = 0;
      event_waiting = 0;
      reset_seen = 1;

      // Check that no port moves after the first cycle of reset
      if (reset_cycles > 0 && {lin_ready, lin_free, lcm_req_valid, ltok_valid, lctl_evt_valid, lctl_busy} != 0)
        fail($sformatf("lane outputs %b in reset (lin_ready lin_free lcm_req_valid ltok_valid lctl_evt_valid lctl_busy)",
                       {lin_ready, lin_free, lcm_req_valid, ltok_valid, lctl_evt_valid, lctl_busy}));
      reset_cycles++;
    end else begin
      reset_cycles = 0;

      // Check busy in every cycle
      if (reset_seen && lctl_busy !== busy_model)
        fail($sformatf("lctl_busy is %b, expected %b", lctl_busy, busy_model));

      // Check a raised event
      if (lctl_evt_valid && !event_waiting) begin
        if (!busy_model)
          fail($sformatf("event %0d raised by an idle lane", lctl_evt_code));
        if (ltok_valid)
          fail($sformatf("event %s raised with tokens still queued", event_name(int'(lctl_evt_code))));
        if (scoreboard != null) begin
          if (int'(lctl_evt_code) == EV_REGION && scoreboard.region_stops == region_stops_before)
            fail($sformatf("REGION raised before its EVENT token (%s)", scoreboard.where()));
          if (!(int'(lctl_evt_code) inside {EV_SAVED, EV_REGION}) && !scoreboard.finished)
            fail($sformatf("event %s raised before the stream's last token (%s)",
                           event_name(int'(lctl_evt_code)), scoreboard.where()));
        end
        if (int'(lctl_evt_code) inside {EV_SAVED, EV_FIRMWARE, EV_REGION} && record_mask != 4'hF)
          fail($sformatf("event %s raised before the record was written (words %b)",
                         event_name(int'(lctl_evt_code)), record_mask));
        else if (int'(lctl_evt_code) inside {EV_SAVED, EV_FIRMWARE, EV_REGION} && !readback_returned)
          fail($sformatf("event %s raised before the read-back of record word %0d returned",
                         event_name(int'(lctl_evt_code)), record_last - region_base));
        if (flits_left > 0)
          fail("event raised before the record write was complete");
      end
      if (event_waiting) begin
        if (!lctl_evt_valid)
          fail("lctl_evt_valid dropped before the event was taken");
        else if ({lctl_evt_code, lctl_evt_info} !== event_held)
          fail($sformatf("event changed from %h to %h before it was taken", event_held,
                         {lctl_evt_code, lctl_evt_info}));
      end
      event_waiting = lctl_evt_valid && !lctl_evt_ready;
      event_held = {lctl_evt_code, lctl_evt_info};

      // Take an event
      if (lctl_evt_valid && lctl_evt_ready) begin
        if (verbose)
          progress($sformatf("event %s info %0d", event_name(int'(lctl_evt_code)), lctl_evt_info));
        event_codes.push_back(int'(lctl_evt_code));
        event_infos.push_back(lctl_evt_info);
        stream_open = 0;
        busy_model = 0;
        progress_cycle = cycle;
      end

      // Stop the input once the lane takes a save or raises its final event, as the top does. The top
      // believes lctl_safe from the cycle in which the lane has the save command.
      if ((save_pending || (lctl_cmd_valid && lctl_cmd_op == 2'd2 && busy_model)) && lctl_safe && !save_taken) begin
        save_taken = 1;
        taken_delivered = delivered;
        input_stopped = 1;
      end
      if (lctl_evt_valid)
        input_stopped = 1;

      // Follow commands
      if (lctl_cmd_valid && lctl_cmd_op inside {2'd0, 2'd1} && !busy_model) begin
        busy_model = 1;
        save_pending = 0;
        save_taken = 0;
        input_stopped = 0;
      end
      if (lctl_cmd_valid && lctl_cmd_op == 2'd2 && busy_model)
        save_pending = 1;
      lctl_evt_ready <= chance(event_ready_percent);
    end
  end

  // Register port and command driver
  int poll_first;
  int poll_second;
  bit register_request;
  bit register_request_write;
  int register_request_number;
  logic [31:0] register_request_data;
  logic [31:0] register_result;
  int register_phase;
  int literals_at_read;
  int commands_at_read;
  bit command_request;
  int command_request_op;
  int command_request_stream;
  logic [19:0] command_request_base;
  logic [15:0] command_request_size;

  always @(posedge core_clk) begin : port_driver
    if (poll_second >= 0)
      take_poll(poll_second, lreg_rdata);
    poll_second = poll_first;
    poll_first = -1;
    if (register_phase == 2) begin
      register_result = lreg_rdata;
      register_phase = 0;
      register_request = 0;
    end
    if (register_phase == 1) begin
      register_phase = 2;
      literals_at_read = literals_out;
      commands_at_read = commands_out;
    end
    if (register_request && register_phase == 0 && core_rst_n) begin
      lreg_valid <= 1;
      lreg_write <= register_request_write;
      lreg_addr <= 6'(register_request_number);
      lreg_wdata <= register_request_data;
      register_phase = 1;
    end else if (measuring && stream_open && core_rst_n) begin
      poll_first = poll_input ? INPUT_WAIT : BUILD_COUNT;
      lreg_valid <= 1;
      lreg_write <= 0;
      lreg_addr <= 6'(poll_first);
      lreg_wdata <= $urandom;
    end else begin
      lreg_valid <= 0;
      lreg_write <= 1'($urandom);
      lreg_addr <= 6'($urandom);
      lreg_wdata <= $urandom;
    end
    if (command_request && core_rst_n) begin
      lctl_cmd_valid <= 1;
      lctl_cmd_op <= 2'(command_request_op);
      lctl_cmd_stream <= 6'(command_request_stream);
      lctl_cmd_base <= command_request_base;
      lctl_cmd_size <= command_request_size;
      command_request = 0;
    end else begin
      lctl_cmd_valid <= 0;
      lctl_cmd_op <= 2'($urandom);
      lctl_cmd_stream <= 6'($urandom);
      lctl_cmd_base <= 20'($urandom);
      lctl_cmd_size <= 16'($urandom);
    end
  end

  task automatic lane_access(input bit write, input int register, input logic [31:0] wdata,
                             output logic [31:0] rdata);
    while (register_busy)
      @(posedge core_clk);
    register_busy = 1;
    register_request_write = write;
    register_request_number = register;
    register_request_data = wdata;
    register_request = 1;
    while (register_request)
      @(posedge core_clk);
    rdata = register_result;
    register_busy = 0;
  endtask

  task automatic lane_read(input int register, output logic [31:0] value);
    lane_access(0, register, '0, value);
  endtask

  task automatic lane_write(input int register, input logic [31:0] value);
    logic [31:0] unused;
    lane_access(1, register, value, unused);
  endtask

  // Commands
  task automatic send_command(int op, int stream, logic [19:0] base, logic [15:0] size);
    command_request_op = op;
    command_request_stream = stream;
    command_request_base = base;
    command_request_size = size;
    command_request = 1;
    while (command_request)
      @(posedge core_clk);
  endtask

  // Hand cases whose compressed meta-blocks each have two distance block types and one literal block
  // type, so that the distance context map is region word 32 + 2 = 34. The lane holds the map rows of
  // both types, so it reads that word at most twice a meta-block.
  int distance_map_words[string] = '{"postfix3_direct120": 34, "largest_parameters": 34};
  int distance_map_limits[string] = '{"postfix3_direct120": 2, "largest_parameters": 4};

  // Region word of the first distance tree of a case with eight distance trees of 64 symbols and no
  // table dropped from the pool: 32, two literal map words, one distance map word, one literal tree of
  // five words and three insert-and-copy trees of twelve. The eight slots hold every tree, so each is
  // loaded once.
  int distance_tree_words[string] = '{"eight_distance_trees": 76};

  // Cases whose literals never take a byte written by a far copy or a dictionary word
  bit known_history_cases[string] = '{"far_copies_refilled": 1};

  task automatic open_stream(int stream, string name, logic [19:0] base, logic [15:0] size);
    while (register_busy)
      @(posedge core_clk);
    vectors = get_case(name);
    if (!vectors.loaded)
      finish_run();
    scoreboard = new(stream, vectors);
    stream_id = stream;
    region_base = base;
    region_size = size;
    send_position = 0;
    delivered = 0;
    expect_open_write = 1;
    resume_reads = 0;
    record_mask = 0;
    record_written = 0;
    readback_returned = 0;
    distance_map_word = distance_map_words.exists(name) ? distance_map_words[name] : -1;
    distance_map_reads = 0;
    distance_tree_word = distance_tree_words.exists(name) ? distance_tree_words[name] : -1;
    distance_tree_loads = '{default: 0};
    literals_out = 0;
    commands_out = 0;
    tail_open_written.delete(stream);
    forget_stalls(1);
    region_stops_before = 0;
    input_stopped = 0;
    beats_held = 0;
    stream_open = 1;
    send_command(OP_OPEN, stream, base, size);
  endtask

  // Resume a saved stream from its position
  task automatic resume_stream(stream_checker saved, int stream, logic [19:0] base,
                               logic [15:0] size, int position);
    scoreboard = saved;
    vectors = saved.vectors;
    stream_id = stream;
    region_base = base;
    region_size = size;
    send_position = position;
    delivered = position;
    expect_open_write = 0;
    resume_reads = 4;
    record_mask = 0;
    record_written = 0;
    readback_returned = 0;
    distance_map_word = -1;
    distance_tree_word = -1;
    forget_stalls(0);
    region_stops_before = saved.region_stops;
    input_stopped = 0;
    beats_held = 0;
    stream_open = 1;
    send_command(OP_RESUME, stream, base, size);
  endtask

  task automatic save_stream();
    record_mask = 0;
    send_command(OP_SAVE, 0, '0, '0);
  endtask

  // Stop the input with the close, as the top does
  task automatic close_stream();
    scoreboard.closing = 1;
    input_stopped = 1;
    send_command(OP_CLOSE, 0, '0, '0);
  endtask

  // Wait for the lane's final event
  task automatic wait_event(output int code, output logic [31:0] info);
    longint start;
    start = cycle;
    while (event_codes.size() == 0) begin
      @(posedge core_clk);
      if (cycle - progress_cycle > 50000 || cycle > cycle_limit) begin
        fail($sformatf("watchdog: no event for %0d cycles (%s)", cycle - start,
                       scoreboard == null ? "no stream" : scoreboard.where()));
        finish_run();
      end
    end
    code = event_codes.pop_front();
    info = event_infos.pop_front();
  endtask

  // Check the counters after a stream that ran without interruption
  task automatic check_counters(bit whole);
    logic [31:0] value;
    logic [31:0] width;
    lane_read(LITERAL_COUNT, value);
    if (whole && value != 32'(vectors.literal_total) && value != 32'(vectors.insert_literal_total))
      fail($sformatf("%s: LITERAL_COUNT %0d, expected %0d or %0d", vectors.name, value,
                     vectors.insert_literal_total, vectors.literal_total));
    lane_read(COMMAND_COUNT, value);
    if (whole && value != 32'(vectors.command_total))
      fail($sformatf("%s: COMMAND_COUNT %0d, expected %0d", vectors.name, value, vectors.command_total));
    lane_read(BUILD_WIDTH, width);
    if (width < 8 || width > 32)
      fail($sformatf("BUILD_WIDTH %0d outside 8 to 32", width));
    lane_read(BUILD_MAX, value);
    if (width != 0 && value > 4096 / width)
      fail($sformatf("%s: BUILD_MAX %0d over %0d", vectors.name, value, 4096 / width));

    // Check that near copies never wait for the tail word
    lane_read(TAIL_WAIT, value);
    if (whole && vectors.near_copies_only() && value != 0)
      fail($sformatf("%s: TAIL_WAIT %0d, though every copy lies within the last 32 bytes", vectors.name, value));

    // Check that literals on known bytes never wait for it either
    if (whole && known_history_cases.exists(vectors.name) && value != 0)
      fail($sformatf("%s: TAIL_WAIT %0d, though no literal takes a byte of a far copy or a dictionary word",
                     vectors.name, value));
  endtask

  // Clear the counters before a stream
  task automatic clear_counters();
    logic [31:0] value;
    lane_write(LITERAL_COUNT, $urandom);
    lane_write(COMMAND_COUNT, $urandom);
    lane_write(BUILD_COUNT, $urandom);
    lane_write(BUILD_MAX, $urandom);
    lane_write(TAIL_WAIT, $urandom);
    lane_write(INPUT_WAIT, $urandom);
    lane_read(LITERAL_COUNT, value);
    if (value != 0)
      fail($sformatf("LITERAL_COUNT %0d after a clear", value));
    lane_read(COMMAND_COUNT, value);
    if (value != 0)
      fail($sformatf("COMMAND_COUNT %0d after a clear", value));
  endtask

  // Check a final event against the stream
  task automatic check_final(int code, logic [31:0] info);
    case (code)
      EV_END: begin
        if (!vectors.ends_with_event(EV_ERROR) && !vectors.ends_with_event(EV_FIRMWARE)) begin
          if (info != 32'(vectors.byte_count))
            fail($sformatf("%s: END after %0d bytes, stream has %0d", vectors.name, info,
                           vectors.byte_count));
        end else begin
          fail($sformatf("%s: END, expected %s", vectors.name, event_name(vectors.final_code)));
        end
        if (!scoreboard.complete())
          fail($sformatf("END with tokens missing: %s", scoreboard.where()));
      end
      EV_FIRMWARE: begin
        if (!vectors.ends_with_event(EV_FIRMWARE))
          fail($sformatf("%s: unexpected FIRMWARE at byte %0d", vectors.name, info));
        else if (info != vectors.final_info)
          fail($sformatf("%s: FIRMWARE at byte %0d, expected %0d", vectors.name, info,
                         vectors.final_info));
      end
      EV_ERROR: begin
        if (!vectors.ends_with_event(EV_ERROR) && scoreboard.error_at < 0)
          fail($sformatf("%s: unexpected ERROR at byte %0d (%s)", vectors.name, info, scoreboard.where()));
        else if (info > 32'(vectors.byte_count))
          fail($sformatf("%s: ERROR at byte %0d beyond the stream", vectors.name, info));
      end
      default:
        fail($sformatf("%s: unexpected event %s (%0d)", vectors.name, event_name(code), info));
    endcase
  endtask

  // Let delayed tail writes land before a region is used again
  task automatic flush_tail_writes();
    longint start;
    start = cycle;
    while (tail_due.size() > 0) begin
      @(posedge core_clk);
      if (cycle - start > 100000) begin
        fail("tail writes never drained");
        finish_run();
      end
    end
  endtask

  // Run one stream to its final event; with close_after, close it once that many tokens are out
  task automatic run_stream(int stream, string name, logic [19:0] base, logic [15:0] size,
                            int close_after = 0);
    int code;
    logic [31:0] info;
    clear_counters();
    open_stream(stream, name, base, size);
    if (close_after > 0) begin
      while (scoreboard.tokens_seen < close_after && event_codes.size() == 0)
        @(posedge core_clk);
      if (event_codes.size() == 0)
        close_stream();
    end
    wait_event(code, info);
    if (code == EV_CLOSED && close_after > 0) begin
      if (info > 32'(delivered))
        fail($sformatf("%s: CLOSED after %0d bytes, only %0d delivered", name, info, delivered));
    end else begin
      check_final(code, info);
    end
    check_counters(code == EV_END && close_after == 0);

    // Check that a block switch back to a held distance type reads no map row
    if (distance_map_word >= 0) begin
      progress($sformatf("%s: distance context map read %0d times", name, distance_map_reads));
      if (distance_map_reads > distance_map_limits[name])
        fail($sformatf("%s: distance context map read %0d times, at most %0d for two distance types", name,
                       distance_map_reads, distance_map_limits[name]));
    end

    // Check that every distance tree stays in its slot once loaded
    if (distance_tree_word >= 0) begin
      string counts;
      counts = "";
      foreach (distance_tree_loads[t])
        counts = {counts, $sformatf(" %0d", distance_tree_loads[t])};
      progress($sformatf("%s: distance trees 0 to 7 loaded%s times", name, counts));
      foreach (distance_tree_loads[t])
        if (distance_tree_loads[t] != 1)
          fail($sformatf("%s: distance tree %0d loaded %0d times, expected once with eight slots for eight trees",
                         name, t, distance_tree_loads[t]));
    end
    flush_tail_writes();
    progress($sformatf("%s done: %0d tokens, event %s", name, scoreboard.tokens_seen, event_name(code)));
  endtask

  // Run one stream with saves, and another stream on the lane between save and resume
  task automatic run_with_saves(int stream, string name, int saves, string other, int longest_wait = 3000);
    int code;
    logic [31:0] info;
    stream_checker saved;
    logic [19:0] base;
    base = 20'h10000;
    open_stream(stream, name, base, 16'hFFFF);
    for (int s = 0; s <= saves; s++) begin
      if (s < saves) begin
        int wait_cycles;
        wait_cycles = random_range(0, longest_wait);

        // Save at a random cycle
        for (int w = 0; w < wait_cycles && stream_open; w++)
          @(posedge core_clk);
        if (stream_open)
          save_stream();
      end
      wait_event(code, info);
      if (code != EV_SAVED) begin
        check_final(code, info);
        progress($sformatf("%s ended before save %0d", name, s));
        return;
      end

      // Check the resend position against the input when the save was taken
      if (!save_taken)
        fail($sformatf("%s: SAVED without lctl_safe high after the save", name));
      else if (info > 32'(taken_delivered))
        fail($sformatf("%s: SAVED at byte %0d beyond the %0d bytes delivered when the save was taken", name,
                       info, taken_delivered));
      progress($sformatf("%s saved at byte %0d after %0d tokens", name, info, scoreboard.tokens_seen));
      saved = scoreboard;

      // Decode another stream on the lane in between
      if (other != "")
        run_stream(stream ^ 1, other, 20'h30000, 16'hFFFF);
      resume_stream(saved, stream, base, 16'hFFFF, int'(info));
    end
  endtask

  string hand_cases[$] = '{
    "single_symbol_codes", "distance_trees_by_context", "postfix3_direct120", "largest_parameters",
    "literal_trees_40", "block_types_256", "firmware_65_types",
    "uniform_then_far_copy", "dictionary_utf8", "uncompressed_metadata", "empty_last",
    "empty_stream", "invalid_code_lengths", "workload_rebuild", "near_copy_contexts"
  };

  // Short cases decoded between a save and its resume
  string short_cases[$] = '{"single_symbol_codes", "uniform_then_far_copy", "dictionary_utf8",
                            "quality1_window16_generic_noise", "distance_trees_by_context"};

  // Hand cases saved in their stream header, block switches, uncompressed and metadata meta-blocks
  string save_cases[$] = '{"single_symbol_codes", "uncompressed_metadata", "quality1_window16_generic_noise",
                           "distance_trees_by_context", "literal_trees_40", "empty_last"};
  int save_waits[$] = '{60, 300, 800, 1500, 20000, 400};

  // Token counts after which the longest hand cases are closed
  int hand_close[$] = '{0, 0, 900, 1100, 0, 0, 0, 0, 0, 0, 0, 0, 0, 200, 0};

  // Forget the stream after a reset
  task automatic forget_stream();
    stream_open = 0;
    scoreboard = null;
    event_codes.delete();
    event_infos.delete();
    tail_address.delete();
    tail_data.delete();
    tail_due.delete();
    tail_stream.delete();
  endtask

  // Check that the lane raises nothing of its own for a while
  task automatic expect_nothing(int cycles);
    repeat (cycles)
      @(posedge core_clk);
    if (event_codes.size() != 0)
      fail($sformatf("unexpected event %s", event_name(event_codes[0])));
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles)
      @(posedge core_clk);
  endtask

  task automatic wait_tokens(int count);
    while (stream_open && scoreboard.tokens_seen < count)
      @(posedge core_clk);
  endtask

  logic [15:0] region_sizes[$] = '{16'd12, 16'd45, 16'd90};

  // Ignored commands, close, close over a save, region too small, reset
  task automatic test_special();
    int code;
    logic [31:0] info;
    stream_checker saved;

    // Commands to an idle lane
    send_command(OP_SAVE, 0, '0, '0);
    send_command(OP_CLOSE, 0, '0, '0);
    expect_nothing(10);

    // Open and resume to a busy lane
    open_stream(5, "quality0_window10_text_english", 20'h10000, 16'hFFFF);
    wait_tokens(100);
    send_command(OP_OPEN, 6, 20'h70000, 16'hFFFF);
    send_command(OP_RESUME, 7, 20'h70000, 16'hFFFF);
    expect_nothing(100);

    // Close in the middle of the data
    close_stream();
    wait_event(code, info);
    if (code != EV_CLOSED)
      fail($sformatf("close gave %s", event_name(code)));
    else if (info > 32'(delivered))
      fail($sformatf("CLOSED after %0d bytes, only %0d delivered", info, delivered));
    flush_tail_writes();

    // Close over a save that waits for input inside the second header, which spans bytes 259 to 6388
    input_limit = 1024;
    open_stream(8, "literal_trees_256", 20'h10000, 16'hFFFF);
    while (delivered < input_limit)
      @(posedge core_clk);
    wait_cycles(400);
    save_stream();
    expect_nothing(400);
    close_stream();
    input_limit = 1 << 30;
    wait_event(code, info);
    if (code != EV_CLOSED)
      fail($sformatf("close over a pending save gave %s", event_name(code)));
    flush_tail_writes();

    // A save inside the first header, which ends in byte 44, completes at the next safe point
    input_limit = 32;
    open_stream(9, "uniform_then_far_copy", 20'h10000, 16'hFFFF);
    while (delivered < input_limit)
      @(posedge core_clk);
    wait_cycles(400);
    save_stream();
    send_command(OP_SAVE, 0, '0, '0);
    expect_nothing(400);
    input_limit = 1 << 30;
    wait_event(code, info);
    if (code != EV_SAVED)
      fail($sformatf("save gave %s", event_name(code)));
    else if (info <= 32)
      fail($sformatf("save inside a header returned to byte %0d", info));
    expect_nothing(200);
    saved = scoreboard;
    resume_stream(saved, 9, 20'h10000, 16'hFFFF, int'(info));
    wait_event(code, info);
    check_final(code, info);
    flush_tail_writes();

    // Region too small for the first header, then resume with room
    open_stream(10, "quality5_window16_text_english", 20'h20000, 16'd8);
    scoreboard.stop_allowed = 1;
    wait_event(code, info);
    if (code != EV_REGION) begin
      fail($sformatf("region of 8 words gave %s", event_name(code)));
    end else begin
      progress($sformatf("REGION at byte %0d", info));
      saved = scoreboard;
      resume_stream(saved, 10, 20'h20000, 16'hFFFF, int'(info));
      wait_event(code, info);
      check_final(code, info);
    end
    flush_tail_writes();

    // Regions that hold some headers and not others, each stop resumed with room
    foreach (region_sizes[i]) begin
      open_stream(16 + i, "distance_trees_by_context", 20'h20000 + 20'(i * 20'h1000), region_sizes[i]);
      scoreboard.stop_allowed = 1;
      forever begin
        wait_event(code, info);
        if (code != EV_REGION)
          break;
        progress($sformatf("region of %0d words: REGION at byte %0d", region_sizes[i], info));
        saved = scoreboard;
        saved.stop_allowed = 1;
        resume_stream(saved, 16 + i, 20'h20000 + 20'(i * 20'h1000), 16'h0FFF, int'(info));
      end
      check_final(code, info);
      flush_tail_writes();
    end

    // Reset in the middle of a stream, then decode again
    open_stream(11, "quality1_window10_generic_markup", 20'h10000, 16'hFFFF);
    wait_tokens(500);
    reset_lane(4);
    forget_stream();
    expect_nothing(20);
    run_stream(12, "quality2_window16_generic_runs", 20'h30000, 16'hFFFF);
    run_stream(13, "firmware_65_types", 20'h40000, 16'hFFFF);
    run_stream(14, "invalid_code_lengths", 20'h50000, 16'hFFFF);
    run_stream(19, "zero_distance", 20'h58000, 16'hFFFF);
    run_stream(15, "quality1_window16_generic_noise", 20'h60000, 16'hFFFF);
  endtask

  // Registers at rest and in traffic
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] width;
    logic [31:0] last_position;
    logic [31:0] last_literals;
    logic [31:0] last_commands;
    int commands_at_clear;
    int code;
    logic [31:0] info;

    // Read-only registers ignore writes
    lane_read(BUILD_WIDTH, width);
    if (width < 8 || width > 32)
      fail($sformatf("BUILD_WIDTH %0d", width));
    lane_write(BUILD_WIDTH, ~width);
    lane_read(BUILD_WIDTH, value);
    if (value != width)
      fail($sformatf("BUILD_WIDTH %0d after a write, was %0d", value, width));
    lane_read(LANE_STATUS, value);
    if (value[0])
      fail("LANE_STATUS busy at rest");
    lane_write(LANE_STATUS, 32'hFFFFFFFF);
    lane_read(LANE_STATUS, value);
    if (value[0])
      fail("LANE_STATUS busy after a write");
    lane_read(INPUT_POSITION, last_position);
    lane_write(INPUT_POSITION, ~last_position);
    lane_read(INPUT_POSITION, value);
    if (value != last_position)
      fail($sformatf("INPUT_POSITION %0d after a write, was %0d", value, last_position));

    // Counters clear on any write
    for (int r = LITERAL_COUNT; r <= INPUT_WAIT; r++)
      if (r != BUILD_WIDTH && r != INPUT_POSITION) begin
        lane_write(r, $urandom);
        lane_read(r, value);
        if (value != 0)
          fail($sformatf("lane register %0d reads %0d after a clear", r, value));
      end

    // Poll every register while a stream runs, with input held back for a while
    input_limit = 2048;
    open_stream(20, "quality1_window10_generic_markup", 20'h10000, 16'hFFFF);
    fork
      begin
        logic [31:0] waited;
        while (delivered < 2048)
          @(posedge core_clk);
        wait_cycles(3000);
        lane_read(INPUT_WAIT, waited);
        if (waited < 1000)
          fail($sformatf("INPUT_WAIT %0d after 3000 cycles without input", waited));
        input_limit = 1 << 30;
      end
    join_none
    last_position = 0;
    last_literals = 0;
    last_commands = 0;
    commands_at_clear = -1;
    while (event_codes.size() == 0) begin
      lane_read(LANE_STATUS, value);
      if (stream_open && !scoreboard.finished && (!value[0] || int'(value[13:8]) != stream_id))
        fail($sformatf("LANE_STATUS %h while stream %0d runs", value, stream_id));
      lane_read(INPUT_POSITION, value);
      if (stream_open && (value < last_position || int'(value) > delivered))
        fail($sformatf("INPUT_POSITION %0d, was %0d, %0d delivered", value, last_position, delivered));
      last_position = value;
      lane_read(LITERAL_COUNT, value);
      if (value < last_literals || int'(value) < literals_at_read || int'(value) > vectors.literal_total)
        fail($sformatf("LITERAL_COUNT %0d, was %0d, %0d literals out", value, last_literals, literals_at_read));
      last_literals = value;
      if (commands_at_clear < 0) begin
        lane_read(COMMAND_COUNT, value);
        if (value < last_commands || int'(value) < commands_at_read || int'(value) > vectors.command_total)
          fail($sformatf("COMMAND_COUNT %0d, was %0d, %0d commands out", value, last_commands,
                         commands_at_read));
        last_commands = value;
        if (commands_out > vectors.command_total / 2) begin
          commands_at_clear = commands_out;
          lane_write(COMMAND_COUNT, 0);
        end
      end
      lane_read(INPUT_WAIT, value);
      lane_read(BUILD_COUNT, value);
      wait_cycles(random_range(0, 40));
    end
    wait_event(code, info);
    check_final(code, info);
    lane_read(COMMAND_COUNT, value);
    if (commands_at_clear < 0 || int'(value) > vectors.command_total - commands_at_clear)
      fail($sformatf("COMMAND_COUNT %0d after a clear at %0d of %0d commands", value, commands_at_clear,
                     vectors.command_total));
    lane_read(INPUT_WAIT, value);
    if (value == 0)
      fail("INPUT_WAIT zero after a stream with input gaps");
    lane_read(BUILD_COUNT, value);
    if (value == 0)
      fail("BUILD_COUNT zero after a compressed stream");
    flush_tail_writes();
    run_stream(21, "workload_rebuild", 20'h20000, 16'hFFFF);
    lane_read(BUILD_MAX, value);
    if (value == 0)
      fail("BUILD_MAX zero after 80 literal tables");
    else
      progress($sformatf("BUILD_MAX %0d with BUILD_WIDTH %0d", value, width));
  endtask

  // Throughput over the streams of the vectors run
  real worst_literal;
  real worst_command;
  int literal_streams;
  int command_streams;
  int worst_build;

  real worst_stream_command;
  string worst_stream;
  string rate_table[$];

  // Count the cycles of the command runs by cause. The rate counts the pipeline's cycles alone.
  task automatic measure_commands(string label, output longint count, output real rate, output longint counted);
    longint first[$];
    longint last[$];
    int symbols[$];
    longint cycles[CAUSE_OUTPUT + 1];
    longint all;
    string line;
    scoreboard.command_runs(16, first, last, symbols);
    count = 0;
    all = 0;
    cycles = '{default: 0};
    foreach (first[r]) begin
      count += longint'(symbols[r]);
      all += last[r] - first[r];
      for (longint stamp = first[r] + 1; stamp <= last[r]; stamp++)
        cycles[stall_cause.exists(stamp) ? stall_cause[stamp] : CAUSE_PIPELINE]++;
    end
    counted = cycles[CAUSE_PIPELINE];
    rate = (count > 0) ? real'(counted) / real'(count) : 0.0;
    if (count == 0)
      return;
    progress($sformatf("%s: %0d command symbols in %0d cycles, %.3f cycles a symbol (%0d cycles without input, %0d on the tail word, %0d on rebuilds, %0d on output)",
                       label, count, cycles[CAUSE_PIPELINE], rate, cycles[CAUSE_INPUT], cycles[CAUSE_TAIL],
                       cycles[CAUSE_REBUILD], cycles[CAUSE_OUTPUT]));
    line = $sformatf("%-36s %7d %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f", vectors.name, count, rate,
                     real'(cycles[CAUSE_INPUT]) / real'(count), real'(cycles[CAUSE_TAIL]) / real'(count),
                     real'(cycles[CAUSE_REBUILD]) / real'(count), real'(cycles[CAUSE_OUTPUT]) / real'(count),
                     real'(all) / real'(count));
    rate_table.push_back(line);
  endtask

  // Print the command runs of every stream by cause, in cycles a symbol
  task automatic print_rate_table();
    progress("command runs by cause, cycles a command symbol:");
    $display("  %-36s %7s %7s %7s %7s %7s %7s %7s", "stream", "symbols", "counted", "input", "tail", "rebuild",
             "output", "all");
    foreach (rate_table[i])
      $display("  %s", rate_table[i]);
    rate_table.delete();
  endtask

  // Report the rates of one finished stream, and add a workload stream's to the figures
  task automatic measure_stream(bit workload);
    longint cycles;
    longint count;
    longint counted;
    real rate;
    logic [31:0] value;
    string label;
    lane_read(TAIL_WAIT, value);
    label = $sformatf("%s (TAIL_WAIT %0d)", vectors.name, value);

    // Measure the steady literal rate
    scoreboard.literal_rate(64, cycles, count);
    if (count > 0) begin
      rate = real'(cycles) / real'(count);
      progress($sformatf("%s: %0d literals in %0d cycles, %.3f cycles a literal", label, count, cycles, rate));
      if (workload)
        literal_streams++;
      if (workload && rate > worst_literal)
        worst_literal = rate;
    end else if (workload) begin
      fail($sformatf("%s has no steady literal run to measure", vectors.name));
    end

    // Measure the steady command rate
    measure_commands(label, count, rate, counted);
    if (count > 0) begin
      if (workload)
        command_streams++;
      if (workload && rate > worst_command)
        worst_command = rate;
      if (rate > worst_stream_command) begin
        worst_stream_command = rate;
        worst_stream = vectors.name;
      end
    end else if (workload) begin
      fail($sformatf("%s has no steady command run to measure", vectors.name));
    end

    // Keep the longest literal table build
    lane_read(BUILD_MAX, value);
    if (int'(value) > worst_build)
      worst_build = int'(value);
  endtask

  // Encoder streams, then the workload streams of the top bench, with the throughput figures
  task automatic test_vectors();
    int workload_streams[$] = '{2, 9, 17, 26, 35, 44, 53, 62};
    logic [31:0] value;
    logic [31:0] width;
    worst_literal = 0.0;
    worst_command = 0.0;
    worst_stream_command = 0.0;
    worst_stream = "none";
    measuring = 1;
    literal_streams = 0;
    command_streams = 0;
    worst_build = 0;

    // Run the even encoder streams. Their rates are printed but kept out of the figures, which the
    // throughput definition takes from the workload streams alone.
    foreach (encoder_cases[i])
      if (i % 2 == 0) begin
        run_stream(i % 64, encoder_cases[i], 20'h10000, 16'hFFFF);
        measure_stream(0);
      end

    // Run the workload streams, which must each have runs to measure
    foreach (workload_streams[i]) begin
      run_stream(workload_streams[i], $sformatf("workload_lane%0d", i), 20'h10000, 16'hFFFF);
      measure_stream(1);
    end

    // Close the rebuild stream once its first meta-block's 24 trees are built
    run_stream(5, "workload_rebuild", 20'h10000, 16'hFFFF, 200);
    lane_read(BUILD_MAX, value);
    if (int'(value) > worst_build)
      worst_build = int'(value);

    // Report the four figures
    lane_read(BUILD_WIDTH, width);
    if (worst_build == 0)
      fail("no 256-symbol literal table was built");
    progress($sformatf("%0d workload streams measured for literals, %0d for commands", literal_streams,
                       command_streams));
    print_rate_table();
    $display("FIGURE cycles_per_literal %.3f", worst_literal);
    $display("FIGURE cycles_per_command %.3f", worst_command);
    progress($sformatf("worst stream %s: %.3f cycles a command symbol", worst_stream, worst_stream_command));
    $display("FIGURE rebuild_cycles %0d", worst_build);
    $display("FIGURE build_width %0d", width);
  endtask

  // Rate streams, four long and 48 short ones of each class. The short codes and the long near copies
  // hold implicit distances, the random shapes none.
  string rate_classes[$] = '{"rate_short_codes", "rate_random_shapes", "rate_long_near_copies"};
  bit rate_implicit[$] = '{1, 0, 1};
  int rate_streams = 52;

  // Counted cycles of a stream beyond its commands: five from the first INSERT_COPY token to its
  // DISTANCE token, and eight around the reload of the first distance's tree, whose reads fall out. The
  // tail is each class's worst case for the commands that stop near the end of the meta-block, with the
  // end of the input (rate_tail_end) or without it (rate_tail_open), from scripts/rate_tail.py.
  localparam int RATE_RUN_START = 5;
  localparam int RATE_FIRST_DISTANCE = 8;
  int rate_tail_open[$] = '{117, 30, 0};
  int rate_tail_end[$] = '{187, 277, 24};

  // Cycles from the commit of a copy to the next commit that the history engine allows
  function automatic int history_gap(int copy, int distance, bit dictionary);
    int left;
    int steps;
    if (dictionary || distance > 32) begin
      left = (copy > 32) ? 32 : copy;
      steps = 0;
      while (left > 0) begin
        left -= (left >= 16) ? 16 : (left >= 8) ? 8 : (left > 4) ? 4 : left;
        steps++;
      end
      return steps + 1;
    end
    if (copy <= 32)
      return (copy + 3) / 4 + 1;
    return 13 + (32 + (copy - 32) % distance + 3) / 4 + 1;
  endfunction

  // Bound of the counted cycles of a rate stream, from its copies and distances. A command commits six
  // cycles after the one before, or later if the history gap of the copy before it is longer. Behind a
  // commit that the history held up (a gap of seven or more two commands back) a command takes eight.
  // With implicit distances, a command after an implicit one that waited starts only after that commit,
  // eleven cycles (a gap of four or more two or three commands back). Without them, as in the random
  // shapes, one commit check in each input beat can find the window short.
  function automatic longint rate_bound(int class_index, case_vectors data);
    int gaps[$];
    int copy;
    int last;
    bit ends_input;
    longint bound;
    copy = 0;
    last = 0;
    foreach (data.tokens[t]) begin
      if (token_kind(data.tokens[t]) == KIND_INSERT_COPY)
        copy = int'(data.tokens[t][49:25]);
      if (token_kind(data.tokens[t]) == KIND_DISTANCE) begin
        gaps.push_back(history_gap(copy, int'(data.tokens[t][25:0]), data.tokens[t][26]));
        last = t;
      end
    end

    // Find whether the run's meta-block ends the input
    ends_input = (last + 2 < data.tokens.size()) && (token_kind(data.tokens[last + 1]) == KIND_END_BLOCK) &&
                 (token_kind(data.tokens[last + 2]) == KIND_END_STREAM);
    bound = RATE_RUN_START + RATE_FIRST_DISTANCE + (ends_input ? rate_tail_end[class_index] : rate_tail_open[class_index]);
    for (int j = 1; j < gaps.size(); j++) begin
      int pipeline;
      pipeline = 6;
      if (rate_implicit[class_index] && ((j >= 2 && gaps[j - 2] >= 4) || (j >= 3 && gaps[j - 3] >= 4)))
        pipeline = 11;
      else if (!rate_implicit[class_index] && j >= 2 && gaps[j - 2] >= 7)
        pipeline = 8;
      bound += (gaps[j - 1] > pipeline) ? gaps[j - 1] : pipeline;
    end
    if (!rate_implicit[class_index])
      bound += 5 * ((data.byte_count + 31) / 32);
    return bound;
  endfunction

  // Run every rate stream, hold each to its bound and to the command rate
  task automatic test_rate();
    string bound_misses;
    int limit_misses;
    int stream_count;
    bound_misses = "";
    limit_misses = 0;
    stream_count = 0;
    latency_min = 1;
    latency_max = 3;
    measuring = 1;
    foreach (rate_classes[c]) begin
      real lowest;
      real highest;
      real total;
      real closest;
      string closest_name;
      int measured;
      int over;
      lowest = 1.0e9;
      highest = 0.0;
      total = 0.0;
      closest = 0.0;
      closest_name = "none";
      measured = 0;
      over = 0;
      for (int s = 1; s <= rate_streams; s++) begin
        string name;
        longint count;
        longint counted;
        longint bound;
        real rate;
        name = $sformatf("%s_%0d", rate_classes[c], s);
        run_stream(stream_count % 64, name, 20'h10000, 16'hFFFF);
        stream_count++;
        measure_commands(name, count, rate, counted);
        if (count == 0) begin
          fail($sformatf("%s has no steady command run to measure", name));
          continue;
        end

        // Hold the stream to its bound
        bound = rate_bound(c, vectors);
        progress($sformatf("%s: bound %0d counted cycles, %.3f cycles a symbol, %.1f%% used", name, bound,
                           real'(bound) / real'(count), 100.0 * real'(counted) / real'(bound)));
        if (counted > bound)
          bound_misses = {bound_misses, $sformatf(" %s (%0d, bound %0d)", name, counted, bound)};
        if (real'(counted) / real'(bound) > closest) begin
          closest = real'(counted) / real'(bound);
          closest_name = name;
        end
        if (rate > 3.0) begin
          over++;
          limit_misses++;
        end
        lowest = (rate < lowest) ? rate : lowest;
        highest = (rate > highest) ? rate : highest;
        total += rate;
        measured++;
      end
      if (measured > 0) begin
        progress($sformatf("%s: %.3f to %.3f cycles a command symbol, mean %.3f, %0d of %0d streams above 3.0",
                           rate_classes[c], lowest, highest, total / real'(measured), over, measured));
        progress($sformatf("%s: closest to its bound %s at %.1f%%", rate_classes[c], closest_name, 100.0 * closest));
      end
    end
    print_rate_table();

    // Report each kind of miss once, with all the figures of the run. The word after FAIL is the item
    // that scripts/own_check.sh looks up in signoff/pending.
    if (bound_misses != "")
      fail($sformatf("FAIL bound streams above their bound:%s", bound_misses));
    if (limit_misses > 0)
      fail($sformatf("FAIL limit %0d of %0d streams above 3.0 cycles a command symbol", limit_misses, stream_count));
  endtask

  // Tail word late, far copies, and input starvation
  task automatic test_history();
    logic [31:0] value;
    tail_hold = 6000;
    tail_delay_far = 600;
    run_stream(30, "uniform_then_far_copy", 20'h10000, 16'hFFFF);
    lane_read(TAIL_WAIT, value);
    if (value < 1000)
      fail($sformatf("TAIL_WAIT %0d with the first tail word held for 6000 cycles", value));
    tail_hold = 0;
    run_stream(31, "dictionary_utf8", 20'h20000, 16'hFFFF);
    input_gap_percent = 85;
    random_beat_sizes = 1;
    run_stream(32, "quality4_window24_text_runs", 20'h30000, 16'hFFFF);
    run_stream(33, "quality9_window22_text_english", 20'h40000, 16'hFFFF);
    run_stream(34, "uniform_then_far_copy", 20'h50000, 16'hFFFF);
  endtask

  // Short cases fed one byte a beat, so that the lane finds a part-filled window at every header field
  string byte_cases[$] = '{"empty_last", "single_symbol_codes", "aligned_headers", "invalid_code_lengths",
                           "uncompressed_metadata", "metadata_then_uncompressed"};

  task automatic test_bytes();
    logic [31:0] value;
    beat_size = 1;
    beat_gap = 60;
    foreach (byte_cases[i]) begin
      run_stream(40 + i, byte_cases[i], 20'h10000 + 20'(i) * 20'h1000, 16'hFFFF);
      lane_read(INPUT_WAIT, value);
      if (value < 32'(vectors.byte_count))
        fail($sformatf("%s: INPUT_WAIT %0d with one byte every %0d cycles", byte_cases[i], value, beat_gap));
    end
  endtask

  // Run a case whose input ends after cut bytes, which must give exactly items tokens and literals and then
  // ERROR, since the next field or byte lies past the end
  task automatic run_cut(int stream, string name, logic [15:0] size, int cut, int items);
    int code;
    logic [31:0] info;
    input_cut = cut;
    open_stream(stream, name, 20'h10000 + 20'(stream) * 20'h1000, size);
    scoreboard.error_at = items;
    wait_event(code, info);
    if (code != EV_ERROR)
      fail($sformatf("%s cut after %0d bytes, region of %0d words: %s at byte %0d, expected ERROR", name, cut,
                     size, event_name(code), info));
    else if (info > 32'(cut))
      fail($sformatf("%s cut after %0d bytes: ERROR at byte %0d", name, cut, info));
    input_cut = 0;
    flush_tail_writes();
    progress($sformatf("%s cut after %0d bytes, region of %0d words: %0d tokens, event %s", name, cut, size,
                       scoreboard.tokens_seen, event_name(code)));
  endtask

  // Run a case whose vectors hold only the bytes before its cut and the tokens that they give
  task automatic run_cut_case(int stream, string name);
    case_vectors cut_case;
    cut_case = get_case(name);
    if (!cut_case.loaded)
      finish_run();
    run_cut(stream, name, 16'hFFFF, cut_case.byte_count, cut_case.item_count());
  endtask

  // Faults found while a decoded distance waits for the copy of a long near copy before it
  string long_copy_faults[$] = '{"long_copy_insert_fault_1", "long_copy_insert_fault_2", "long_copy_insert_fault_3",
                                 "long_copy_insert_fault_4", "long_copy_insert_fault_5", "long_copy_insert_fault_6",
                                 "long_copy_insert_fault_7", "long_copy_copy_fault"};
  string long_copy_cuts[$] = '{"long_copy_cut_command", "long_copy_cut_insert_bits", "long_copy_cut_switch",
                               "long_copy_cut_distance_bits"};

  // Invalid and cut streams, whose faults must stop every write outside the region and every decision
  // taken from bits past the end of the input
  task automatic test_faults();

    // Runs past a context map or an alphabet, in regions of exactly M words or the meta-block's need
    run_stream(60, "map_run_past_literal_map", 20'h10000, 16'd41);
    run_stream(61, "map_run_past_distance_map", 20'h11000, 16'd56);
    run_stream(62, "length_run_past_tree", 20'h12000, 16'd60);

    // A run of 8,193 zeros, whose low 13 bits alone would leave a valid stream of 100 literals
    run_stream(5, "map_run_wide", 20'h14000, 16'hFFFF);

    // An uncompressed meta-block from byte 3, cut after 97 of its bytes
    run_cut(63, "quality1_window16_generic_noise", 16'hFFFF, 100, 97);

    // dictionary_utf8 holds MLEN in bits 11 to 26, NTREESL (5) in bits 38 to 43 and NTREESD (1) in bit 216,
    // and M is 35. Each cut leaves a region check that would pass with the missing bits read as zeros.
    run_cut(0, "dictionary_utf8", 16'd16, 2, 0);
    run_cut(1, "dictionary_utf8", 16'd33, 5, 0);
    run_cut(2, "dictionary_utf8", 16'd38, 27, 0);

    // NBLTYPESL (65) takes bits 24 to 33, so a cut after byte 3 leaves its last two extra bits out
    run_stream(3, "firmware_first_block", 20'h13000, 16'hFFFF);
    run_cut(4, "firmware_first_block", 16'hFFFF, 4, 0);

    // Decode the long-copy cases with the memory answering in 1 to 3 cycles
    latency_min = 1;
    latency_max = 3;
    foreach (long_copy_faults[i])
      run_stream(20 + i, long_copy_faults[i], 20'h20000 + 20'(i) * 20'h1000, 16'hFFFF);
    foreach (long_copy_cuts[i])
      run_cut_case(30 + i, long_copy_cuts[i]);

    // Repeat the faults with ltok_ready high one cycle in five, so that a commit also waits for token room
    ready_percent = 20;
    foreach (long_copy_faults[i])
      run_stream(40 + i, long_copy_faults[i], 20'h38000 + 20'(i) * 20'h1000, 16'hFFFF);
    ready_percent = 100;
  endtask

  // Streams whose last beat comes without lin_last, which must end on their last meta-block alone. The
  // step that finds fewer bits than its longest form at the end is a code length, a command, a literal, a
  // distance or a block count, or the stream end after an empty last or an uncompressed meta-block.
  string no_last_cases[$] = '{"code_lengths_at_end", "empty_stream", "empty_last", "single_symbol_codes",
                              "aligned_headers", "metadata_then_uncompressed", "dictionary_utf8",
                              "quality4_window24_text_runs", "quality1_window16_generic_noise", "literal_trees_40"};

  task automatic test_no_last();
    int code;
    logic [31:0] info;
    stream_checker saved;
    send_last = 0;
    random_beat_sizes = 1;
    foreach (no_last_cases[i])
      run_stream(48 + i, no_last_cases[i], 20'h10000 + 20'(i) * 20'h1000, 16'hFFFF);

    // Hold the last byte back and save while the lane waits for it, so that the last literals after the
    // resume find their trees not resident
    open_stream(59, "dictionary_utf8", 20'h20000, 16'hFFFF);
    input_limit = vectors.byte_count - 1;
    while (delivered < input_limit)
      @(posedge core_clk);
    wait_cycles(2000);
    save_stream();
    wait_event(code, info);
    input_limit = 1 << 30;
    if (code != EV_SAVED) begin
      fail($sformatf("save with the last byte held back gave %s", event_name(code)));
    end else begin
      progress($sformatf("saved at byte %0d of %0d", info, vectors.byte_count));
      saved = scoreboard;
      resume_stream(saved, 59, 20'h20000, 16'hFFFF, int'(info));
      wait_event(code, info);
      check_final(code, info);
    end
  endtask

  // Distance trees held in all eight slots, and history bytes whose valid bits spare the tail word
  task automatic test_residency();
    run_stream(50, "eight_distance_trees", 20'h10000, 16'hFFFF);
    run_stream(51, "far_copies_refilled", 20'h20000, 16'hFFFF);
  endtask

  // Implicit copies that end meta-blocks, then a save in every cycle of the stream's start and around the
  // first two meta-block ends, each resumed and closed a few tokens later
  task automatic test_block_ends();
    string name;
    int code;
    logic [31:0] info;
    int seen;
    longint start;
    longint ends[$];
    longint offsets[$];
    stream_checker saved;
    name = "implicit_block_ends";
    run_stream(60, name, 20'h10000, 16'hFFFF);

    // Time the meta-block ends with a fixed memory latency and short beats, which leave most of a
    // header outside the lane when the input stops
    latency_min = 4;
    latency_max = 4;
    beat_size = 4;
    open_stream(61, name, 20'h10000, 16'hFFFF);
    start = cycle;
    seen = 0;
    while (event_codes.size() == 0) begin
      @(posedge core_clk);
      if (scoreboard.tokens_seen != seen) begin
        seen = scoreboard.tokens_seen;
        if (token_kind(scoreboard.last_token) == KIND_END_BLOCK)
          ends.push_back(cycle - start);
      end
      if (cycle - start > 50000) begin
        fail($sformatf("%s: no final event in 50000 cycles", name));
        finish_run();
      end
    end
    wait_event(code, info);
    check_final(code, info);
    flush_tail_writes();
    if (ends.size() < 2) begin
      fail($sformatf("%s: %0d END_BLOCK tokens, expected at least 2", name, ends.size()));
      finish_run();
    end
    for (longint offset = 0; offset < 64; offset++)
      offsets.push_back(offset);

    // Reach past each END_BLOCK token, because the lane leaves the boundary only once the history has taken
    // the last copy, about 20 cycles later
    for (int e = 0; e < 2; e++)
      for (longint offset = ends[e] - 8; offset <= ends[e] + 32; offset++)
        offsets.push_back(offset);
    progress($sformatf("%s: END_BLOCK %0d and %0d cycles after the open, %0d saves", name, ends[0], ends[1],
                       offsets.size()));

    foreach (offsets[i]) begin
      if (i == 0 || offsets[i] != offsets[i - 1] + 1)
        progress($sformatf("%s: saves from %0d cycles after the open", name, offsets[i]));
      open_stream(62, name, 20'h10000, 16'hFFFF);
      wait_cycles(int'(offsets[i]));
      if (!stream_open) begin
        fail($sformatf("%s: stream ended %0d cycles after the open", name, offsets[i]));
        break;
      end
      save_stream();
      start = cycle;
      while (event_codes.size() == 0 && cycle - start < 4000)
        @(posedge core_clk);
      if (event_codes.size() == 0) begin
        fail($sformatf("%s: save %0d cycles after the open gave no event in 4000 cycles (input %s, %s)", name,
                       offsets[i], save_taken ? "stopped" : "running", scoreboard.where()));
        finish_run();
      end
      wait_event(code, info);
      if (code != EV_SAVED) begin
        fail($sformatf("%s: save %0d cycles after the open gave %s", name, offsets[i], event_name(code)));
        continue;
      end
      if (!save_taken)
        fail($sformatf("%s: SAVED without lctl_safe high after the save %0d cycles after the open", name,
                       offsets[i]));
      else if (info > 32'(taken_delivered))
        fail($sformatf("%s: SAVED at byte %0d beyond the %0d bytes delivered when the save was taken", name, info,
                       taken_delivered));

      // Resume, and close once a few more tokens have been checked
      seen = scoreboard.tokens_seen;
      saved = scoreboard;
      resume_stream(saved, 62, 20'h10000, 16'hFFFF, int'(info));
      wait_tokens(seen + 8);
      if (stream_open && !scoreboard.finished)
        close_stream();
      wait_event(code, info);
      if (code != EV_CLOSED)
        check_final(code, info);
      flush_tail_writes();
    end
    progress($sformatf("%s: %0d saves taken and resumed", name, offsets.size()));
  endtask

  // Watchdog and progress report
  always @(posedge core_clk) begin
    if (cycle % 100000 == 0 && cycle > 0)
      progress($sformatf("cycle %0d: %s, %0d bytes delivered, busy %b", cycle,
                         scoreboard == null ? "no stream" : scoreboard.where(), delivered, lctl_busy));
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: cycle limit %0d reached", cycle_limit));
      finish_run();
    end
  end

  // Reset the lane
  task automatic reset_lane(int cycles);
    @(negedge core_clk);
    core_rst_n = 0;
    repeat (cycles)
      @(negedge core_clk);
    core_rst_n = 1;
    @(posedge core_clk);
  endtask

  // Main sequence
  initial begin
    cycle = 0;
    progress_cycle = 0;
    core_rst_n = 0;
    lin_valid = 0;
    lin_data = '0;
    lin_bytes = '0;
    lin_last = 0;
    lcm_req_grant = 0;
    lcm_rsp_valid = 0;
    lcm_rsp_tag = '0;
    lcm_rsp_data = '0;
    ltok_ready = 0;
    lctl_cmd_valid = 0;
    lctl_cmd_op = '0;
    lctl_cmd_stream = '0;
    lctl_cmd_base = '0;
    lctl_cmd_size = '0;
    lctl_evt_ready = 0;
    lreg_valid = 0;
    lreg_write = 0;
    lreg_addr = '0;
    lreg_wdata = '0;
    scan_in = '0;
    scan_en = 0;
    stream_open = 0;
    busy_model = 0;
    reset_seen = 0;
    register_busy = 0;
    register_request = 0;
    register_phase = 0;
    poll_first = -1;
    poll_second = -1;
    poll_input = 0;
    measuring = 0;
    forget_stalls(1);
    command_request = 0;
    input_limit = 1 << 30;
    input_cut = 0;
    input_stopped = 0;
    save_pending = 0;
    save_taken = 0;
    taken_delivered = 0;
    free_cycles = 0;
    last_beat = 0;
    reset_cycles = 0;
    flits_left = 0;
    offer_end = 0;
    send_position = 0;
    delivered = 0;
    beats_held = 0;
    record_mask = 0;
    record_written = 0;
    readback_returned = 0;
    distance_map_word = -1;
    distance_map_reads = 0;
    distance_tree_word = -1;
    expect_open_write = 0;
    resume_reads = 0;
    token_waiting = 0;
    event_waiting = 0;
    request_waiting = 0;
    grant_wait = 0;
    grant_block = 0;
    memory = new();

    // Read the run's settings
    test = "vectors";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    test_name = test;
    void'($urandom(seed));
    ready_percent = 100;
    input_gap_percent = 0;
    random_beat_sizes = 0;
    beat_size = 0;
    beat_gap = 0;
    send_last = 1;
    grant_delay_max = 0;
    latency_min = 2;
    latency_max = 6;
    event_ready_percent = 100;
    tail_delay_near = 8;
    tail_delay_far = 40;
    tail_hold = 0;
    cycle_limit = 1500000;
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    progress($sformatf("seed %0d, core_clk period %0.3f ns", seed, period_ns));

    reset_lane(16);
    case (test)
      "vectors":
        test_vectors();
      "stalls": begin
        ready_percent = 60;
        input_gap_percent = 30;
        random_beat_sizes = 1;
        grant_delay_max = 6;
        latency_min = 4;
        latency_max = 40;
        event_ready_percent = 30;
        tail_delay_near = 60;
        tail_delay_far = 150;
        measuring = 1;
        foreach (encoder_cases[i])
          if (i % 4 == 2 * seed - 1) begin
            longint count;
            longint counted;
            real rate;
            run_stream(i % 64, encoder_cases[i], 20'h10000, 16'hFFFF);
            measure_commands(encoder_cases[i], count, rate, counted);
          end
        print_rate_table();
      end
      "save": begin
        ready_percent = 80;
        grant_delay_max = 3;
        foreach (encoder_cases[i])
          if (i % 6 == seed % 6)
            run_with_saves(2 * i % 64, encoder_cases[i], 3, short_cases[i % short_cases.size()]);
      end
      "save_hand": begin
        ready_percent = 80;
        foreach (save_cases[i])
          run_with_saves(5 * i % 64, save_cases[i], 4, "", save_waits[i]);
      end
      "hand": begin
        foreach (hand_cases[i])
          run_stream(3 * i % 64, hand_cases[i], 20'h10000, 16'hFFFF, hand_close[i]);
      end
      "special":
        test_special();
      "registers":
        test_registers();
      "history":
        test_history();
      "bytes":
        test_bytes();
      "residency":
        test_residency();
      "rate":
        test_rate();
      "faults":
        test_faults();
      "block_ends":
        test_block_ends();
      "no_last":
        test_no_last();
      default: fail($sformatf("unknown test %s", test));
    endcase

    // Check the lane is idle at the end
    repeat (20)
      @(posedge core_clk);
    if (lctl_busy)
      fail("lane still busy at the end");
    finish_run();
  end

endmodule
