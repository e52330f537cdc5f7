// Context engine bench package

`timescale 1ns/1ps

package dce_tb_pkg;

  // Register map
  localparam logic [15:0] REG_ID           = 16'h0000;
  localparam logic [15:0] REG_CM_CREDITS   = 16'h0004;
  localparam logic [15:0] REG_COMMAND      = 16'h0008;
  localparam logic [15:0] REG_EVENT        = 16'h000C;
  localparam logic [15:0] REG_EVENT_INFO   = 16'h0010;
  localparam logic [15:0] REG_IRQ_ENABLE   = 16'h0014;
  localparam logic [15:0] REG_DROP_COUNT   = 16'h0018;
  localparam logic [15:0] REG_STATUS       = 16'h001C;
  localparam logic [31:0] ID_VALUE         = 32'h44434501;

  function automatic logic [15:0] region_base_address(int stream);
    return 16'h0100 + 16'(8 * stream);
  endfunction

  function automatic logic [15:0] region_size_address(int stream);
    return 16'h0104 + 16'(8 * stream);
  endfunction

  function automatic logic [15:0] stream_state_address(int stream);
    return 16'h0400 + 16'(4 * stream);
  endfunction

  function automatic logic [15:0] lane_register_address(int lane, int register);
    return 16'h1000 + 16'(256 * lane) + 16'(4 * register);
  endfunction

  // Lane registers
  localparam int LANE_STATUS    = 0;
  localparam int LITERAL_COUNT  = 1;
  localparam int COMMAND_COUNT  = 2;
  localparam int BUILD_COUNT    = 3;
  localparam int BUILD_MAX      = 4;
  localparam int BUILD_WIDTH    = 5;
  localparam int TAIL_WAIT      = 6;
  localparam int INPUT_POSITION = 7;
  localparam int INPUT_WAIT     = 8;

  // Commands
  localparam int OP_OPEN   = 0;
  localparam int OP_RESUME = 1;
  localparam int OP_SAVE   = 2;
  localparam int OP_CLOSE  = 3;

  // Event codes
  localparam int EV_END      = 1;
  localparam int EV_SAVED    = 2;
  localparam int EV_FIRMWARE = 3;
  localparam int EV_REGION   = 4;
  localparam int EV_ERROR    = 5;
  localparam int EV_CLOSED   = 6;
  localparam int EV_RESIDENT = 8;
  localparam int EV_DROPPED  = 9;
  localparam int EV_REJECTED = 10;

  // Stream states
  localparam int ST_IDLE     = 0;
  localparam int ST_QUEUED   = 1;
  localparam int ST_RESIDENT = 2;
  localparam int ST_SAVING   = 3;
  localparam int ST_SAVED    = 4;
  localparam int ST_FIRMWARE = 5;
  localparam int ST_CLOSING  = 6;

  // Token kinds
  localparam int KIND_LITERALS    = 0;
  localparam int KIND_INSERT_COPY = 1;
  localparam int KIND_DISTANCE    = 2;
  localparam int KIND_END_BLOCK   = 3;
  localparam int KIND_END_STREAM  = 4;
  localparam int KIND_EVENT       = 5;

  localparam int HISTORY_BYTES = 32;

  // Streams from the encoder, in the generator's order
  string encoder_cases[$] = '{
    "quality0_window10_text_english", "quality0_window16_generic_records",
    "quality0_window22_text_utf8", "quality0_window24_generic_runs",
    "quality1_window10_generic_markup", "quality1_window16_text_utf8",
    "quality1_window22_text_english", "quality1_window24_generic_records",
    "quality1_window16_generic_noise", "quality2_window10_text_records",
    "quality2_window16_generic_runs", "quality2_window22_text_markup",
    "quality2_window24_text_utf8", "quality4_window10_generic_english",
    "quality4_window16_text_markup", "quality4_window22_generic_utf8",
    "quality4_window24_text_runs", "quality5_window10_text_utf8",
    "quality5_window16_text_english", "quality5_window22_generic_records",
    "quality5_window24_generic_markup", "quality9_window10_generic_runs",
    "quality9_window16_text_records", "quality9_window22_text_english",
    "quality9_window24_generic_utf8", "quality11_window10_text_english",
    "quality11_window16_generic_utf8", "quality11_window22_text_markup",
    "quality11_window24_generic_records", "quality11_window16_text_noise"
  };
  localparam string VECTOR_DIR = "tests/cases/vectors/";

  function automatic int token_kind(logic [63:0] token);
    return int'(token[56:54]);
  endfunction

  function automatic int token_stream(logic [63:0] token);
    return int'(token[62:57]);
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      KIND_LITERALS:    return "LITERALS";
      KIND_INSERT_COPY: return "INSERT_COPY";
      KIND_DISTANCE:    return "DISTANCE";
      KIND_END_BLOCK:   return "END_BLOCK";
      KIND_END_STREAM:  return "END_STREAM";
      KIND_EVENT:       return "EVENT";
      default:          return $sformatf("kind%0d", kind);
    endcase
  endfunction

  function automatic string event_name(int code);
    case (code)
      EV_END:      return "END";
      EV_SAVED:    return "SAVED";
      EV_FIRMWARE: return "FIRMWARE";
      EV_REGION:   return "REGION";
      EV_ERROR:    return "ERROR";
      EV_CLOSED:   return "CLOSED";
      EV_RESIDENT: return "RESIDENT";
      EV_DROPPED:  return "DROPPED";
      EV_REJECTED: return "REJECTED";
      default:     return $sformatf("code%0d", code);
    endcase
  endfunction

  function automatic bit is_final_event(int code);
    return code inside {EV_END, EV_SAVED, EV_FIRMWARE, EV_REGION, EV_ERROR, EV_CLOSED};
  endfunction

  // A distance beyond the lane history, or a dictionary word, counts as far
  function automatic bit is_far_copy(logic [63:0] token);
    return token[26] || (token[25:0] > 26'(HISTORY_BYTES));
  endfunction

  // Error reporting
  int error_count = 0;
  int error_limit = 10;
  string test_name = "";

  function automatic void fail(string message);
    error_count++;
    if (error_count > error_limit)
      return;
    $display("ERROR [%0t] %s: %s", $time, test_name, message);
    if (error_count == error_limit && !run_finished) begin
      run_finished = 1;
      $display("BENCH FAIL (%0d errors, stopped)", error_count);
      $finish;
    end
  endfunction

  function automatic void progress(string message);
    $display("[%0t] %s: %s", $time, test_name, message);
  endfunction

  bit run_finished = 0;

  function automatic void finish_run();
    if (error_count >= error_limit || run_finished)
      return;
    run_finished = 1;
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endfunction

  // Case vectors
  class case_vectors;
    string name;
    bit loaded;
    int byte_count;
    byte unsigned data[];
    logic [63:0] tokens[];
    logic [191:0] tails[];
    int distance_count;

    // Expected items, with every literal byte as an item of its own
    bit item_literal[];
    logic [63:0] item_token[];
    int item_run[];
    bit item_insert[];
    int run_length[$];

    int literal_total;
    int insert_literal_total;
    int command_total;
    int final_kind;
    int final_code;
    logic [31:0] final_info;

    function new(string case_name);
      name = case_name;
      loaded = load();
    endfunction

    local function bit open_file(string suffix, output int fd);
      fd = $fopen({VECTOR_DIR, name, suffix}, "r");
      if (fd == 0) begin
        fail($sformatf("cannot read %s%s%s", VECTOR_DIR, name, suffix));
        return 0;
      end
      return 1;
    endfunction

    // Read the next value, skipping comments and blank lines
    local function bit next_value(int fd, string file, output logic [191:0] value);
      string line;
      value = '0;
      while ($fgets(line, fd) != 0) begin
        int first;
        first = 0;
        while (first < line.len() && line[first] inside {" ", "\t"})
          first++;
        if (first >= line.len() || line[first] inside {"\n", "\r", "#"})
          continue;
        if (line[first] == "/")
          continue;
        if ($sscanf(line, "%h", value) == 1)
          return 1;
      end
      fail($sformatf("%s%s%s is short", VECTOR_DIR, name, file));
      return 0;
    endfunction

    local function bit load();
      int fd;
      int count;
      logic [191:0] value;

      // Read the stream bytes
      if (!open_file(".in.hex", fd))
        return 0;
      if (!next_value(fd, ".in.hex", value))
        return 0;
      byte_count = int'(value[31:0]);
      data = new[byte_count];
      for (int w = 0; w < (byte_count + 3) / 4; w++) begin
        if (!next_value(fd, ".in.hex", value)) begin
          $fclose(fd);
          return 0;
        end
        for (int b = 0; b < 4; b++)
          if (4 * w + b < byte_count)
            data[4 * w + b] = value[8 * b +: 8];
      end
      $fclose(fd);

      // Read the expected tokens
      if (!open_file(".tok.hex", fd))
        return 0;
      if (!next_value(fd, ".tok.hex", value))
        return 0;
      count = int'(value[31:0]);
      tokens = new[count];
      for (int t = 0; t < count; t++) begin
        if (!next_value(fd, ".tok.hex", value)) begin
          $fclose(fd);
          return 0;
        end
        tokens[t] = value[63:0];
      end
      $fclose(fd);

      // Read the tail words, index k for DISTANCE token k
      if (!open_file(".tail.hex", fd))
        return 0;
      if (!next_value(fd, ".tail.hex", value))
        return 0;
      distance_count = int'(value[31:0]);
      tails = new[distance_count + 1];
      tails[0] = '0;
      for (int k = 1; k <= distance_count; k++) begin
        if (!next_value(fd, ".tail.hex", value)) begin
          $fclose(fd);
          return 0;
        end
        tails[k] = value;
      end
      $fclose(fd);

      build_items();
      return 1;
    endfunction

    local function void build_items();
      int items;
      int index;
      int run;
      bit after_insert;
      int distances;

      // Count items first
      items = 0;
      foreach (tokens[t])
        items += (token_kind(tokens[t]) == KIND_LITERALS) ? int'(tokens[t][50:48]) : 1;
      item_literal = new[items];
      item_token = new[items];
      item_run = new[items];
      item_insert = new[items];

      // Unpack literals and number the runs
      index = 0;
      run = -1;
      after_insert = 0;
      literal_total = 0;
      insert_literal_total = 0;
      command_total = 0;
      distances = 0;
      foreach (tokens[t]) begin
        int kind;
        kind = token_kind(tokens[t]);
        if (kind == KIND_LITERALS) begin
          if (index == 0 || !item_literal[index - 1]) begin
            run++;
            run_length.push_back(0);
          end
          for (int b = 0; b < int'(tokens[t][50:48]); b++) begin
            item_literal[index] = 1;
            item_token[index] = {tokens[t][63:51], 3'd1, 40'd0, tokens[t][8 * b +: 8]};
            item_run[index] = run;
            item_insert[index] = after_insert;
            run_length[run]++;
            literal_total++;
            if (after_insert)
              insert_literal_total++;
            index++;
          end
        end else begin
          item_literal[index] = 0;
          item_token[index] = tokens[t];
          item_run[index] = -1;
          item_insert[index] = 0;
          index++;
          after_insert = (kind == KIND_INSERT_COPY);
          if (kind == KIND_INSERT_COPY)
            command_total++;
          if (kind == KIND_DISTANCE)
            distances++;
        end
      end

      // Record how the stream ends
      final_kind = tokens.size() > 0 ? token_kind(tokens[tokens.size() - 1]) : -1;
      final_code = tokens.size() > 0 ? int'(tokens[tokens.size() - 1][3:0]) : 0;
      final_info = tokens.size() > 0 ? tokens[tokens.size() - 1][35:4] : '0;
      if (distances != distance_count)
        fail($sformatf("%s: %0d DISTANCE tokens but %0d tail words", name, distances, distance_count));
    endfunction

    function int item_count();
      return item_literal.size();
    endfunction

    function bit ends_with_event(int code);
      return final_kind == KIND_EVENT && final_code == code;
    endfunction

    // Copies only within the last 32 bytes, whose bytes a lane holds
    function bit near_copies_only();
      foreach (tokens[t])
        if (token_kind(tokens[t]) == KIND_DISTANCE && (tokens[t][26] || tokens[t][25:0] > 26'd32))
          return 0;
      return distance_count > 0;
    endfunction
  endclass

  // Case cache, so that a case is read once
  case_vectors case_cache[string];

  function automatic case_vectors get_case(string name);
    if (!case_cache.exists(name)) begin
      case_cache[name] = new(name);
      if (case_cache[name].loaded)
        progress($sformatf("loaded %s: %0d bytes, %0d tokens, %0d distances", name,
                           case_cache[name].byte_count, case_cache[name].tokens.size(),
                           case_cache[name].distance_count));
    end
    return case_cache[name];
  endfunction

  // Token checker of one stream
  class stream_checker;
    int stream;
    case_vectors vectors;
    int position;
    int distances;
    bit finished;
    bit closing;
    bit stop_allowed;
    int region_stops;
    int error_at;
    longint item_cycle[];
    logic [63:0] last_token;
    int tokens_seen;

    function new(int stream_id, case_vectors case_data);
      stream = stream_id;
      vectors = case_data;
      position = 0;
      distances = 0;
      finished = 0;
      closing = 0;
      stop_allowed = 0;
      region_stops = 0;
      error_at = -1;
      tokens_seen = 0;
      last_token = '0;
      item_cycle = new[case_data.item_count()];
      foreach (item_cycle[i])
        item_cycle[i] = -1;
    endfunction

    function string where();
      return $sformatf("stream %0d (%s) item %0d of %0d", stream, vectors.name, position,
                       vectors.item_count());
    endfunction

    function bit at_block_boundary();
      if (position == 0)
        return 1;
      return !vectors.item_literal[position - 1] &&
             token_kind(vectors.item_token[position - 1]) == KIND_END_BLOCK;
    endfunction

    // Check one token; returns the DISTANCE index k, or 0
    function int receive(logic [63:0] token, longint cycle, output logic [63:0] distance_token);
      int kind;
      kind = token_kind(token);
      distance_token = '0;
      tokens_seen++;
      if (finished) begin
        fail($sformatf("%s: token %h after the stream's last token", where(), token));
        return 0;
      end

      // Compare literals byte by byte
      if (kind == KIND_LITERALS) begin
        int count;
        count = int'(token[50:48]);
        if (count < 1 || count > 6) begin
          fail($sformatf("%s: LITERALS token %h with byte count %0d", where(), token, count));
          return 0;
        end
        for (int b = 0; b < count; b++) begin
          if (error_at >= 0 && position >= error_at) begin
            fail($sformatf("%s: literal %02h after the last byte of the cut input", where(), token[8 * b +: 8]));
            return 0;
          end
          if (position >= vectors.item_count() || !vectors.item_literal[position]) begin
            fail($sformatf("%s: literal %02h where %s was expected", where(), token[8 * b +: 8],
                           position >= vectors.item_count() ? "nothing" :
                           kind_name(token_kind(vectors.item_token[position]))));
            return 0;
          end
          if (vectors.item_token[position][7:0] !== token[8 * b +: 8]) begin
            fail($sformatf("%s: literal %02h, expected %02h (token %h)", where(), token[8 * b +: 8],
                           vectors.item_token[position][7:0], token));
            return 0;
          end
          item_cycle[position] = cycle;
          position++;
        end
        last_token = token;
        return 0;
      end

      // Take the ERROR of a stream whose input was cut, after exactly the items before the cut
      if (kind == KIND_EVENT && error_at >= 0 && int'(token[3:0]) == EV_ERROR) begin
        if (position != error_at)
          fail($sformatf("%s: ERROR token %h, expected after item %0d", where(), token, error_at));
        finished = 1;
        last_token = token;
        return 0;
      end

      // Accept the stop of a closed or truncated stream
      if (kind == KIND_EVENT && closing && int'(token[3:0]) == EV_CLOSED) begin
        finished = 1;
        last_token = token;
        return 0;
      end
      if (kind == KIND_EVENT && stop_allowed && int'(token[3:0]) == EV_REGION) begin
        if (!at_block_boundary())
          fail($sformatf("%s: REGION token %h away from a meta-block boundary", where(), token));
        if (position == 0 && token[35:4] != 0)
          fail($sformatf("%s: REGION at the first meta-block with position %0d", where(),
                         token[35:4]));
        stop_allowed = 0;
        region_stops++;
        last_token = token;
        return 0;
      end

      // Compare every other token exactly
      if (position >= vectors.item_count()) begin
        fail($sformatf("%s: extra token %h", where(), token));
        return 0;
      end
      begin
        logic [63:0] expected;
        bit match;
        expected = vectors.item_token[position];
        expected[62:57] = 6'(stream);
        if (vectors.item_literal[position])
          match = 0;
        else if (token_kind(expected) == KIND_EVENT && int'(expected[3:0]) == EV_ERROR)
          match = token[63:54] == expected[63:54] && token[3:0] == expected[3:0];
        else
          match = token === expected;
        if (!match) begin
          fail($sformatf("%s: token %h (%s), expected %h (%s)", where(), token, kind_name(kind),
                         expected, vectors.item_literal[position] ? "literal" :
                         kind_name(token_kind(expected))));
          return 0;
        end
      end
      item_cycle[position] = cycle;
      position++;
      last_token = token;
      if (kind == KIND_END_STREAM || kind == KIND_EVENT)
        finished = 1;
      if (kind == KIND_DISTANCE) begin
        distances++;
        distance_token = token;
        return distances;
      end
      return 0;
    endfunction

    function bit complete();
      return finished && (closing || position == vectors.item_count());
    endfunction

    // Cycles per literal over the insert runs of at least min_run literals
    function void literal_rate(int min_run, output longint cycles, output longint literals);
      longint first_cycle;
      int run;
      cycles = 0;
      literals = 0;
      run = -1;
      first_cycle = -1;
      for (int i = 0; i < vectors.item_count(); i++) begin
        if (!vectors.item_literal[i] || !vectors.item_insert[i])
          continue;
        if (vectors.run_length[vectors.item_run[i]] < min_run || item_cycle[i] < 0)
          continue;
        if (vectors.item_run[i] != run) begin
          run = vectors.item_run[i];
          first_cycle = item_cycle[i];
          continue;
        end
        if (item_cycle[i] == first_cycle)
          continue;
        literals++;
        if (i + 1 >= vectors.item_count() || vectors.item_run[i + 1] != run)
          cycles += item_cycle[i] - first_cycle;
      end
    endfunction

    // Runs of at least min_run INSERT_COPY and DISTANCE tokens, with the cycles of their first and last
    // tokens and the tokens after the first
    function void command_runs(int min_run, ref longint first[$], ref longint last[$], ref int symbols[$]);
      int start;
      first.delete();
      last.delete();
      symbols.delete();
      start = 0;
      while (start < vectors.item_count()) begin
        int stop;
        stop = start;
        while (stop < vectors.item_count() && !vectors.item_literal[stop] &&
               token_kind(vectors.item_token[stop]) inside {KIND_INSERT_COPY, KIND_DISTANCE} &&
               item_cycle[stop] >= 0)
          stop++;
        if (stop - start >= min_run) begin
          first.push_back(item_cycle[start]);
          last.push_back(item_cycle[stop - 1]);
          symbols.push_back(stop - start - 1);
        end
        start = (stop == start) ? start + 1 : stop;
      end
    endfunction

    // Cycles per symbol over runs of at least min_run INSERT_COPY and DISTANCE tokens
    function void command_rate(int min_run, output longint cycles, output longint symbols);
      int start;
      cycles = 0;
      symbols = 0;
      start = 0;
      while (start < vectors.item_count()) begin
        int stop;
        stop = start;
        while (stop < vectors.item_count() && !vectors.item_literal[stop] &&
               token_kind(vectors.item_token[stop]) inside {KIND_INSERT_COPY, KIND_DISTANCE} &&
               item_cycle[stop] >= 0)
          stop++;
        if (stop - start >= min_run) begin
          int count;
          count = stop - start - 1;
          cycles += item_cycle[stop - 1] - item_cycle[start];
          symbols += longint'(count);
        end
        start = (stop == start) ? start + 1 : stop;
      end
    endfunction
  endclass

  // Context memory contents
  class context_memory;
    logic [255:0] words[logic [19:0]];

    function void write(logic [19:0] address, logic [255:0] data);
      words[address] = data;
    endfunction

    function bit written(logic [19:0] address);
      return words.exists(address);
    endfunction

    function logic [255:0] read(logic [19:0] address);
      if (words.exists(address))
        return words[address];
      return {8{32'hDEADBEEF}};
    endfunction
  endclass

  // Random numbers of one model. Each model draws from its own stream, because several models run at
  // the same clock edge and Verilator orders them differently from one build of the design to another.
  class random_stream;
    longint unsigned state;

    function new(int seed, int number);
      state = {32'(seed), 32'(number)};
    endfunction

    // Draw the next word (SplitMix64)
    function int unsigned word();
      longint unsigned mixed;
      state += 64'h9E37_79B9_7F4A_7C15;
      mixed = state;
      mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
      mixed = mixed ^ (mixed >> 31);
      return mixed[63:32];
    endfunction

    function int range(int low, int high);
      return (high <= low) ? low : low + int'(word() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

endpackage
