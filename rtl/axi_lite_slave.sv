// AXI4-Lite slave that serves one access at a time on the AXI clock.
module axi_lite_slave
  import cascavel_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        port_reset_n,              // one stage ahead of reset_n
  input  logic        access_reset_n,            // core-side copy of the AXI reset
  input  logic        core_ready,                // register of the partitions' reset

  // AXI4-LITE
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // REGISTER FILE
  output logic [15:0] register_address,
  output logic        register_write,
  output logic [31:0] register_wdata,
  input  logic        register_hit,
  input  logic [31:0] register_rdata,

  // CORE-SIDE REQUEST
  output logic        core_request,              // held until acknowledged
  output logic        core_write,
  output logic [15:0] core_address,
  output logic [31:0] core_wdata,
  input  logic        core_acknowledge,
  input  logic        core_error,
  input  logic [31:0] core_rdata
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0008;
  localparam logic [15:0] SCAN_POS_ADDRESS = 16'h0014;
  localparam logic [31:0] STATUS_IN_RESET = 32'h0000_0008;

  typedef enum logic [1:0] {
    IDLE,
    CORE,
    RESPOND
  } state_t;

  state_t      state;
  logic        core_in_reset;
  logic        aw_ready;
  logic        w_ready;
  logic        ar_ready;
  logic        b_valid;
  logic        r_valid;
  logic        aw_taken;
  logic        w_taken;
  logic        ar_taken;
  logic        write_finished;
  logic        read_finished;
  logic        aw_full_next;
  logic        w_full_next;
  logic        ar_full_next;
  logic        idle_next;

  logic        aw_full;
  logic [15:0] aw_address;
  logic        w_full;
  logic [31:0] w_data;
  logic [3:0]  w_strobe;
  logic        ar_full;
  logic [15:0] ar_address;
  logic        serving_write;

  logic        start_write;
  logic        start_read;
  logic        access_write;
  logic [15:0] access_address;
  logic        misaligned;
  logic        status_address;
  logic        core_side;
  logic        code_address;

  // CORE RESET VIEW
  // The flag comes from a register on the related core clock, so one register
  // here is enough. It follows the core side and takes no reset of its own.
  always_ff @(posedge clk) begin
    core_in_reset <= !core_ready;
  end

  // CHANNEL READY
  // The ready outputs leave registers, so each takes the next value of the
  // holding and state flags. A read is only taken while no write is held,
  // so responses leave in the order in which the accesses were taken.
  assign aw_taken = s_axi_awvalid && aw_ready;
  assign w_taken = s_axi_wvalid && w_ready;
  assign ar_taken = s_axi_arvalid && ar_ready;
  assign write_finished = b_valid && s_axi_bready;
  assign read_finished = r_valid && s_axi_rready;
  assign aw_full_next = aw_taken || (aw_full && !write_finished);
  assign w_full_next = w_taken || (w_full && !write_finished);
  assign ar_full_next = ar_taken || (ar_full && !read_finished);
  assign idle_next = (state == IDLE && !start_write && !start_read) || write_finished || read_finished;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      aw_ready <= 1'b0;
      w_ready <= 1'b0;
      ar_ready <= 1'b0;
    end else begin
      aw_ready <= access_reset_n && !aw_full_next;
      w_ready <= access_reset_n && !w_full_next;
      ar_ready <= access_reset_n && !ar_full_next && !aw_full_next && !w_full_next && idle_next;
    end
  end

  // The handshakes close one stage ahead of the synchronous reset, so no
  // transfer is taken from the second edge after assertion. Inner logic still
  // counts a handshake in that cycle, but the reset clears it at the next
  // edge before it writes anything.
  assign s_axi_awready = aw_ready && port_reset_n;
  assign s_axi_wready = w_ready && port_reset_n;
  assign s_axi_arready = ar_ready && port_reset_n;
  assign s_axi_bvalid = b_valid && port_reset_n;
  assign s_axi_rvalid = r_valid && port_reset_n;

  // ACCESS SELECTION
  assign start_write = aw_full && w_full;
  assign start_read = ar_full && !start_write;
  assign access_write = (state == IDLE) ? start_write : serving_write;
  assign access_address = access_write ? aw_address : ar_address;

  // DECODE
  assign code_address = access_address[15] && (32'(access_address[14:11]) < CODE_MEMS);
  assign status_address = access_address == STATUS_ADDRESS;
  assign misaligned = access_address[1:0] != 2'b00 || (access_write && w_strobe != 4'hF);
  assign core_side = status_address
                  || access_address == SCAN_POS_ADDRESS
                  || access_address[15:11] == 5'b00010
                  || access_address[15:10] == 6'b001000
                  || access_address[15:12] == 4'b0100
                  || code_address;

  assign register_address = access_address;
  assign register_wdata = w_data;
  assign register_write = state == IDLE && start_write && !misaligned && register_hit;

  assign core_write = serving_write;
  assign core_address = access_address;
  assign core_wdata = w_data;

  // HOLDING REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      ar_full <= ar_full_next;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_taken) begin
      aw_address <= s_axi_awaddr;
    end
    if (w_taken) begin
      w_data <= s_axi_wdata;
      w_strobe <= s_axi_wstrb;
    end
    if (ar_taken) begin
      ar_address <= s_axi_araddr;
    end
  end

  // ACCESS SEQUENCE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      serving_write <= 1'b0;
      core_request <= 1'b0;
      b_valid <= 1'b0;
      s_axi_bresp <= OKAY;
      r_valid <= 1'b0;
      s_axi_rresp <= OKAY;
      s_axi_rdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start_write || start_read) begin
            serving_write <= start_write;
            if (misaligned) begin
              state <= RESPOND;
              b_valid <= start_write;
              s_axi_bresp <= SLVERR;
              r_valid <= start_read;
              s_axi_rresp <= SLVERR;
              s_axi_rdata <= '0;
            end else if (register_hit) begin
              state <= RESPOND;
              b_valid <= start_write;
              s_axi_bresp <= OKAY;
              r_valid <= start_read;
              s_axi_rresp <= OKAY;
              s_axi_rdata <= register_rdata;
            end else if (core_side && core_in_reset) begin
              state <= RESPOND;
              b_valid <= start_write;
              s_axi_bresp <= SLVERR;
              r_valid <= start_read;
              s_axi_rresp <= (start_read && status_address) ? OKAY : SLVERR;
              s_axi_rdata <= (start_read && status_address) ? STATUS_IN_RESET : '0;
            end else if (core_side) begin
              state <= CORE;
            end else begin
              state <= RESPOND;
              b_valid <= start_write;
              s_axi_bresp <= DECERR;
              r_valid <= start_read;
              s_axi_rresp <= DECERR;
              s_axi_rdata <= '0;
            end
          end
        end

        // The request is raised only once the previous acknowledge has fallen.
        // A core reset seen meanwhile ends the access, since the core side
        // has already dropped it.
        CORE: begin
          if (core_in_reset) begin
            core_request <= 1'b0;
            state <= RESPOND;
            b_valid <= serving_write;
            s_axi_bresp <= SLVERR;
            r_valid <= !serving_write;
            s_axi_rresp <= SLVERR;
            s_axi_rdata <= '0;
          end else if (core_request && core_acknowledge) begin
            core_request <= 1'b0;
            state <= RESPOND;
            b_valid <= serving_write;
            s_axi_bresp <= core_error ? SLVERR : OKAY;
            r_valid <= !serving_write;
            s_axi_rresp <= core_error ? SLVERR : OKAY;
            s_axi_rdata <= core_error ? '0 : core_rdata;
          end else if (!core_request && !core_acknowledge) begin
            core_request <= 1'b1;
          end
        end

        RESPOND: begin
          if (write_finished) begin
            b_valid <= 1'b0;
            state <= IDLE;
          end
          if (read_finished) begin
            r_valid <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
        end
      endcase
    end
  end

endmodule
