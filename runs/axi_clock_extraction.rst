AXI clock arrival under the two extractions (run A3)
====================================================

Run AX2 left one question open. In shift at FF, sign-off's extraction put
the AXI registers about 13 ps behind the core registers, and the router's
extraction about 2 ps. A3 reads N13's final layout under both extractions
and finds that the two figures measure different things. The extractions
themselves differ by less than 1 ps on the AXI clock path.

Cause
-----

The 13 ps is one pair of registers from a hold report, the late arrival of
an AXI register against the early arrival of the reference register
(``code_rdata[58]$_DFF_P_``), with the derate divided out. The 2 ps is the
mean of all AXI registers against the mean of all core registers, each
taken midway between early and late, as ``scripts/check_layout.tcl`` takes
it. Measured the same way, the two extractions agree:

- pair figure, 13.5 ps with OpenROAD's extraction and 12.8 ps with the
  router's,
- mean figure, +3.5 ps and +2.8 ps.

Without any derate, early and late still differ by about 9 ps at a core
register. The kit's FF Liberty gives every input pin a capacitance range
(BUFx24 ``A``, 2.01 to 2.61 fF), and OpenSTA loads each net with the low
end for early arrival and the high end for late. With the
``capacitance_range`` lines deleted from a copy of the libraries, early and
late become equal at every core register. The AXI registers keep 1.3 ps
between early and late even then. The multiplexer (``AO22x2``) has several
conditional arcs from B1 to Y, whose output slews are 10.1 and 14.0 ps, and
that difference shows up in the delay of the first AXI buffer
(``clkbuf_0__2339_``). Of the 13.5 ps pair figure, 8.3 ps is the reference
register's own early-to-late split. The other 5.2 ps is the AXI register's
late arrival over the reference register's late arrival.

What the extractions change
---------------------------

OpenROAD's extraction puts every clock pin of both paths later, by 0.3 ps
at the first buffer and 1.0 to 1.7 ps at the registers. The AXI mean moves
by 1.72 ps and the core mean by 0.95 ps, so the AXI registers gain 0.8 ps.
That 0.8 ps comes from two wires of the AXI branch ahead of the
multiplexer, ``clknet_2_0__f_core_clk`` to ``clkbuf_leaf_4_core_clk``
(+0.61 ps, against +0.19 ps to the core branch's ``clkbuf_3_1__f_core_clk``)
and ``clknet_4_0__f_core_clk`` to ``clkbuf_leaf_6_core_clk`` (+0.66 ps).
The multiplexer and the two AXI buffers after it, with their wires, read 0.1 to 0.3 ps faster
with OpenROAD's extraction, which gives less capacitance on the AXI leaf
net ``clknet_leaf_1__2339_`` (5.62 fF against 6.73 fF).

On the 15 clock nets of the two paths the resistances agree within 2.5%
and the total capacitances within 0.9 fF (24% at most). The router's extraction writes more
resistors on most nets and puts all of the capacitance to ground on some of
them (``clknet_leaf_1__2339_``, ``clknet_5_2_0_core_clk``), where OpenROAD's
extraction has 0.1 to 1.1 fF of it as coupling. OpenSTA reads coupling as
grounded, so this changes little. Both extractions leave the same 123
drivers unannotated, all of them unconnected ``CON`` outputs of adder
cells, and no clock net among them.

.. code-block:: text

   OpenROAD's extraction, derate removed
    18.33  19.24  clkbuf_0_core_clk/A                             (early, late)
   173.42 178.84  u_axi_clock_mux.u_select/B1
   185.44 191.29  u_axi_clock_mux.u_select/Y
   233.61 244.09  u_axi_lite_slave.aw_address[11]$_DFFE_PP_/CLK
   230.59 238.84  code_rdata[58]$_DFF_P_/CLK

   router's extraction, derate removed
    18.00  18.93  clkbuf_0_core_clk/A
   171.07 176.49  u_axi_clock_mux.u_select/B1
   183.20 189.05  u_axi_clock_mux.u_select/Y
   231.91 242.38  u_axi_lite_slave.aw_address[11]$_DFFE_PP_/CLK
   229.59 237.89  code_rdata[58]$_DFF_P_/CLK

How it was measured
-------------------

We used OpenSTA with 4 threads. Each session read the kit's FF libraries
as ``scripts/kit_liberty.tcl`` reads them (the sequential library from a
copy without the clock gates' condition), the partition's
``echo_partition_fast.lib``, the final netlist and the hand-off SDC for
shift at FF (``cascavel_shift_fast.sdc``), with one of the two extractions
(OpenROAD's as handed off in ``cascavel_fast.spef``, the router's as
written with the final layout). The tree was walked from the ``core_clk``
port through the buffers, clock gates and the test clock multiplexer, and
``report_arrival`` was read at each pin. A register counts as AXI when it
hangs below ``u_axi_clock_mux.u_select/Y``. Memories and lockup latches
are left out, which leaves 226 AXI and 4,138 core registers. Arrivals are
taken with ``set_timing_derate`` at 1.0 unless marked derated, and the
hold figures come from ``report_checks -path_delay min -format
full_clock_expanded``. A second pair of sessions read copies of the same
libraries without their ``capacitance_range`` lines.

Results
-------

.. list-table:: Shift mode at FF, N13 (ps)
   :header-rows: 1

   * - figure
     - OpenROAD's extraction
     - router's extraction
   * - AXI registers, mean, early and late
     - 232.87, 243.22
     - 231.14, 241.49
   * - core registers, mean, early and late
     - 230.04, 238.99
     - 229.10, 238.04
   * - AXI against core, midway means
     - +3.53
     - +2.75
   * - AXI against core, midway means, derated
     - +3.56
     - +2.78
   * - AXI against core, without capacitance ranges
     - +3.57
     - +2.80
   * - pair figure, ``aw_address[11]`` late against ``code_rdata[58]`` early
     - 13.50
     - 12.79
   * - the same pair, derated
     - 37.24
     - 36.39
   * - worst AXI input hold slack, derated, no margin
     - +13.72 (``aw_address[8]``)
     - +14.51 (``ar_address[15]``)

.. list-table:: Stage delays along the two clock paths, midway between early and late, derate removed (ps)
   :header-rows: 1

   * - stage
     - OpenROAD's extraction
     - router's extraction
     - difference
   * - port to ``clkbuf_2_0__f_core_clk/Y`` (shared)
     - 92.73
     - 91.79
     - +0.94
   * - wire to ``clkbuf_leaf_4_core_clk`` (AXI branch)
     - 7.78
     - 7.17
     - +0.61
   * - ``clkbuf_leaf_4_core_clk`` to ``clkbuf_leaf_6_core_clk/A``
     - 60.68
     - 60.16
     - +0.52
   * - ``clkbuf_leaf_6_core_clk`` and its wire to B1
     - 14.95
     - 14.67
     - +0.28
   * - multiplexer, B1 to Y
     - 12.24
     - 12.34
     - -0.11
   * - ``_2339_`` and ``clkbuf_0__2339_``
     - 22.40
     - 22.60
     - -0.20
   * - ``clkbuf_leaf_1__2339_`` with its wires
     - 28.09
     - 28.42
     - -0.34
   * - ``aw_address[11]`` clock pin
     - 238.85
     - 237.14
     - +1.71
   * - wire to ``clkbuf_3_1__f_core_clk`` (core branch)
     - 9.11
     - 8.92
     - +0.19
   * - ``clkbuf_3_1__f_core_clk`` to ``clkbuf_leaf_13_core_clk/A``
     - 103.41
     - 103.15
     - +0.26
   * - ``clkbuf_leaf_13_core_clk`` with its wire
     - 29.47
     - 29.88
     - -0.41
   * - ``code_rdata[58]`` clock pin
     - 234.72
     - 233.74
     - +0.98

Not checked
-----------

- Only shift at FF was read. The slow corner, capture and the functional
  mode were not.
- Sign-off was not run. The figures are from our own OpenSTA sessions on the
  hand-off files, not from sign-off's reports.
- AX2's own layout was not kept, so its 13 ps and 2 ps were not measured
  again. A3's figures are N13's.
- Which end of the capacitance range sign-off is meant to use for early
  arrival was not looked into. OpenSTA uses the low end, and sign-off
  reads the same libraries.
