Integration notes
=================

cascavel-rtg is delivered as one hard block, ``cascavel``, which holds four
placed copies of the hardened ``echo_partition``. It is built in ASAP7 on a
0.7 V supply, with signal routing up to M7 and its power grid on M7 to M9,
so no chip wire can cross it. Its ports, registers and pin timing are given
in the Interface of cascavel-rtg, and its floorplan and test structures in
the Specification of cascavel-rtg. The outline is 247.104 um wide and
233.28 um high (Specification of cascavel-rtg, Top outline), as the
delivered LEF gives it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - requirement at the block's pins
   * - ``core_clk``
     - 1.0 GHz, 100 MHz in the scan modes
     - none beyond the period
   * - ``axi_clk``
     - 500 MHz
     - from the same source as ``core_clk``, rising with every second ``core_clk`` rising edge, within 50 ps of it either way at every corner. It is not used in the scan modes.
   * - ``tck``
     - 50 MHz at most
     - asynchronous to the others, and may be stopped

The paths between ``core_clk`` and ``axi_clk`` are timed as synchronous,
with the 50 ps skew taken into their uncertainty. A chip whose clocks differ
by more at the two ports voids that timing, so the two clock nets must be
balanced to these pins.

The block keeps the inside share of each port's period and leaves the rest
to the chip.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - inside the block
     - left to the chip
   * - ``s_axi_*``, each way
     - ``axi_clk``, 2 ns
     - 1,000 ps
     - 1,000 ps
   * - ``dac_*``
     - ``core_clk``, 1 ns
     - 400 ps
     - 600 ps
   * - ``tms``, ``tdi``
     - ``tck``, 20 ns
     - 8 ns
     - 12 ns
   * - ``tdo``, launched on the falling edge
     - ``tck``, 20 ns
     - 8 ns
     - 2 ns before the next rising edge
   * - ``scan_*``, each way
     - ``core_clk``, 10 ns
     - 4 ns
     - 6 ns

These shares count from the mean clock arrival at the block's port
registers, so the block's clock insertion delay comes on top of them. The
Liberty views include it, and the chip's timing is closed against their
arcs.

Resets and trigger
------------------

Each reset may be asserted at any time and on its own. Assertion is
asynchronous and release is synchronised inside the block. A minimum length
counts cycles of a running clock.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - note
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - memory contents are kept
   * - ``axi_rst_n``
     - 8 ``axi_clk`` cycles
     - stops playback, since ``RUN`` falls
   * - ``trst_n``
     - 20 ns, with ``tck`` running or stopped
     - may be held low in mission mode, with ``tck`` stopped

``trigger`` is asynchronous. Each high and low level must last at least two
core cycles (2 ns) so that the synchroniser sees it. The latency from the
trigger pin to the first sample is 32 or 33 core cycles, and the test set
subtracts it as range calibration.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - west
     - ``s_axi_*``, ``trigger``, ``axi_clk``, ``core_rst_n``, ``axi_rst_n``
   * - east
     - ``dac_i``, ``dac_q``, ``dac_valid``
   * - south
     - ``core_clk``, ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``

The pins of each edge sit at the mouth of that edge's channel, near the
middle of the edge. The LEF gives their places. Inputs are timed with a
``BUFx2`` driver and outputs with a 4 fF load.

Supply and bumps
----------------

The block has one supply pair, VDD and VSS. Supply enters from flip-chip
bumps on one 50 um array over the block, with VDD and VSS alternating in a
checkerboard. The bump list, delivered with the views, gives each bump's
rail and its place relative to the block's origin. The chip's bump array
must fall on those places, which fixes the block's placement on the chip to
steps of 50 um with the rails matched.

The block keeps its static drop within 3% of the supply per rail at 1.25
times peak-load power, counted from the bumps. Drop in the package and the
bumps themselves is the chip's. Peak load is all 96 targets at full gain
with clutter and noise on.

Views
-----

``make handoff`` builds these views of both ``cascavel`` and
``echo_partition`` from a clean checkout in ``build/handoff``, with a
``MANIFEST`` that names the run and the commit and gives each file's
SHA-256.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the final layout, with the partitions merged into the block; the kit has no layout for its SRAM macros, which stay empty cells
   * - LEF
     - the abstract, with pins, obstructions and supply pins
   * - Liberty
     - timing views at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C), each written alone from the SPEF below
   * - netlists
     - the final Verilog netlists with scan, one without and one with supply pins
   * - SPEF
     - parasitics of the final layout for each of the three corners, extracted as for sign-off; ASAP7 has one set of extraction rules, so the three files are equal
   * - SDC
     - one file for each mode, ``func``, ``bist``, ``shift`` and ``capture``, which reads alone
   * - test
     - each level's chain order file and the bump list

The flow's constraints place each port budget against the mean clock
arrival at the block's registers. In the delivered SDC this is resolved:
every port delay names the register nearest that mean
(``-reference_pin``), so the budget follows the clock tree at every corner
with no script of ours. The SDC names instances of the delivered netlist
and is written again with every layout. Clocks are propagated, and the
timer must use on-chip variation analysis with recovery, removal and clock gating
checks, as sign-off does. Read alone in OpenSTA with the delivered netlist,
Liberty and SPEF, each SDC gives sign-off's worst setup and hold slack
within 1 ps, in every mode at every corner (``make handoff-check``).

The SRAMs are the kit's fakeram views with typical timing only. Their
timing carries a 10% derate, and every figure that rests on them is an
estimate.

Test
----

Scan
~~~~

The block has 32 scan chains, from ``scan_in[i]`` to ``scan_out[i]``. Bits 0
to 23 are the partitions' chains and bits 24 to 31 the top's, in the order
of the Specification of cascavel-rtg, Scan chains. Each chain order file
lists a chain's flops and lockup latches in shift order with their
polarity, since the scan flops invert (Test notes for cascavel-rtg, Scan). Lockup latches sit wherever a chain changes clock domain and
at every partition chain's end, and each partition chain then passes one
top flop, which its order file includes.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``core_clk``
   * - mission and BIST
     - 0
     - 0
     - 1.0 GHz
   * - shift
     - 1
     - 1
     - 100 MHz
   * - capture
     - 1
     - 0
     - 100 MHz

``test_mode`` is static. In test mode the reset synchronisers are bypassed,
every clock gate is forced on and ``core_clk`` clocks the AXI registers, so
``core_clk`` must then run at 100 MHz at most. The TAP's registers are not
on the chains.

A change of ``test_mode`` can give the AXI registers a clock edge of its
own, with the clocks running or stopped, because it switches their clock
multiplexer. The chip must therefore keep to this sequence at power-up and
at each entry to and exit from test mode:

#. Assert ``core_rst_n`` and ``axi_rst_n``.
#. Change ``test_mode``, and set ``core_clk`` to the rate of the new mode.
#. Keep both resets asserted for their minimum lengths with the clocks
   running, then release them.

After test mode the block is then as after power-up, except that the
memories may have been written during scan capture and must be loaded
again.

TAP and memory BIST
~~~~~~~~~~~~~~~~~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register and no
boundary-scan register. Its instructions are ``IDCODE`` (``0001``, after
reset), ``BIST_CTRL`` (``1000``), ``BIST_STATUS`` (``1001``) and ``BYPASS``
(``1111`` and every other code). ``IDCODE`` reads ``0x1CA5C001``, with the
manufacturer field left 0 for the chip's owner to set.

BIST runs March C- on all 15 memories at once, at 1.0 GHz. It is run and
read as follows, with ``core_clk`` at 1.0 GHz, the core out of reset,
``test_mode`` low and playback stopped, since the test takes the memories:

#. Reset the TAP with ``trst_n`` and move to Run-Test/Idle.
#. Load ``BIST_CTRL`` and shift a 1 into its start bit. Update-DR writes it,
   and the rising start bit starts the test.
#. Wait at least 2,600 core cycles (130 ``tck`` cycles) in Run-Test/Idle.
#. Load ``BIST_STATUS`` and shift out its 17 bits, bit 0 first. Bit 0 is
   done, bit 1 is pass (done and no fail), and bit ``2 + m`` is the fail bit
   of memory ``m``. Memories 0 to 11 are the code memories, 12 the target
   table, 13 the antenna-pattern table and 14 the clutter profile.
#. To run again, write the start bit 0 and then 1.

The sequence takes about 3,600 core cycles. BIST destroys the memories'
contents, so software loads the code memories and tables again afterwards,
and AXI accesses to the memories end with SLVERR while it runs.

Status
------

No view has been delivered yet. Each release lists here what it delivers,
what it lacks, and the sign-off verdict of each level.
