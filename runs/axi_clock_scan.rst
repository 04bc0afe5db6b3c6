AXI clock in the scan modes (runs AX1 and AX2)
==============================================

In shift and capture the test clock multiplexer (``u_axi_clock_mux``)
passes ``core_clk`` to the 226 AXI registers through its B1 input, and the
AXI inputs count from the register nearest the mean arrival of
``core_clk``. Run TM3 read the AXI registers about 45 ps after that
register at FF, and two AXI inputs missed hold by 1.1 ps, so TM4 raised the
top's hold margin from 20 to 30 ps.

AX1 is the flow at commit ``107af8c`` rebuilt (TM5's settings). Its tree
step and final netlist have TM5's hold buffer counts (4,484 and 5,285).
AX2 is AX1 with the top's hold margin back at 20 ps. The tree is the same
in both, since the margin acts only on the repair after it.

Where the AXI registers sit
---------------------------

Figures are read on AX1's clock tree database (``4_1_cts.odb``) with
placement parasitics, the modes set up as ``flow/scan_modes.tcl`` sets
them, and each arrival taken midway between early and late. The flow mode
has ``axi_clk`` on A1, the shift mode ``core_clk`` on B1.

.. list-table:: Clock arrivals after the tree, AX1 (ps)
   :header-rows: 1

   * - figure
     - flow, SS
     - flow, FF
     - shift, SS
     - shift, FF
   * - ``core_clk`` at B1
     - 341.6
     - 177.6
     - 341.6
     - 177.6
   * - ``axi_clk`` at A1
     - 350.3
     - 171.9
     -
     -
   * - multiplexer, selected input to Y
     - 22.3
     - 13.4
     - 20.8
     - 12.2
   * - AXI subtree after Y, mean
     - 89.6
     - 49.1
     - 89.4
     - 49.0
   * - AXI registers, mean
     - 462.2
     - 234.4
     - 451.7
     - 238.8
   * - other ``core_clk`` registers, mean
     - 453.3
     - 239.1
     - 453.3
     - 239.1
   * - AXI registers against that mean
     - +8.9
     - -4.7
     - -1.6
     - -0.3

The tree builder already takes B1 from the tree about 112 ps ahead of the
core registers' mean at SS, so that B1, the multiplexer and the AXI subtree
together end at that mean. The AXI registers therefore do not lag in shift
on the present tree. They sit within 2 ps of the core mean in shift and
within 9 ps in the functional mode. On AX1's final layout, with the router's extraction, they read
+3.1 ps at SS and +1.8 ps at FF in shift, and the layout check reads
+8.7 ps in the functional mode.

What the hold report shows as a lag is mostly derate. The input delay
counts from the reference register's early clock, the AXI register
captures on its late one, and the two get no common-path credit, so 5% of
about 235 ps of insertion on each side comes in at FF. The functional mode
pays the same, since its reference is an AXI register. AX1, router's
extraction, FF:

.. code-block:: text

   shift  220.2973 ^ code_rdata[38]$_DFF_P_/CLK                 (reference, early)
          252.0098 ^ u_axi_lite_slave.w_data[27]$_DFFE_PP_/CLK  (capture, late)
          16.3295   slack (MET)
   flow   215.0612 ^ u_axi_lite_slave.w_full$_DFF_P_/CLK        (reference, early)
          246.5554 ^ u_axi_lite_slave.w_data[27]$_DFFE_PP_/CLK  (capture, late)
          16.5477   slack (MET)

Both paths pass through a hold buffer of 28.3 ps (``hold3999``). TM3's
45 ps therefore held about 24 ps of derate. Its tree was not kept, so the
rest of its lag was not measured again.

Hold margin
-----------

Since the tree needs no change, AX2 only lowers ``HOLD_SLACK_MARGIN`` to
20 ps. Sign-off (``signoff run signoff/cascavel.toml --only
slack,electrical``, ``build/signoff/ax_top``) passed every item of both
groups:

.. code-block:: text

   PASS  electrical   25 of 25 items passed, 207 s
   PASS  slack        90 of 90 items passed, 207 s
   figures: period_ns=1 setup_slack_ns=0.062738 hold_slack_ns=0.007978

Its worst AXI input in shift at FF, ``s_axi_awaddr[11]``, kept +11.1 ps
with 37.0 ps between the reference register (222.1 ps, early) and the
AXI register (259.1 ps, late). Without the derate these are 233.8 and
246.8 ps, so with sign-off's extraction the AXI register still trails by
about 13 ps, where the router's extraction gives about 2 ps. That
difference was not looked into. The worst hold path of the top is now a
scan input, ``scan_in[31]`` to ``u_param_engine.param_phase[1]``, at
+8.0 ps in shift at FF.

Results
-------

AX1's sign-off figures are TM5's, since sign-off was not run on AX1.
AXI input slacks marked "router" use the router's extraction.

.. list-table:: Top (``cascavel``)
   :header-rows: 1

   * - figure
     - AX1 (30 ps margin)
     - AX2 (20 ps margin)
   * - hold buffers after the tree
     - 4,484
     - 1,789
   * - hold buffers after global route, flow mode
     - 760 (TM5)
     - 870
   * - hold buffers after global route, scan modes
     - 41 (TM5)
     - 74
   * - hold buffers in the final netlist
     - 5,285
     - 2,733
   * - setup at SS, ``func``
     - +74.0 ps (TM5)
     - +62.7 ps
   * - hold at FF, shift and capture
     - +13.8 ps (TM5)
     - +8.0 ps
   * - hold at FF, ``func``
     - not run
     - +15.1 ps
   * - reset removal at FF, shift and capture
     - +25.4 ps (TM5)
     - +22.5 ps
   * - AXI input hold at FF, shift, router
     - +16.3 ps
     - +17.2 ps
   * - AXI input hold at FF, shift, sign-off
     - not run
     - +11.1 ps
   * - ``core_clk`` registers, spread at SS
     - 12.5 ps
     - 14.6 ps
   * - partition clock pins, spread
     - 8.6 ps
     - 9.1 ps
   * - partition registers against the top's
     - +10.5 ps
     - +11.4 ps
   * - AXI and ``core_clk`` registers together (AXI mean against core)
     - 16.1 ps (+8.7 ps)
     - 14.6 ps (+4.9 ps)

The clock tree figures come from ``scripts/check_layout.tcl`` on each
final layout, and both runs passed it. The partition's check passed
unchanged (spread 19.8 ps). The floorplan check on AX2's routed top
(``final-check``) passed.

Not checked
-----------

- Sign-off was not run on AX1. Its rows quote TM5 where the counts match.
- Only the slack and electrical groups of sign-off were run on AX2. No
  flat timing, scan shift simulation, gate-level simulation or
  equivalence check was run on it.
- The scan input ``scan_in[31]`` now has the least hold slack in the top
  (+8.0 ps), and nothing holds it beyond the common margin.
- A tree that puts the AXI registers ahead of the core mean, which would
  give the AXI inputs back part of the derate, was not tried.
