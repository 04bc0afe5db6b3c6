// Trigger synchroniser, pulse acceptance and the core copy of RUN.
module pulse_timer
  import cascavel_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  trigger,
  input  logic                  axi_run,
  input  logic                  load_window,
  input  logic                  run_load_active,
  input  logic                  overrun_clear,
  output logic                  run,
  output logic                  run_rise,
  output logic                  lanes_stopped,
  output logic                  pulse_start,
  output logic                  pulse_load,         // pulse outside a load, starts the next one
  output logic                  overrun,

  // PARTITION PINS
  output logic [PARTITIONS-1:0] part_pulse_start,
  output logic [PARTITIONS-1:0] part_pulse_commit,
  output logic [PARTITIONS-1:0] part_run
);

  localparam int STOP_CYCLES = 40;

  logic       run_previous;
  logic [5:0] stop_count;
  logic       trigger_sync;
  logic       trigger_previous;
  logic       trigger_rise;
  logic       accept;

  // RUN COPY
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      run <= 1'b0;
      run_previous <= 1'b0;
      stop_count <= 6'(STOP_CYCLES);
    end else begin
      run <= axi_run;
      run_previous <= run;
      if (run) begin
        stop_count <= '0;
      end else if (stop_count != 6'(STOP_CYCLES)) begin
        stop_count <= stop_count + 6'd1;
      end
    end
  end

  assign run_rise = run && !run_previous;
  assign lanes_stopped = !run && stop_count == 6'(STOP_CYCLES);

  // TRIGGER
  synchronizer u_trigger_sync (
    .clk      (clk),
    .data_in  (trigger),
    .data_out (trigger_sync)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      trigger_previous <= 1'b0;
    end else begin
      trigger_previous <= trigger_sync;
    end
  end

  assign trigger_rise = trigger_sync && !trigger_previous;
  assign accept = trigger_rise && run && !run_load_active;

  // PULSE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pulse_start <= 1'b0;
      pulse_load <= 1'b0;
      overrun <= 1'b0;
    end else begin
      pulse_start <= accept;
      pulse_load <= accept && !load_window;
      if (accept && load_window) begin
        overrun <= 1'b1;
      end else if (overrun_clear) begin
        overrun <= 1'b0;
      end
    end
  end

  // PARTITION PINS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      part_pulse_start <= '0;
      part_pulse_commit <= '0;
      part_run <= '0;
    end else begin
      part_pulse_start <= {PARTITIONS{pulse_start}};
      part_pulse_commit <= {PARTITIONS{pulse_load}};
      part_run <= {PARTITIONS{run}};
    end
  end

endmodule
