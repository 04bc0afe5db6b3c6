Integration notes
=================

.. include:: generated/integration_values.inc

cascavel-rtg is delivered as one hard block, ``cascavel``, which holds four
placed copies of the hardened ``echo_partition``. It is built in ASAP7 on a
0.7 V supply. Its signals route up to M7 and its power grid uses M7 to M9,
so no chip wire can cross it. The outline is |die| (runs N13 and E2), as
the delivered LEF gives it. Its ports, registers and pin timing are given in
the Interface of cascavel-rtg, and its floorplan and test structures in
the Specification of cascavel-rtg.

Figures that depend on the layout are written by
``scripts/integration_figures.py`` (``make integration-figures``) from the
final layouts, the layout checks' logs and a sign-off run of each level
into ``doc/generated/``, and included here. Each generated file names the
files that it was made from, and the text below names the run. They must
be made again after every layout (see `Figures that follow the layout`_).

The figures here are those of the repaired base: the partition's final
layout, run NP5, and the ECO'd top of run E5, their layout checks, and the
sign-off runs SO24 (``build/signoff/echo_partition``) and SO28
(``build/signoff/cascavel_eco``). Release 1.2's were those of runs NP4, E4,
SO20 and SO22, and release 1.1's those of P5, E2, SO13 and SO16.

Revision 2
----------

Revision 2 of the registers (``ID`` ``0xCA5C0002``) adds ``CONTROL[4]``
``DAC_FORMAT``, which switches ``dac_i`` and ``dac_q`` to offset binary
(Interface of cascavel-rtg, Output format). It is made as an ECO on the
base layout's routed top, with the base's partition: release 1.0's in
release 1.1, the new base in release 1.2, and now the repaired base. For
integration:

- Ports, pins, outline, clocks, port budgets, latency and the TAP are
  unchanged, and so are the partition's views. The block's LEF keeps its
  pins and outline, and its obstructions change only where new cells
  stand.
- The top's GDS, netlists, Liberty, SPEF and SDC are new, since cells
  were added and removed in the central square: 34 and 27 on release 1.0's
  base (run E2), 102 and 26 on the new base, where 15 spare cells were
  wired in as well (run E4), and 36 and 21 on the repaired base, with 10
  spare cells (run E5).
- One top chain holds one more flop, and its ``scan_out`` changes polarity:
  chain 28 on release 1.0's base, chain 29 on the new and repaired bases
  (Test notes for cascavel-rtg, Scan). Test programs must take the new
  order file.
- Software that reads ``ID`` can tell the revision. Revision 1 reads
  ``0xCA5C0001`` and ignores writes to ``CONTROL[4]``.

Outline and pins
----------------

The four partition copies stand at the corners of the die, mirrored so that
every notch faces the centre. The east and north copies stand 0.024 um in
from the corners, so that their pins land on the top's tracks
(Specification of cascavel-rtg, Top outline). The places and pins below
are those of run E2, which keeps those of release 1.0 (run N13).

.. include:: generated/integration_copies.inc

The block has |top_pins| signal pins. Those of each edge sit at the mouth
of that edge's channel, where only the top's own wires run, on every
second track and with four tracks between groups. Each pin is a rectangle
that ends on the die edge. Centres are given in um from the block's origin
along the edge, y on the west and east edges and x on the south edge, and a
bus runs from bit 0 at the first figure to its highest bit at the second.
The north edge has no pins.

.. include:: generated/integration_top_edges.inc

.. include:: generated/integration_top_pins.inc

Inputs are timed with a ``BUFx2`` driver and outputs with a 4 fF load.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period in ``func`` and ``bist``
     - period in ``shift`` and ``capture``
     - requirement at the block's pins
   * - ``core_clk``
     - 1.0 ns
     - 10.0 ns
     - none beyond the period
   * - ``axi_clk``
     - 2.0 ns
     - not used
     - from the same source as ``core_clk``, rising with every second ``core_clk`` rising edge, within 50 ps of it either way at every corner
   * - ``tck``
     - 20.0 ns at least
     - 20.0 ns at least
     - asynchronous to the others, and may be stopped

The paths between ``core_clk`` and ``axi_clk`` are timed as synchronous,
with the 50 ps skew between the two ports taken into their uncertainty. A
chip whose clocks differ by more at the two ports voids that timing, so
the two clock nets must be balanced to these pins. ``axi_clk`` is not
used in the scan modes, where ``core_clk`` clocks the AXI registers.

Clock trees
~~~~~~~~~~~

The layout check measures each level's trees on its extracted final layout
at SS in the functional mode, against the targets of the Specification of
cascavel-rtg, Clock trees. The table is written from its logs
(``build/eco/layout_checks``, runs P5 and E2). Arrivals are taken midway between early
and late and count from the level's own clock port.

.. include:: generated/integration_clocks.inc

The insertion delay of each clock counts from its port to the mean of its
registers. The Liberty views of the block include it in their arcs, and
the chip's timing is closed against those arcs. The chip's tree need only
balance ``core_clk`` and ``axi_clk`` at the ports.

Inside the block, the top's tree drives the four partitions' ``core_clk``
pins so that the partition registers stand on the mean of the top's own.
A partition's registers sit |partition_insertion| after its ``core_clk``
pin, so the top aims its pins at |expected_pin_arrival| after the block's
``core_clk`` port. The specification allows 20 ps between the two means
and 10 ps among the four pins, so that the one clock latency in the
partition's timing views serves all four copies.

Port budgets
~~~~~~~~~~~~

The block keeps the inside share of each port's period and leaves the rest
to the chip. The shares count from the mean clock arrival at the block's
port registers, so the insertion delay comes on top of them, as the
Liberty views give it. The minimum outside delay is 0 on every timed port,
so the block meets hold at its pins on its own.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func`` and ``bist``, inside and left to the chip
     - ``shift`` and ``capture``, inside and left to the chip
   * - ``s_axi_*`` inputs and outputs
     - ``axi_clk``, and ``core_clk`` in the scan modes
     - 1,000 ps and 1,000 ps
     - 4 ns and 6 ns
   * - ``dac_*``
     - ``core_clk``
     - 400 ps and 600 ps
     - 4 ns and 6 ns
   * - ``tms``, ``tdi``
     - ``tck``, rising edge
     - 8 ns and 12 ns
     - 8 ns and 12 ns
   * - ``tdo``, launched on the falling edge
     - ``tck``
     - 8 ns, valid 2 ns before the next rising edge
     - 8 ns, valid 2 ns before the next rising edge
   * - ``scan_in``, ``scan_out``
     - ``core_clk``
     - not timed, since ``scan_en`` is 0
     - 4 ns and 6 ns
   * - ``scan_en``
     - ``core_clk``
     - held at 0
     - 4 ns and 6 ns, timed in ``capture``, in which the tester turns it from 1 for shift to 0 for capture and back, and held at 1 in ``shift``
   * - ``test_mode``
     - none
     - held at 0
     - held at 1
   * - ``core_rst_n``, ``axi_rst_n``
     - asynchronous, and ``core_clk`` in the scan modes
     - 1 ns from the pin to the synchronisers, with no removal check
     - 4 ns and 6 ns, since the synchronisers are bypassed and the tester drives both resets in step with ``core_clk``
   * - ``trigger``
     - asynchronous
     - 1 ns from the pin to the synchroniser, with no hold check
     - the same
   * - ``trst_n``
     - asynchronous
     - 8 ns from the pin, with no removal check
     - the same

The ``func`` and ``bist`` figures are those of the Specification of
cascavel-rtg, Top ports. The scan modes' shares stand in the top's
``shift`` and ``capture`` constraints and in its sign-off configuration.

Resets and trigger
------------------

Each reset may be asserted at any time and on its own. Assertion is
asynchronous. The release of ``core_rst_n`` and ``axi_rst_n`` is
synchronised inside the block, and ``trst_n`` clears the TAP's registers
directly, so that it works with ``tck`` stopped. A minimum length counts
cycles of a running clock.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - note
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - memory contents are kept, and a ``RUN`` that is still 1 starts a load at release
   * - ``axi_rst_n``
     - 8 ``axi_clk`` cycles
     - stops playback, since ``RUN`` falls
   * - ``trst_n``
     - 20 ns, with ``tck`` running or stopped
     - may be held low in mission mode, with ``tck`` stopped, which keeps the TAP in Test-Logic-Reset and the BIST start bit at 0

In mission mode the three resets need no order among them. At power-up
``test_mode`` must be settled first, and then ``core_rst_n`` and
``axi_rst_n`` are held asserted for their minimum lengths with both clocks
running. They may then be released in either order. The core side stays
closed to AXI accesses until its reset has ended, and such accesses end
with SLVERR meanwhile (Interface of cascavel-rtg, Resets).

Changing test_mode
~~~~~~~~~~~~~~~~~~

``test_mode`` switches the clock multiplexer of the AXI registers, and a
change can give those registers a clock edge of its own, with the clocks
running or stopped. The chip must therefore keep to this sequence at
power-up and at each entry to and exit from test mode:

#. Assert ``core_rst_n`` and ``axi_rst_n``.
#. Change ``test_mode``, and set ``core_clk`` to the rate of the new mode.
#. Keep both resets asserted for their minimum lengths with the clocks
   running, then release them.

While ``test_mode`` is 1, ``core_clk`` must run at 100 MHz at most, since
it then clocks the AXI registers. After test mode the block is as after
power-up, except that the memories may have been written during scan
capture and must be loaded again. The reasons are given in the
Specification of cascavel-rtg, Changing test_mode.

Trigger
~~~~~~~

``trigger`` is asynchronous. Each high and low level must last at least two
core cycles (2 ns) so that the synchroniser sees it. The latency from the
trigger pin to the first sample is 32 or 33 core cycles, and the test set
subtracts it as range calibration.

Supply and power
----------------

The block has one supply pair, VDD and VSS. Supply enters only through the
bump pads on M9, which are the block's supply pins. There are |bumps|
bumps on one 50 um array, with VDD and VSS alternating in a checkerboard,
and each pad is |bump_pad| (runs N13 and E2). The table gives each bump's rail at
its centre, in um from the block's origin, from the bump list
(``flow/cascavel/bumps.csv``), which is delivered with the views and which
the flow and sign-off read too. The chip's bump array must fall on these
places, which fixes the block's placement on the chip to steps of 50 um
with the rails matched.

.. include:: generated/integration_bumps.inc

Under the pads, M8 straps of both rails and M7 straps across the whole
die carry the supply to the partitions' M6 supply pins and to the top's
own M6 and M5 straps and M1 and M2 rails in the central square.

Peak load is all 96 targets at full gain with clutter and noise on, and
the bench's workload run plays exactly that, so the peak-load power is the
workload's. Power is the sign-off command's power check, at TT on that
run, over each level's final netlist and extraction (runs SO13 and SO16).
The top's figure counts each of the four copies at the partition's own
figure, so it is the whole block's, while its clock network and leakage
are those of its own logic. VDD and VSS carry the same current,
|block_current| at the workload's |block_power| and |block_peak_current|
at 1.25 times peak (|block_peak_power|).

.. include:: generated/integration_power.inc

The specification's 3% static drop per rail at 1.25 times peak is 2.4% at
the workload's power, since static drop scales with current. It is shared
out between the levels, whose drops add: 0.6% inside a partition, from its
M6 supply pins, and 1.8% in the top grid, from the bumps. The drop below is
the sign-off command's ir check at the workload's power with ideal supplies
at the supply pins of each level (runs SO13 and SO16), summed per rail as
``make ir-check`` sums it. The rail drops at 1.25 times peak are
|vdd_drop_peak| on VDD and |vss_drop_peak| on VSS. Drop in the package
and the bumps is the chip's.

.. include:: generated/integration_drop.inc

Layers
------

The table gives each level's wire length by layer, on signal nets and on
the two supply nets, from its final DEF (runs P5 and E2). The grid
builder's fill between stacked supply vias is left out, so the via stacks
from M2 to M5 show no length on M3 and M4. In the top, M7 carries
signals across the partitions and straps of both rails, and M8 and M9
carry supply alone.

.. include:: generated/integration_layers.inc

Partition on its own
--------------------

Whoever integrates ``echo_partition`` alone takes its LEF, Liberty views,
GDS and netlist from ``build/handoff/echo_partition``. In run P5 its die
is the bounding box of an L, |partition_size|, less a square notch of
|notch| at its north-east corner in R0. The notch's inner corner is at
|inner_corner|. The partition routes signals and supplies on M1 to M6 and
has no wire above M6.

Its |partition_pins| signal pins lie on the two notch edges alone: the
notch's west edge (x = the inner corner's x) on M4 and its south edge
(y = the inner corner's y) on M5. Each group runs outward from 2 um off the
inner corner on every second track. Centres are given in um in the
partition's own R0 frame. A pin ends on the notch edge, or a little past
it where its own wire continues in line behind it, which is why some pins
are longer than 0.3 um.

.. include:: generated/integration_partition_edges.inc

.. include:: generated/integration_partition_pins.inc

The partition's port budgets are in the Specification of cascavel-rtg,
Partition port timing. Its clock pin must see ``core_clk`` at
|partition_insertion| before the mean of the registers that it talks to
(Clock trees).

The notch
~~~~~~~~~

The partition's abstract closes the L on |closed_layers| up to |band| short
of the notch edges (``generated/integration_values.inc``, from the
routed LEF of run P5). In that band the partition's own wires and vias are
given exactly, and the notch itself is open on every layer. Wire ends and
via enclosures of the partition reach at most |notch_depth| past the
notch edges, on |notch_depth_layers|, and the router takes them as
obstructions. The kit's technology LEF has no OVERLAP layer, so the
abstract carries no L outline, and a placer or a macro check takes the
partition as its bounding box. The top therefore places each copy as the
rectangle at the outer corner of its L from the grid to its final
database (Specification of cascavel-rtg, Top outline).

The top may use the notch as follows:

- Standard cells and memories are placed on rows in the notch, with its
  own taps.
- Its rails and M5 and M6 straps serve those rows, but stop short of the
  notch edges. The grid builder keeps them out of a strip from 1 um inside
  the L to the row halo outside it, because where a strap ran on to an
  edge, the partition's own M6 to M7 vias beside it broke the V6 spacing
  rule.
- Its signal wires reach the pins across the notch on the pins' own
  layers. It keeps its vias out of the band.
- Over the L it routes M7 alone, and its grid on M7 to M9.

The partition's supply pins are its own M6 straps, |partition_supply_pins|.
The top's M7 straps cross them and join them with V6 cuts at a pitch of
0.34 um, since the grid builder's own pitch breaks the V6 spacing rule.
The partition's own drop, from those pins, must stay within 0.6% at the
workload's power.

Estimates
---------

The kit's SRAM views (``fakeram``) have typical timing only, and no power
of their own beyond their Liberty. Every figure that rests on them is an
estimate:

- the timing of every path into or out of the 15 macros, which carries a
  10% derate each way at every corner, and so the block's setup and hold
  figures wherever such a path is the worst,
- power, in which the macros are counted at the specification's 2.5 mW
  for each 256x64, 1.5 mW for the 256x32 and 4 mW for the 256x128 on top
  of their Liberty,
- the static drop, which follows from that power.

Power leaves out glitches, since the workload's activity comes from a
simulation without cell delays.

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
     - one file for each mode (``func``, ``bist``, ``shift`` and ``capture``) and corner, which reads alone
   * - test
     - each level's chain order file and the bump list
   * - spares
     - each level's list of spare cells, ``spares.tsv``

The flow's constraints place each port budget against the mean clock
arrival at the block's registers. In the delivered SDC this is resolved:
every port delay names the register nearest that mean at the file's
corner (``-reference_pin``), so the budget follows the clock tree with no
script of ours. The nearest register differs between corners, so each
corner has its own file. The SDC names instances of the delivered netlist
and is written again with every layout. Clocks are propagated, and the
timer must use on-chip variation analysis with recovery, removal and clock gating
checks, as sign-off does. Read alone in OpenSTA with the delivered netlist,
Liberty and SPEF, each SDC gives sign-off's worst setup and hold slack
within 1 ps, in every mode at every corner (``make handoff-check``,
runs H3 and H5).

Each level's ``spares.tsv`` lists its spare cells for a change in the
metal layers after the hand-off, one row a cell: the instance, the master,
the lower left corner in um in the level's own coordinates, and the
orientation. The groups, their ties and their grid are in the Specification
of cascavel-rtg, Spare cells. A spare cell's inputs are on its group's tie
nets and its outputs are open, and the gates and tie cells are
dont_touch, so a change must clear dont_touch on the cells that it rewires.
The list is written from the final layout with every layout.

The SRAMs are the kit's fakeram views with typical timing only. Their
timing carries a 10% derate, and every figure that rests on them is an
estimate.

Test
----

The block has 32 scan chains, from ``scan_in[i]`` to ``scan_out[i]``. Bits 0
to 23 are the partitions' chains and bits 24 to 31 the top's, in the order
of the Specification of cascavel-rtg, Scan chains. Each chain order file
lists a chain's flops and lockup latches in shift order with their
polarity, since the scan flops invert (Test notes for cascavel-rtg, Scan).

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

In test mode the reset synchronisers are bypassed, every clock gate is
forced on and ``core_clk`` clocks the AXI registers. The TAP's registers
are not on the chains.

The TAP follows IEEE 1149.1 with a 4-bit instruction register and no
boundary-scan register. ``IDCODE`` reads ``0x1CA5C001``, with the
manufacturer field left 0 for the chip's owner to set. BIST runs March C-
on all 15 memories at once, at 1.0 GHz, with ``core_clk`` at 1.0 GHz, the
core out of reset, ``test_mode`` low and playback stopped, since the test
takes the memories. It is started through ``BIST_CTRL`` and read through
``BIST_STATUS``, as the Test notes for cascavel-rtg, Memory BIST, give
the sequence. BIST destroys the memories' contents, so software loads the
code memories and tables again afterwards, and AXI accesses to the
memories end with SLVERR while it runs.

Status
------

Release 1.2 is commit ``4051e56``: the new base of both levels with
revision 2 made on it by the ECO. Its release run (RE2) rebuilt both
levels and the ECO from a clean checkout with ``make signoff``, which built
every view above from the new base's partition and the ECO'd top and
passed ``make handoff-check`` on them. The layouts are those of runs NP4,
NT7 and E4, byte for byte. The new base keeps release 1.0's outlines,
partition pins, top ports, bumps and M8 and M9 straps (``make
pin-compare-partition pin-compare-top``), so a chip floorplan made for
release 1.1 takes it unchanged.

Release 1.1, revision 2 on release 1.0's layout, is commit ``f324443``
(run RE1), and release 1.0 is commit ``00b5214`` (run R1).

After release 1.2 the RTL of both levels was repaired (clutter filter
state, source enables, the profile read, code requests around a core
reset), and ``scan_en`` is timed in ``capture``. Both levels were laid out
again from it, and revision 2 was made on the new top by the same ECO
(runs NP5, NT8 and E5). This repaired base is not released. It keeps the
outlines, partition pins, top ports, bumps and M8 and M9 straps, and every
view of both levels is new, the partition's included.

- The partition gives SIGNOFF PASS (runs SO20 and RE2, and SO24 on the
  repaired base).
- The ECO'd top gives SIGNOFF OPEN (runs SO22 and RE2, and SO28 on the
  repaired base) on its placement
  and macro checks alone, as the tops of releases 1.0 and 1.1 did. Both
  read a partition as its bounding box, so every top cell and memory in a
  notch counts as an overlap. These are faults of the sign-off command, and
  the project's floorplan check stands in for them. The top is therefore
  not signed off.
- Figures that rest on the SRAMs' typical-only views are estimates.

Figures that follow the layout
------------------------------

The outline, the copies' places, the pin maps of both levels, the bump
pads, the layers, the clock tree figures, power and drop, and the figures
of the notch come from the layouts and change when either level is laid
out again. The generator refuses a log or a sign-off report older than
the layout that it covers, and a top run older than the partition run
whose power it counts. After a new layout:

.. code-block:: sh

   make signoff
   make integration-figures

The top's power check counts each copy at the power of the partition's run
in ``build/signoff/echo_partition``, and only when that run covered the
partition's GDS, as its ``drc`` check does. Otherwise it counts the copies
as nothing, the top's power and drop come out at its own logic's alone, and
the generator refuses the top's run (run I1). A shorter set of runs may
stand in for ``make signoff``: the layout checks, the partition with
``--only power,ir,drc`` into ``build/signoff/echo_partition``, and the top
with ``--only power,ir`` into a folder that ``INTEGRATION_TOP_RUN``
names.
