// Configuration registers kept on the AXI clock.
module register_file (
  input  logic        clk,
  input  logic        reset_n,

  // ACCESS FROM THE SLAVE
  input  logic [15:0] address,
  input  logic        write,                     // one-cycle write strobe
  input  logic [31:0] wdata,
  output logic        hit,
  output logic [31:0] rdata,

  // CONFIGURATION
  output logic        run,
  output logic        bank,
  output logic        clutter_enable,
  output logic        noise_enable,
  output logic        bank_select,               // BANK changed with RUN low before and after
  output logic [11:0] code_length,
  output logic [7:0]  scan_step,
  output logic [31:0] clutter_a1,
  output logic [31:0] clutter_a2,
  output logic [15:0] noise_level
);

  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] CONTROL_ADDRESS = 16'h0004;
  localparam logic [15:0] CODE_LENGTH_ADDRESS = 16'h000C;
  localparam logic [15:0] SCAN_STEP_ADDRESS = 16'h0010;
  localparam logic [15:0] CLUTTER_A1_ADDRESS = 16'h0018;
  localparam logic [15:0] CLUTTER_A2_ADDRESS = 16'h001C;
  localparam logic [15:0] NOISE_LEVEL_ADDRESS = 16'h0020;
  localparam logic [31:0] ID_VALUE = 32'hCA5C0001;

  logic control_write;

  assign control_write = write && (address == CONTROL_ADDRESS);

  // REGISTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      run <= 1'b0;
      bank <= 1'b0;
      clutter_enable <= 1'b0;
      noise_enable <= 1'b0;
      bank_select <= 1'b0;
      code_length <= '0;
      scan_step <= '0;
      clutter_a1 <= '0;
      clutter_a2 <= '0;
      noise_level <= '0;
    end else begin
      bank_select <= control_write && !run && !wdata[0] && wdata[1] != bank;
      if (control_write) begin
        run <= wdata[0];
        bank <= wdata[1];
        clutter_enable <= wdata[2];
        noise_enable <= wdata[3];
      end
      if (write && address == CODE_LENGTH_ADDRESS) begin
        code_length <= wdata[11:0];
      end
      if (write && address == SCAN_STEP_ADDRESS) begin
        scan_step <= wdata[7:0];
      end
      if (write && address == CLUTTER_A1_ADDRESS) begin
        clutter_a1 <= wdata;
      end
      if (write && address == CLUTTER_A2_ADDRESS) begin
        clutter_a2 <= wdata;
      end
      if (write && address == NOISE_LEVEL_ADDRESS) begin
        noise_level <= wdata[15:0];
      end
    end
  end

  // READ
  always_comb begin
    hit = 1'b1;
    rdata = '0;
    case (address)
      ID_ADDRESS:          rdata = ID_VALUE;
      CONTROL_ADDRESS:     rdata = {28'd0, noise_enable, clutter_enable, bank, run};
      CODE_LENGTH_ADDRESS: rdata = {20'd0, code_length};
      SCAN_STEP_ADDRESS:   rdata = {24'd0, scan_step};
      CLUTTER_A1_ADDRESS:  rdata = clutter_a1;
      CLUTTER_A2_ADDRESS:  rdata = clutter_a2;
      NOISE_LEVEL_ADDRESS: rdata = {16'd0, noise_level};
      default:             hit = 1'b0;
    endcase
  end

endmodule
