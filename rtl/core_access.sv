// Core-side end of the AXI slave: status, tables, clutter profile and code memories.
module core_access
  import cascavel_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset_n,    // core reset and the core copy of the AXI reset
  input  logic                                core_reset_next_n,   // the core reset one cycle ahead
  input  logic                                test_mode,

  // REQUEST FROM THE AXI SIDE
  input  logic                                request,
  input  logic                                request_write,
  input  logic [15:0]                         request_address,
  input  logic [31:0]                         request_wdata,
  output logic                                acknowledge,
  output logic                                error,
  output logic [31:0]                         rdata,

  // STATUS
  input  logic                                load_busy,
  input  logic                                latched_bank,
  input  logic                                overrun,
  input  logic [7:0]                          scan_position,
  input  logic                                bist_running,
  input  logic                                lanes_stopped,
  output logic                                overrun_clear,

  // TABLE PORTS
  input  logic                                table_hold,       // the load engine owns both tables
  input  logic                                engine_target_read,
  input  logic [7:0]                          engine_target_address,
  input  logic                                engine_antenna_read,
  input  logic [7:0]                          engine_antenna_address,
  output logic                                target_ce,
  output logic                                target_we,
  output logic [7:0]                          target_address,
  output logic [63:0]                         target_wdata,
  input  logic [63:0]                         target_rdata,
  output logic                                antenna_ce,
  output logic                                antenna_we,
  output logic [7:0]                          antenna_address,
  output logic [31:0]                         antenna_wdata,
  input  logic [31:0]                         antenna_rdata,

  // CLUTTER PROFILE PORT
  input  logic                                clutter_profile_read,
  input  logic [7:0]                          clutter_profile_address,
  output logic                                profile_ce,
  output logic                                profile_we,
  output logic [7:0]                          profile_address,
  output logic [127:0]                        profile_wdata,
  input  logic [127:0]                        profile_rdata,

  // CODE MEMORIES
  output logic [PARTITIONS-1:0]               code_request,
  output logic                                code_write,
  output logic [LANE_BITS-1:0]                code_lane,
  output logic [7:0]                          code_address,
  output logic                                code_high,        // the read returns the upper word
  output logic [63:0]                         code_wdata,
  input  logic [PARTITIONS-1:0]               code_rvalid,
  input  logic [PARTITIONS-1:0][31:0]         code_rdata
);

  localparam logic [15:0] STATUS_ADDRESS = 16'h0008;
  localparam logic [15:0] SCAN_POS_ADDRESS = 16'h0014;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    TABLE_WAIT,
    TABLE_READ,
    CODE_WAIT,
    DONE
  } state_t;

  state_t               state;
  logic                 access_write;
  logic [15:0]          access_address;
  logic [31:0]          access_wdata;
  logic                 status_selected;
  logic                 scan_position_selected;
  logic                 target_selected;
  logic                 antenna_selected;
  logic                 profile_selected;
  logic                 code_selected;
  logic                 last_word;
  logic [3:0]           code_memory;
  logic [1:0]           code_partition;
  logic [LANE_BITS-1:0] code_memory_lane;
  logic                 table_free;
  logic                 table_issue;
  logic [1:0]           read_partition;

  logic [31:0]          target_buffer;
  logic [31:0]          code_buffer;
  logic [95:0]          profile_buffer;
  logic [31:0]          profile_word [4];

  // DECODE
  assign status_selected = access_address == STATUS_ADDRESS;
  assign scan_position_selected = access_address == SCAN_POS_ADDRESS;
  assign target_selected = access_address[15:11] == 5'b00010;
  assign antenna_selected = access_address[15:10] == 6'b001000;
  assign profile_selected = access_address[15:12] == 4'b0100;
  assign code_selected = access_address[15];
  assign code_memory = access_address[14:11];
  assign code_partition = 2'(32'(code_memory) / LANES);
  assign code_memory_lane = LANE_BITS'(32'(code_memory) % LANES);

  // The last word of an entry writes it; earlier words only fill a buffer.
  always_comb begin
    if (profile_selected) begin
      last_word = access_address[3:2] == 2'd3;
    end else if (antenna_selected) begin
      last_word = 1'b1;
    end else begin
      last_word = access_address[2];
    end
  end

  // TABLE ARBITRATION
  // The engine and the clutter generator read on fixed schedules, so an AXI
  // access takes the port in a cycle that they leave free.
  assign table_free = profile_selected ? !clutter_profile_read : !table_hold;
  assign table_issue = state == TABLE_WAIT && table_free;

  assign target_ce = engine_target_read || (table_issue && target_selected);
  assign target_we = !engine_target_read && access_write;
  assign target_address = engine_target_read ? engine_target_address : access_address[10:3];
  assign target_wdata = {access_wdata, target_buffer};

  assign antenna_ce = engine_antenna_read || (table_issue && antenna_selected);
  assign antenna_we = !engine_antenna_read && access_write;
  assign antenna_address = engine_antenna_read ? engine_antenna_address : access_address[9:2];
  assign antenna_wdata = access_wdata;

  assign profile_ce = clutter_profile_read || (table_issue && profile_selected);
  assign profile_we = !clutter_profile_read && access_write;
  assign profile_address = clutter_profile_read ? clutter_profile_address : access_address[11:4];
  assign profile_wdata = {access_wdata, profile_buffer};

  // Words of a profile row, for reads
  assign profile_word[0] = profile_rdata[31:0];
  assign profile_word[1] = profile_rdata[63:32];
  assign profile_word[2] = profile_rdata[95:64];
  assign profile_word[3] = profile_rdata[127:96];

  // ACCESS SEQUENCE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      error <= 1'b0;
      rdata <= '0;
      overrun_clear <= 1'b0;
      code_request <= '0;
    end else begin
      overrun_clear <= 1'b0;
      code_request <= '0;
      case (state)
        IDLE: begin
          if (request) begin
            state <= DECODE;
          end
        end

        DECODE: begin
          error <= 1'b0;
          rdata <= '0;
          if (status_selected) begin
            state <= DONE;
            acknowledge <= 1'b1;
            rdata <= {28'd0, 1'b0, overrun, latched_bank, load_busy};
            overrun_clear <= access_write && access_wdata[2];
          end else if (scan_position_selected) begin
            state <= DONE;
            acknowledge <= 1'b1;
            rdata <= {24'd0, scan_position};
          end else if (bist_running || (code_selected && !lanes_stopped)) begin
            state <= DONE;
            acknowledge <= 1'b1;
            error <= 1'b1;
          end else if (access_write && !last_word) begin
            state <= DONE;
            acknowledge <= 1'b1;
          end else if (code_selected && !core_reset_next_n) begin
            // A request sent now would reach the partitions with their
            // reset and be dropped there, so none is sent and none is
            // answered. The reset that follows ends the access with SLVERR.
            state <= DECODE;
          end else if (code_selected) begin
            code_request[code_partition] <= 1'b1;
            if (access_write) begin
              state <= DONE;
              acknowledge <= 1'b1;
            end else begin
              state <= CODE_WAIT;
            end
          end else begin
            state <= TABLE_WAIT;
          end
        end

        TABLE_WAIT: begin
          if (table_free) begin
            if (access_write) begin
              state <= DONE;
              acknowledge <= 1'b1;
            end else begin
              state <= TABLE_READ;
            end
          end
        end

        TABLE_READ: begin
          state <= DONE;
          acknowledge <= 1'b1;
          if (target_selected) begin
            rdata <= access_address[2] ? target_rdata[63:32] : target_rdata[31:0];
          end else if (antenna_selected) begin
            rdata <= antenna_rdata;
          end else begin
            rdata <= profile_word[access_address[3:2]];
          end
        end

        CODE_WAIT: begin
          if (code_rvalid[read_partition]) begin
            state <= DONE;
            acknowledge <= 1'b1;
            rdata <= code_rdata[read_partition];
          end
        end

        DONE: begin
          if (!request) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // CAPTURE CLOCK
  // The request fields, code request fields and write buffers load only as a
  // request is taken in IDLE, in DECODE or in reset, so their clock runs only
  // then.
  logic capture_enable;
  logic capture_clk;

  assign capture_enable = (state == IDLE && request) || state == DECODE || !reset_n || bist_running;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (test_mode),
    .gated_clk   (capture_clk)
  );

  // REQUEST CAPTURE
  // The AXI side holds the request steady until it is acknowledged. It is
  // taken into core registers first, so decode starts a full core cycle
  // after the AXI edge.
  always_ff @(posedge capture_clk) begin
    if (state == IDLE && request) begin
      access_write <= request_write;
      access_address <= request_address;
      access_wdata <= request_wdata;
    end
  end

  // CODE REQUEST FIELDS
  always_ff @(posedge capture_clk) begin
    if (state == DECODE && code_selected) begin
      code_write <= access_write;
      read_partition <= code_partition;
      code_lane <= code_memory_lane;
      code_address <= access_address[10:3];
      code_high <= access_address[2];
      code_wdata <= {access_wdata, code_buffer};
    end
  end

  // WRITE BUFFERS
  always_ff @(posedge capture_clk) begin
    if (!reset_n) begin
      target_buffer <= '0;
      code_buffer <= '0;
      profile_buffer <= '0;
    end else if (state == DECODE && access_write && !last_word && !bist_running) begin
      if (target_selected) begin
        target_buffer <= access_wdata;
      end
      if (code_selected && lanes_stopped) begin
        code_buffer <= access_wdata;
      end
      if (profile_selected && access_address[3:2] == 2'd0) begin
        profile_buffer[31:0] <= access_wdata;
      end
      if (profile_selected && access_address[3:2] == 2'd1) begin
        profile_buffer[63:32] <= access_wdata;
      end
      if (profile_selected && access_address[3:2] == 2'd2) begin
        profile_buffer[95:64] <= access_wdata;
      end
    end
  end

endmodule
