// Top-level bench runs

  int build_width;

  // The first literal of uniform_then_far_copy that needs the tail word follows its third DISTANCE token
  localparam int FIRST_TAIL_WAIT = 3;

  function automatic bit pending_tail(int stream);
    foreach (tail_stream[i])
      if (tail_stream[i] == stream)
        return 1;
    return 0;
  endfunction

  task automatic take_slot(int stream);
    if (slot_of[stream] >= 0 && slot_owner[slot_of[stream]] == stream)
      return;
    forever begin
      for (int slot = 0; slot < 16; slot++) begin
        int owner;
        owner = slot_owner[slot];
        if (owner < 0 || state[owner] == ST_IDLE && !pending_tail(owner)) begin
          slot_owner[slot] = stream;
          slot_of[stream] = slot;
          return;
        end
      end
      @(posedge core_clk);
    end
  endtask

  // Give a stream one of 16 regions of 64K words
  task automatic set_region(int stream, logic [15:0] size);
    take_slot(stream);

    // Offset each base by its stream, so that a base taken from another stream or a dropped base bit shows
    region_base[stream] = (20'(slot_of[stream]) << 16) | 20'h00400 | (20'(stream) << 4);
    region_size[stream] = size;
    reg_write_word(region_base_address(stream), 32'(region_base[stream]));
    reg_write_word(region_size_address(stream), 32'(size));
  endtask

  task automatic open_stream(int stream, string name, int limit = 1 << 30, logic [15:0] size = 16'hF000,
                             bit allow_region = 0, int stale_count = 0, bit keep_region = 0);
    case_vectors vectors;
    vectors = get_case(name);
    if (!vectors.loaded)
      finish_run();
    while (pending_tail(stream))
      @(posedge core_clk);
    stream_case[stream] = vectors;
    checkers[stream] = new(stream, vectors);
    checkers[stream].stop_allowed = allow_region;
    send_position[stream] = 0;
    accepted_end[stream] = 0;
    feed_limit[stream] = limit;
    first_lane[stream] = -1;
    if (!keep_region) begin
      if (slot_of[stream] >= 0 && slot_owner[slot_of[stream]] == stream)
        slot_owner[slot_of[stream]] = -1;
      slot_of[stream] = -1;
    end
    set_region(stream, size);

    // Leave a tail word with the count of the lane's first wait in the region, which the lane must overwrite
    if (stale_count > 0)
      memory.write(region_base[stream] + 4, {64'(stale_count), {6{stream_random[stream].word()}}});

    // Note a matchable tail word that the lane's write at open must replace
    old_tail_known[stream] = 0;
    if (memory.written(region_base[stream] + 4)) begin
      old_tail[stream] = memory.read(region_base[stream] + 4);
      old_tail_known[stream] = (old_tail[stream][255:192] !== '1);
    end
    command(OP_OPEN, stream);
  endtask

  // Check the final event of a stream against its vectors
  function automatic void check_final(int stream, int code, logic [31:0] info);
    case_vectors vectors;
    vectors = stream_case[stream];
    case (code)
      EV_END: begin
        if (vectors.final_kind != KIND_END_STREAM)
          fail($sformatf("stream %0d (%s): END, expected event %0d", stream, vectors.name, vectors.final_code));
        if (info != 32'(vectors.byte_count))
          fail($sformatf("stream %0d (%s): END after %0d bytes of %0d", stream, vectors.name, info,
                         vectors.byte_count));
      end
      EV_FIRMWARE: begin
        if (!vectors.ends_with_event(EV_FIRMWARE))
          fail($sformatf("stream %0d (%s): unexpected FIRMWARE at %0d", stream, vectors.name, info));
        else if (info != vectors.final_info)
          fail($sformatf("stream %0d (%s): FIRMWARE at %0d, expected %0d", stream, vectors.name, info,
                         vectors.final_info));
      end
      EV_ERROR: begin
        if (!vectors.ends_with_event(EV_ERROR))
          fail($sformatf("stream %0d (%s): unexpected ERROR at %0d (%s)", stream, vectors.name, info,
                         checkers[stream].where()));
        else if (info > 32'(vectors.byte_count))
          fail($sformatf("stream %0d (%s): ERROR at %0d beyond the stream", stream, vectors.name, info));
      end
      default:
        fail($sformatf("stream %0d (%s): unexpected %s event, info %0d", stream, vectors.name,
                       event_name(code), info));
    endcase
  endfunction

  // Wait for the next final event of a stream, noting its lane
  task automatic next_final(input int stream, output int code, output logic [31:0] info);
    do
      next_event(stream, code, info);
    while (code == EV_RESIDENT);
  endtask

  // Wait for a stream's final event; with close_after, close it once that many tokens are out
  task automatic finish_stream(int stream, int close_after = 0);
    int code;
    logic [31:0] info;
    bit closed;
    closed = 0;
    if (close_after > 0) begin
      while (checkers[stream].tokens_seen < close_after && !checkers[stream].finished &&
             !has_final_event(stream))
        @(posedge core_clk);
      if (!checkers[stream].finished && !has_final_event(stream)) begin
        command(OP_CLOSE, stream);
        closed = 1;
      end
    end
    next_final(stream, code, info);
    if (code == EV_CLOSED && closed) begin
      if (info > 32'(accepted_end[stream]))
        fail($sformatf("stream %0d: CLOSED after %0d bytes, only %0d sent", stream, info, accepted_end[stream]));
    end else begin
      check_final(stream, code, info);

      // A close that met the stream's own end is overtaken, or answered once the stream is idle
      if (closed) begin
        if (event_code[stream].size() > 0 && event_code[stream][0] == EV_CLOSED) begin
          if (event_info[stream][0] != 0)
            fail($sformatf("stream %0d: CLOSED of an ended stream with information %0d", stream,
                           event_info[stream][0]));
          void'(event_code[stream].pop_front());
          void'(event_info[stream].pop_front());
        end else begin
          stray_closes[stream]++;
        end
      end
    end
    progress($sformatf("stream %0d (%s) %s, %0d tokens", stream, stream_case[stream].name,
                       code == EV_CLOSED ? "closed" : "finished", checkers[stream].tokens_seen));
  endtask

  // Save a stream and resume it after a delay; returns 0 if it ended first
  task automatic save_resume(input int stream, input int delay, output bit saved);
    int code;
    logic [31:0] info;
    pending_rejects[stream]++;
    command(OP_SAVE, stream);
    next_final(stream, code, info);
    saved = (code == EV_SAVED);
    if (!saved) begin
      check_final(stream, code, info);
      return;
    end
    pending_rejects[stream]--;
    if (info > 32'(accepted_end[stream]))
      fail($sformatf("stream %0d: SAVED at byte %0d, only %0d bytes sent", stream, info,
                     accepted_end[stream]));
    progress($sformatf("stream %0d saved at byte %0d after %0d tokens", stream, info,
                       checkers[stream].tokens_seen));
    repeat (delay)
      @(posedge core_clk);
    send_position[stream] = int'(info);
    accepted_end[stream] = int'(info);
    if (stream_random[stream].chance(50))
      hold_resend(stream);
    command(OP_RESUME, stream);
  endtask

  // Hold the resend back for 50 to 400 cycles from the first credit of the resume, so that the lane
  // waits for input at its resume point. The credit comes before the register write that caused it is
  // acknowledged, so the hold must start from the credit.
  task automatic hold_resend(int stream);
    resend_after[stream] = 1 << 40;
    fork
      begin
        while (credits[stream] == 0 && state[stream] != ST_IDLE)
          @(posedge core_clk);
        resend_after[stream] = core_cycle + longint'(stream_random[stream].range(50, 400));
      end
    join_none
  endtask

  // Finish streams in the background
  int finishers;

  task automatic spawn_finish(int stream, int close_after = 0);
    finishers++;
    fork
      begin
        finish_stream(stream, close_after);
        finishers--;
      end
    join_none
  endtask

  task automatic wait_finishers();
    while (finishers > 0)
      @(posedge core_clk);
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles)
      @(posedge core_clk);
  endtask

  task automatic wait_tokens(int stream, int count);
    while (checkers[stream].tokens_seen < count && !checkers[stream].finished)
      @(posedge core_clk);
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read_word(address, value);
    if (value !== expected)
      fail($sformatf("%s (%h) reads %h, expected %h", what, address, value, expected));
  endtask

  // Check a stream's state, and its lane field where the state has one
  task automatic expect_state(int stream, int expected);
    logic [31:0] value;
    int lane;
    reg_read_word(stream_state_address(stream), value);
    lane = (expected inside {ST_RESIDENT, ST_SAVING, ST_CLOSING}) ? lane_of[stream] : 0;
    if (int'(value[2:0]) != expected)
      fail($sformatf("STREAM_STATE[%0d] is %0d, expected %0d", stream, value[2:0], expected));
    else if (int'(value[6:4]) != lane || value[31:7] != 0 || value[3])
      fail($sformatf("STREAM_STATE[%0d] reads %h in state %0d, lane %0d", stream, value, expected, lane));
  endtask

  // Wait until the bench holds no open stream and the memory port is idle
  task automatic wait_quiet();
    bit busy;
    do begin
      busy = 0;
      for (int s = 0; s < STREAMS; s++)
        if (state[s] != ST_IDLE && state[s] != ST_SAVED && state[s] != ST_FIRMWARE)
          busy = 1;
      if (outstanding != 0 || tail_due.size() != 0 || pending_due.size() != 0)
        busy = 1;
      for (int s = 0; s < STREAMS; s++)
        if (expected_rejects[s] != 0)
          busy = 1;
      @(posedge core_clk);
    end while (busy);
    wait_cycles(20);
  endtask

  // Reset every domain together at its minimum length
  task automatic reset_all();
    fork
      begin
        core_rst_n = 0;
        repeat (16) @(posedge core_clk);
        #0.1 core_rst_n = 1;
      end
      begin
        ring_rst_n = 0;
        repeat (8) @(posedge ring_clk);
        #0.1 ring_rst_n = 1;
      end
      begin
        cfg_rst_n = 0;
        repeat (8) @(posedge cfg_clk);
        #0.1 cfg_rst_n = 1;
      end
    join
    repeat (6) @(posedge cfg_clk);
  endtask

  // Forget every stream after a core reset
  task automatic forget_streams();
    for (int s = 0; s < STREAMS; s++) begin
      state[s] = ST_IDLE;
      awaiting_lane[s] = 0;
      feed[s] = 0;
      credits[s] = 0;
      checkers[s] = null;
      stream_case[s] = null;
      region_base[s] = '0;
      region_size[s] = '0;
      active_base[s] = '0;
      active_size[s] = '0;
      event_code[s].delete();
      event_info[s].delete();
      pending_rejects[s] = 0;
      expected_rejects[s] = 0;
      stray_closes[s] = 0;
      region_stops_seen[s] = 0;
      slot_of[s] = -1;
      reported_resident[s] = 0;
    end
    for (int slot = 0; slot < 16; slot++)
      slot_owner[slot] = -1;
    for (int l = 0; l < LANES; l++) begin
      lane_stream[l] = -1;
      lane_conflict[l] = 0;
    end
    dropped_info.delete();
    dropped_stream.delete();
    drop_stream.delete();
  endtask

  task automatic enable_events();
    reg_write_word(REG_IRQ_ENABLE, 1);
    events_enabled = 1;
  endtask

  // Open streams one after another and wait for all of them
  task automatic run_set(int streams[$], string names[$], int close_after[$] = '{});
    foreach (streams[i])
      open_stream(streams[i], names[i]);
    foreach (streams[i])
      spawn_finish(streams[i], i < close_after.size() ? close_after[i] : 0);
    wait_finishers();
  endtask

  // Checks at the end of every run
  task automatic final_checks();
    logic [31:0] value;
    wait_quiet();
    for (int s = 0; s < STREAMS; s++) begin
      if (checkers[s] != null) begin
        if (!checkers[s].closing && state[s] == ST_IDLE && !checkers[s].complete())
          fail($sformatf("stream %0d incomplete: %s", s, checkers[s].where()));
        if (closed_resident[s] && !checkers[s].finished)
          fail($sformatf("stream %0d closed in its lane without a CLOSED token: %s", s, checkers[s].where()));
      end
      if (expected_rejects[s] > 0)
        fail($sformatf("stream %0d: %0d REJECTED events missing", s, expected_rejects[s]));
    end
    for (int l = 0; l < LANES; l++)
      if (lane_conflict[l])
        fail($sformatf("lane %0d was given a stream while it still held another", l));
    reg_read_word(REG_STATUS, value);
    if (value[14:0] != 0)
      fail($sformatf("STATUS %h at the end: lanes busy or commands queued", value));
    if (ring_checked == 0)
      fail("the ring was never checked");
    progress($sformatf("%0d tokens, %0d beats, %0d memory requests, %0d register accesses, %0d events, %0d ring cycles checked",
                       tokens_taken, beats_taken, cm_requests, reg_accesses, events_read, ring_checked));
  endtask

  // Encoder streams cut short by a close, to keep runs short
  string long_cases[$] = '{
    "quality0_window10_text_english", "quality1_window22_text_english", "quality0_window16_generic_records",
    "quality1_window24_generic_records", "quality4_window10_generic_english", "quality1_window10_generic_markup",
    "quality5_window16_text_english", "quality9_window22_text_english", "quality2_window22_text_markup",
    "quality0_window22_text_utf8", "quality2_window10_text_records", "quality4_window16_text_markup",
    "quality5_window10_text_utf8", "quality9_window16_text_records", "quality2_window24_text_utf8",
    "quality11_window16_generic_utf8", "quality5_window22_generic_records", "quality11_window22_text_markup"
  };

  // Short cases that run to their end
  string short_cases[$] = '{
    "single_symbol_codes", "distance_trees_by_context", "uniform_then_far_copy", "dictionary_utf8"
  };

  // Close the rebuild stream 4,000 cycles into its first header, a few tables after the first
  task automatic finish_rebuild(int stream);
    int code;
    logic [31:0] info;
    while (state[stream] != ST_RESIDENT)
      @(posedge core_clk);
    wait_cycles(4000);
    command(OP_CLOSE, stream);
    next_final(stream, code, info);
    if (code != EV_CLOSED)
      fail($sformatf("close of the rebuild stream gave %s", event_name(code)));
    progress($sformatf("stream %0d (%s) closed, %0d tokens", stream, stream_case[stream].name,
                       checkers[stream].tokens_seen));
  endtask

  // Sustained workload on all lanes, with the throughput figures
  task automatic test_workload();
    int streams[$] = '{2, 9, 17, 26, 35, 44, 53, 62};
    real worst_literal;
    real worst_command;
    int worst_build;
    enable_events();

    // Open eight streams and queue the rebuild stream behind them
    foreach (streams[i])
      open_stream(streams[i], $sformatf("workload_lane%0d", i));
    open_stream(5, "workload_rebuild");
    foreach (streams[i])
      spawn_finish(streams[i]);
    finishers++;
    fork
      begin
        finish_rebuild(5);
        finishers--;
      end
    join_none
    wait_finishers();

    // Check that the first eight took lanes 0 to 7 in command order
    foreach (streams[i])
      if (first_lane[streams[i]] != i)
        fail($sformatf("stream %0d, opened %0d-th, went to lane %0d", streams[i], i, first_lane[streams[i]]));

    // Measure the steady literal and command rates of each lane
    worst_literal = 0.0;
    worst_command = 0.0;
    foreach (streams[i]) begin
      longint cycles;
      longint count;
      real rate;
      checkers[streams[i]].literal_rate(64, cycles, count);
      if (count == 0) begin
        fail($sformatf("stream %0d has no steady literal run to measure", streams[i]));
        continue;
      end
      rate = real'(cycles) / real'(count);
      progress($sformatf("lane %0d: %0d literals in %0d cycles, %.3f cycles a literal", i, count, cycles, rate));

      // Hold each lane to one literal in four cycles and one command symbol in three. Allow 1% because the
      // merge can hold a lane's token for a cycle at either end of a run.
      if (100 * cycles > 404 * count)
        fail($sformatf("lane %0d: %.3f cycles a literal in a steady run, above 4", i, rate));
      if (rate > worst_literal)
        worst_literal = rate;
      checkers[streams[i]].command_rate(16, cycles, count);
      if (count == 0) begin
        fail($sformatf("stream %0d has no steady command run to measure", streams[i]));
        continue;
      end
      rate = real'(cycles) / real'(count);
      progress($sformatf("lane %0d: %0d command symbols in %0d cycles, %.3f cycles a symbol", i, count,
                         cycles, rate));
      if (100 * cycles > 303 * count)
        fail($sformatf("lane %0d: %.3f cycles a command symbol in a steady run, above 3", i, rate));
      if (rate > worst_command)
        worst_command = rate;
    end

    // Read the table-builder figures of every lane
    worst_build = 0;
    build_width = -1;
    for (int l = 0; l < LANES; l++) begin
      logic [31:0] value;
      lane_read(l, BUILD_MAX, value);
      progress($sformatf("lane %0d: BUILD_MAX %0d", l, value));
      if (int'(value) > worst_build)
        worst_build = int'(value);
      lane_read(l, BUILD_WIDTH, value);
      if (build_width >= 0 && int'(value) != build_width)
        fail($sformatf("lane %0d: BUILD_WIDTH %0d, lane 0 has %0d", l, value, build_width));
      build_width = int'(value);
      lane_read(l, BUILD_COUNT, value);
      if (value == 0)
        fail($sformatf("lane %0d: BUILD_COUNT 0 after a compressed stream", l));
    end
    if (worst_build == 0)
      fail("no 256-symbol literal table was built");
    $display("FIGURE cycles_per_literal %.3f", worst_literal);
    $display("FIGURE cycles_per_command %.3f", worst_command);
    $display("FIGURE rebuild_cycles %0d", worst_build);
    $display("FIGURE build_width %0d", build_width);
  endtask

  // Rebuild bound on every lane
  task automatic check_build_bound();
    for (int l = 0; l < LANES; l++) begin
      logic [31:0] width;
      logic [31:0] most;
      lane_read(l, BUILD_WIDTH, width);
      lane_read(l, BUILD_MAX, most);
      if (width < 8 || width > 32)
        fail($sformatf("lane %0d: BUILD_WIDTH %0d outside 8 to 32", l, width));
      else if (most > 4096 / width)
        fail($sformatf("lane %0d: BUILD_MAX %0d over the bound %0d", l, most, 4096 / width));
      else
        progress($sformatf("lane %0d: BUILD_MAX %0d within %0d", l, most, 4096 / width));
    end
  endtask

  // Distance trees, one-symbol codes, block types, many trees, largest parameters
  task automatic test_trees();
    int streams[$] = '{1, 4, 11, 19, 23, 31, 40, 47};
    string names[$] = '{"distance_trees_by_context", "postfix3_direct120", "single_symbol_codes",
                         "largest_parameters", "empty_last", "uniform_then_far_copy", "dictionary_utf8",
                         "uncompressed_metadata"};
    int close_after[$] = '{0, 745, 0, 690, 0, 0, 0, 0};
    bit saved;
    tok_ready_percent = 90;
    enable_events();
    foreach (streams[i])
      open_stream(streams[i], names[i]);
    foreach (streams[i])
      if (streams[i] != 11)
        spawn_finish(streams[i], close_after[i]);

    // Save and resume the one-symbol stream twice
    wait_tokens(11, 40);
    save_resume(11, 50, saved);
    if (saved) begin
      wait_tokens(11, checkers[11].tokens_seen + 10);
      save_resume(11, 20, saved);
    end
    if (saved)
      finish_stream(11);

    // Queue the empty stream behind them
    open_stream(58, "empty_stream");
    spawn_finish(58);
    wait_finishers();
    check_build_bound();
  endtask

  // Nine streams, a save inside a header, drops, the firmware path, refusals and closes
  task automatic test_scheduler();
    int streams[$] = '{1, 2, 3, 4, 5, 6, 7, 8};
    int held;
    int code;
    logic [31:0] info;
    logic [31:0] value;
    logic [31:0] drops_before;
    int tokens_before[STREAMS];
    enable_events();

    // Hold the first stream inside its first header, which ends in byte 44
    held = 1;
    open_stream(held, "uniform_then_far_copy", 32);
    for (int i = 1; i < streams.size(); i++)
      open_stream(streams[i], long_cases[i]);
    open_stream(9, "single_symbol_codes");
    open_stream(10, "distance_trees_by_context");
    spawn_finish(9);

    // The ninth and tenth streams wait for a lane
    foreach (streams[i])
      while (first_lane[streams[i]] < 0)
        @(posedge core_clk);
    expect_state(9, ST_QUEUED);
    reg_read_word(REG_STATUS, value);
    if (value[7:0] != 8'hFF || value[14:8] != 2)
      fail($sformatf("STATUS %h with eight lanes busy and two opens queued", value));

    // Close the tenth while it waits
    command(OP_CLOSE, 10);
    next_final(10, code, info);
    if (code != EV_CLOSED || first_lane[10] >= 0)
      fail($sformatf("close of a queued stream gave %s, lane %0d", event_name(code), first_lane[10]));
    expect_state(10, ST_IDLE);

    // Save the held stream, which cannot reach a safe point without input
    while (accepted_end[held] < 32)
      @(posedge core_clk);
    wait_cycles(300);
    pending_rejects[held]++;
    command(OP_SAVE, held);
    expect_state(held, ST_SAVING);
    command_rejected(OP_CLOSE, held);
    foreach (streams[i])
      tokens_before[streams[i]] = checkers[streams[i]].tokens_seen;
    wait_cycles(3000);
    if (has_final_event(held))
      fail("the held stream saved inside its header without more input");
    for (int i = 1; i < streams.size(); i++)
      if (checkers[streams[i]].tokens_seen == tokens_before[streams[i]] && !checkers[streams[i]].finished)
        fail($sformatf("stream %0d made no progress while another lane waited for input", streams[i]));
    for (int i = 1; i < streams.size(); i++)
      spawn_finish(streams[i], 400);

    // Let it reach its safe point
    feed_limit[held] = 1 << 30;
    next_final(held, code, info);
    if (code != EV_SAVED) begin
      fail($sformatf("held stream ended with %s", event_name(code)));
    end else begin
      pending_rejects[held]--;
      progress($sformatf("held stream saved at byte %0d", info));
      if (info <= 32)
        fail($sformatf("save inside a header returned to byte %0d", info));
      expect_state(held, ST_SAVED);
      while (first_lane[9] < 0)
        @(posedge core_clk);

      // Drop beats of the saved stream and of a stream never opened
      reg_read_word(REG_DROP_COUNT, drops_before);
      reg_write_word(REG_DROP_COUNT, 0);
      dropped_info.delete();
      dropped_stream.delete();
      drop_stream = '{held, held, held, 50, 50};
      wait_cycles(200);
      expect_register(REG_DROP_COUNT, 5, "DROP_COUNT");
      for (int c = 0; c < 3000 && dropped_info.size() == 0; c++)
        @(posedge core_clk);
      if (dropped_info.size() < 1 || dropped_info.size() > 2)
        fail($sformatf("%0d DROPPED events after five drops", dropped_info.size()));
      else if (dropped_info[dropped_info.size() - 1] != 1 || dropped_stream[dropped_stream.size() - 1] != held)
        fail($sformatf("DROPPED event of stream %0d with information %0d, expected stream %0d and 1",
                       dropped_stream[dropped_stream.size() - 1], dropped_info[dropped_info.size() - 1], held));

      // Resume it when a lane is free
      send_position[held] = int'(info);
      accepted_end[held] = int'(info);
      command(OP_RESUME, held);
      finish_stream(held);
    end
    wait_finishers();

    // Firmware path on one stream while seven keep decoding
    streams = '{11, 12, 13, 14, 15, 16, 17};
    open_stream(20, "firmware_65_types");
    foreach (streams[i])
      open_stream(streams[i], long_cases[8 + i]);
    for (int i = 1; i < streams.size(); i++)
      spawn_finish(streams[i], 200);
    next_final(20, code, info);
    check_final(20, code, info);
    expect_state(20, ST_FIRMWARE);
    reg_read_word(REG_DROP_COUNT, drops_before);
    drop_stream = '{20, 20};
    wait_cycles(200);
    expect_register(REG_DROP_COUNT, drops_before + 2, "DROP_COUNT after beats of a firmware stream");
    command(OP_CLOSE, 20);
    next_final(20, code, info);
    if (code != EV_CLOSED)
      fail($sformatf("close of a firmware stream gave %s", event_name(code)));
    expect_state(20, ST_IDLE);

    // Refuse an open of a resident stream, then close it once saved
    wait_tokens(11, 100);
    command_rejected(OP_OPEN, 11);
    begin
      bit saved;
      pending_rejects[11]++;
      command(OP_SAVE, 11);
      next_final(11, code, info);
      if (code == EV_SAVED) begin
        pending_rejects[11]--;
        command(OP_CLOSE, 11);
        next_final(11, code, info);
        if (code != EV_CLOSED)
          fail($sformatf("close of a saved stream gave %s", event_name(code)));
        expect_state(11, ST_IDLE);
      end else begin
        fail($sformatf("save gave %s", event_name(code)));
      end
    end
    command_rejected(OP_SAVE, 60);
    command_rejected(OP_RESUME, 60);
    command(OP_CLOSE, 61);
    next_final(61, code, info);
    if (code != EV_CLOSED)
      fail($sformatf("close of an idle stream gave %s", event_name(code)));
    wait_finishers();
    wait_quiet();

    // Overflow the event queue with refusals
    pause_events();
    wait_cycles(100);
    begin
      bit found;
      do
        read_event(found);
      while (found);
    end
    for (int s = 40; s < 60; s++)
      reg_write_word(REG_COMMAND, {18'd0, 6'(s), 6'd0, 2'(OP_SAVE)});
    wait_cycles(100);
    reg_read_word(REG_STATUS, value);
    if (!value[16])
      fail($sformatf("STATUS %h: overflow bit clear after 20 events", value));
    reg_read_word(REG_STATUS, value);
    if (value[16])
      fail("STATUS overflow bit still set after it was read");
    repeat (8) @(posedge cfg_clk);
    if (!reg_irq)
      fail("reg_irq low with events queued and IRQ_ENABLE set");
    for (int s = 40; s < 56; s++) begin
      reg_read_word(REG_EVENT_INFO, info);
      reg_read_word(REG_EVENT, value);
      if (!value[31] || int'(value[27:24]) != EV_REJECTED || int'(value[21:16]) != s ||
          info != {18'd0, 6'(s), 6'd0, 2'(OP_SAVE)})
        fail($sformatf("event %0d of the full queue: %h, info %h", s - 40, value, info));
    end
    reg_read_word(REG_EVENT, value);
    if (value[31])
      fail($sformatf("a 17th event %h was kept", value));
    repeat (8) @(posedge cfg_clk);
    if (reg_irq)
      fail("reg_irq high with the event queue empty");
    reg_write_word(REG_IRQ_ENABLE, 0);
    command_rejected(OP_SAVE, 60);
    repeat (12) @(posedge cfg_clk);
    if (reg_irq)
      fail("reg_irq high with IRQ_ENABLE clear");
    enable_events();
    test_final_events_held();
    test_dispatch_race();
  endtask

  // Read the 16 events of a full queue without the event reader, each a REJECTED save from first on
  task automatic read_rejections(int first);
    logic [31:0] info;
    logic [31:0] value;
    for (int s = first; s < first + 16; s++) begin
      reg_read_word(REG_EVENT_INFO, info);
      reg_read_word(REG_EVENT, value);
      if (!value[31] || int'(value[27:24]) != EV_REJECTED || int'(value[21:16]) != s ||
          info != {18'd0, 6'(s), 6'd0, 2'(OP_SAVE)})
        fail($sformatf("event %0d of the full queue: %h, info %h", s - first, value, info));
    end
  endtask

  // A stream that ends and a stream saved while the event queue is full keep their events and lanes
  task automatic test_final_events_held();
    int code;
    logic [31:0] info;
    logic [31:0] value;
    open_stream(30, "empty_stream", 0, 16'd16);
    open_stream(31, "empty_stream", 0, 16'd16);
    wait_lane(30);
    wait_lane(31);
    pause_events();
    wait_cycles(100);
    begin
      bit found;
      do
        read_event(found);
      while (found);
    end
    for (int s = 40; s < 58; s++)
      reg_write_word(REG_COMMAND, {18'd0, 6'(s), 6'd0, 2'(OP_SAVE)});
    reg_read_word(REG_STATUS, value);
    if (!value[16])
      fail($sformatf("STATUS %h: overflow bit clear after 18 events", value));
    feed_limit[30] = 1 << 30;
    pending_rejects[31]++;
    command(OP_SAVE, 31);
    wait_cycles(1500);
    reg_read_word(REG_STATUS, value);
    if (!value[lane_of[30]] || !value[lane_of[31]])
      fail($sformatf("STATUS %h: the lanes of two held final events are not busy", value));
    read_rejections(40);
    enable_events();
    next_final(30, code, info);
    check_final(30, code, info);
    next_final(31, code, info);
    if (code != EV_SAVED) begin
      fail($sformatf("save with the event queue full gave %s", event_name(code)));
    end else begin
      pending_rejects[31]--;
      command(OP_CLOSE, 31);
      next_final(31, code, info);
    end
    progress("END and SAVED kept while the event queue was full");
  endtask

  // Saves written in the cycles around the dispatch of a queued stream, then two lanes freed together
  task automatic test_dispatch_race();
    int occupant[LANES];
    int next_id;
    int code;
    logic [31:0] info;
    for (int l = 0; l < LANES; l++) begin
      occupant[l] = 20 + l;
      open_stream(occupant[l], "empty_stream", 0, 16'd16);
    end
    for (int l = 0; l < LANES; l++)
      wait_lane(occupant[l]);

    // Release the input of one lane's stream 10 to 45 cycles before a save of the queued stream is written.
    // The save's request reaches core_clk at a fixed phase, so the steps move it by whole cfg_clk periods.
    next_id = 32;
    for (int step = 0; step < 8; step++) begin
      int lane;
      int queued;
      lane = step % LANES;
      queued = next_id++;
      open_stream(queued, "empty_stream", 0, 16'd16);
      feed_limit[occupant[lane]] = 1 << 30;
      wait_cycles(10 + 5 * step);
      pending_rejects[queued]++;
      command(OP_SAVE, queued);
      next_final(occupant[lane], code, info);
      check_final(occupant[lane], code, info);
      wait_lane(queued);
      occupant[lane] = queued;

      // An accepted save stops the stream at its start, and the bench then closes it to free the lane again
      for (int c = 0; c < 2000 && pending_rejects[queued] > 0 && !has_final_event(queued); c++)
        @(posedge core_clk);
      if (has_final_event(queued)) begin
        next_final(queued, code, info);
        if (code != EV_SAVED || info != 0)
          fail($sformatf("save of stream %0d at its start gave %s at %0d", queued, event_name(code), info));
        pending_rejects[queued]--;
        first_lane[queued] = -1;
        command(OP_RESUME, queued);
        wait_lane(queued);
      end
    end

    // Free two lanes in the same cycle with three opens queued
    for (int i = 0; i < 3; i++)
      open_stream(next_id + i, "empty_stream", 0, 16'd16);
    feed_limit[occupant[2]] = 1 << 30;
    feed_limit[occupant[5]] = 1 << 30;
    next_final(occupant[2], code, info);
    check_final(occupant[2], code, info);
    next_final(occupant[5], code, info);
    check_final(occupant[5], code, info);
    wait_lane(next_id);
    wait_lane(next_id + 1);
    if (first_lane[next_id] + first_lane[next_id + 1] != 7 || first_lane[next_id] * first_lane[next_id + 1] != 10)
      fail($sformatf("two lanes freed together: streams %0d and %0d went to lanes %0d and %0d", next_id,
                     next_id + 1, first_lane[next_id], first_lane[next_id + 1]));
    if (resident_serial[next_id] > resident_serial[next_id + 1])
      fail($sformatf("streams %0d and %0d given lanes out of command order", next_id, next_id + 1));
    occupant[2] = next_id;
    occupant[5] = next_id + 1;
    expect_state(next_id + 2, ST_QUEUED);

    // Close the last queued stream and every lane
    free_lane(next_id + 2, 1);
    for (int l = 0; l < LANES; l++)
      free_lane(occupant[l], 1);
  endtask

  // Far copies, the tail word behind, and one lane stalled on it
  task automatic test_history();
    int streams[$] = '{2, 3, 4, 5, 6};
    string names[$] = '{"dictionary_utf8", "distance_trees_by_context", "quality0_window22_text_utf8",
                         "quality4_window24_text_runs", "quality11_window24_generic_records"};
    int close_after[$] = '{0, 0, 150, 150, 150};
    int held;
    logic [31:0] value;
    tail_delay_near = 30;
    tail_delay_far = 200;
    tail_delay_long = 800;
    enable_events();

    // Hold every tail word of the first stream until the others are done
    held = 1;
    hold_tail_stream = held;
    hold_tail_until = 1 << 40;
    open_stream(held, "uniform_then_far_copy");
    foreach (streams[i])
      open_stream(streams[i], names[i]);
    foreach (streams[i])
      spawn_finish(streams[i], close_after[i]);
    wait_finishers();
    if (has_final_event(held) || checkers[held].finished)
      fail("the held stream finished without its tail word");
    lane_read(lane_of[held], TAIL_WAIT, value);
    if (value == 0)
      fail("TAIL_WAIT is zero on the lane waiting for its tail word");
    else
      progress($sformatf("lane %0d waited %0d cycles for the tail word so far", lane_of[held], value));

    // Release the tail words
    hold_tail_until = core_cycle;
    finish_stream(held);
    hold_tail_stream = -1;
  endtask

  // Tokens held back, a save that must wait for them, and the resume on another lane
  task automatic test_backpressure();
    int streams[$] = '{1, 2, 3, 4, 5, 6, 7, 8};
    int target;
    int old_lane;
    int code;
    logic [31:0] info;
    tok_ready_percent = 50;
    tok_burst = 40;
    random_beat_sizes = 1;
    enable_events();
    foreach (streams[i])
      open_stream(streams[i], long_cases[i]);
    for (int i = 1; i < streams.size(); i++)
      spawn_finish(streams[i], 800);

    // Hold tok_ready low and command a save
    target = 1;
    wait_tokens(target, 200);
    old_lane = first_lane[target];
    tok_hold = 1;
    wait_cycles(300);
    pending_rejects[target]++;
    command(OP_SAVE, target);

    // A SAVED now is right only if no token of the stream was waiting, which the token check decides
    wait_cycles(1000);
    if (!has_final_event(target))
      expect_state(target, ST_SAVING);

    // Release the tokens, let a new stream take the freed lane, and resume on another
    tok_hold = 0;
    next_final(target, code, info);
    if (code != EV_SAVED) begin
      fail($sformatf("saved stream ended with %s", event_name(code)));
    end else begin
      pending_rejects[target]--;
      open_stream(10, long_cases[9]);
      spawn_finish(10, 800);
      while (first_lane[10] < 0)
        @(posedge core_clk);
      send_position[target] = int'(info);
      accepted_end[target] = int'(info);
      first_lane[target] = -1;
      command(OP_RESUME, target);
      finish_stream(target, checkers[target].tokens_seen + 150);
      if (first_lane[target] == old_lane)
        fail($sformatf("stream resumed on its old lane %0d, expected another", old_lane));
      else
        progress($sformatf("stream moved from lane %0d to lane %0d", old_lane, first_lane[target]));
    end
    wait_finishers();
  endtask

  // Input credits at a resume, then context-memory credits exhausted and slow
  task automatic test_credits();
    enable_events();
    test_resume_beats();

    // One credit, returned slowly
    reg_write_word(REG_CM_CREDITS, 1);
    credit_limit = 1;
    expect_register(REG_CM_CREDITS, 1, "CM_CREDITS");
    credit_delay_min = 20;
    credit_delay_max = 60;
    latency_min = 10;
    latency_max = 40;
    run_set('{4, 12, 20, 36, 44}, '{"distance_trees_by_context", "uniform_then_far_copy", "single_symbol_codes",
            "quality4_window24_text_runs", "quality1_window22_text_english"}, '{0, 0, 0, 150, 150});
    wait_quiet();

    // Every credit, returned at once
    reg_write_word(REG_CM_CREDITS, 31);
    credit_limit = 31;
    expect_register(REG_CM_CREDITS, 31, "CM_CREDITS");
    credit_delay_min = 1;
    credit_delay_max = 2;
    latency_min = 2;
    latency_max = 6;
    run_set('{5, 13, 21, 29}, '{"uniform_then_far_copy", "single_symbol_codes",
            "quality0_window16_generic_records", "quality11_window24_generic_records"}, '{0, 0, 150, 150});
    wait_quiet();
    reg_write_word(REG_CM_CREDITS, 8);
    credit_limit = 8;
    test_slow_memory();
  endtask

  // Wait until a stream has sent a DISTANCE token
  task automatic wait_distance(int stream);
    while (checkers[stream].distances == 0 && !checkers[stream].finished)
      @(posedge core_clk);
  endtask

  // Requests executed 20 to 300 cycles after issue, in order, with late tail words, in the south row
  task automatic test_slow_memory();
    int parked[$] = '{60, 61, 62, 63};
    int code;
    logic [31:0] info;
    bit saved;
    bit reopened;
    memory_slow = 1;
    reopened = 0;
    execute_min = 20;
    execute_max = 300;
    latency_min = 4;
    latency_max = 12;
    credit_delay_min = 2;
    credit_delay_max = 6;
    tail_delay_near = 200;
    tail_delay_far = 300;
    progress("slow context memory");

    // Hold lanes 0 to 3 with streams that get no input
    foreach (parked[i])
      open_stream(parked[i], "empty_stream", 0, 16'd16);

    // Stale tail word before the open, a firmware stop, a save, and a lane left waiting for its tail word
    hold_tail_stream = 12;
    hold_tail_until = 1 << 40;
    open_stream(12, "uniform_then_far_copy");
    open_stream(8, "uniform_then_far_copy", 1 << 30, 16'hF000, 0, FIRST_TAIL_WAIT);
    open_stream(9, "firmware_65_types");
    open_stream(10, "single_symbol_codes");
    spawn_finish(9);

    // Reopen stream 8 once it has ended, its last tail word is written and stream 12 has its lane back
    finishers++;
    fork
      begin
        finish_stream(8);
        while (!reopened)
          @(posedge core_clk);
        open_stream(8, "uniform_then_far_copy", 1 << 30, 16'hF000, 0, FIRST_TAIL_WAIT);
        finish_stream(8);
        finishers--;
      end
    join_none

    // Close the waiting lane while its tail-word reads are in flight, then reopen the ID on that lane
    wait_lane(12);
    wait_distance(12);
    wait_cycles(2000);
    if (checkers[12].finished || has_final_event(12))
      fail("stream 12 finished with its tail words held back");
    command(OP_CLOSE, 12);
    next_final(12, code, info);
    if (code != EV_CLOSED)
      fail($sformatf("close of stream 12 waiting for its tail word gave %s", event_name(code)));
    hold_tail_until = core_cycle;
    open_stream(12, "distance_trees_by_context");
    wait_lane(12);
    reopened = 1;
    if (first_lane[12] != 4)
      fail($sformatf("reopened stream 12 went to lane %0d, the lowest free lane was 4", first_lane[12]));
    spawn_finish(12, 300);

    // Save the one-symbol stream, which must wait for its record to be read back
    finishers++;
    fork
      begin
        wait_tokens(10, 40);
        save_resume(10, 50, saved);
        if (saved)
          finish_stream(10);
        finishers--;
      end
    join_none

    // Save after the first distance, close while saved, and reopen the ID with a stream that needs the tail word
    open_stream(11, "distance_trees_by_context");
    wait_lane(11);
    wait_distance(11);
    pending_rejects[11]++;
    command(OP_SAVE, 11);
    next_final(11, code, info);
    if (code != EV_SAVED) begin
      fail($sformatf("save of stream 11 gave %s", event_name(code)));
    end else begin
      pending_rejects[11]--;
      command(OP_CLOSE, 11);
      next_final(11, code, info);
      if (code != EV_CLOSED || info != 0)
        fail($sformatf("close of saved stream 11 gave %s, information %0d", event_name(code), info));
      open_stream(11, "uniform_then_far_copy", 1 << 30, 16'hF000, 0, FIRST_TAIL_WAIT);
      spawn_finish(11);
    end

    wait_finishers();

    // Release the parked lanes and let the memory drain
    foreach (parked[i])
      free_lane(parked[i], 1);
    while (pending_due.size() > 0)
      @(posedge core_clk);
    wait_quiet();
    memory_slow = 0;
    hold_tail_stream = -1;
  endtask

  // Wait for a stream's RESIDENT event
  task automatic wait_lane(int stream);
    longint start;
    start = core_cycle;
    while (first_lane[stream] < 0) begin
      @(posedge core_clk);
      if (core_cycle - start > 20000) begin
        fail($sformatf("watchdog: stream %0d not given a lane in %0d cycles", stream, core_cycle - start));
        diagnose();
        finish_run();
      end
    end
  endtask

  // Open a stream in the region that the bench has already written, with its input held back
  task automatic open_parked(int stream, string name);
    stream_case[stream] = get_case(name);
    checkers[stream] = new(stream, stream_case[stream]);
    send_position[stream] = 0;
    accepted_end[stream] = 0;
    feed_limit[stream] = 0;
    first_lane[stream] = -1;
    old_tail_known[stream] = 0;
    command(OP_OPEN, stream);
  endtask

  // Take a stream out of its lane, by a close or by letting it run to its end
  task automatic free_lane(int stream, bit by_close);
    int code;
    logic [31:0] info;
    if (by_close)
      command(OP_CLOSE, stream);
    else
      feed_limit[stream] = 1 << 30;
    next_final(stream, code, info);
    if (by_close && code != EV_CLOSED)
      fail($sformatf("close of parked stream %0d gave %s", stream, event_name(code)));
    else if (by_close && info != 0)
      fail($sformatf("close of parked stream %0d gave CLOSED after %0d bytes, none sent", stream, info));
    else if (!by_close && events_brief && code != EV_END)
      fail($sformatf("parked stream %0d ended with %s", stream, event_name(code)));
    else if (!by_close && !events_brief)
      check_final(stream, code, info);
  endtask

  // Stream IDs 0 to 63 in turn on every lane, 56 of them queued at once, two taken out above entry 45
  task automatic test_lane_sweep();
    int removed[$] = '{53, 60};
    logic [31:0] value;
    int code;
    logic [31:0] info;
    enable_events();
    events_brief = 1;
    for (int s = 0; s < STREAMS; s++)
      open_parked(s, "empty_stream");

    // The first eight fill the lanes in command order
    for (int s = 0; s < LANES; s++) begin
      wait_lane(s);
      if (first_lane[s] != s)
        fail($sformatf("stream %0d, opened %0d-th with every lane free, went to lane %0d", s, s, first_lane[s]));
      expect_state(s, ST_RESIDENT);
    end
    reg_read_word(REG_STATUS, value);
    if (value[7:0] != 8'hFF || int'(value[14:8]) != STREAMS - LANES)
      fail($sformatf("STATUS %h with eight lanes busy and %0d opens queued", value, STREAMS - LANES));

    // Close two queued streams, at entry 45 and, once it has gone, at entry 51
    foreach (removed[i]) begin
      command(OP_CLOSE, removed[i]);
      next_final(removed[i], code, info);
      if (code != EV_CLOSED || info != 0)
        fail($sformatf("close of queued stream %0d gave %s, information %0d", removed[i], event_name(code), info));
      expect_state(removed[i], ST_IDLE);
    end
    reg_read_word(REG_STATUS, value);
    if (int'(value[14:8]) != STREAMS - LANES - removed.size())
      fail($sformatf("STATUS %h after two queued streams were closed", value));

    // Free the lane that each queued stream should take, alternately by a close and by the stream's end
    for (int s = LANES; s < STREAMS; s++) begin
      int lane;
      if (s inside {removed})
        continue;
      lane = s % LANES;
      free_lane(lane_stream[lane], s % 2 == 0);
      wait_lane(s);
      if (first_lane[s] != lane)
        fail($sformatf("stream %0d went to lane %0d, the only free lane was %0d", s, first_lane[s], lane));
      expect_state(s, ST_RESIDENT);
    end
    for (int l = 0; l < LANES; l++)
      free_lane(lane_stream[l], l % 2 == 0);
    pause_events();
    events_brief = 0;
    events_enabled = 1;
    progress("every stream ID has been resident, the queue held 56 opens");
  endtask

  // Every register, lane registers, and a core reset in each cycle of a read
  task automatic test_registers();
    int streams[$] = '{0, 24, 27, 41, 50, 56, 63};
    string names[$] = '{"single_symbol_codes", "distance_trees_by_context", "uniform_then_far_copy",
                         "uncompressed_metadata", "empty_last", "quality1_window16_generic_noise", "firmware_65_types"};
    int sample[$] = '{0, 1, 21, 42, 62, 63};
    logic [31:0] value;
    logic [31:0] width;
    logic [15:0] unlisted[$] = '{16'h0020, 16'h00FC, 16'h0300, 16'h0500, 16'h0800, 16'h0FFC, 16'h1800,
                                 16'h8000, 16'hFFFC};

    // Defaults and read-only registers
    expect_register(REG_ID, ID_VALUE, "ID");
    reg_write_word(REG_ID, 32'h12345678);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    expect_register(REG_CM_CREDITS, 8, "CM_CREDITS default");
    expect_register(REG_IRQ_ENABLE, 0, "IRQ_ENABLE default");
    expect_register(REG_DROP_COUNT, 0, "DROP_COUNT default");
    expect_register(REG_STATUS, 0, "STATUS default");
    reg_read_word(REG_EVENT, value);
    if (value[31])
      fail($sformatf("EVENT %h valid after reset", value));
    reg_write_word(REG_STATUS, 32'hFFFFFFFF);
    expect_register(REG_STATUS, 0, "STATUS after a write");

    // Read and write fields
    reg_write_word(REG_CM_CREDITS, 32'hFFFFFFE5);
    credit_limit = 5;
    expect_register(REG_CM_CREDITS, 5, "CM_CREDITS");
    reg_write_word(REG_CM_CREDITS, 8);
    credit_limit = 8;
    reg_write_word(REG_IRQ_ENABLE, 32'hFFFFFFFF);
    expect_register(REG_IRQ_ENABLE, 1, "IRQ_ENABLE");
    reg_write_word(REG_IRQ_ENABLE, 32'hFFFFFFFE);
    expect_register(REG_IRQ_ENABLE, 0, "IRQ_ENABLE");
    foreach (sample[i]) begin
      int s;
      s = sample[i];
      expect_register(region_base_address(s), 0, "REGION_BASE default");
      expect_register(region_size_address(s), 0, "REGION_SIZE default");
      expect_register(stream_state_address(s), 0, "STREAM_STATE default");
      reg_write_word(region_base_address(s), 32'hA5A00000 ^ (32'(s) * 32'h01234567));
      reg_write_word(region_size_address(s), 32'h5A5A0000 ^ (32'(s) * 32'h00765432));
      expect_register(region_base_address(s), (32'hA5A00000 ^ (32'(s) * 32'h01234567)) & 32'h000FFFFF,
                      $sformatf("REGION_BASE[%0d]", s));
      expect_register(region_size_address(s), (32'h5A5A0000 ^ (32'(s) * 32'h00765432)) & 32'h0000FFFF,
                      $sformatf("REGION_SIZE[%0d]", s));
    end

    // Give every stream a small region of its own, then read the bases back
    for (int s = 0; s < STREAMS; s++) begin
      region_base[s] = 20'h80000 | (20'(s) << 8) | 20'(s);
      region_size[s] = 16'(16 + s);
      reg_write_word(region_base_address(s), 32'(region_base[s]));
      reg_write_word(region_size_address(s), 32'(region_size[s]));
    end
    for (int s = 0; s < STREAMS; s++)
      expect_register(region_base_address(s), 32'(region_base[s]), $sformatf("REGION_BASE[%0d] among 64", s));

    foreach (unlisted[i]) begin
      reg_write_word(unlisted[i], 32'hFFFFFFFF);
      expect_register(unlisted[i], 0, "unlisted address");
    end

    // Every stream ID through the lanes, with the command queue nearly full
    test_lane_sweep();

    // Lane registers at rest
    for (int l = 0; l < LANES; l++) begin
      lane_read(l, BUILD_WIDTH, width);
      if (width < 8 || width > 32)
        fail($sformatf("lane %0d: BUILD_WIDTH %0d", l, width));
      lane_read(l, LANE_STATUS, value);
      if (value[0])
        fail($sformatf("lane %0d busy at rest", l));
    end
    reg_write_word(lane_register_address(3, BUILD_WIDTH), ~width);
    expect_register(lane_register_address(3, BUILD_WIDTH), width, "BUILD_WIDTH after a write");
    for (int r = LITERAL_COUNT; r <= INPUT_WAIT; r++)
      if (r != BUILD_WIDTH && r != INPUT_POSITION) begin
        reg_write_word(lane_register_address(r % LANES, r), test_random.word());
        expect_register(lane_register_address(r % LANES, r), 0, $sformatf("lane %0d register %0d after a clear",
                        r % LANES, r));
      end
    for (int l = 0; l < LANES; l++) begin
      reg_write_word(lane_register_address(l, LITERAL_COUNT), 0);
      reg_write_word(lane_register_address(l, COMMAND_COUNT), 0);
    end

    // Lane registers in traffic, with the input held at half of each stream so that every one stays resident
    enable_events();
    foreach (streams[i])
      open_stream(streams[i], names[i], get_case(names[i]).byte_count / 2);
    foreach (streams[i])
      spawn_finish(streams[i]);
    wait_tokens(streams[1], 20);
    reg_write_word(region_base_address(streams[1]), 32'h000F0000);
    reg_write_word(region_size_address(streams[1]), 32'h00000010);
    for (int l = 0; l < LANES; l++) begin
      int stream;
      stream = lane_stream[l];
      lane_read(l, LANE_STATUS, value);
      if (stream >= 0 && state[stream] == ST_RESIDENT && !checkers[stream].finished) begin
        if (!value[0] || int'(value[13:8]) != stream)
          fail($sformatf("lane %0d LANE_STATUS %h while it holds stream %0d", l, value, stream));
        expect_state(stream, ST_RESIDENT);
        lane_read(l, INPUT_POSITION, value);
        if (int'(value) > accepted_end[stream])
          fail($sformatf("lane %0d INPUT_POSITION %0d beyond the %0d bytes sent", l, value, accepted_end[stream]));
      end
    end
    foreach (streams[i])
      feed_limit[streams[i]] = 1 << 30;
    wait_finishers();

    // Counters against what each lane decoded
    foreach (streams[i]) begin
      int lane;
      case_vectors vectors;
      lane = first_lane[streams[i]];
      vectors = stream_case[streams[i]];
      lane_read(lane, COMMAND_COUNT, value);
      if (int'(value) != vectors.command_total)
        fail($sformatf("lane %0d COMMAND_COUNT %0d, %s has %0d", lane, value, vectors.name, vectors.command_total));
      lane_read(lane, LITERAL_COUNT, value);
      if (int'(value) != vectors.literal_total && int'(value) != vectors.insert_literal_total)
        fail($sformatf("lane %0d LITERAL_COUNT %0d, %s has %0d (%0d in insert runs)", lane, value, vectors.name,
                       vectors.literal_total, vectors.insert_literal_total));
    end
    wait_quiet();

    // Core reset in each cycle of a register read
    test_read_under_core_reset();
  endtask

  // Read ID, whose value is the same before and after the reset, so that a cleared read-data register shows
  task automatic test_read_under_core_reset();
    logic [31:0] value;
    pause_events();
    for (int offset = 0; offset < 72; offset++) begin
      bit ok;
      fork
        reg_access(0, REG_ID, '0, value, ok);
        begin
          while (!reg_req)
            @(posedge core_clk);
          repeat (offset)
            @(posedge core_clk);
          #0.2 core_rst_n = 0;
          repeat (16)
            @(posedge core_clk);
          #0.2 core_rst_n = 1;
        end
      join
      if (!ok)
        fail($sformatf("read cut off by a core reset at offset %0d", offset));
      else if (value != ID_VALUE)
        fail($sformatf("read of ID under a core reset at offset %0d returned %h", offset, value));
      wait_cycles(8);
    end
    progress("72 reads under a core reset");
    expect_register(REG_CM_CREDITS, 8, "CM_CREDITS after the resets");
    credit_limit = 8;
    forget_streams();
  endtask

  // Each reset alone in mid-traffic, then an access in its first cycle out of reset
  task automatic start_traffic(int first);
    for (int i = 0; i < 5; i++)
      open_stream(first + i, long_cases[(first + i) % long_cases.size()]);
  endtask

  task automatic finish_traffic(int first, int close_after);
    for (int i = 0; i < 5; i++)
      spawn_finish(first + i, close_after);
    wait_finishers();
  endtask

  task automatic test_resets();
    logic [31:0] value;
    longint tokens_before;
    bit ok;
    enable_events();

    // Ring reset while the core decodes
    start_traffic(0);
    wait_tokens(0, 60);
    tokens_before = tokens_taken;
    @(posedge ring_clk);
    #0.1 ring_rst_n = 0;
    repeat (8) @(posedge ring_clk);
    #0.1 ring_rst_n = 1;
    expect_register(REG_ID, ID_VALUE, "ID after a ring reset");
    repeat (50) @(posedge ring_clk);
    #0.1 ring_rst_n = 0;
    repeat (60) @(posedge ring_clk);
    #0.1 ring_rst_n = 1;
    if (tokens_taken == tokens_before)
      fail("no tokens while the ring was in reset");
    finish_traffic(0, 150);

    // Register-port reset while the core decodes, and a read in its first cycle out
    start_traffic(8);
    wait_tokens(8, 60);
    pause_events();
    tokens_before = tokens_taken;
    @(posedge cfg_clk);
    #0.1 cfg_rst_n = 0;
    repeat (8) @(posedge cfg_clk);
    fork
      reg_access(0, REG_ID, '0, value, ok);
      begin
        @(negedge cfg_clk);
        cfg_rst_n = 1;
      end
    join
    if (!ok || value != ID_VALUE)
      fail($sformatf("read in the first cycle after a cfg reset returned %h", value));
    if (tokens_taken == tokens_before)
      fail("no tokens while the register port was in reset");
    events_enabled = 1;
    finish_traffic(8, 150);
    wait_quiet();

    // Core reset in mid-traffic
    start_traffic(16);
    wait_tokens(16, 60);
    pause_events();
    @(posedge core_clk);
    #0.1 core_rst_n = 0;
    repeat (16) @(posedge core_clk);
    forget_streams();
    credit_limit = 8;

    // Offer a beat and a register read in the first cycle after the reset ends
    drop_stream.push_back(33);
    fork
      reg_access(0, REG_CM_CREDITS, '0, value, ok);
      begin
        #0.1 core_rst_n = 1;
      end
    join
    if (!ok || value != 8)
      fail($sformatf("CM_CREDITS read across the end of a core reset returned %h", value));
    wait_cycles(50);
    expect_register(REG_DROP_COUNT, 1, "DROP_COUNT after a beat in the first cycle out of reset");
    expect_register(REG_STATUS, 0, "STATUS after a core reset");
    expect_register(REG_IRQ_ENABLE, 0, "IRQ_ENABLE after a core reset");
    expect_register(region_base_address(17), 0, "REGION_BASE after a core reset");
    for (int s = 16; s < 21; s++)
      expect_state(s, ST_IDLE);
    reg_read_word(REG_EVENT_INFO, value);
    reg_read_word(REG_EVENT, value);
    if (value[31] && int'(value[27:24]) != EV_DROPPED)
      fail($sformatf("event %h survived a core reset", value));
    reg_read_word(REG_EVENT, value);
    if (value[31])
      fail($sformatf("second event %h after a core reset", value));
    reg_write_word(REG_DROP_COUNT, 0);
    enable_events();

    // Decode again after the reset
    run_set('{24, 25, 26, 27}, '{"uniform_then_far_copy", "single_symbol_codes", "distance_trees_by_context",
            "quality1_window16_generic_noise"});
  endtask

  // Minimum reset lengths, random start, and resets in each cycle of a handshake
  task automatic pulse_reset(int domain, int offset_cycles);
    case (domain)
      0: begin
        repeat (offset_cycles) @(posedge core_clk);
        #0.2 core_rst_n = 0;
        repeat (16) @(posedge core_clk);
        #0.2 core_rst_n = 1;
      end
      1: begin
        repeat (offset_cycles) @(posedge ring_clk);
        #0.2 ring_rst_n = 0;
        repeat (8) @(posedge ring_clk);
        #0.2 ring_rst_n = 1;
      end
      default: begin
        repeat (offset_cycles) @(posedge cfg_clk);
        #0.2 cfg_rst_n = 0;
        repeat (8) @(posedge cfg_clk);
        #0.2 cfg_rst_n = 1;
      end
    endcase
  endtask

  task automatic check_defaults(string when);
    expect_register(REG_ID, ID_VALUE, {"ID ", when});
    expect_register(REG_CM_CREDITS, 8, {"CM_CREDITS ", when});
    expect_register(REG_STATUS, 0, {"STATUS ", when});
    expect_register(REG_DROP_COUNT, 0, {"DROP_COUNT ", when});
    expect_register(REG_IRQ_ENABLE, 0, {"IRQ_ENABLE ", when});
  endtask

  task automatic short_decode(int stream, string name);
    enable_events();
    run_set('{stream}, '{name});
    pause_events();
    reg_write_word(REG_IRQ_ENABLE, 0);
  endtask

  task automatic test_reset_min();
    logic [31:0] value;

    // Random inputs before any reset
    random_inputs = 1;
    for (int c = 0; c < 300; c++) begin
      @(negedge core_clk);
      scan_in = 20'(test_random.word());
      scan_en = (c < 250) ? 1'(test_random.word()) : 1'b0;
      test_mode = (c < 250) ? 1'(test_random.word()) : 1'b0;
    end
    random_inputs = 0;
    @(negedge cfg_clk);
    reg_req = 0;
    core_rst_n = 0;
    ring_rst_n = 0;
    cfg_rst_n = 0;
    reset_all();
    checks_on = 1;
    check_defaults("after the first reset");
    short_decode(1, "single_symbol_codes");

    // Each reset alone, then all together
    for (int domain = 0; domain < 3; domain++) begin
      pulse_reset(domain, 3);
      repeat (6) @(posedge cfg_clk);
      if (domain == 0)
        forget_streams();
      check_defaults($sformatf("after reset %0d alone", domain));
    end
    fork
      pulse_reset(0, 0);
      pulse_reset(1, 0);
      pulse_reset(2, 0);
    join
    repeat (6) @(posedge cfg_clk);
    forget_streams();
    check_defaults("after all resets together");

    // Register-port reset in each cycle of a write
    for (int offset = 0; offset < 12; offset++) begin
      bit ok;
      fork
        reg_access(1, REG_CM_CREDITS, 5, value, ok);
        begin
          while (!reg_req)
            @(posedge cfg_clk);
          pulse_reset(2, offset);
        end
      join
      repeat (6) @(posedge cfg_clk);
      reg_read_word(REG_CM_CREDITS, value);
      if (value != 5 && value != 8)
        fail($sformatf("CM_CREDITS %h after a cfg reset at offset %0d of its write", value, offset));
      expect_register(REG_ID, ID_VALUE, $sformatf("ID after a cfg reset at offset %0d", offset));
      reg_write_word(REG_CM_CREDITS, 8);
    end

    // Core reset in every third cycle of a write
    for (int offset = 0; offset < 72; offset += 3) begin
      bit ok;
      fork
        reg_access(1, REG_IRQ_ENABLE, 1, value, ok);
        begin
          while (!reg_req)
            @(posedge cfg_clk);
          pulse_reset(0, offset);
        end
      join
      if (!ok)
        fail($sformatf("write cut off by a core reset at offset %0d", offset));
      reg_read_word(REG_IRQ_ENABLE, value);
      if (value > 1)
        fail($sformatf("IRQ_ENABLE %h after a core reset at offset %0d of its write", value, offset));
      reg_write_word(REG_IRQ_ENABLE, 0);
    end

    // All resets together in each cycle of a read
    for (int offset = 0; offset < 12; offset++) begin
      bit ok;
      fork
        reg_access(0, REG_ID, '0, value, ok);
        begin
          while (!reg_req)
            @(posedge cfg_clk);
          fork
            pulse_reset(0, offset * 8);
            pulse_reset(1, offset * 10);
            pulse_reset(2, offset);
          join
        end
      join
      repeat (6) @(posedge cfg_clk);
      expect_register(REG_ID, ID_VALUE, $sformatf("ID after all resets at offset %0d", offset));
      expect_register(REG_CM_CREDITS, 8, $sformatf("CM_CREDITS after all resets at offset %0d", offset));
    end
    forget_streams();
    short_decode(2, "uniform_then_far_copy");
  endtask

  // Saves and resumes at random points of several streams
  task automatic random_saver(int stream, int close_after);
    int saves;
    saves = stream_random[stream].range(1, 2);
    for (int n = 0; n < saves; n++) begin
      bit saved;
      wait_tokens(stream, checkers[stream].tokens_seen + stream_random[stream].range(1, 250));
      if (checkers[stream].finished || has_final_event(stream))
        break;
      save_resume(stream, stream_random[stream].range(0, 300), saved);
      if (!saved)
        return;
    end
    finish_stream(stream, close_after);
  endtask

  task automatic spawn_saver(int stream, int close_after);
    finishers++;
    fork
      begin
        random_saver(stream, close_after);
        finishers--;
      end
    join_none
  endtask

  // Save a stream and wait for its SAVED event; returns 0 if it ended first
  task automatic save_only(input int stream, output bit saved, output logic [31:0] position);
    int code;
    pending_rejects[stream]++;
    command(OP_SAVE, stream);
    next_final(stream, code, position);
    saved = (code == EV_SAVED);
    if (!saved) begin
      check_final(stream, code, position);
      return;
    end
    pending_rejects[stream]--;
    if (position > 32'(accepted_end[stream]))
      fail($sformatf("stream %0d: SAVED at byte %0d, only %0d bytes sent", stream, position, accepted_end[stream]));
  endtask

  // Eight streams saved together and resumed in an order that moves each to a new lane, three times
  task automatic test_rotation();
    string narrow[$] = '{"quality4_window10_generic_english", "quality11_window10_text_english"};
    string rich[$] = '{"quality5_window16_text_english", "quality9_window22_text_english",
                       "quality11_window22_text_markup", "quality4_window16_text_markup",
                       "quality5_window24_generic_markup", "quality11_window24_text_mixed",
                       "quality9_window22_generic_mixed", "quality5_window16_text_mixed"};
    int streams[LANES];
    int order[LANES];
    logic [31:0] position[LANES];
    bit saved[LANES];
    progress("rotation of eight streams over the lanes");
    for (int i = 0; i < LANES; i++) begin
      streams[i] = 8 * i + 3 + seed;

      // Give the two streams with a 1 KB window, whose dictionary references depend on the window size
      // that a record restores, starting lanes whose paths cover all eight lanes
      if (i % 4 == 2 * (seed % 2))
        open_stream(streams[i], narrow[i / 4]);
      else
        open_stream(streams[i], rich[(i + 3 * seed) % rich.size()]);

      // Feed every other stream one byte a beat, so that its lane runs short of input at every kind of step
      if (i % 2 == seed % 2)
        beat_limit[streams[i]] = 1;
    end
    for (int i = 0; i < LANES; i++)
      wait_lane(streams[i]);

    for (int round = 0; round < 3; round++) begin

      // Save every stream at a random point of its own
      for (int i = 0; i < LANES; i++) begin
        automatic int index = i;
        saved[index] = 0;
        finishers++;
        fork
          begin
            wait_tokens(streams[index],
                        checkers[streams[index]].tokens_seen + stream_random[streams[index]].range(1, 200));
            save_only(streams[index], saved[index], position[index]);
            finishers--;
          end
        join_none
      end
      wait_finishers();

      // Resume so that the stream of lane k goes to lane k + 3 (round + 1), modulo 8
      for (int i = 0; i < LANES; i++)
        order[(lane_of[streams[i]] + 3 * (round + 1)) % LANES] = i;
      for (int j = 0; j < LANES; j++) begin
        int i;
        i = order[j];
        if (!saved[i])
          continue;
        send_position[streams[i]] = int'(position[i]);
        accepted_end[streams[i]] = int'(position[i]);
        first_lane[streams[i]] = -1;
        if (stream_random[streams[i]].chance(50))
          hold_resend(streams[i]);
        fork
          command(OP_RESUME, streams[i]);

          // Offer a beat of the stream without a credit just before its dispatch, which must drop it
          begin
            while (!(reg_req && reg_addr == REG_COMMAND && int'(reg_wdata[13:8]) == streams[i]))
              @(posedge core_clk);
            wait_cycles(stream_random[streams[i]].range(0, 2));
            drop_stream.push_back(streams[i]);
          end
        join
      end
      begin
        int lane;
        lane = 0;
        for (int j = 0; j < LANES; j++) begin
          int i;
          i = order[j];
          if (!saved[i])
            continue;
          wait_lane(streams[i]);
          if (first_lane[streams[i]] != lane)
            fail($sformatf("stream %0d, resumed %0d-th with every lane free, went to lane %0d", streams[i], lane,
                           first_lane[streams[i]]));
          lane++;
        end
      end
    end
    for (int i = 0; i < LANES; i++)
      if (state[streams[i]] != ST_IDLE)
        spawn_finish(streams[i], checkers[streams[i]].tokens_seen + 100);
    wait_finishers();
    for (int i = 0; i < LANES; i++)
      beat_limit[streams[i]] = 32;
  endtask

  task automatic test_save_random();
    tok_ready_percent = 70;
    tok_burst = 20;
    random_beat_sizes = 1;
    input_gap_percent = 10;
    enable_events();
    for (int i = 0; i < 9; i++) begin
      int stream;
      stream = 6 * i + seed % 6;
      if (i < 4)
        open_stream(stream, short_cases[(i + seed) % short_cases.size()]);
      else
        open_stream(stream, long_cases[(3 * i + seed) % long_cases.size()]);
      spawn_saver(stream, i < 4 ? 0 : 400);
    end
    wait_finishers();
    test_rotation();
  endtask

  // Invalid stream, region too small, and the small special cases
  task automatic test_errors();
    int error_streams[$] = '{7, 1, 2, 3, 4, 55, 56};
    int code;
    logic [31:0] info;
    enable_events();

    // A region too small for the first header, then resume with room. The header corner case goes to lanes 5
    // and 6, the next free lanes, so every input is held until both are resident.
    open_stream(7, "quality5_window16_text_english", 0, 16'd8, 1);
    open_stream(1, "invalid_code_lengths", 0);
    open_stream(2, "empty_stream", 0);
    open_stream(3, "uncompressed_metadata", 0);
    open_stream(4, "empty_last", 0);
    open_stream(55, "header_corners", 0);
    open_stream(56, "header_corners", 0);
    wait_lane(55);
    wait_lane(56);
    if (first_lane[55] != 5 || first_lane[56] != 6)
      fail($sformatf("streams 55 and 56 went to lanes %0d and %0d, the next free lanes were 5 and 6", first_lane[55],
                     first_lane[56]));
    foreach (error_streams[i]) begin
      feed_limit[error_streams[i]] = 1 << 30;
      if (error_streams[i] != 7)
        spawn_finish(error_streams[i]);
    end
    next_final(7, code, info);
    if (code != EV_REGION) begin
      fail($sformatf("region of 8 words gave %s", event_name(code)));
    end else begin
      expect_state(7, ST_FIRMWARE);
      progress($sformatf("REGION at byte %0d", info));
      set_region(7, 16'hF000);
      send_position[7] = int'(info);
      accepted_end[7] = int'(info);
      command(OP_RESUME, 7);
      finish_stream(7, 300);
    end
    wait_finishers();
    expect_state(1, ST_IDLE);
    test_chosen_lanes();
  endtask

  // Short cases on chosen lanes, the other lanes held by streams that get no input
  localparam int CORNER_HOLD_BYTES = 100;

  task automatic test_chosen_lanes();
    int lanes[$] = '{2, 5, 6, 7};
    int streams[$] = '{54, 50, 51, 52};
    string names[$] = '{"header_corners", "aligned_headers", "near_copy_contexts", "aligned_headers"};
    int occupant[LANES];
    longint start;
    logic [31:0] wait_start;
    logic [31:0] wait_end;
    logic [31:0] tail_start;
    logic [31:0] tail_end;
    progress("short cases on lanes 2, 5, 6 and 7");
    for (int l = 0; l < LANES; l++) begin
      occupant[l] = 40 + l;
      open_stream(occupant[l], "empty_stream", 0, 16'd16);
    end
    for (int l = 0; l < LANES; l++)
      wait_lane(occupant[l]);
    foreach (lanes[i])
      free_lane(occupant[lanes[i]], 1);

    // Feed the aligned case one byte every 60 cycles, so that its lane runs dry at every byte boundary
    lane_read(6, TAIL_WAIT, tail_start);
    foreach (streams[i]) begin
      if (names[i] == "aligned_headers") begin
        beat_limit[streams[i]] = 1;
        beat_gap[streams[i]] = 60;
      end
      open_stream(streams[i], names[i], (names[i] == "header_corners") ? CORNER_HOLD_BYTES : 1 << 30);
      wait_lane(streams[i]);
      if (first_lane[streams[i]] != lanes[i])
        fail($sformatf("stream %0d went to lane %0d, the lowest free lane was %0d", streams[i], first_lane[streams[i]],
                       lanes[i]));
    end
    foreach (streams[i])
      spawn_finish(streams[i]);

    // Release lane 2's input once the lane holds every byte sent and INPUT_WAIT shows it waiting. With the
    // bytes up to 99 in the lane, the first field that needs more is the NSYM field of literal tree 1's simple
    // code, so the lane waits there with an empty window.
    start = core_cycle;
    while (!(accepted_end[54] == CORNER_HOLD_BYTES && credits[54] == 2) && core_cycle - start < 20000)
      @(posedge core_clk);
    do begin
      lane_read(2, INPUT_WAIT, wait_start);
      wait_cycles(100);
      lane_read(2, INPUT_WAIT, wait_end);
    end while (wait_end - wait_start < 100 && core_cycle - start < 20000);
    if (core_cycle - start >= 20000)
      fail($sformatf("stream 54: lane 2 not seen waiting for input 20000 cycles after its open, %0d bytes taken",
                     accepted_end[54]));
    progress($sformatf("stream 54: input released after byte %0d", CORNER_HOLD_BYTES - 1));
    feed_limit[54] = 1 << 30;
    wait_finishers();
    foreach (streams[i]) begin
      beat_limit[streams[i]] = 32;
      beat_gap[streams[i]] = 0;
    end

    // Check that lane 6 never waited for the tail word, since every copy of its case lies within 32 bytes
    lane_read(6, TAIL_WAIT, tail_end);
    if (tail_end != tail_start)
      fail($sformatf("near_copy_contexts: TAIL_WAIT of lane 6 grew by %0d, though every copy lies within the last 32 bytes",
                     tail_end - tail_start));

    // Hold lane 2 again, so that the metadata case goes to lane 5, the lowest free lane
    progress("metadata and uncompressed case on lane 5");
    open_stream(occupant[2], "empty_stream", 0, 16'd16);
    wait_lane(occupant[2]);
    open_stream(53, "uncompressed_metadata");
    wait_lane(53);
    if (first_lane[53] != 5)
      fail($sformatf("stream 53 went to lane %0d, the lowest free lane was 5", first_lane[53]));
    finish_stream(53);
    for (int l = 0; l < LANES; l++)
      if (l == 2 || !(l inside {lanes}))
        free_lane(occupant[l], 1);
  endtask

  // Previous stream of an ID, ended with the tail word of the count at which the next stream first waits
  task automatic end_with_tail(int stream, int lane);
    logic [255:0] word;
    open_stream(stream, "aligned_headers");
    wait_lane(stream);
    if (first_lane[stream] != lane)
      fail($sformatf("stream %0d went to lane %0d, the lowest free lane was %0d", stream, first_lane[stream], lane));
    finish_stream(stream);
    while (pending_tail(stream))
      @(posedge core_clk);
    word = memory.read(region_base[stream] + 4);
    if (word[255:192] != 64'(FIRST_TAIL_WAIT) || word[191:0] != stream_case[stream].tails[FIRST_TAIL_WAIT])
      fail($sformatf("stream %0d left tail word %h, expected count %0d and its own bytes", stream, word,
                     FIRST_TAIL_WAIT));
  endtask

  // Open the ID again in the same region; the lane must overwrite the old tail word before it can match
  task automatic reopen_over_tail(int stream, int lane);
    logic [31:0] wait_start;
    logic [31:0] wait_end;
    logic [19:0] base;
    base = region_base[stream];
    lane_read(lane, TAIL_WAIT, wait_start);
    open_stream(stream, "uniform_then_far_copy", 1 << 30, 16'hF000, 0, 0, 1);
    if (region_base[stream] != base)
      fail($sformatf("stream %0d reopened at base %h, expected its old base %h", stream, region_base[stream], base));
    wait_lane(stream);
    if (first_lane[stream] != lane)
      fail($sformatf("reopened stream %0d went to lane %0d, the lowest free lane was %0d", stream, first_lane[stream],
                     lane));
    finish_stream(stream);
    lane_read(lane, TAIL_WAIT, wait_end);
    if (wait_end <= wait_start)
      fail($sformatf("reopened stream %0d never waited for its tail word on lane %0d", stream, lane));
    progress($sformatf("stream %0d reopened over its old tail word of count %0d on lane %0d, tail wait %0d cycles",
                       stream, FIRST_TAIL_WAIT, lane, wait_end - wait_start));
  endtask

  // Stream IDs reopened over their previous stream's tail word, on the same lane and on another, fast and slow
  task automatic test_reopen();
    tail_delay_near = 200;
    tail_delay_far = 300;
    enable_events();
    progress("reopen over the old tail word, memory answering in 4 to 12 cycles");
    end_with_tail(5, 0);
    reopen_over_tail(5, 0);

    // Reopen on another lane, with every request executed 20 to 300 cycles late
    memory_slow = 1;
    execute_min = 20;
    execute_max = 300;
    progress("reopen over the old tail word, requests executed 20 to 300 cycles late");
    open_stream(60, "empty_stream", 0, 16'd16);
    wait_lane(60);
    end_with_tail(6, 1);
    free_lane(60, 1);
    reopen_over_tail(6, 0);
    while (pending_due.size() > 0)
      @(posedge core_clk);
    wait_quiet();
    memory_slow = 0;
  endtask

  // Two lanes freed a set number of cycles apart with three opens queued, so that the dispatches meet; a
  // negative gap releases the second lane's input first
  task automatic free_two_lanes(ref int occupant[LANES], input int first, input int second, input int gap,
                                input int queued);
    int code;
    logic [31:0] info;
    int ends[2];
    for (int i = 0; i < 3; i++)
      open_stream(queued + i, "empty_stream", 0, 16'd16);
    if (gap < 0) begin
      feed_limit[occupant[second]] = 1 << 30;
      wait_cycles(-gap);
      feed_limit[occupant[first]] = 1 << 30;
    end else begin
      feed_limit[occupant[first]] = 1 << 30;
      wait_cycles(gap);
      feed_limit[occupant[second]] = 1 << 30;
    end
    next_final(occupant[first], code, info);
    check_final(occupant[first], code, info);
    next_final(occupant[second], code, info);
    check_final(occupant[second], code, info);
    ends[0] = int'(checkers[occupant[first]].item_cycle[0]);
    ends[1] = int'(checkers[occupant[second]].item_cycle[0]);
    wait_lane(queued);
    wait_lane(queued + 1);
    progress($sformatf("lanes %0d and %0d ended %0d cycles apart, streams %0d and %0d went to lanes %0d and %0d",
                       first, second, ends[1] - ends[0], queued, queued + 1, first_lane[queued],
                       first_lane[queued + 1]));
    if (first_lane[queued] == first_lane[queued + 1] ||
        !(first_lane[queued] inside {first, second}) || !(first_lane[queued + 1] inside {first, second}))
      fail($sformatf("lanes %0d and %0d freed together went to lanes %0d and %0d", first, second,
                     first_lane[queued], first_lane[queued + 1]));
    if (resident_serial[queued] > resident_serial[queued + 1])
      fail($sformatf("streams %0d and %0d given lanes out of command order", queued, queued + 1));
    expect_state(queued, ST_RESIDENT);
    expect_state(queued + 1, ST_RESIDENT);
    expect_state(queued + 2, ST_QUEUED);
    free_lane(queued + 2, 1);
    occupant[first_lane[queued]] = queued;
    occupant[first_lane[queued + 1]] = queued + 1;
  endtask

  // Beats without a credit in every cycle from the end of a lane's stream, with the next stream queued for it.
  // The flood starts when the END_STREAM token is taken, because the lane reports bytes that reach it before
  // its end step as input after the last meta-block (ERROR).
  task automatic flood_freed_lane(ref int occupant[LANES], input int lane, input int next, input string name,
                                  input int parked);
    int code;
    logic [31:0] info;
    logic [31:0] drops;
    int stream;
    int beats;
    beats = 100;
    stream = occupant[lane];
    reg_write_word(REG_DROP_COUNT, 0);
    open_stream(next, name);
    credits_unpaid[stream] = beats;
    feed_limit[stream] = 1 << 30;
    while (!checkers[stream].finished)
      @(posedge core_clk);
    repeat (beats)
      drop_stream.push_back(stream);
    next_final(stream, code, info);
    check_final(stream, code, info);
    wait_lane(next);
    if (first_lane[next] != lane)
      fail($sformatf("stream %0d went to lane %0d, the only free lane was %0d", next, first_lane[next], lane));
    while (drop_stream.size() > 0)
      @(posedge core_clk);
    wait_cycles(20);
    credits_unpaid[stream] = 0;
    reg_read_word(REG_DROP_COUNT, drops);
    if (drops == 0 || drops > 32'(beats))
      fail($sformatf("DROP_COUNT %0d after %0d beats without a credit around the end of stream %0d", drops, beats,
                     stream));
    else
      progress($sformatf("%0d of %0d beats of ended stream %0d dropped, stream %0d took lane %0d", drops, beats,
                         stream, next, lane));
    finish_stream(next);

    // Hold the lane again for the next case
    open_stream(parked, "empty_stream", 0, 16'd16);
    wait_lane(parked);
    occupant[lane] = parked;
  endtask

  // Dispatches that meet (table fault 2) and beats at a lane that is being freed (table fault 3)
  task automatic test_races();
    int occupant[LANES];
    int pairs[6][2] = '{'{0, 1}, '{2, 5}, '{7, 3}, '{4, 6}, '{1, 2}, '{6, 0}};
    int next_id;
    enable_events();
    for (int l = 0; l < LANES; l++) begin
      occupant[l] = 20 + l;
      open_stream(occupant[l], "empty_stream", 0, 16'd16);
    end
    for (int l = 0; l < LANES; l++)
      wait_lane(occupant[l]);
    next_id = 30;
    for (int step = 0; step < 6; step++) begin
      free_two_lanes(occupant, pairs[step][0], pairs[step][1], step - 5, next_id);
      next_id += 3;
    end
    flood_freed_lane(occupant, 3, 50, "single_symbol_codes", 51);
    flood_freed_lane(occupant, 6, 52, "empty_last", 53);
    flood_freed_lane(occupant, 0, 54, "distance_trees_by_context", 55);
    for (int l = 0; l < LANES; l++)
      free_lane(occupant[l], 1);
  endtask

  // Read-back rules with one context-memory credit and reads answered 0 to 96 cycles after issue
  task automatic test_slow_credits();
    int code;
    logic [31:0] info;
    enable_events();
    reg_write_word(REG_CM_CREDITS, 1);
    credit_limit = 1;
    expect_register(REG_CM_CREDITS, 1, "CM_CREDITS");
    memory_slow = 1;
    execute_min = 0;
    execute_max = 64;
    read_delay_max = 96;
    credit_delay_min = 0;
    credit_delay_max = 64;
    tail_delay_near = 30;
    tail_delay_far = 120;
    read_delay_least = 1 << 40;
    read_delay_most = 0;
    foreach (read_delay_count[i])
      read_delay_count[i] = 0;
    progress("one credit, requests executed 0 to 64 cycles late, reads answered 0 to 96 cycles after issue");
    open_stream(1, "uniform_then_far_copy", 1 << 30, 16'hF000, 0, FIRST_TAIL_WAIT);
    open_stream(2, "single_symbol_codes");
    open_stream(3, "firmware_65_types");
    open_stream(4, "distance_trees_by_context");
    open_stream(5, "dictionary_utf8");
    open_stream(6, "quality5_window16_text_english", 1 << 30, 16'd8, 1);
    open_stream(7, "aligned_headers");
    open_stream(8, "empty_last");
    spawn_finish(1);
    spawn_finish(3);
    spawn_finish(4, 300);
    spawn_finish(5);
    spawn_finish(7);
    spawn_finish(8);

    // Save and resume the one-symbol stream
    finishers++;
    fork
      begin
        bit saved;
        wait_tokens(2, 40);
        save_resume(2, 50, saved);
        if (saved)
          finish_stream(2);
        finishers--;
      end
    join_none

    // Stop at open for the region, then resume with room
    next_final(6, code, info);
    if (code != EV_REGION) begin
      fail($sformatf("region of 8 words gave %s", event_name(code)));
    end else begin
      set_region(6, 16'hF000);
      send_position[6] = int'(info);
      accepted_end[6] = int'(info);
      command(OP_RESUME, 6);
      spawn_finish(6, 300);
    end
    wait_finishers();

    // Close a lane that waits for its tail word, then reopen the ID
    hold_tail_stream = 9;
    hold_tail_until = 1 << 40;
    open_stream(9, "uniform_then_far_copy");
    wait_lane(9);
    wait_distance(9);
    wait_cycles(1500);

    // Close it while one of its reads is held for 1,000 cycles, longer than the bench takes to read an event
    late_read_held = 0;
    late_read_stream = 9;
    for (int c = 0; c < 5000 && !late_read_held; c++)
      @(posedge core_clk);
    if (!late_read_held)
      fail("stream 9 issued no read in 5000 cycles of its tail-word wait");
    late_read_stream = -1;
    command(OP_CLOSE, 9);
    next_final(9, code, info);
    if (code != EV_CLOSED)
      fail($sformatf("close of stream 9 waiting for its tail word gave %s", event_name(code)));
    hold_tail_until = core_cycle;
    open_stream(9, "single_symbol_codes");
    finish_stream(9);
    hold_tail_stream = -1;
    while (pending_due.size() > 0)
      @(posedge core_clk);
    wait_quiet();

    // Check that the answers spread over the whole range
    progress($sformatf("read answers %0d to %0d cycles after issue; %0d, %0d, %0d, %0d below 16, 32, 48, 64, %0d from 64",
                       read_delay_least, read_delay_most, read_delay_count[0], read_delay_count[1],
                       read_delay_count[2], read_delay_count[3], read_delay_count[4]));
    // Require the least answer within 8 cycles, which one read in eleven draws, so that other seeds pass too
    if (read_delay_least > 8 || read_delay_most < 64)
      fail($sformatf("read answers spread over %0d to %0d cycles, not from 8 or less to 64 or more",
                     read_delay_least, read_delay_most));
    memory_slow = 0;
    read_delay_max = 0;
    reg_write_word(REG_CM_CREDITS, 8);
    credit_limit = 8;
  endtask

  task automatic watch(int stream);
    watch_stream = stream;
    early_edge = -1;
    first_credit_edge = -1;
    other_credit_edge = -1;
    request_edge = -1;
  endtask

  // Edge of the watched stream's first credit. No other lane may owe credits then, or the round robin can put
  // that credit off and move it against the dispatch.
  function automatic longint credit_edge();
    if (first_credit_edge - other_credit_edge <= 8)
      fail($sformatf("credit of another stream %0d cycles before the first credit of stream %0d", first_credit_edge -
                     other_credit_edge, watch_stream));
    return first_credit_edge;
  endfunction

  // Resume a stream saved at byte 0 and offer its first bytes without a credit, offset cycles after the
  // request reaches the register port. Gives the edge of the beat counted from the stream's first credit, the
  // first credit counted from the request, and whether the block took the beat.
  task automatic resume_with_early_beat(input int stream, input int offset, output int position,
                                        output int latency, output bit taken);
    logic [31:0] drops;
    longint start;
    reg_write_word(REG_DROP_COUNT, 0);
    dropped_info.delete();
    dropped_stream.delete();
    first_lane[stream] = -1;
    watch(stream);
    fork
      command(OP_RESUME, stream);
      begin
        while (!(reg_req && reg_addr == REG_COMMAND && int'(reg_wdata[13:8]) == stream))
          @(posedge core_clk);
        wait_cycles(offset);

        // Queue the beat at a falling edge. The input driver reads the queue at the rising edge, where the
        // order of this thread and the driver is up to the simulator.
        @(negedge core_clk);
        early_stream.push_back(stream);
      end
    join

    // Charge the beat as soon as it is taken, before its lane could return a credit for it
    start = core_cycle;
    while (early_edge < 0 && core_cycle - start < 2000)
      @(posedge core_clk);
    credits[stream]--;
    while (first_credit_edge < 0 && core_cycle - start < 2000)
      @(posedge core_clk);
    watch_stream = -1;
    position = 0;
    latency = 0;
    taken = 0;
    if (early_edge < 0 || first_credit_edge < 0) begin
      fail($sformatf("stream %0d: no beat taken or no credit within 2000 cycles of its resume", stream));
      return;
    end
    position = int'(early_edge - credit_edge());
    latency = int'(first_credit_edge - request_edge);

    // Count the beat as the stream's first bytes if it was not dropped, or give the credit back
    wait_cycles(4);
    reg_read_word(REG_DROP_COUNT, drops);
    if (drops > 1)
      fail($sformatf("DROP_COUNT %0d after one beat of stream %0d without a credit, %0d cycles from its first credit",
                     drops, stream, position));
    taken = (drops == 0);
    if (taken) begin
      send_position[stream] = early_end;
      accepted_end[stream] = early_end;
    end else begin
      credits[stream]++;
    end
  endtask

  // M2 and C17 at the dispatch. A stream saved before any input is resumed again and again with its first
  // bytes offered without a credit, one cycle later each time, from just after the request is seen on the
  // register port to the cycle after its first credit. Every beat up to the cycle of the first credit
  // must be dropped and counted, because the NPU cannot have seen the credit yet. The beat in the cycle after
  // it could have been sent with that credit, so it must be passed to the lane. The stream is decoded after
  // every step.
  task automatic test_resume_beats();
    string name;
    string outcome;
    int stream;
    int position;
    int position_last;
    int latency;
    int latency_first;
    int dropped;
    logic [31:0] drops;
    logic [31:0] info;
    bit saved;
    bit taken;
    stream = 12;
    name = "empty_last";
    position = -1000;
    dropped = 0;
    progress("resume beats swept across the dispatch to the cycle after the first credit");
    open_stream(stream, name, 0);
    wait_lane(stream);
    for (int offset = 0; offset < 40 && position < 1; offset++) begin
      resend_after[stream] = 1 << 40;
      save_only(stream, saved, info);
      if (!saved || info != 0) begin
        fail($sformatf("save of stream %0d without input gave no SAVED at byte 0 (information %0d)", stream, info));
        break;
      end
      position_last = position;
      resume_with_early_beat(stream, offset, position, latency, taken);
      outcome = "dropped";
      if (taken)
        outcome = "passed to the lane";
      progress($sformatf("beat of stream %0d offered %0d cycles after the request reached the port, taken %0d cycles from the first credit, %s",
                         stream, offset, position, outcome));

      // Check that the steps cover every cycle against a first credit that stays put
      if (offset == 0)
        latency_first = latency;
      else if (latency != latency_first)
        fail($sformatf("first credit of stream %0d came %0d cycles after the request, %0d in the first step",
                       stream, latency, latency_first));
      if (offset > 0 && position != position_last + 1)
        fail($sformatf("beat of stream %0d taken %0d cycles from the first credit, %0d in the step before",
                       stream, position, position_last));

      // Check the outcome against the cycle in which the NPU can first use the credit
      if (taken && position <= 0)
        fail($sformatf("beat of stream %0d without a credit passed to the lane, taken %0d cycles from its first credit",
                       stream, position));
      if (!taken && position >= 1)
        fail($sformatf("beat of stream %0d dropped %0d cycles after its first credit", stream, position));
      if (!taken)
        dropped++;

      // Decode the stream and check that no credited beat was dropped
      resend_after[stream] = 0;
      feed_limit[stream] = 1 << 30;
      finish_stream(stream);
      reg_read_word(REG_DROP_COUNT, drops);
      if (drops != (taken ? 0 : 1))
        fail($sformatf("DROP_COUNT %0d after stream %0d decoded, with its beat without a credit %s", drops, stream,
                       outcome));
      if (taken && dropped_stream.size() != 0)
        fail($sformatf("%0d DROPPED events after stream %0d took its beat without a credit", dropped_stream.size(),
                       stream));
      if (!taken && (dropped_stream.size() != 1 || dropped_stream[0] != stream || dropped_info[0] != 1))
        fail($sformatf("%0d DROPPED events after a drop of stream %0d", dropped_stream.size(), stream));

      // Open the stream again, held at byte 0, for the next step
      if (position < 1) begin
        open_stream(stream, name, 0);
        wait_lane(stream);
      end
    end
    if (position != 1)
      fail($sformatf("the resume sweep of stream %0d ended %0d cycles from the first credit", stream, position));
    progress($sformatf("%0d beats dropped, first credit %0d cycles after the request", dropped, latency_first));
  endtask

  // Steps of the save sweep, and when its input release and its save start, which put the dispatch five
  // cycles before the save in the first step
  localparam int SAVE_STEPS = 12;
  localparam int SAVE_RELEASE_FIRST = 4;
  localparam int SAVE_EDGES = 5;

  // Saves of a queued stream that meet its dispatch in every cycle. The release of a lane's input moves one
  // cycle a step against a save written at a fixed cfg_clk edge, so the step before the first refusal puts
  // the save in stage B in the cycle of the dispatch's stage C, where only the bypass gives it RESIDENT.
  task automatic test_save_at_dispatch();
    int occupant[LANES];
    int accepted_last;
    int refused_first;
    longint spacing;
    longint spacing_last;
    string outcome;
    int code;
    logic [31:0] info;
    progress("saves swept across the dispatch of a queued stream");
    for (int l = 0; l < LANES; l++) begin
      occupant[l] = 20 + l;
      open_stream(occupant[l], "empty_stream", 0, 16'd16);
    end
    for (int l = 0; l < LANES; l++)
      wait_lane(occupant[l]);
    accepted_last = -1;
    refused_first = -1;
    spacing_last = 0;
    for (int step = 0; step < SAVE_STEPS; step++) begin
      int lane;
      int queued;
      bit accepted;
      lane = step % LANES;
      queued = 32 + step;
      open_stream(queued, "empty_stream", 0, 16'd16);
      pending_rejects[queued]++;
      pause_events();
      watch(queued);

      // Release the lane's input on a falling edge of core_clk, one cycle later each step against a save
      // written at a set cfg_clk edge, so that the input driver sees it at the next rising edge
      @(posedge cfg_clk);
      fork
        begin
          repeat (SAVE_RELEASE_FIRST + step + 1)
            @(negedge core_clk);
          feed_limit[occupant[lane]] = 1 << 30;
        end
        begin
          repeat (SAVE_EDGES)
            @(posedge cfg_clk);
          @(posedge core_clk);
          command(OP_SAVE, queued);
        end
      join
      events_enabled = 1;
      next_final(occupant[lane], code, info);
      check_final(occupant[lane], code, info);
      wait_lane(queued);
      occupant[lane] = queued;
      for (int c = 0; c < 2000 && pending_rejects[queued] > 0 && !has_final_event(queued); c++)
        @(posedge core_clk);
      accepted = has_final_event(queued);
      spacing = credit_edge() - request_edge;
      outcome = accepted ? "accepted" : "refused";
      progress($sformatf("step %0d: input released %0d cycles after a cfg_clk edge, first credit %0d cycles after the save's request, save %s",
                         step, SAVE_RELEASE_FIRST + step + 1, spacing, outcome));

      // Check that each step moves a dispatch that the save does not hold back by one cycle
      if (accepted && step > 0 && spacing != spacing_last + 1)
        fail($sformatf("first credit of step %0d came %0d cycles after the save's request, %0d in the step before", step,
                       spacing, spacing_last));
      spacing_last = spacing;
      watch_stream = -1;
      if (accepted) begin
        next_final(queued, code, info);
        if (code != EV_SAVED || info != 0)
          fail($sformatf("save of stream %0d at its start gave %s at %0d", queued, event_name(code), info));
        pending_rejects[queued]--;
        first_lane[queued] = -1;
        command(OP_RESUME, queued);
        wait_lane(queued);
        if (refused_first >= 0)
          fail($sformatf("save of step %0d accepted after a refusal in step %0d, though its dispatch came later",
                         step, refused_first));
        accepted_last = step;
      end else if (refused_first < 0) begin
        refused_first = step;
      end
    end
    if (accepted_last < 0 || refused_first != accepted_last + 1)
      fail($sformatf("saves accepted up to step %0d and refused from step %0d, so the sweep did not cross the dispatch",
                     accepted_last, refused_first));
    for (int l = 0; l < LANES; l++)
      free_lane(occupant[l], 1);
  endtask

  task automatic test_dispatch();
    enable_events();
    test_save_at_dispatch();
  endtask

  // Forty short streams opened together, their events polled in pairs with IRQ_ENABLE clear, then a refusal
  // queued between the two reads of a pair
  task automatic test_event_pairs();
    string cases[$] = '{"empty_last", "header_corners", "single_symbol_codes", "uniform_then_far_copy"};
    int streams[$];
    string names[$];
    logic [31:0] value;
    bit found;
    for (int s = 0; s < 40; s++) begin
      streams.push_back(s);
      names.push_back(cases[s % cases.size()]);
    end
    events_polled = 1;
    run_set(streams, names);
    pause_events();
    progress($sformatf("%0d events read in pairs, %0d pairs found the queue empty", events_read, empty_polls));

    // Queue an event after the EVENT_INFO read of an empty queue
    reg_read_word(REG_EVENT_INFO, value);
    if (value != 0)
      fail($sformatf("EVENT_INFO reads %h with the event queue empty", value));
    command_rejected(OP_SAVE, 40);
    wait_cycles(50);
    reg_read_word(REG_EVENT, value);
    if (value != 0) begin
      fail($sformatf("EVENT reads %h after an EVENT_INFO read that found the queue empty", value));

      // Count the refusal as read, so that the run ends
      expected_rejects[40]--;
    end else begin
      read_event(found);
      if (!found)
        fail("the event queued between the two reads was lost");
    end
  endtask

  // Main sequence
  initial begin
    core_cycle = 0;
    cfg_cycle = 0;
    finishers = 0;
    diagnosed = 0;
    diagnosis_done = 0;
    core_fall = -1000;
    core_rise = -1000;
    cfg_fall = -1000;
    cfg_rise = -1000;
    core_pin_last = 1;
    cfg_pin_last = 1;
    progress_cycle = 0;
    ack_last = 0;
    req_last = 0;
    reg_request = 0;
    reg_phase = 0;
    reg_wait = 0;
    reg_busy = 0;
    reg_accesses = 0;
    events_enabled = 0;
    events_brief = 0;
    events_polled = 0;
    event_reading = 0;
    events_read = 0;
    empty_polls = 0;
    offer_stream = -1;
    in_ready_low = 0;
    core_high_cycles = 0;
    offer_drop = 0;
    offer_early = 0;
    watch_stream = -1;
    late_read_stream = -1;
    late_read_held = 0;
    watch_edge = 0;
    early_edge = -1;
    first_credit_edge = -1;
    other_credit_edge = -1;
    request_edge = -1;
    offer_end = 0;
    feed_next = 0;
    credit_limit = 8;
    outstanding = 0;
    cm_requests = 0;
    beats_taken = 0;
    tokens_taken = 0;
    tok_low_left = 0;
    hold_tail_stream = -1;
    hold_tail_until = 0;
    tail_delay_long = 0;
    memory = new();
    for (int s = 0; s < STREAMS; s++) begin
      state[s] = ST_IDLE;
      awaiting_lane[s] = 0;
      stray_closes[s] = 0;
      region_stops_seen[s] = 0;
      lane_of[s] = -1;
      feed[s] = 0;
      send_position[s] = 0;
      accepted_end[s] = 0;
      credits[s] = 0;
      credits_unpaid[s] = 0;
      open_tail_written[s] = 0;
      old_tail_known[s] = 0;
      tail_written[s] = 0;
      pending_rejects[s] = 0;
      expected_rejects[s] = 0;
      region_base[s] = '0;
      region_size[s] = '0;
      active_base[s] = '0;
      active_size[s] = '0;
      feed_limit[s] = 1 << 30;
      beat_limit[s] = 32;
      beat_gap[s] = 0;
      resend_after[s] = 0;
      first_lane[s] = -1;
      closed_resident[s] = 0;
      slot_of[s] = -1;
      open_read_back[s] = 0;
      record_written[s] = 0;
      record_read_back[s] = 0;
      last_record_address[s] = '0;
      reported_resident[s] = 0;
      saves_issued[s] = 0;
    end
    memory_slow = 0;
    execute_min = 0;
    execute_max = 0;
    answer_min = 1;
    answer_max = 3;
    read_delay_max = 0;
    read_delay_least = 1 << 40;
    read_delay_most = 0;
    forget_memory_traffic();
    forget_read_tags();
    for (int slot = 0; slot < 16; slot++)
      slot_owner[slot] = -1;
    for (int l = 0; l < LANES; l++) begin
      lane_stream[l] = -1;
      lane_conflict[l] = 0;
    end

    // Read the run's settings
    test = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    drop_open_write = $test$plusargs("drop_open_write");
    test_name = test;
    register_random = new(seed, 1);
    input_random = new(seed, 2);
    memory_random = new(seed, 3);
    token_random = new(seed, 4);
    test_random = new(seed, 5);
    for (int s = 0; s < STREAMS; s++)
      stream_random[s] = new(seed, 16 + s);
    cycle_limit = 200000;
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    tok_ready_percent = 100;
    tok_hold = 0;
    tok_burst = 0;
    random_beat_sizes = 0;
    input_gap_percent = 0;
    latency_min = 4;
    latency_max = 12;
    credit_delay_min = 2;
    credit_delay_max = 6;
    tail_delay_near = 12;
    tail_delay_far = 60;
    random_inputs = 0;
    checks_on = 0;
    progress($sformatf("seed %0d, core_clk %0.3f ns, ring_clk 1.0 ns, cfg_clk 10 ns", seed, core_period));

    // Drive the inputs and hold every reset for its minimum length
    in_valid = 0;
    in_data = '0;
    in_stream = '0;
    in_bytes = '0;
    in_last = 0;
    early_beat = 0;
    cm_credit = 0;
    cm_rsp_valid = 0;
    cm_rsp_tag = '0;
    cm_rsp_data = '0;
    tok_ready = 0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_in = '0;
    scan_en = 0;
    test_mode = 0;

    // Drive the reset pins high at time zero and lower them 0.1 ns later. A pin that starts low has
    // no falling edge, so from a random start a synchronizer is cleared only at its first clock edge.
    core_rst_n = 1;
    ring_rst_n = 1;
    cfg_rst_n = 1;
    if (test != "reset_min") begin
      #0.1;
      reset_all();
    end
    checks_on = (test != "reset_min");

    case (test)
      "workload":    test_workload();
      "trees":       test_trees();
      "scheduler":   test_scheduler();
      "history":     test_history();
      "backpressure": test_backpressure();
      "credits":     test_credits();
      "registers":   test_registers();
      "resets":      test_resets();
      "reset_min":   test_reset_min();
      "save_random": test_save_random();
      "errors":      test_errors();
      "reopen":      test_reopen();
      "races":       test_races();
      "slow_credits": test_slow_credits();
      "dispatch":    test_dispatch();
      "event_pairs": test_event_pairs();
      default:       fail($sformatf("unknown test %s", test));
    endcase
    final_checks();
    finish_run();
  end
