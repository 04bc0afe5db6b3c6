{
  "top": "cascavel",
  "files": [
    "rtl/cascavel_pkg.sv",
    "rtl/cascavel_sine_pkg.sv",
    "rtl/adder_tree.sv",
    "rtl/axi_lite_slave.sv",
    "rtl/bist_control.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clutter_gen.sv",
    "rtl/core_access.sv",
    "rtl/echo_partition.sv",
    "rtl/gaussian_source.sv",
    "rtl/jtag_tap.sv",
    "rtl/lane.sv",
    "rtl/march_c.sv",
    "rtl/noise_gen.sv",
    "rtl/param_engine.sv",
    "rtl/pipelined_multiplier.sv",
    "rtl/pulse_timer.sv",
    "rtl/register_file.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/synchronizer.sv",
    "rtl/window_timer.sv",
    "rtl/cascavel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axi_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cascavel_tb",
    "files": [
      "tb/cascavel_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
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
    "echo_partition",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/cascavel/flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
