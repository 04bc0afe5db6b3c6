// IEEE 1149.1 TAP controller with IDCODE, BYPASS and the memory BIST instructions.
module jtag_tap (
  input  logic tck,
  input  logic trst_n,
  input  logic tms,
  input  logic tdi,
  output logic tdo,

  // DATA REGISTERS OUTSIDE THE TAP
  output logic test_logic_reset,
  output logic capture_dr,
  output logic shift_dr,
  output logic update_dr,
  output logic select_bist_control,
  output logic select_bist_status,
  input  logic bist_control_tdo,
  input  logic bist_status_tdo
);

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] BIST_CTRL = 4'b1000;
  localparam logic [3:0] BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE = 32'h1CA5C001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  state_t      state;
  state_t      next_state;
  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic [31:0] idcode_shift;
  logic        bypass_shift;
  logic        select_idcode;
  logic        data_tdo;

  // STATE MACHINE
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   next_state = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  assign test_logic_reset = state == TEST_LOGIC_RESET;
  assign capture_dr = state == CAPTURE_DR;
  assign shift_dr = state == SHIFT_DR;
  assign update_dr = state == UPDATE_DR;

  // INSTRUCTION REGISTER
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      instruction_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  assign select_idcode = instruction == IDCODE;
  assign select_bist_control = instruction == BIST_CTRL;
  assign select_bist_status = instruction == BIST_STATUS;

  // IDCODE AND BYPASS
  always_ff @(posedge tck) begin
    if (capture_dr) begin
      idcode_shift <= IDCODE_VALUE;
      bypass_shift <= 1'b0;
    end else if (shift_dr) begin
      idcode_shift <= {tdi, idcode_shift[31:1]};
      bypass_shift <= tdi;
    end
  end

  // TDO
  always_comb begin
    if (select_idcode) begin
      data_tdo = idcode_shift[0];
    end else if (select_bist_control) begin
      data_tdo = bist_control_tdo;
    end else if (select_bist_status) begin
      data_tdo = bist_status_tdo;
    end else begin
      data_tdo = bypass_shift;
    end
  end

  // The output changes on the falling edge, half a period ahead of the
  // capturing edge outside.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= data_tdo;
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
