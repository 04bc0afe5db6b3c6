// Load engine that streams every target's parameters from the tables to the lanes' shadows.
module param_engine
  import cascavel_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,

  // LOAD REQUESTS
  input  logic                    run,
  input  logic                    run_rise,
  input  logic                    bank,
  input  logic                    bank_select,
  input  logic [7:0]              scan_step,
  input  logic                    pulse_load,
  output logic                    load_busy,
  output logic                    load_window,        // a trigger seen now falls in the load
  output logic                    run_load_active,
  output logic                    latched_bank,
  output logic [7:0]              scan_position,

  // TABLES
  output logic                    table_hold,
  output logic                    target_read,
  output logic [7:0]              target_address,
  input  logic [63:0]             target_rdata,
  output logic                    antenna_read,
  output logic [7:0]              antenna_address,
  input  logic [31:0]             antenna_rdata,

  // PARAMETER BUS
  output logic [PARTITIONS-1:0]   param_valid,
  output logic [TARGET_BITS-1:0]  param_target,
  output logic [11:0]             param_delay,
  output logic [31:0]             param_step,
  output logic [15:0]             param_gain,
  output logic [15:0]             param_phase
);

  localparam int COUNT_BITS = $clog2(LOAD_CYCLES);
  localparam int INDEX_BITS = $clog2(TARGETS);

  // The first parameter reaches the partition pins seven cycles after its
  // table read, through the output register here and the partition's own
  // copy in the top. That puts it eleven cycles behind the pulse_start that
  // left the top with the load request.
  localparam int READ_START = 4;
  localparam int HOLD_CYCLES = READ_START + TARGETS + 2;

  logic                    bank_select_previous;
  logic                    bank_event;
  logic                    run_pending;
  logic                    run_load;
  logic                    start_run;
  logic                    start_bank;
  logic [COUNT_BITS-1:0]   count;

  logic                    read_active;
  logic [INDEX_BITS-1:0]   read_index;
  logic                    fetch_valid;
  logic [INDEX_BITS-1:0]   fetch_index;

  logic                    entry_valid;
  logic [INDEX_BITS-1:0]   entry_index;
  logic [31:0]             entry_step;
  logic [11:0]             entry_delay;
  logic [11:0]             entry_gain;
  logic [7:0]              entry_beam_address;

  logic                    pattern_wait_valid;
  logic [INDEX_BITS-1:0]   pattern_wait_index;
  logic [31:0]             pattern_wait_step;
  logic [11:0]             pattern_wait_delay;
  logic [11:0]             pattern_wait_gain;

  logic                    pattern_valid;
  logic [INDEX_BITS-1:0]   pattern_index;
  logic [31:0]             pattern_step;
  logic [11:0]             pattern_delay;
  logic [11:0]             pattern_gain;
  logic [15:0]             pattern_amplitude;
  logic [15:0]             pattern_phase;

  logic                    product_valid;
  logic [INDEX_BITS-1:0]   product_index;
  logic [31:0]             product_step;
  logic [11:0]             product_delay;
  logic [15:0]             product_phase;
  logic signed [29:0]      gain_product;

  // LOAD START
  assign bank_event = bank_select && !bank_select_previous;
  assign start_run = run_pending && !load_busy;
  assign start_bank = bank_event && !run && !load_busy && !run_pending;
  // The cycle in which RUN rises counts already, since the load that it
  // starts is only marked pending at the next edge.
  assign run_load_active = run_rise || run_pending || (load_busy && run_load);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_select_previous <= 1'b0;
      run_pending <= 1'b0;
      run_load <= 1'b0;
      load_busy <= 1'b0;
      count <= '0;
      latched_bank <= 1'b0;
      scan_position <= '0;
    end else begin
      bank_select_previous <= bank_select;
      if (run_rise) begin
        run_pending <= 1'b1;
      end else if (start_run) begin
        run_pending <= 1'b0;
      end

      if (start_run || pulse_load || start_bank) begin
        load_busy <= 1'b1;
        count <= '0;
        latched_bank <= bank;
        run_load <= start_run;
        if (start_run) begin
          scan_position <= '0;
        end else if (pulse_load) begin
          scan_position <= scan_position + scan_step;
        end
      end else if (load_busy) begin
        count <= count + 1'b1;
        if (count == COUNT_BITS'(LOAD_CYCLES - 1)) begin
          load_busy <= 1'b0;
        end
      end
    end
  end

  assign table_hold = load_busy && count < COUNT_BITS'(HOLD_CYCLES);

  // A trigger sampled at edge T' falls in the load of the pulse sampled at T
  // when T' - T < LOAD_CYCLES. The load starts three cycles after T and the
  // trigger is judged one cycle after T', so the window closes two cycles
  // before the load ends.
  assign load_window = load_busy && count < COUNT_BITS'(LOAD_CYCLES - 2);

  // TARGET TABLE READ
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_active <= 1'b0;
      read_index <= '0;
    end else if (load_busy && count == COUNT_BITS'(READ_START - 1)) begin
      read_active <= 1'b1;
      read_index <= '0;
    end else if (read_active) begin
      read_index <= read_index + 1'b1;
      if (read_index == INDEX_BITS'(TARGETS - 1)) begin
        read_active <= 1'b0;
      end
    end
  end

  assign target_read = read_active;
  assign target_address = {latched_bank, 7'(read_index)};

  // ENTRY FIELDS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetch_valid <= 1'b0;
      entry_valid <= 1'b0;
      pattern_wait_valid <= 1'b0;
      pattern_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      fetch_valid <= read_active;
      entry_valid <= fetch_valid;
      pattern_wait_valid <= entry_valid;
      pattern_valid <= pattern_wait_valid;
      product_valid <= pattern_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_index <= read_index;
    entry_index <= fetch_index;
    entry_step <= target_rdata[31:0];
    entry_delay <= target_rdata[43:32];
    entry_gain <= target_rdata[55:44];
    entry_beam_address <= target_rdata[63:56] + scan_position;
  end

  // ANTENNA TABLE READ
  assign antenna_read = entry_valid;
  assign antenna_address = entry_beam_address;

  always_ff @(posedge clk) begin
    pattern_wait_index <= entry_index;
    pattern_wait_step <= entry_step;
    pattern_wait_delay <= entry_delay;
    pattern_wait_gain <= entry_gain;
    pattern_index <= pattern_wait_index;
    pattern_step <= pattern_wait_step;
    pattern_delay <= pattern_wait_delay;
    pattern_gain <= pattern_wait_gain;
    pattern_amplitude <= antenna_rdata[15:0];
    pattern_phase <= antenna_rdata[31:16];
  end

  // EFFECTIVE GAIN
  pipelined_multiplier #(
    .A_WIDTH (13),
    .B_WIDTH (17)
  ) u_gain_multiplier (
    .clk     (clk),
    .a       ($signed({1'b0, pattern_gain})),
    .b       ($signed({1'b0, pattern_amplitude})),
    .product (gain_product)
  );

  always_ff @(posedge clk) begin
    product_index <= pattern_index;
    product_step <= pattern_step;
    product_delay <= pattern_delay;
    product_phase <= pattern_phase;
  end

  // PARAMETER BUS
  // The multiplier's output register is the gain's last register before the
  // partition pins, so the other fields are registered here beside it.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      param_valid <= '0;
    end else begin
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        param_valid[partition] <= product_valid && (32'(product_index) / PART_TARGETS == partition);
      end
    end
  end

  always_ff @(posedge clk) begin
    param_target <= TARGET_BITS'(32'(product_index) % PART_TARGETS);
    param_delay <= product_delay;
    param_step <= product_step;
    param_phase <= product_phase;
  end

  assign param_gain = gain_product[27:12];

endmodule
