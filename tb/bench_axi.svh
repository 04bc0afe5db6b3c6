  // AXI MASTER STATE
  logic seen_awready;
  logic seen_wready;
  logic seen_bvalid;
  logic [1:0] seen_bresp;
  logic seen_arready;
  logic seen_rvalid;
  logic [1:0] seen_rresp;
  logic [31:0] seen_rdata;
  int axi_epoch;                                    // counts AXI resets
  int axi_reset_samples;                            // samples taken in the present AXI reset
  int axi_reset_fell;                               // cycle in which axi_rst_n last fell
  int axi_wait_limit;                               // AXI cycles before an access counts as hung
  bit write_due;                                    // a write response may come
  bit read_due;                                     // a read response may come
  int accept_cycle;                                 // edge that accepted the last access
  int response_cycle;                               // edge of the last response handshake
  int start_cycle;                                  // drive point of the last access
  realtime drive_time;                              // time of the last drive point

  localparam int REQUEST_WRITE = 0;
  localparam int REQUEST_READ = 1;
  localparam int REQUEST_POLL = 2;
  localparam int REQUEST_BOTH = 3;
  localparam int ANY_RESPONSE = -1;

  bit request_busy;
  int request_kind;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic [3:0] request_strobes;
  int request_skew;
  int request_response;                             // expected response, or ANY_RESPONSE
  logic [31:0] request_expected;
  logic [31:0] request_mask;
  int request_limit;
  string request_what;
  logic [15:0] request_read_address;
  int result_response;
  logic [31:0] result_data;
  int result_read_response;
  int result_write_done;
  int result_read_done;

  function automatic void axi_init();
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    seen_awready = 1'b0;
    seen_wready = 1'b0;
    seen_bvalid = 1'b0;
    seen_bresp = '0;
    seen_arready = 1'b0;
    seen_rvalid = 1'b0;
    seen_rresp = '0;
    seen_rdata = '0;
    axi_epoch = 0;
    axi_reset_samples = 0;
    axi_reset_fell = 0;
    axi_wait_limit = 300;
    write_due = 1'b0;
    read_due = 1'b0;
    accept_cycle = 0;
    response_cycle = 0;
    start_cycle = 0;
    drive_time = -1.0;
    request_busy = 1'b0;
  endfunction

  // The bench drives a quarter core period after each AXI edge, and samples half a core period before it.
  task automatic axi_align();
    @(posedge axi_clk);
    #(period / 4);
    drive_time = $realtime;
  endtask

  // Accesses start at a drive point, so that no input changes in the time step of an edge.
  task automatic axi_sync();
    if ($realtime != drive_time) axi_align();
  endtask

  // SAMPLER AND PROTOCOL CHECKS
  task automatic axi_sampler();
    forever begin
      @(negedge core_clk);
      if (axi_clk === 1'b0) begin
        seen_awready = s_axi_awready;
        seen_wready = s_axi_wready;
        seen_bvalid = s_axi_bvalid;
        seen_bresp = s_axi_bresp;
        seen_arready = s_axi_arready;
        seen_rvalid = s_axi_rvalid;
        seen_rresp = s_axi_rresp;
        seen_rdata = s_axi_rdata;
        if (axi_rst_n === 1'b0) begin
          axi_reset_samples++;
          // The edge after assertion may still see registered readies, so the check starts one edge later.
          if (axi_reset_samples >= 2) begin
            if ((s_axi_awvalid && s_axi_awready === 1'b1) || (s_axi_wvalid && s_axi_wready === 1'b1) ||
                (s_axi_arvalid && s_axi_arready === 1'b1))
              error($sformatf("AXI transfer accepted (AW %b, W %b, AR %b) at AXI edge %0d after axi_rst_n fell in cycle %0d",
                              s_axi_awvalid && s_axi_awready, s_axi_wvalid && s_axi_wready, s_axi_arvalid && s_axi_arready,
                              axi_reset_samples, axi_reset_fell));
            if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
              error($sformatf("AXI response (BVALID %b, RVALID %b) before AXI edge %0d after axi_rst_n fell in cycle %0d",
                              s_axi_bvalid, s_axi_rvalid, axi_reset_samples, axi_reset_fell));
          end
        end else if (monitor_on) begin
          axi_reset_samples = 0;
          if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
            error("AXI handshake output unknown");
          if (s_axi_bvalid === 1'b1 && !write_due) error("BVALID with no write waiting");
          if (s_axi_rvalid === 1'b1 && !read_due) error("RVALID with no read waiting");
        end
      end
    end
  endtask

  // An AXI reset resets the master too: valids fall at once and waiting accesses are cancelled.
  task automatic axi_master_reset();
    forever begin
      @(negedge axi_rst_n);
      axi_reset_fell = cycle;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      write_due = 1'b0;
      read_due = 1'b0;
      axi_epoch++;
    end
  endtask

  // WRITE
  // A positive skew presents the data that many AXI cycles after the address, a negative one before it.
  task automatic axi_perform_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobes,
                                   input int skew, output int response);
    int epoch;
    int waited;
    bit address_done;
    bit data_done;
    epoch = axi_epoch;
    waited = 0;
    address_done = 1'b0;
    data_done = 1'b0;
    response = TIMED_OUT;
    axi_sync();
    start_cycle = cycle;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobes;
    s_axi_awvalid = (skew >= 0);
    s_axi_wvalid = (skew <= 0);
    while (waited < axi_wait_limit) begin
      axi_align();
      waited++;
      if (axi_epoch != epoch) begin
        response = ABORTED;
        return;
      end
      if (write_due && seen_bvalid) begin
        write_due = 1'b0;
        response = seen_bresp;
        response_cycle = cycle;
        return;
      end
      if (s_axi_awvalid && seen_awready) begin
        address_done = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (s_axi_wvalid && seen_wready) begin
        data_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      if (address_done && data_done && !write_due) begin
        write_due = 1'b1;
        accept_cycle = cycle;
      end
      if (!address_done && !s_axi_awvalid && waited >= -skew) s_axi_awvalid = 1'b1;
      if (!data_done && !s_axi_wvalid && waited >= skew) s_axi_wvalid = 1'b1;
    end
    error($sformatf("write of %h to %h: no response after %0d AXI cycles", data, address, axi_wait_limit));
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    write_due = 1'b0;
  endtask

  // READ
  task automatic axi_perform_read(input logic [15:0] address, output logic [31:0] data, output int response);
    int epoch;
    int waited;
    epoch = axi_epoch;
    waited = 0;
    response = TIMED_OUT;
    data = '0;
    axi_sync();
    start_cycle = cycle;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    while (waited < axi_wait_limit) begin
      axi_align();
      waited++;
      if (axi_epoch != epoch) begin
        response = ABORTED;
        return;
      end
      if (read_due && seen_rvalid) begin
        read_due = 1'b0;
        data = seen_rdata;
        response = seen_rresp;
        response_cycle = cycle;
        return;
      end
      if (s_axi_arvalid && seen_arready) begin
        s_axi_arvalid = 1'b0;
        read_due = 1'b1;
        accept_cycle = cycle;
      end
    end
    error($sformatf("read of %h: no response after %0d AXI cycles", address, axi_wait_limit));
    s_axi_arvalid = 1'b0;
    read_due = 1'b0;
  endtask

  function automatic string response_name(input int response);
    case (response)
      OKAY: return "OKAY";
      SLVERR: return "SLVERR";
      DECERR: return "DECERR";
      ABORTED: return "aborted";
      TIMED_OUT: return "no response";
      default: return "EXOKAY";
    endcase
  endfunction

  // ACCESS SERVER
  // One process performs every access, so each call in a run stays a few assignments long.
  task automatic axi_server();
    forever begin
      wait (request_busy);
      case (request_kind)
        REQUEST_WRITE: begin
          axi_perform_write(request_address, request_data, request_strobes, request_skew, result_response);
          if (request_response != ANY_RESPONSE && result_response != request_response)
            error($sformatf("write of %h to %h: %s, expected %s", request_data, request_address,
                            response_name(result_response), response_name(request_response)));
        end
        REQUEST_READ: begin
          axi_perform_read(request_address, result_data, result_response);
          if (request_response == ANY_RESPONSE) begin
          end else if (result_response != request_response)
            error($sformatf("read of %h: %s, expected %s", request_address, response_name(result_response),
                            response_name(request_response)));
          else if (result_response == OKAY && (result_data & request_mask) !== (request_expected & request_mask))
            error($sformatf("read of %h: %h, expected %h under mask %h", request_address, result_data, request_expected, request_mask));
          else if (result_response == DECERR && result_data !== 32'h0)
            error($sformatf("read of %h: DECERR with data %h, expected 0", request_address, result_data));
        end
        REQUEST_POLL: axi_perform_poll();
        default: axi_perform_both();
      endcase
      request_busy = 1'b0;
    end
  endtask

  task automatic axi_call();
    request_busy = 1'b1;
    wait (!request_busy);
  endtask

  // Polls STATUS until the masked bits equal the value.
  task automatic axi_perform_poll();
    int deadline;
    deadline = cycle + request_limit;
    forever begin
      axi_perform_read(STATUS, result_data, result_response);
      if (result_response == OKAY && (result_data & request_mask) == request_expected) return;
      if (cycle > deadline) begin
        error($sformatf("%s: STATUS is %h (%s) after %0d core cycles", request_what, result_data,
                        response_name(result_response), request_limit));
        return;
      end
    end
  endtask

  // A write and a read presented in the same cycle, so both wait as the slave becomes idle.
  task automatic axi_perform_both();
    int waited;
    bit address_done;
    bit data_done;
    axi_sync();
    result_response = TIMED_OUT;
    result_read_response = TIMED_OUT;
    result_write_done = NEVER;
    result_read_done = NEVER;
    result_data = '0;
    address_done = 1'b0;
    data_done = 1'b0;
    s_axi_awaddr = request_address;
    s_axi_wdata = request_data;
    s_axi_wstrb = 4'hF;
    s_axi_araddr = request_read_address;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_arvalid = 1'b1;
    for (waited = 0; waited < axi_wait_limit && (result_write_done == NEVER || result_read_done == NEVER); waited++) begin
      axi_align();
      if (write_due && seen_bvalid) begin
        write_due = 1'b0;
        result_response = seen_bresp;
        result_write_done = cycle;
      end
      if (read_due && seen_rvalid) begin
        read_due = 1'b0;
        result_read_response = seen_rresp;
        result_data = seen_rdata;
        result_read_done = cycle;
      end
      if (s_axi_awvalid && seen_awready) begin
        address_done = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (s_axi_wvalid && seen_wready) begin
        data_done = 1'b1;
        s_axi_wvalid = 1'b0;
      end
      if (address_done && data_done && result_write_done == NEVER) write_due = 1'b1;
      if (s_axi_arvalid && seen_arready) begin
        s_axi_arvalid = 1'b0;
        read_due = 1'b1;
      end
    end
    if (result_write_done == NEVER || result_read_done == NEVER) begin
      error("write and read together: no response");
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      write_due = 1'b0;
      read_due = 1'b0;
    end
  endtask

  // ACCESSES
  task automatic axi_write_skewed(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobes,
                                  input int skew, output int response);
    request_kind = REQUEST_WRITE;
    request_address = address;
    request_data = data;
    request_strobes = strobes;
    request_skew = skew;
    request_response = ANY_RESPONSE;
    axi_call();
    response = result_response;
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output int response);
    axi_write_skewed(address, data, 4'hF, 0, response);
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output int response);
    request_kind = REQUEST_READ;
    request_address = address;
    request_response = ANY_RESPONSE;
    axi_call();
    data = result_data;
    response = result_response;
  endtask

  task automatic write_expect(input logic [15:0] address, input logic [31:0] data, input int expected);
    request_kind = REQUEST_WRITE;
    request_address = address;
    request_data = data;
    request_strobes = 4'hF;
    request_skew = 0;
    request_response = expected;
    axi_call();
  endtask

  task automatic write_ok(input logic [15:0] address, input logic [31:0] data);
    write_expect(address, data, OKAY);
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input int expected_response);
    request_kind = REQUEST_READ;
    request_address = address;
    request_expected = expected;
    request_mask = mask;
    request_response = expected_response;
    axi_call();
  endtask

  task automatic read_ok(input logic [15:0] address, input logic [31:0] expected);
    read_expect(address, expected, 32'hFFFF_FFFF, OKAY);
  endtask

  task automatic read_value(input logic [15:0] address, output logic [31:0] data);
    read_expect(address, 32'h0, 32'h0, OKAY);
    data = result_data;
  endtask

  task automatic poll_status(input logic [31:0] mask, input logic [31:0] value, input int limit, input string what);
    request_kind = REQUEST_POLL;
    request_mask = mask;
    request_expected = value;
    request_limit = limit;
    request_what = what;
    axi_call();
  endtask

  task automatic axi_write_and_read(input logic [15:0] write_address, input logic [31:0] write_data, input logic [15:0] read_address,
                                    output logic [31:0] read_data, output int write_response, output int read_response,
                                    output int write_done, output int read_done);
    request_kind = REQUEST_BOTH;
    request_address = write_address;
    request_data = write_data;
    request_read_address = read_address;
    axi_call();
    read_data = result_data;
    write_response = result_response;
    read_response = result_read_response;
    write_done = result_write_done;
    read_done = result_read_done;
  endtask
