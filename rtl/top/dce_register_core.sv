// Register port, core side

module dce_register_core
  import dce_top_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_reset,

  // Request from the cfg_clk side, fields stable while it is high
  input  logic             request_level,
  input  logic             request_write,
  input  logic [15:0]      request_addr,
  input  logic [31:0]      request_wdata,
  output logic             done,
  output logic [31:0]      read_data,

  // Scheduler operations
  output logic             op_valid,
  output logic [2:0]       op_kind,
  output logic [5:0]       op_stream,
  output logic [31:0]      op_word,
  input  logic             op_accept,
  input  logic             op_done,
  input  logic [31:0]      op_rdata,

  // Control registers
  output logic [4:0]       credit_limit,
  output logic             credit_load,
  output logic             irq_enable,
  output logic             drop_clear,
  input  logic [31:0]      drop_count,
  input  logic [7:0]       lane_owned,
  input  logic [6:0]       queue_count,

  // Event queue
  input  logic             event_valid,
  input  logic [3:0]       event_code,
  input  logic [5:0]       event_stream,
  input  logic [2:0]       event_lane,
  input  logic [31:0]      event_info,
  input  logic             event_overflow,
  output logic             event_pop,
  output logic             overflow_clear,

  // Region writes
  output logic             region_write_base,
  output logic             region_write_size,
  output logic [5:0]       region_stream,
  output logic [31:0]      region_data,

  // Lane registers
  output logic [7:0]       lreg_valid,
  output logic             lreg_write,
  output logic [5:0]       lreg_addr,
  output logic [31:0]      lreg_wdata,
  input  logic [3:0][31:0] hub_lreg_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4443_4501;

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_SCHEDULE,
    ACCESS_WAIT,
    ACCESS_LANE
  } access_state_t;

  access_state_t state;
  logic          request;
  logic          write;
  logic [15:0]   address;
  logic [31:0]   wdata;
  logic [1:0]    hub;
  logic [1:0]    lane_delay;
  logic          top_space;
  logic          region_space;
  logic          state_space;
  logic          lane_space;
  logic          command_write;
  logic          scheduled_read;
  logic          finish;
  logic          load_read;
  logic [31:0]   top_value;
  logic          info_read_empty;

  dce_sync u_request_sync (
    .clock    (core_clk),
    .data_in  (request_level),
    .data_out (request)
  );

  // Decode the captured address
  assign top_space    = (address[15:5] == 11'd0);
  assign region_space = (address[15:10] == 6'd0) && (address[9] != address[8]);
  assign state_space  = (address[15:8] == 8'h04);
  assign lane_space   = (address[15:11] == 5'b00010);

  assign command_write  = top_space && write && (address[4:2] == 3'd2);
  assign scheduled_read = (region_space || state_space) && !write;

  always_comb begin
    case (address[4:2])
      3'd0:    top_value = ID_VALUE;
      3'd1:    top_value = {27'd0, credit_limit};
      3'd3:    top_value = (event_valid && !info_read_empty) ? {1'b1, 3'd0, event_code, 2'd0, event_stream, 5'd0, event_lane, 8'd0} : 32'd0;
      3'd4:    top_value = event_valid ? event_info : 32'd0;
      3'd5:    top_value = {31'd0, irq_enable};
      3'd6:    top_value = drop_count;
      3'd7:    top_value = {15'd0, event_overflow, 1'b0, queue_count, lane_owned};
      default: top_value = 32'd0;
    endcase
  end

  // Side effects of a top register access, made in its decode cycle
  always_comb begin
    event_pop         = 1'b0;
    overflow_clear    = 1'b0;
    drop_clear        = 1'b0;
    region_write_base = 1'b0;
    region_write_size = 1'b0;
    if (state == ACCESS_DECODE) begin
      if (top_space && !write) begin
        event_pop      = (address[4:2] == 3'd3) && event_valid && !info_read_empty;
        overflow_clear = (address[4:2] == 3'd7);
      end
      if (top_space && write) begin
        drop_clear = (address[4:2] == 3'd6);
      end
      if (region_space && write) begin
        region_write_base = !address[2];
        region_write_size = address[2];
      end
    end
  end

  // Pair each EVENT read with the EVENT_INFO read before it. After an EVENT_INFO read of an empty queue, the
  // next EVENT read returns zero and removes nothing, so that an event queued between them is not paired with
  // that zero.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      info_read_empty <= 1'b0;
    end else if ((state == ACCESS_DECODE) && top_space && !write) begin
      if (address[4:2] == 3'd4) begin
        info_read_empty <= !event_valid;
      end else if (address[4:2] == 3'd3) begin
        info_read_empty <= 1'b0;
      end
    end
  end

  assign region_stream = {~address[8], address[7:3]};
  assign region_data   = wdata;

  // Access sequence
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      state      <= ACCESS_IDLE;
      op_valid   <= 1'b0;
      lreg_valid <= '0;
    end else begin
      lreg_valid <= '0;
      case (state)
        ACCESS_IDLE: begin
          if (request && !done) begin
            state <= ACCESS_DECODE;
          end
        end

        ACCESS_DECODE: begin
          if (command_write || scheduled_read) begin
            op_valid <= 1'b1;
            state    <= ACCESS_SCHEDULE;
          end else if (lane_space) begin
            lreg_valid <= 8'd1 << address[10:8];
            state      <= ACCESS_LANE;
          end else begin
            state <= ACCESS_IDLE;
          end
        end

        ACCESS_SCHEDULE: begin
          if (op_accept) begin
            op_valid <= 1'b0;
            state    <= ACCESS_WAIT;
          end
        end

        ACCESS_WAIT: begin
          if (op_done) begin
            state <= ACCESS_IDLE;
          end
        end

        default: begin
          if (lane_delay == 2'd0) begin
            state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  // Capture the request fields, which the synchronized request qualifies
  always_ff @(posedge core_clk) begin
    if ((state == ACCESS_IDLE) && request && !done) begin
      write   <= request_write;
      address <= request_addr;
      wdata   <= request_wdata;
    end
  end

  // Scheduler operation fields
  always_ff @(posedge core_clk) begin
    if (state == ACCESS_DECODE) begin
      if (top_space) begin
        op_stream <= wdata[13:8];
      end else if (state_space) begin
        op_stream <= address[7:2];
      end else begin
        op_stream <= region_stream;
      end
      op_word   <= wdata;
      if (top_space) begin
        op_kind <= OPERATION_COMMAND;
      end else if (state_space) begin
        op_kind <= OPERATION_READ_STATE;
      end else if (address[2]) begin
        op_kind <= OPERATION_READ_SIZE;
      end else begin
        op_kind <= OPERATION_READ_BASE;
      end
    end
  end

  // Lane register access, read data back four cycles after the valid leaves
  always_ff @(posedge core_clk) begin
    if (state == ACCESS_DECODE) begin
      hub        <= address[9:8];
      lane_delay <= 2'd3;
      lreg_write <= write;
      lreg_addr  <= address[7:2];
      lreg_wdata <= wdata;
    end else if (lane_delay != 2'd0) begin
      lane_delay <= lane_delay - 2'd1;
    end
  end

  // Finish the access and hold done until the request falls
  assign finish = ((state == ACCESS_DECODE) && !command_write && !scheduled_read && !lane_space)
               || ((state == ACCESS_WAIT) && op_done)
               || ((state == ACCESS_LANE) && (lane_delay == 2'd0));

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      done <= done && request;
    end else if (!request) begin
      done <= 1'b0;
    end else if (finish) begin
      done <= 1'b1;
    end
  end

  // Read data has no reset, so that a read finished before a core reset still returns its data
  assign load_read = finish && !write;

  always_ff @(posedge core_clk) begin
    if (load_read) begin
      if (state == ACCESS_WAIT) begin
        read_data <= op_rdata;
      end else if (state == ACCESS_LANE) begin
        read_data <= hub_lreg_rdata[hub];
      end else if (top_space) begin
        read_data <= top_value;
      end else begin
        read_data <= 32'd0;
      end
    end
  end

  // Control registers
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      credit_limit <= 5'd8;
      credit_load  <= 1'b0;
      irq_enable   <= 1'b0;
    end else begin
      credit_load <= 1'b0;
      if ((state == ACCESS_DECODE) && top_space && write) begin
        if (address[4:2] == 3'd1) begin
          credit_limit <= wdata[4:0];
          credit_load  <= 1'b1;
        end
        if (address[4:2] == 3'd5) begin
          irq_enable <= wdata[0];
        end
      end
    end
  end

endmodule
