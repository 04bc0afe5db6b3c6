  // TAP MODEL
  typedef enum int {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;

  tap_state_t tap_state;
  int trst_low_samples;

  localparam int TAP_STEP = 0;
  localparam int TAP_IR = 1;
  localparam int TAP_DR = 2;

  bit tap_busy;
  int tap_kind;
  logic tap_mode;
  logic [63:0] tap_in;
  int tap_width;
  logic [63:0] tap_out;

  function automatic void tap_init();
    tap_state = TEST_LOGIC_RESET;
    tap_busy = 1'b0;
    trst_low_samples = 0;
  endfunction

  function automatic tap_state_t tap_next(input tap_state_t state, input logic mode);
    case (state)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return mode ? UPDATE_IR : SHIFT_IR;
      default: return mode ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // tdo is 0 while trst_n is low, checked from the second sample so that the reset has acted.
  task automatic tap_pin_monitor();
    forever begin
      @(negedge core_clk);
      if (trst_n === 1'b0) begin
        trst_low_samples++;
        if (trst_low_samples >= 2 && tdo !== 1'b0) error("tdo is not 0 while trst_n is low");
      end else begin
        trst_low_samples = 0;
      end
    end
  endtask

  // ONE TCK CYCLE
  // tms and tdi change on the falling edge, and tdo, launched on the falling edge, is read at the rising one.
  task automatic tap_perform_step(input logic mode, input logic data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
    if (tap_state != SHIFT_DR && tap_state != SHIFT_IR && tdo !== 1'b0)
      error($sformatf("tdo is %b in TAP state %s", tdo, tap_state.name()));
    else if ($isunknown(tdo))
      error($sformatf("tdo is unknown in TAP state %s", tap_state.name()));
    if (trst_n === 1'b1) tap_state = tap_next(tap_state, mode);
  endtask

  // SHIFTS FROM RUN-TEST/IDLE BACK TO IT
  task automatic tap_perform_shift(input logic [63:0] data_in, input int width, output logic [63:0] data_out);
    logic out;
    data_out = '0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      tap_perform_step(bit_index == width - 1, data_in[bit_index], out);
      data_out[bit_index] = out;
    end
    tap_perform_step(1'b1, 1'b0, out);
    tap_perform_step(1'b0, 1'b0, out);
  endtask

  task automatic tap_perform_ir(input logic [3:0] instruction);
    logic out;
    logic [63:0] shifted;
    if (tap_state != RUN_TEST_IDLE) error($sformatf("IR load from TAP state %s", tap_state.name()));
    tap_perform_step(1'b1, 1'b0, out);
    tap_perform_step(1'b1, 1'b0, out);
    tap_perform_step(1'b0, 1'b0, out);
    tap_perform_step(1'b0, 1'b0, out);
    tap_perform_shift({60'b0, instruction}, 4, shifted);
    if (shifted[3:0] !== IR_CAPTURE) error($sformatf("IR captured %b, expected %b", shifted[3:0], IR_CAPTURE));
  endtask

  task automatic tap_perform_dr(input logic [63:0] data_in, input int width, output logic [63:0] data_out);
    logic out;
    if (tap_state != RUN_TEST_IDLE) error($sformatf("DR shift from TAP state %s", tap_state.name()));
    tap_perform_step(1'b1, 1'b0, out);
    tap_perform_step(1'b0, 1'b0, out);
    tap_perform_step(1'b0, 1'b0, out);
    tap_perform_shift(data_in, width, data_out);
  endtask

  // TAP SERVER
  task automatic tap_server();
    logic out;
    forever begin
      wait (tap_busy);
      case (tap_kind)
        TAP_STEP: begin
          tap_perform_step(tap_mode, tap_in[0], out);
          tap_out = {63'b0, out};
        end
        TAP_IR: tap_perform_ir(tap_in[3:0]);
        default: tap_perform_dr(tap_in, tap_width, tap_out);
      endcase
      tap_busy = 1'b0;
    end
  endtask

  task automatic tap_step(input logic mode, input logic data, output logic out);
    tap_kind = TAP_STEP;
    tap_mode = mode;
    tap_in = {63'b0, data};
    tap_busy = 1'b1;
    wait (!tap_busy);
    out = tap_out[0];
  endtask

  task automatic tap_steps(input logic mode, input int count);
    logic out;
    repeat (count) tap_step(mode, 1'b0, out);
  endtask

  task automatic tap_reset_by_tms();
    tap_steps(1'b1, 5);
    if (tap_state != TEST_LOGIC_RESET) error("bench TAP model left Test-Logic-Reset");
    tap_steps(1'b0, 1);
  endtask

  task automatic tap_instruction(input logic [3:0] instruction);
    tap_kind = TAP_IR;
    tap_in = {60'b0, instruction};
    tap_busy = 1'b1;
    wait (!tap_busy);
  endtask

  task automatic tap_data(input logic [63:0] data_in, input int width, output logic [63:0] data_out);
    tap_kind = TAP_DR;
    tap_in = data_in;
    tap_width = width;
    tap_busy = 1'b1;
    wait (!tap_busy);
    data_out = tap_out;
  endtask

  // CHECKS
  task automatic tap_check_idcode();
    logic [63:0] shifted;
    tap_data(64'h0, 32, shifted);
    if (shifted[31:0] !== IDCODE_VALUE) error($sformatf("IDCODE shifted out %h, expected %h", shifted[31:0], IDCODE_VALUE));
  endtask

  // BYPASS is one bit that captures 0, so the pattern comes out one shift late.
  task automatic tap_check_bypass(input logic [3:0] instruction);
    logic [63:0] shifted;
    logic [15:0] pattern;
    pattern = 16'hB4D3;
    tap_instruction(instruction);
    tap_data({48'b0, pattern}, 16, shifted);
    if (shifted[15:0] !== {pattern[14:0], 1'b0})
      error($sformatf("BYPASS under IR %b shifted out %h, expected %h", instruction, shifted[15:0], {pattern[14:0], 1'b0}));
  endtask

  // Writes the start bit and returns the value that Capture-DR loaded.
  task automatic tap_bist_control(input logic start, output logic previous);
    logic [63:0] shifted;
    tap_instruction(IR_BIST_CTRL);
    tap_data({63'b0, start}, 1, shifted);
    previous = shifted[0];
  endtask

  task automatic tap_bist_status(output logic [STATUS_BITS-1:0] status);
    logic [63:0] shifted;
    tap_data(64'h0, STATUS_BITS, shifted);
    status = shifted[STATUS_BITS-1:0];
  endtask
