// March C- controller for one 256-word memory, one operation per cycle.
module march_c #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  output logic             active,
  output logic             done,
  output logic             fail,
  output logic             mem_ce,
  output logic             mem_we,
  output logic [7:0]       mem_addr,
  output logic [WIDTH-1:0] mem_wdata,
  input  logic [WIDTH-1:0] mem_rdata
);

  // Elements 0 to 5: up w0, up (r0,w1), up (r1,w0), down (r0,w1), down (r1,w0), up r0.
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // OPERATION STATE
  logic       running;
  logic [2:0] element;
  logic [7:0] address;
  logic       write_op;

  logic       running_next;
  logic [2:0] element_next;
  logic [7:0] address_next;
  logic       write_next;

  logic       paired;
  logic       descending;
  logic       element_end;

  assign paired = (element >= 3'd1) && (element <= 3'd4);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign element_end = descending ? (address == 8'd0) : (address == 8'd255);

  always_comb begin
    running_next = running;
    element_next = element;
    address_next = address;
    write_next = write_op;

    if (paired && !write_op) begin
      write_next = 1'b1;
    end else if (element_end) begin
      write_next = 1'b0;
      if (element == LAST_ELEMENT) begin
        running_next = 1'b0;
      end else begin
        element_next = element + 3'd1;
        address_next = ((element_next == 3'd3) || (element_next == 3'd4)) ? 8'd255 : 8'd0;
      end
    end else begin
      address_next = descending ? address - 8'd1 : address + 8'd1;
      write_next = (element == 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= '0;
      address <= '0;
      write_op <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      element <= '0;
      address <= '0;
      write_op <= 1'b1;
    end else if (running) begin
      running <= running_next;
      element <= element_next;
      address <= address_next;
      write_op <= write_next;
    end
  end

  // Writes carry element[0] and reads expect its complement, which holds for all six elements.
  assign mem_ce = running;
  assign mem_we = write_op;
  assign mem_addr = address;
  assign mem_wdata = {WIDTH{element[0]}};

  // READ CHECK
  logic             check_1;
  logic             check_2;
  logic             expect_1;
  logic             expect_2;
  logic             last_1;
  logic             last_2;
  logic [WIDTH-1:0] rdata_2;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      check_1 <= 1'b0;
      check_2 <= 1'b0;
      last_1 <= 1'b0;
      last_2 <= 1'b0;
    end else begin
      check_1 <= running && !write_op;
      check_2 <= check_1;
      last_1 <= running && !running_next;
      last_2 <= last_1;
    end
  end

  always_ff @(posedge clk) begin
    expect_1 <= !element[0];
    expect_2 <= expect_1;
    rdata_2 <= mem_rdata;
  end

  // RESULT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      if (check_2 && (rdata_2 != {WIDTH{expect_2}}))
        fail <= 1'b1;
      if (last_2) begin
        active <= 1'b0;
        done <= 1'b1;
      end
    end
  end

endmodule
