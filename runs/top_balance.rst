AXI clock balance and the top's hold buffers (runs TB0 to TB4)
==============================================================

The top of the new base layout (run NT3) failed two clock tree targets of
the layout check, the partition clock pins (10.6 ps apart, limit 10) and
the AXI and core registers together (33.0 ps, limit 25), and took 1,875
hold buffers. The tree step had balanced the AXI clock to within 8.4 ps of
``core_clk`` at the test clock multiplexer, and the final layout put the
AXI registers 23.8 ps ahead of the core registers. TB0 reran NT3's
scripts in a clone from its placement, with the same netlists and the same
partition (NP3), and gave NT3's final DEF byte for byte.

Cause
-----

The balance read the arrivals on placement estimates made from the wire
values alone. On TB0's tree database these read the ``axi_clk`` port's
wire (68 um in the west channel, routed on M4) at 10.9 fF against 7.5 fF
in the router's extraction, so the root buffer of the AXI tree saw a
slower edge and every pin behind it read 17.7 ps late. The ``core_clk``
side read within 3 ps. The 9 buffers of the balance chain, the
multiplexer and the AXI subtree below it read the same under both.

.. code-block:: text

   TB0, arrival midway between early and late at SS (ps)   estimate   final
   clkbuf_0_axi_clk/A                                          42.5     30.5
   clkbuf_leaf_0_axi_clk/Y (start of the balance chain)        140.1    122.4
   u_axi_clock_mux.u_select/A1                                 349.8    332.1
   u_axi_clock_mux.u_select/B1                                 353.3    356.5
   AXI registers, mean                                         460.4    443.0

With the router's extraction rules named, the same estimate read
``clkbuf_0_axi_clk/A`` at 30.7 ps and A1 at 332.8 ps. The balance also
stopped anywhere within 10 ps of B1, in steps of one BUFx2 (23 ps).

A second cause showed once SS was balanced (TB1). The chain of RVT
buffers is nearly all cell delay, whose ratio between SS and FF is about
2.0, while the core tree carries more wire. TB1 put the AXI registers
0.8 ps after the core registers at SS and 16.1 ps before them at FF
(240.3 against 256.4 ps), where hold is repaired, and the paths from the
AXI registers to core registers took 774 buffers on 176 endpoints.

Changes
-------

- TB1: from the tree step on, the estimates foretell the router's
  extraction (``tools/cascavel_estimates.tcl``, read by the tree step and
  by the repair after global route). The balance compares the mean clock
  arrival of the AXI registers with that of the core registers, rather
  than the two multiplexer inputs, adds a BUFx2 while the gap exceeds the
  last buffer's delay, and sizes the last buffer for the rest.
- TB2: the balance matches both corners, late at SS and early at FF. One
  buffer is tried as RVT, LVT and SLVT to read each flavour's delay at both
  corners, the counts that come nearest at both are put in, and the last
  buffer's size and flavour take up the rest (13 buffers, 4 RVT, 1 LVT and
  8 SLVT, -0.4 ps at SS and +1.1 ps at FF on the estimates).
- TB3: the kit's hold buffers (``HB1xp67`` to ``HB4xp67``, which the
  platform's list of cells not to use leaves out with every fractional
  drive) are let in for the two hold repairs alone. A path between the two
  clocks needs 40 to 50 ps at FF for its 60 ps of hold uncertainty and the
  derate on two trees that share nothing, which took three to four BUFx2
  each. TB3 also sized each partition pin's buffer for the latest pin's
  arrival.
- TB4: the partition pins' buffers are sized for the pins' mean instead,
  since TB3 left the partition registers 21.0 ps after the top's, and the
  two clock port wires are held to the layers that the estimates price
  (``core_clk`` on M6 and M7, ``axi_clk`` on M4 and M5, in the router's
  global route settings). TB3's router took ``core_clk``'s on M5, and its
  root read 6 ps early.

Results
-------

Every run starts from NT3's placement, which the flow kept, and reruns the
tree step onwards. Clock figures come from the layout check on each final
layout (router's extraction, SS, functional mode, midway between early and
late), FF figures from our own timer sessions on the same extraction.
Slacks after global route are the flow's, on global-route estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - TB0 (NT3)
     - TB1
     - TB2
     - TB3
     - TB4
   * - hold cells after the tree
     - 1,674
     - 1,637
     - 1,466
     - 959
     - 879
   * - hold cells after global route
     - 201
     - 89
     - 105
     - 120
     - 105
   * - hold cells in all (target 1,369)
     - 1,875
     - 1,726
     - 1,571
     - 1,079
     - 984
   * - their area (um2)
     - 153.4
     - 141.5
     - 130.2
     - 76.6
     - 70.7
   * - setup, flow mode, global route
     - +78.6 ps
     - +61.2 ps
     - +70.2 ps
     - +52.2 ps
     - +41.3 ps
   * - AXI registers against core, SS (together, limit 25 ps)
     - -23.8 ps (33.0 ps)
     - +0.8 ps (9.3 ps)
     - +3.3 ps (9.1 ps)
     - +14.2 ps (20.9 ps)
     - +7.4 ps (12.9 ps)
   * - partition clock pins, spread (limit 10 ps)
     - 10.6 ps
     - 7.3 ps
     - 10.2 ps
     - 1.7 ps
     - 6.6 ps
   * - partition registers against the top's (limit 20 ps)
     - +14.3 ps
     - +17.1 ps
     - +17.6 ps
     - +21.0 ps
     - +18.8 ps
   * - ``core_clk`` registers, spread (limit 25 ps)
     - 13.9 ps
     - 9.3 ps
     - 9.1 ps
     - 11.5 ps
     - 9.4 ps
   * - layout check
     - fails
     - passes
     - fails
     - fails
     - passes

The paths from AXI registers to core registers held 774 buffers on 176
endpoints in TB1 and 589 on 174 in TB2, traced forward from each hold cell
to the pins that it serves and timed at FF in ``func``, shift and capture.
The router's detailed route ended with 0 faults in every run, and the
partition's layout check passed unchanged (insertion 276.3 ps, spread
20.9 ps).

Sign-off on TB4
---------------

``signoff run signoff/cascavel.toml --only slack,clocks,electrical -j 4
--out build/so_bal`` on TB4's final layout passed every slack and clocks
item and failed the electrical group:

.. code-block:: text

   FAIL  electrical   16 of 25 items passed, 273 s
         fail slew/func/SS: 20 pins over; worst u_clutter_gen.u_clock_gate.u_icg/SE 0.6841 ns (at most 0.32), rebuffer221/A 0.6831 ns (at most 0.32)
         fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_out[25], scan_out[26], scan_out[27]
   PASS  slack        90 of 90 items passed, 273 s
   PASS  clocks       38 of 38 items passed, 565 s

.. list-table:: Worst slack by mode, TB4 (sign-off)
   :header-rows: 1

   * - mode
     - setup at SS
     - hold at FF
     - hold at SS
   * - ``func``
     - +53.9 ps
     - +14.0 ps
     - +36.8 ps
   * - ``bist``
     - +53.9 ps
     - +14.0 ps
     - +36.8 ps
   * - ``shift``
     - +784.7 ps
     - +10.2 ps
     - +36.8 ps
   * - ``capture``
     - +784.7 ps
     - +10.2 ps
     - +36.8 ps

The worst hold paths are an AXI input in shift (``s_axi_awaddr[9]`` to
``u_axi_lite_slave.aw_address[9]``) and an AXI to core path in ``func``
(``u_register_file.clutter_a1[0]`` to ``u_clutter_gen.a1_copy[0]``).
The electrical faults are on the test-mode net into the clutter
generator's clock gate and on three scan outputs, which none of these
changes touches. Sign-off was not run on NT3 or TB0, so whether they
stand there too was not checked.

What failed, and what was not checked
-------------------------------------

- TB2 missed the partition pin target (10.2 ps) and TB3 the partition
  registers' offset (+21.0 ps). TB4's margins are 3.4 ps on the pins and
  1.2 ps on the offset. The sizing of the pins' buffers settles on the
  estimates (213.7 to 218.1 ps late at SS in TB4), and the router's
  extraction still takes the southern pins about 4 ps later than the
  estimates. Only the pins' own buffers are sized, so the offset is left
  as the tree builder sets it.
- TB4's AXI registers sit 7.4 ps after the core registers in the final
  layout, against -0.6 ps at SS and -2.4 ps at FF on the estimates.
- The stage stamps do not follow ``tools/cascavel_estimates.tcl``, since
  the flow's list of each stage's inputs names no such file and changing
  it would have rerun the partition. A change to that file alone needs
  the top's tree stage removed by hand.
- No scan shift simulation, equivalence check, gate-level bench, flat
  timing, floorplan check or other sign-off group was run on TB4. The
  hand-off views were not written.
