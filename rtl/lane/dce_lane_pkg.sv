// Lane constants and types

package dce_lane_pkg;

  // Token kinds
  localparam logic [2:0] TOKEN_LITERALS    = 3'd0;
  localparam logic [2:0] TOKEN_INSERT_COPY = 3'd1;
  localparam logic [2:0] TOKEN_DISTANCE    = 3'd2;
  localparam logic [2:0] TOKEN_END_BLOCK   = 3'd3;
  localparam logic [2:0] TOKEN_END_STREAM  = 3'd4;
  localparam logic [2:0] TOKEN_EVENT       = 3'd5;

  // Lane event codes
  localparam logic [3:0] EVENT_END      = 4'd1;
  localparam logic [3:0] EVENT_SAVED    = 4'd2;
  localparam logic [3:0] EVENT_FIRMWARE = 4'd3;
  localparam logic [3:0] EVENT_REGION   = 4'd4;
  localparam logic [3:0] EVENT_ERROR    = 4'd5;
  localparam logic [3:0] EVENT_CLOSED   = 4'd6;

  // Lane commands
  localparam logic [1:0] COMMAND_OPEN   = 2'd0;
  localparam logic [1:0] COMMAND_RESUME = 2'd1;
  localparam logic [1:0] COMMAND_SAVE   = 2'd2;
  localparam logic [1:0] COMMAND_CLOSE  = 2'd3;

  // Symbol table kinds
  localparam logic [1:0] TABLE_LITERAL = 2'd0;
  localparam logic [1:0] TABLE_POOL    = 2'd1;
  localparam logic [1:0] TABLE_SWITCH  = 2'd2;

  // Limit and offset rows
  localparam logic [5:0] ROW_COMMAND   = 6'd32;
  localparam logic [5:0] ROW_DISTANCE  = 6'd34;
  localparam logic [5:0] ROW_TYPE_CODE = 6'd42;

  // Region word offsets
  localparam logic [15:0] REGION_RECORD_LAST = 16'd3;
  localparam logic [15:0] REGION_TAIL        = 16'd4;
  localparam logic [15:0] REGION_SWITCH_CODE = 16'd8;
  localparam logic [15:0] REGION_MAPS        = 16'd32;

  // Record phases
  localparam logic [2:0] PHASE_STREAM       = 3'd0;
  localparam logic [2:0] PHASE_BOUNDARY     = 3'd1;
  localparam logic [2:0] PHASE_COMMAND      = 3'd2;
  localparam logic [2:0] PHASE_LITERAL      = 3'd3;
  localparam logic [2:0] PHASE_DISTANCE     = 3'd4;
  localparam logic [2:0] PHASE_UNCOMPRESSED = 3'd5;
  localparam logic [2:0] PHASE_METADATA     = 3'd6;

  // Stream record word 1 (word 0 holds the 32 history bytes)
  typedef struct packed {
    logic [17:0]      reserved;
    logic [1:0]       recent;
    logic             last;
    logic [2:0]       phase;
    logic [4:0]       window_bits;
    logic [31:0]      distance_count;
    logic [31:0]      output_position;
    logic [2:0]       input_bit;
    logic [31:0]      input_byte;
    logic [3:0][23:0] ring;
    logic [31:0]      history_valid;
  } record_state_t;

  // Stream record word 2
  typedef struct packed {
    logic [10:0]      reserved;
    logic [3:0]       direct_code;
    logic [1:0]       postfix;
    logic [7:0]       distance_trees;
    logic [7:0]       literal_trees;
    logic [2:0][24:0] block_left;
    logic [2:0][7:0]  type_previous;
    logic [2:0][7:0]  type_current;
    logic [2:0][7:0]  type_count;
    logic             implicit_distance;
    logic [24:0]      copy_length;
    logic [24:0]      insert_left;
    logic [24:0]      remaining;
  } record_block_t;

  // Stream record word 3
  typedef struct packed {
    logic [102:0]     reserved;
    logic [24:0]      length;
    logic [127:0]     modes;
  } record_modes_t;

  // Decoder states
  typedef enum logic [6:0] {
    S_IDLE,
    S_OPEN,
    S_OPEN_READ,
    S_OPEN_WAIT,
    S_RESUME_READ,
    S_RESUME_WAIT,
    S_RESUME_SKIP,
    S_RESUME_SWITCH,
    S_RESUME_DISPATCH,
    S_STREAM_HEADER,
    S_BLOCK_START,
    S_BLOCK_RECORD,
    S_ISLAST,
    S_NIBBLES,
    S_LENGTH,
    S_UNCOMPRESSED_BIT,
    S_META_RESERVED,
    S_META_BYTES,
    S_ALIGN,
    S_UNCOMPRESSED,
    S_METADATA,
    S_COMPRESSED,
    S_TYPES,
    S_TYPE_CODE,
    S_TYPE_BUILD,
    S_COUNT_CODE,
    S_COUNT_BUILD,
    S_COUNT_WAIT,
    S_COUNT_READ,
    S_DISTANCE_PARAMS,
    S_MODES,
    S_TREE_COUNT,
    S_TREE_CHECK,
    S_MAP_START,
    S_MAP_CODE,
    S_MAP_BUILD,
    S_MAP_WAIT,
    S_MAP_SYMBOL,
    S_MAP_DECODE,
    S_MAP_APPLY,
    S_MAP_FINISH,
    S_MAP_ORDER_BIT,
    S_MAP_DONE,
    S_ORDER_INIT,
    S_ORDER_FETCH,
    S_ORDER_FETCH_WAIT,
    S_ORDER_ENTRY,
    S_ORDER_TOP,
    S_ORDER_ROW,
    S_ORDER_NEXT_ROW,
    S_ORDER_FINISH,
    S_TREE,
    S_TREE_CODE,
    S_TREE_BUILD,
    S_HEADER_WAIT,
    S_DATA_START,
    S_COMMAND,
    S_IC_1,
    S_IC_2,
    S_IC_3,
    S_IC_FAST,
    S_IC_IMPLICIT,
    S_IC_LENGTHS,
    S_LITERAL,
    S_LIT_1,
    S_LIT_2,
    S_LIT_3,
    S_LITERAL_MISS,
    S_MISS_WAIT,
    S_ROW_LOAD,
    S_ROW_WAIT,
    S_ROW_LOOKUP,
    S_ROW_DONE,
    S_TAIL_READ,
    S_TAIL_WAIT,
    S_TAIL_PAUSE,
    S_DISTANCE,
    S_DIST_1,
    S_DIST_2,
    S_DIST_3,
    S_DMAP_LOAD,
    S_DMAP_WAIT,
    S_COMMIT_WAIT,
    S_SWITCH,
    S_CACHE_WAIT,
    S_BLOCK_END,
    S_STREAM_END,
    S_STREAM_TAIL,
    S_SAVE,
    S_SAVE_WRITE,
    S_FAIL,
    S_STOP,
    S_CLOSE,
    S_FINAL,
    S_EVENT
  } decoder_state_t;

  typedef enum logic [3:0] {
    CODE_IDLE,
    CODE_HSKIP,
    CODE_SIMPLE_COUNT,
    CODE_SIMPLE_SYMBOL,
    CODE_SIMPLE_TREE,
    CODE_SIMPLE_WRITE,
    CODE_LENGTH_LENGTHS,
    CODE_LENGTH_BUILD,
    CODE_LENGTHS,
    CODE_REPEAT,
    CODE_FINISH,
    CODE_WAIT
  } code_state_t;

  typedef enum logic [3:0] {
    SWITCH_IDLE,
    SWITCH_TYPE,
    SWITCH_TYPE_1,
    SWITCH_TYPE_2,
    SWITCH_TYPE_3,
    SWITCH_TYPE_4,
    SWITCH_COUNT,
    SWITCH_COUNT_1,
    SWITCH_COUNT_2,
    SWITCH_COUNT_3,
    SWITCH_COUNT_4
  } switch_state_t;

  // Mask of the low count bits
  function automatic logic [23:0] low_mask(input logic [4:0] count);
    logic [23:0] mask;
    for (int index = 0; index < 24; index++) begin
      mask[index] = (count > index[4:0]);
    end
    return mask;
  endfunction

  function automatic logic [24:0] one_hot(input logic [4:0] bit_index);
    logic [24:0] bits;
    for (int index = 0; index < 25; index++) begin
      bits[index] = (bit_index == index[4:0]);
    end
    return bits;
  endfunction

  // Enough bits in the window, or the input has ended
  function automatic logic have(input logic [6:0] window_fill, input logic done, input logic [6:0] need);
    return (window_fill >= need) || done;
  endfunction

endpackage
