{
  "top": "echo_partition",
  "files": [
    "rtl/cascavel_pkg.sv",
    "rtl/cascavel_sine_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/march_c.sv",
    "rtl/window_timer.sv",
    "rtl/lane.sv",
    "rtl/echo_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cascavel_tb",
    "files": [
      "rtl/adder_tree.sv",
      "rtl/axi_lite_slave.sv",
      "rtl/bist_control.sv",
      "rtl/clock_mux.sv",
      "rtl/clutter_gen.sv",
      "rtl/core_access.sv",
      "rtl/gaussian_source.sv",
      "rtl/jtag_tap.sv",
      "rtl/noise_gen.sv",
      "rtl/param_engine.sv",
      "rtl/pipelined_multiplier.sv",
      "rtl/pulse_timer.sv",
      "rtl/register_file.sv",
      "rtl/reset_sync.sv",
      "rtl/sram_256x128.sv",
      "rtl/sram_256x32.sv",
      "rtl/synchronizer.sv",
      "rtl/cascavel.sv",
      "tb/cascavel_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_part_sw",
    "plusargs": [
      "+test=workload",
      "+test=ring_phase",
      "+test=bank",
      "+test=clutter",
      "+test=latency +seed=3",
      "+test=bist +verilator+rand+reset+2",
      "+test=registers",
      "+test=core_reset +seed=5",
      "+test=axi_reset +seed=4",
      "+test=tap_reset",
      "+test=all_resets +seed=11 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cascavel_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/echo_partition/config.mk",
    "sdc": [
      "constraints/echo_partition/flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
