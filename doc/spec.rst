Specification of cascavel-rtg
=============================

cascavel-rtg plays back the echoes that a radar would see from up to 96
point targets, with clutter and receiver noise, as complex baseband at
125 MS/s. It is the echo block of a radar test set's signal ASIC, built in
ASAP7 with a 1.0 GHz core clock, so every output sample takes eight core
cycles. Four identical partitions hold the targets, and the top holds the
parameter engine, the clutter and noise sources, the adder tree and the
control and test logic.

The ports, registers and the cycle timing seen at the pins are fixed in the
Interface of cascavel-rtg. This specification says how we build the block
to meet it.

Levels and names
----------------

We harden one partition and place it four times in the top.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - sign-off name
     - instances
   * - top
     - ``cascavel``
     - ``cascavel``
     - one
   * - partition
     - ``echo_partition``
     - ``echo_partition``
     - ``u_part_sw`` (R0), ``u_part_se`` (MY), ``u_part_nw`` (MX), ``u_part_ne`` (R180)

The size is set by ``LANES`` in ``cascavel_pkg``, which may be 1 to 3 (32 to
96 targets, one code memory per lane). It is 3, so the block serves 96
targets from 12 code memories. The first synthesis gave 13,350 partition
cells with two lanes and 19,945 with three, and three is nearer the planned
24,000 (runs S1 and S2). ``LANES`` is set in the package only and never
overridden at an instance. Targets are numbered as in the
Interface of cascavel-rtg, Target numbering.

Data flow
---------

Ring
~~~~

Each lane keeps its eight targets in a ring of registers that moves one
place every cycle. The ring never stops and never realigns, so each target
passes the ring's head once in any eight consecutive cycles. A free-running
3-bit ring index tells which slot is at the head. It is reset with the core,
and the reset reaches the four partitions through pipelines of equal depth,
so every lane in the block works on the same slot in the same cycle. The
lane sums therefore line up at the adder tree without alignment buffers.

The Doppler update is a one-cycle loop per target. Because the phases, steps
and gains rotate with the ring, the adder works on the head only and no
eight-way read multiplexer sits in the loop. Lane clock gates cover the
datapath behind the ring and never the ring itself.

For each target and sample, as it passes the head, a lane:

- advances the target's 32-bit Doppler phase by its Doppler step,
- forms the code index ``sample - delay`` and reads the code memory at word
  ``index[10:3]``, byte ``index[2:0]``,
- adds the Doppler phase, the 8-bit code phase and the antenna-pattern phase,
- converts the sum to 12-bit cosine and sine,
- scales both by the target's effective gain and accumulates them over the
  eight-cycle window.

The arithmetic, with its roundings and the range in which a target
contributes, is in the Interface of cascavel-rtg, Timing reference. The
Doppler phase runs on between pulses, so the echo stays coherent from pulse
to pulse.

Pulses
~~~~~~

A rising edge on ``trigger`` starts a pulse. The top synchronises it once,
never once per partition, detects the edge and sends ``pulse_start`` to the
four partitions through pipelines of equal depth. ``pulse_start`` restarts
the sample counter and the accumulation window, and leaves the ring alone.
The sample in progress is discarded. It gets no ``dac_valid``, and the
clutter filter and the noise source do not advance on it.

Samples go on until the next pulse or until ``RUN`` is cleared. The 13-bit
sample number saturates at 8191. There no target can contribute, since its
code index is at least 8191 - 4095, and the clutter scale is 0 beyond bin
2047, so a pulse that runs that long carries noise only.

Loads and the copy
~~~~~~~~~~~~~~~~~~

``param_engine`` fills each lane's shadow registers from the target table
and the antenna-pattern table. It starts a load when ``RUN`` rises, when a
bank is selected while playback is stopped, and at every pulse whose trigger
did not fall in a load, so the first pulse after a start already plays the
selected targets. The engine latches the bank and the scan position as the
load starts and has priority on both tables, so a load takes a fixed
``LOAD_CYCLES = 32*LANES + 32`` cycles, 128 with three lanes. That time is
the minimum trigger interval. The engine reads the tables at one target per cycle in the first
part of the load. Its last cycles carry the final targets through its
pipeline, and during them the tables' port serves a waiting AXI access. Even
with back-to-back loads at the shortest trigger interval, an AXI access to
the tables is therefore never held off for more than one load.

``pulse_commit`` travels beside ``pulse_start`` through pipelines of the
same depth. The top raises it when the trigger did not fall in a load, which
means that every shadow set is complete. Each slot then copies its shadow
set into its active set at its head pass in window 0, so its Doppler phase
carries on across the change. A trigger during a load still starts a pulse,
with ``pulse_commit`` low. The lanes keep their active sets and the sticky
``OVERRUN`` bit is set. The running load is neither restarted nor changed in
bank or scan position.

Trigger latency
~~~~~~~~~~~~~~~

Let ``T`` be the ``core_clk`` edge at which the first synchroniser stage
samples the trigger high. Every count below is fixed by the RTL and not by
the data, and the paths to and from the four partitions have equal depth.

.. list-table::
   :header-rows: 1

   * - stage
     - registers or cycles
     - last edge or cycle
   * - synchroniser (two stages) and edge detect
     - 3
     - edge ``T+2``
   * - ``pulse_start`` and ``pulse_commit`` to the partitions (top register, partition input register)
     - 2
     - edge ``T+4``
   * - accumulation window 0 (eight ring passes)
     - 8 cycles
     - cycle ``T+12``
   * - partition pipeline to ``sum_valid``
     - 14
     - edge ``T+26``
   * - top input register, three adder stages, saturation, DAC output register
     - 6
     - edge ``T+32``

``dac_valid`` for sample 0 is therefore high 32 cycles after the sampling
edge. The trigger can rise anywhere in the cycle before ``T``, so the
latency from the pin is 32 or 33 cycles, and this one cycle of spread comes
from the synchroniser alone. Under the 40-cycle limit, 7 to 8 cycles are
spare for wire stages. None is used. A wire stage must go into all four
partitions' paths at once, and the cycle numbers of the Interface of
cascavel-rtg move with it.

The partition pipeline holds the code index and address register, the code
memory read with its BIST multiplexer and word select, the phase sum, cosine
and sine from the quarter-wave table, the gain multiply, the accumulator and
the lane sum. How the 14 cycles are shared among them is the partition's own
choice.

Units
-----

Each partition holds:

- ``LANES`` lanes, each with its ring of active sets and Doppler phases, its
  shadow sets, its code memory and the datapath behind the ring,
- the lane summer,
- a March C- controller for its code memories,
- a register next to the pin on every input and output.

The top holds:

- ``axi_lite_slave`` and the register file, on ``axi_clk``,
- ``param_engine``, which reads the latched bank of the target table and the
  antenna-pattern table once per load, multiplies each target's gain by the
  pattern amplitude and sends one target per cycle to the partitions,
- ``clutter_gen``, a Gaussian source through a complex second-order AR filter
  at the sample rate, scaled per range bin from the clutter profile,
- ``noise_gen``, an independent complex Gaussian source with a programmable
  level,
- ``adder_tree``, which sums the four partitions (first in pairs by the
  side of the central square that their sum pins lie on, south-west with
  north-west and south-east with north-east), clutter and noise, rounds
  and saturates to 16-bit I and Q and drives the DAC pins,
- ``pulse_timer``, with the trigger synchroniser, the edge detect and the
  sample counter,
- ``jtag_tap``, an IEEE 1149.1 TAP controller with the instructions of the
  Interface of cascavel-rtg, Test access port,
- a March C- controller for the top's three memories,
- the reset synchronisers and the test clock multiplexer of the AXI
  registers.

Every SRAM, clock gate and synchroniser is used through a wrapper of ours.
The SRAM wrappers hold the BIST multiplexer in front of the macro pins.

Revision 2: DAC output format
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision 2 lets the block drive DACs that take offset binary. It starts
from revision 1, release 1.0, whose ``ID`` reads ``0xCA5C0001``, and reads
``0xCA5C0002``. ``CONTROL[4]`` is the new field ``DAC_FORMAT``, whose
behaviour at the pins is in the Interface of cascavel-rtg, Output format.

- The field is a register-file flop on ``axi_clk``, reset by the AXI reset
  and written with the other ``CONTROL`` bits.
- The DAC output register inverts bit 15 of I and of Q when it loads a
  sample with the field at 1. It reads the AXI register directly, as a
  path between the related clocks, so it has one core cycle from the
  ``axi_clk`` edge that changes the field. A sample and its two sign bits
  therefore always take the field's value at one edge, and a held value
  keeps its format.
- No port, latency, mode or test structure changes. The new flop joins a
  top scan chain (Test, Scan chains).

Revision 2 is made as an ECO on the routed top of the base layout, so the
RTL in ``rtl/`` stays revision 1 and ``eco/rtl.patch`` holds the change.
Release 1.1 made it on release 1.0's top (run E2), release 1.2 on the
new base (run E4), and it is made in the same way on the repaired base
(run E5), where it wires in spare cells near its loads (Spare cells). The ECO and its figures are in the ECO's run records.

Memories
--------

With ``LANES = 3`` there are 15 macros, the 12 code memories and the top's
three tables, all single-port fakeram views of the kit with typical timing
only. Their paths carry the 10% derate, and every figure that rests on them
is an estimate.

.. list-table::
   :header-rows: 1

   * - memory
     - kit macro
     - size (um)
     - count
     - read by
     - written by
   * - code memory
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - ``4*LANES``, one per lane
     - its lane every cycle while running, AXI while stopped, BIST
     - AXI while stopped, BIST
   * - target table
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 1
     - ``param_engine`` once per target per load, AXI, BIST
     - AXI, BIST
   * - antenna-pattern table
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 1
     - ``param_engine`` once per target per load, AXI, BIST
     - AXI, BIST
   * - clutter profile
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 1
     - ``clutter_gen`` the row of each sample's bin once per sample, AXI, BIST
     - AXI, BIST

- A code memory word holds eight 8-bit code phases, 2,048 phases in all.
- The target table holds two banks of 128 entries. An entry holds the Doppler
  step, the delay, the gain and a beam index.
- An antenna-pattern entry holds a 16-bit amplitude and a 16-bit phase. It is
  indexed by the target's beam index plus the scan position.
- A clutter profile row holds the 16-bit scales of eight consecutive range
  bins, 2,048 bins in all.

The kit's behavioural models OR each write into the old word and return X
while ``ce_in`` is low. We therefore model the three macros ourselves, and
every simulation uses our models. A write replaces the word, read data holds
while the macro is idle, and an unknown enable or address makes every word
unknown.

All signal pins of these macros lie on their west edge on M4. A macro is
placed R0 or MY, never turned by 90 degrees, with its pin edge facing the
logic that uses it.

Power at the workload
~~~~~~~~~~~~~~~~~~~~~

The kit's memory models charge their internal power on every clock edge,
whatever the chip enable does, and in release 1.1 the memories' own power
(2.69 mW each) was 42.7 mW of the block's 136.8 mW on the bench's workload,
beside the 38.0 mW that the specification allows for them (run PB1). From
release 1.2 on, every macro's clock is gated by its chip enable, and so are
the lanes' shadow sets, which take one write per target and pulse, and the
access logic's capture registers (RTL changes after release 1.1). Sign-off
counts the block at TT on the workload as below, each partition copy at its
own run's figure. The breakdown by unit and class is in the power record.

.. list-table::
   :header-rows: 1

   * - share
     - release 1.1 (SO13, SO16)
     - release 1.2 base (SO20, SO21)
     - repaired base (SO24, SO28)
   * - one partition copy
     - 28.28 mW
     - 22.08 mW
     - 21.99 mW
   * - the top's own cells and memories, with their allowance
     - 23.7 mW
     - 16.3 mW
     - 16.4 mW
   * - block
     - 136.8 mW
     - 104.6 mW
     - 104.4 mW

Clocks, resets and modes
------------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period in func and bist
     - period in shift and capture
   * - ``core_clk``
     - port
     - 1.0 ns
     - 10.0 ns
   * - ``axi_clk``
     - port, from the source of ``core_clk``
     - 2.0 ns, rising with every second ``core_clk`` rising edge
     - not used
   * - ``tck``
     - port, asynchronous
     - 20.0 ns
     - 20.0 ns

``axi_clk`` is divided outside the block and arrives at its own port, so the
AXI ports are timed on the clock that the master uses and no reset inside
the block can move its phase. The two clocks are timed together and listed
as related in sign-off, so paths between them are synchronous and have no
synchroniser. Their trees are balanced against each other. The chip keeps
the skew between the two ports within 50 ps either way, and the constraints
add those 50 ps to the uncertainty between the two clocks, giving 80 ps for
setup and 60 ps for hold. Within one clock the uncertainty is 30 ps for
setup and 10 ps for hold in every mode. In test mode a clock multiplexer
puts ``core_clk`` on the AXI registers.

Timing is signed off at SS (0.63 V, 100 C) with maximum RC and 5% OCV, and
hold also at FF (0.77 V, 0 C) with minimum RC.

Clock trees
~~~~~~~~~~~

Every figure below is a clock arrival at SS in the functional mode, over
the extracted parasitics, taken midway between early and late arrival. The
layout check measures each one on both levels' final layouts and fails
when one is over its limit.

.. list-table::
   :header-rows: 1

   * - target
     - limit
   * - spread of the register clock arrivals of one clock, at either level
     - 25 ps
   * - spread of the four partition copies' ``core_clk`` pins
     - 10 ps
   * - mean of the partition registers (pin arrival plus the partition's own insertion, counted from its pin at the top tree's 50 ps slew limit) against the mean of the top's ``core_clk`` registers
     - 20 ps either way
   * - spread of the ``axi_clk`` and ``core_clk`` registers of the top taken together
     - 25 ps

Skew within a level is bounded by hold rather than by setup. The shortest
path between two registers is a scan link, one flop's output straight into
the scan input of its neighbour. At FF it delivers its bit about 34 ps
after its clock edge, against a scan input hold time of about 7 ps and
the 10 ps hold uncertainty. With the 5% derates, such a link on one leaf
buffer keeps 11.5 ps or more (run C4). The tree's delays at FF are a
little over half of those at SS (run AX1), so a spread of 25 ps at SS is
about 14 ps at FF. A link between the two ends of that spread can
therefore miss hold by a few picoseconds, and repair gives it a hold
buffer. For setup the same 25 ps adds 2.5% of the 1.0 ns period to the
30 ps of uncertainty.

The 600 ps that the partition's port budgets leave outside the partition
(Partition port timing) hold the top register's clock to output, the wire,
the uncertainty and 30 ps of skew between the registers at the two ends of
a path between the levels. We give 10 ps of that skew to the spread among the four copies, so that the one clock
latency in the partition's timing views serves all four, and 20 ps to the
offset between the partition's registers and the top's. The minimum
outside delay of 0 at the partition's inputs counts neither clock to
output nor wire on the top's side, which is about 30 ps at FF, so that
offset cannot break hold at the partition's pins either. The pipelines
that carry ``pulse_start`` and the reset to the four copies have equal
depth, so every copy takes a pulse in the same cycle as long as each of
these paths meets setup and hold. They need nothing more of the tree.

The paths between ``axi_clk`` and ``core_clk`` are timed as synchronous,
and their 80 ps and 60 ps of uncertainty are the chip's 50 ps between the
two ports plus the block's own 30 ps and 10 ps. Nothing in them is left for
an offset between the two trees, so the registers of both clocks are held
to the spread of one.

In the partition the leaves of the tree are formed from the scan chains.
Every run of chain flops behind one clock gate is cut into pieces of at
most 40 flops within 25 um, each with a leaf buffer of its own, and the tree
builder builds the levels above them. A link between two neighbouring chain
flops then shares one leaf and sees no skew. The top keeps the tree
builder's own leaves, since with chain leaves its trees missed the targets
above (runs C5 and C8). Its chains are ordered leaf by leaf instead, once
the tree stands, so that a chain enters each leaf once (run TH1).

At the top the AXI balance puts a chain of buffers of three threshold
flavours ahead of the test clock multiplexer's ``axi_clk`` input, chosen so
that the AXI registers' mean arrival meets the core registers' late at SS
and early at FF, and each partition pin's own clock buffer is sized for the
four pins' mean. Both are judged on estimates priced with the router's
extraction rules, which read the ``axi_clk`` port wire as the final
extraction does (runs TB1 to TB4).

Hold is repaired at a 10 ps margin after the tree and after global route,
with the kit's hold cells (``HB*xp67``) let into those repairs alone. After
the detailed route the top is extracted as sign-off extracts it, and every
endpoint under 5 ps at FF or 10 ps at SS gets a buffer, is routed and is
extracted again. That extraction read at most 1.6 ps more hold at FF than
sign-off on the endpoints under 30 ps (runs HS0 to HS3). The partition keeps
a 20 ps margin and no step after its route.

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - reaches
   * - ``core_rst_n``
     - ``core_clk``
     - the top's core logic, and the partitions through the top register and the partition input register
   * - ``axi_rst_n``
     - ``axi_clk``
     - the AXI slave and register file, and through a synchroniser the core-side access logic
   * - ``trst_n``
     - ``tck``
     - the TAP controller, its instruction register and the BIST control register

The core and AXI resets assert asynchronously and are released through a
two-stage synchroniser whose flops they clear directly. Two flops without
asynchronous reset follow each synchroniser, and every synchronous reset and
every clock gate's reset term is taken from the second. A reset that asserts
in mid cycle therefore reaches the logic only at a clock edge, and cannot
cut a memory access or a gate enable short and so corrupt a word. The AXI
slave's ready and valid outputs alone are gated by the first of the two
flops, so its handshakes close one stage ahead of its synchronous reset and
no transfer is taken from the second ``axi_clk`` edge after ``axi_rst_n``
falls. The slave's logic may still count a handshake in that cycle, and the
reset clears it at the next edge before it writes anything. The minimum
reset lengths in the Interface of cascavel-rtg, Resets, cover these stages,
the two registers to the partitions and the synchroniser of the AXI reset's
core-side copy.

``trst_n`` clears the TAP's registers directly, without a synchroniser, so
that it works with ``tck`` stopped. A release at a ``tck`` edge leaves the
TAP in Test-Logic-Reset or Run-Test/Idle, because in Test-Logic-Reset every
register's next value is its reset value but the state's lowest bit with
TMS low.

- Functional flops have a synchronous reset or none, because no ASAP7 scan
  flop has an asynchronous reset. Asynchronous-reset flops are used only in
  the reset synchronisers, which are bypassed in test mode, and in the
  ``trst_n`` domain, which must clear while ``tck`` is stopped. Both stay out
  of the scan chains.
- Every clock gate's enable includes its domain's reset and a BIST-active
  bit, so gated registers see their reset and run while BIST runs. Every
  macro's clock is gated in its wrapper by the chip enable after the BIST
  multiplexer, so it runs only in cycles with an access, in reset and during
  BIST. The
  Doppler phases, the clutter filter state and the noise source are reset,
  so no loop starts from an unknown value.
- The AXI slave takes a register of the partitions' reset, which is released
  last. While it is set, core-side accesses end with SLVERR and are not
  forwarded, and an access in flight that the core side has not answered
  ends with SLVERR.
- The AXI reset cancels every pending core-side access through its copy in
  the core domain. The slave accepts nothing until both the reset and that
  copy have ended, so no stale response can answer a later read.

Modes
~~~~~

Sign-off has four modes, one SDC each, sharing common files.

.. list-table::
   :header-rows: 1

   * - mode
     - ``core_clk``
     - ``test_mode``
     - ``scan_en``
     - what is timed
   * - ``func``
     - 1.0 GHz
     - 0
     - 0
     - playback and AXI
   * - ``bist``
     - 1.0 GHz
     - 0
     - 0
     - ``func`` with the BIST multiplexers selected, so the March controllers' paths into the macros
   * - ``shift``
     - 100 MHz
     - 1
     - 1
     - scan shift
   * - ``capture``
     - 100 MHz
     - 1
     - 0
     - scan capture

Changing ``test_mode``
~~~~~~~~~~~~~~~~~~~~~~

``test_mode`` changes only while ``core_rst_n`` and ``axi_rst_n`` are both
asserted, and both stay asserted after the change for their minimum lengths
in the Interface of cascavel-rtg, Resets, with the clocks running. This
holds at power-up too, where ``test_mode`` must be settled before those
lengths start. While ``test_mode`` is 1, ``core_clk`` runs at the scan rate,
because it then clocks the AXI registers, whose paths are timed at 10 ns
only.

The rule comes from the test clock multiplexer. Its AND-OR cell has no
consensus term, so that neither clock can pass under the other's select, and
``test_mode`` reaches it twice, once directly and once through the inverter.
A change therefore gives the AXI registers an edge of their own whenever the
two clocks stand at unlike levels, running or stopped, and a short low pulse
when both are high. Under the reset that edge takes only reset values: the
plain stages hold every synchronous reset, the synchronisers' bypass keeps
their input steady because the reset pin and the synchronised value agree,
and the AXI slave's address and data registers, which have no reset, are
loaded before they are read. The same reset clears the scan data that test
mode leaves in the flops. The memories may have been written during capture
and must be loaded again.

Stopping the clocks alone is not enough, since clocks stopped at unlike
levels still give the edge, and a glitch-free multiplexer would not remove
the need for the reset after scan. The test-mode check enters and leaves
test mode on the top netlist under this rule and then reads and writes the
registers. With the rule broken by a pulse on ``test_mode`` during a read,
the extra edge drops the read's response (run W1).

Timing exceptions
~~~~~~~~~~~~~~~~~

In ``func`` and ``bist`` the scan paths are false: those from ``scan_in``,
those through the partitions' ``scan_out`` pins and those to ``scan_out``
(SCAN PATHS in the top's ``func`` and ``bist`` constraints). The partition's
own ``func`` and ``bist`` constraints cut the paths to its ``scan_out`` pins
for the same reason. Inside ``core_clk`` these paths carry nothing:

- Each partition chain ends on a lockup latch, which feeds only the top's
  end flop for that chain through the partition's ``scan_out`` pin. The end
  flop feeds only its ``scan_out`` port.
- ``scan_out`` carries no function outside the shift mode.
- The scan inputs reach only the scan pins of the scan flops, and
  ``scan_en = 0`` deselects those pins in both modes.

The exceptions are needed because the partition's timing views keep their
scan arcs whatever ``scan_en`` holds, so the top cannot see that they are
off. The same paths are timed for setup and hold in ``shift`` and
``capture`` at 100 MHz. The placement constraints cut only their setup, so
that hold repair covers them from the first placement.

Two checks hold the argument to the layout. The floorplan check traces every
partition chain through its end flop to its ``scan_out`` port, and
equivalence in functional mode is proved with ``scan_en`` and ``test_mode``
held at 0 and the scan outputs left out, so no function depends on a cut
path.

The other exceptions are on the asynchronous inputs (``trigger``, the three
resets) and on the two TAP crossings into and out of the core domain. Each
is bounded to one core period, or ``trst_n`` to the TAP's 8 ns, without the
clock trees' latency, and has no hold or removal check. Each enters its
domain through a synchroniser or, as the BIST fail bits do, is held steady
behind a synchronised bit, except ``trst_n``, which has no synchroniser and
whose release at a ``tck`` edge can only leave the TAP in Test-Logic-Reset
or Run-Test/Idle (Resets).

Partition interface
-------------------

This section is the contract between the partition and the top.

``echo_partition`` has no parameters: ``LANES`` and every width come from
``cascavel_pkg``. Every input is registered next to its pin, and every
output leaves a register. The reset arrives already synchronised and is
sampled like data.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - synchronous reset, active low, from a register of the top
   * - ``pulse_start``
     - in
     - 1
     - one-cycle pulse, starts a pulse
   * - ``pulse_commit``
     - in
     - 1
     - with ``pulse_start``: the shadow sets are complete, copy them
   * - ``cfg_run``
     - in
     - 1
     - playback enabled
   * - ``cfg_code_length``
     - in
     - 12
     - ``CODE_LENGTH``
   * - ``param_valid``
     - in
     - 1
     - writes one target's shadow set
   * - ``param_target``
     - in
     - ``TARGET_BITS``
     - local target, lane ``[TARGET_BITS-1:3]``, slot ``[2:0]``
   * - ``param_delay``, ``param_step``, ``param_gain``, ``param_phase``
     - in
     - 12, 32, 16, 16
     - the target's delay, Doppler step, effective gain and pattern phase
   * - ``code_req``, ``code_write``
     - in
     - 1
     - one-cycle request to a code memory, and its direction
   * - ``code_lane``, ``code_addr``, ``code_wdata``
     - in
     - ``LANE_BITS``, 8, 64
     - lane, word and write data
   * - ``code_rvalid``, ``code_rdata``
     - out
     - 1, 64
     - read data, a fixed number of cycles after the request
   * - ``bist_start``
     - in
     - 1
     - one-cycle pulse, starts March C- on the partition's memories
   * - ``bist_done``, ``bist_fail``
     - out
     - 1, ``LANES``
     - done (cleared by the next start), and one fail bit per code memory
   * - ``sum_valid``, ``sum_i``, ``sum_q``
     - out
     - 1, ``SUM_WIDTH``, ``SUM_WIDTH``
     - the partition's sum of one sample, signed
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - in
     - 1, 1, 6
     - scan controls and chain inputs
   * - ``scan_out``
     - out
     - 6
     - chain outputs, tied low until the chains are stitched

Partition timing
~~~~~~~~~~~~~~~~

All counts are in core cycles, where cycle ``c`` is the period after rising
edge ``c``.

- The ring index of every lane is 0 in the first cycle in which the
  partition's input reset register reads released, and then counts up by one
  each cycle, modulo 8. The slot at the ring's head is the ring index.
- If the partition's ``pulse_start`` input register is high in cycle ``t``,
  window 0 of the new pulse is cycles ``t+1`` to ``t+8``, window ``n`` is
  cycles ``t+1+8n`` to ``t+8+8n``, and the sample counter saturates at 8191.
- The sum of window ``n`` leaves the partition's output register
  ``PART_LATENCY = 14`` cycles after the window's last cycle, so
  ``sum_valid`` is high in cycle ``t+22+8n``.
- A window that a ``pulse_start`` cuts short gives no ``sum_valid``. With
  ``cfg_run`` low no window starts, and a window in progress is dropped.
- With ``pulse_commit`` high beside ``pulse_start``, each slot takes its
  shadow set into its active set at its head pass in window 0. A shadow
  write for a target that arrives before that pass would be lost, so the
  top sends the first parameter of a load no earlier than 10 cycles after
  the ``pulse_start`` that started it.
- Code memory requests come only while the lanes are stopped. The
  partition performs a request only in a cycle in which its input reset
  register reads released, so a request that meets the reset at the input
  registers, or that they hold from their start state, is dropped. The
  top's access logic sends no request in the cycle in which the core reset
  reaches the partitions. An access whose request would leave then is not
  answered, and the reset ends it with SLVERR.

The top registers ``pulse_start`` and ``core_rst_n`` once before the
partition pins and once more inside the partition, so the head slot in
cycle ``c`` is ``(c - R - 5) mod 8`` and window ``n`` starts in cycle
``T + 5 + 8n`` in the terms of the Interface of cascavel-rtg. The top's six
stages from the partition pins to the DAC pins (input register, three adder
stages, saturation and the DAC register) bring sample ``n`` to the DAC in
cycle ``T + 32 + 8n``.

Partition port timing
~~~~~~~~~~~~~~~~~~~~~

Every partition port is registered at both ends, in the partition next to
its pin and in the top, so a path between the levels holds one register's
clock-to-output, the wire between the two and the other register's setup.
We give the wire's side the larger share. The partition's constraints set
the outside share as input and output delays, and the partition keeps the
rest. As at the top, the budgets count from the mean clock arrival at the
partition's registers, and the top's tree is balanced to the clock latency
that the partition's timing views give.

.. list-table::
   :header-rows: 1

   * - ports
     - modes
     - period
     - outside the partition
     - inside the partition
   * - every port but the scan ports
     - ``func``, ``bist``
     - 1.0 ns
     - 600 ps
     - 400 ps
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - ``shift``, ``capture``
     - 10.0 ns
     - 6.0 ns
     - 4.0 ns
   * - ``scan_out``
     - ``shift``, ``capture``
     - 10.0 ns
     - 3.0 ns
     - 7.0 ns

The minimum outside delay is 0 on every port, so the partition meets hold
at its pins on its own. The scan inputs get the same 60% as the other
inputs, which equals the top's outside share at its scan pins. The top's
wire from its south pins to the notch therefore has no share of its own in
the partition's budget, and the top's timing of the two scan modes,
through the partition's timing views, covers it. A partition chain ends on a lockup
latch that passes data at the falling edge, so ``scan_out`` changes about
5 ns after the rising edge and the 7 ns inside share holds it. The top's
wire to the end flop then has 3 ns.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge
     - budget inside the block
   * - AXI4-Lite slave
     - ``s_axi_*``
     - west
     - 1,000 ps each way, on ``axi_clk``
   * - trigger
     - ``trigger``
     - west
     - asynchronous
   * - AXI clock
     - ``axi_clk``
     - west
     -
   * - resets
     - ``core_rst_n``, ``axi_rst_n``
     - west
     - asynchronous
   * - DAC
     - ``dac_i``, ``dac_q``, ``dac_valid``
     - east
     - 400 ps out, on ``core_clk``
   * - core clock
     - ``core_clk``
     - south
     -
   * - TAP
     - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - south
     - 8 ns (inputs sampled on the rising edge, ``tdo`` launched on the falling edge)
   * - scan
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - south
     - 4 ns each way at 100 MHz

The budgets count from the mean clock arrival at the port registers, so the
clock's insertion delay is not charged to them. Sign-off holds those
registers near the mean. Inputs are driven by a ``BUFx2`` and outputs see
4 fF.

Floorplan
---------

Shape
~~~~~

The die is a rectangle with one partition at each corner, mirrored so that
every notch faces the centre. A partition is an L, a rectangular bounding
box less a square notch at its inner corner, and its pins lie only on the two
notch edges. Top ports sit on their edge at the mouth of that edge's
channel, because nothing but M7 can cross a partition.

The top's logic and its three memories stand in the central square that
the four notches and the crossing of the channels form, equally far from
all four partitions. The channels are 8.616 um wide and carry the top's
wires from the edge ports alone (Top outline).

Every side and offset is a multiple of 8.64 um vertically and 1.728 um
horizontally. 8.64 um is the least common multiple of two cell rows
(0.54 um) and the track pitches of the horizontal layers M2, M4 and M6
(0.27 um per seven M2 tracks, 0.048 and 0.064 um). 1.728 um is the least
common multiple of the site width (0.054 um) and the pitches of the vertical
layers M1, M3, M5 and M7 (0.036, 0.036, 0.048 and 0.064 um). Mirrored
about their centre lines, the pins of the east and north copies would
still fall half an M4 or M5 pitch off the top's tracks, so the router moves
those copies by 0.024 um (Top outline). Their pins then stand on the top's
tracks, while their rows and M6 and M7 tracks stand 0.024 um off the
top's. Rows and straps inside a partition belong to the partition alone,
so nothing of the top has to line up with them.

Notch
~~~~~

The notch is sized so that the central square holds the top's cells
``A_t`` and memories ``M_t`` at the partitions' 54% utilization. Its side
``N`` is the smallest multiple of 8.64 um with
``2N + w >= sqrt((A_t + M_t) / 0.54)``, where ``w`` is the channel width,
the largest grid step not over 10 um (8.64 um). ``A_t`` counts every flop
of the synthesized top at the area of the scan flop that replaces it, and
adds the 24 end flops of the partition chains and a lockup latch for each
of the 8 top chains. ``M_t = 16.72 x 42.0 + 8.36 x 42.0 + 16.72 x 84.0 =
2,458 um2``. The table gives the figures of run N13.

.. list-table::
   :header-rows: 1

   * - size
     - value
   * - top cell area ``A_t``, 18,541 cells at synthesis
     - 3,226 um2
   * - top memory area ``M_t``
     - 2,458 um2
   * - square side needed, ``sqrt((A_t + M_t) / 0.54)``
     - 102.60 um
   * - notch ``N``
     - 51.84 um (43.2 um would leave a 95.04 um square, 63% full)
   * - central square ``2N + w``
     - 112.32 um on a side, 12,616 um2, 45% full at synthesis

The floorplan check works the rule out again from the synthesized netlist
and fails when the notch differs from it.

Partition outline
~~~~~~~~~~~~~~~~~

The partition's outline is worked out from its synthesized netlist as the
floorplan starts. The cell area ``A_p`` counts every flop at the area of the
scan flop that replaces it and adds one lockup latch per chain, and ``M_p``
is the area of the code memories. The core stands ``m = 0.54 um`` inside the
die, so that no rail reaches the die edge and the supply pins stay on M6.

- The core's L must hold ``A_L = (A_p + M_p) / 0.54``.
- The height ``H`` is the multiple of 8.64 um nearest to
  ``sqrt(A_L + (N - m)^2) + 2m``.
- The width ``W`` is the narrowest multiple of 1.728 um for which the core's
  L, ``(W - 2m)(H - 2m) - (N - m)^2``, holds ``A_L``.

The table gives the figures of run P5.

.. list-table::
   :header-rows: 1

   * - size
     - value
   * - cell area ``A_p``
     - 3,564 um2 (19,942 cells)
   * - code memory area ``M_p``
     - 3 x 16.72 x 42.0 = 2,107 um2
   * - L needed, ``A_L``
     - 10,500 um2
   * - die ``W x H``
     - 119.232 x 112.32 um, 13,392 um2
   * - notch ``N``
     - 51.84 um
   * - core L
     - 10,511.5 um2
   * - utilization
     - 53.9% at the floorplan, 55.0% after placement (runs P4 and P5)

The partition's die is its bounding box, and the notch holds no row, cell,
signal wire or supply strap of the partition beyond 0.15 um of its edges,
where the routing blockage stands, the pins' end-of-line keep-out. Strap
ends, wire ends and via enclosures reach up to 0.13 um past the edges
(run P5). With the L as
a polygonal die, the router took the die's notch for an obstruction at
every pin on a notch edge (run P3). The partition's abstract leaves the notch open on
every layer, so the top's wires reach the pins across it. Along the notch
edges, in a band 0.8 um deep, the abstract gives the partition's wires and
vias exactly, and each pin runs on over its own wire where that continues
in line behind it. The rest of the L is closed on M1 to M6. The top keeps
its vias out of the band and lands on the pins on their own layers.

The partition has 300 signal pins. They are 0.3 um long and end on the
notch edges, 238 on the west edge on M4 (pulse and configuration, the
parameter bus and the code memory access) and 62 on the south edge on M5
(clock and reset, the sums, BIST and scan). Each group runs outward on
every second track from 2 um off the inner corner, where the wires of both
edges turn. A 51.84 um edge gives about 519 such places on M4 and on M5,
so the west edge is under half full and the south edge an eighth. The pins
stay packed at the inner corner rather than spread over the longer edge,
because the top's logic that they serve stands in the central square
beside that corner.

Lane 0 fills the north arm of the L, lane 1 the east arm and lane 2 the
corner between them. Lane 0's code memory stands beside the notch's west
edge at the inner end of the north arm, against the core's north edge, and
ends 9.3 um above the notch's inner corner. The
memories of lanes 1 and 2 stand side by side below the notch's south edge,
lane 1's against the core's east edge and lane 2's west of it, with an 8 um
channel between them for lane 1's pin wires. All three are placed R0, so
their pin edges (west) face their lanes. Each stands 1.728 um back from its
notch edge, room for the vias of the pins beside it, and the rows in that
gap are left out because they are too short for taps. The macros block M1
to M4 only, so the wires from the notch pins cross them on M5 and M6.

Top outline
~~~~~~~~~~~

The die is ``2W + w`` by ``2H + w``, with the partition's ``W`` and ``H``
and ``w = 8.64 um``. The router moves the two east partitions and the two
north ones by 0.024 um towards the centre, so that their pins land on its
tracks, and the channels are 8.616 um.

.. list-table::
   :header-rows: 1

   * - size
     - value
   * - die
     - 247.104 x 233.28 um, 57,644 um2
   * - central square
     - 112.32 um on a side (112.296 um as placed), 12,616 um2
   * - top cells after routing (run N13)
     - 23,421 logic cells, 3,659 um2, with the memories 48.5% of the square

The placer, the legalizer and the grid builder take a hardened block as its
bounding box, and the tap placement leaves out taps beside it (run N10).
From the grid on, each partition is
therefore placed as a stand-in: the rectangle at the outer corner of its L,
with the partition's pins, obstructions and timing views. The arms of the L
carry no rows and have placement blockages, and the notches have rows. The
channel arms outside the central square carry the wires from the ports
alone and have no rows, so every top cell and memory stands in the square.
The partitions' own masters come back before the final
database and every view that leaves the flow.

The memories stand in two columns across the middle of the central square,
clear of the partitions' pins, which lie near its corners. The target and
antenna-pattern tables stand one above the other west of the vertical
channel, with their pin edges facing the parameter engine and the AXI
slave in the square's west half. The clutter profile stands east of the
channel with its pin edge facing it, and the adder tree and the DAC
registers take the east half. The 24 end flops of the partition chains
start at their ``scan_out`` pins and are left to the placer, which puts
them in the central square by the partitions' scan pins, most along its
south edge. The rest of the top's logic is left to the placer too.

The west channel carries 118 port signals (the AXI bus, ``trigger``,
``axi_clk`` and both resets), the south channel 72 and the east channel 33.
Ports take every second M4 track on the west and east edges and every
second M5 track on the south edge, centred in the channel's mouth. The
8.64 um mouth gives 90 places on one layer, so the west edge puts the AXI
read channel on M6.

Spare cells
~~~~~~~~~~~

Each level carries spare gates so that a later logic change can be made
in the metal layers alone, with the base layers of the released layout
kept. Revision 2 needed 34 new cells, which could only be placed, so its
ECO changed the base layers. With spares, a change of that size takes
gates that already stand near the logic and rewires them.

Spares come in groups of eleven cells, all RVT and all of masters that
the flow may use:

.. list-table::
   :header-rows: 1

   * - cells
     - master
     - inputs tied
   * - two inverters
     - ``INVx1``
     - one low, one high
   * - NAND2
     - ``NAND2x1``
     - high
   * - NOR2
     - ``NOR2x1``
     - low
   * - AOI21
     - ``AOI21x1``
     - ``A1`` and ``A2`` high, ``B`` low
   * - OAI21
     - ``OAI21x1``
     - ``A1`` and ``A2`` low, ``B`` high
   * - XOR2
     - ``XOR2x1``
     - low
   * - buffer
     - ``BUFx2``
     - low
   * - scan flop
     - ``SDFHx1``
     - ``D``, ``SI``, ``SE`` and ``CLK`` low
   * - tie cells
     - ``TIELOx1`` and ``TIEHIx1``
     - (drive the group's inputs)

- A group stands at every point of a 17.28 um grid over the core whose
  footprint lies on rows and keeps 2 um from every macro and hard
  blockage. The rows are exactly where the level's logic stands, so the
  groups cover the partition's L, never its notch, and the top's central
  square, never the partitions.
- The partition holds 25 groups, 275 cells or 1.22% of its 22,557 logic
  cells (run NP5), and the top 21 groups, 231 cells or 1.08% of its 21,487
  (run NT8). The layout checks hold the share under 2% of the logic
  cells.
- Spares are put in after global placement, before every repair. Their
  gates and tie cells are dont_touch, so no repair resizes or removes them.
- The flop stays free of dont_touch, which would stop the tree builder.
  Its clock is tied low, so no clock reaches it, it joins no tree and has
  no timing path. It is a scan flop, so that a change which wires it in
  can put it on a chain as well, but until then it stays off the chains:
  stitching and the chain checks leave out the ``spare_`` names.
- Every output is left open. No input of a spare is shared with the
  level's logic.
- Every spare's name starts with ``spare_``, then its group's number and
  its function (``spare_12_nand2``). The tie nets are ``spare_12_low`` and
  ``spare_12_high``.

Power
-----

Partitions route signals and supplies on M1 to M6, with their supply pins on
M6. The top routes signals on M1 to M7, and its grid uses M7 to M9, with M8
and M9 for supplies only.

Supply enters from bumps on one 50 um array across the die, with VDD and VSS
alternating in a checkerboard, so each rail's nearest bumps are 70.7 um
apart. The array is centred on the die with VDD at the centre, which gives 25
bumps (13 VDD, 12 VSS) on the 247.104 x 233.28 um die. The flow
and sign-off read the same list of bump coordinates.

Peak load is all 96 targets at full gain with clutter and noise on, and the
bench's workload run plays exactly that. The macros are counted at 2.5 mW
for each 256x64, 1.5 mW for the 256x32 and 4 mW for the 256x128, 38 mW in
all.

The requirement is a static drop within 3% per rail at 1.25 times peak-load
power. Static drop is proportional to current, so at the workload's own
power the limit is 3% / 1.25 = 2.4%. A partition's cells see the top grid's
drop at the partition pins plus the partition's own, so the two levels share
the 2.4%. The top carries the whole block's current from the bumps down to
M7 and gets 1.8%. A partition takes its current from M6 pins spread over its
own area and gets 0.6%.

.. list-table::
   :header-rows: 1

   * - level
     - limit at workload power
     - at 0.7 V
   * - ``cascavel``
     - 1.8%
     - 12.6 mV
   * - ``echo_partition``
     - 0.6%
     - 4.2 mV
   * - sum, against 3% at 1.25 times peak
     - 2.4%
     - 16.8 mV

Test
----

Scan chains
~~~~~~~~~~~

There are 32 chains, 6 in each partition instance and 8 in the top. Each
chain is within 5% of its level's mean length and is ordered by placement.
Flops become ``SDFHx*`` scan flops after the floorplan. These have only an
inverting output, so chains invert, and the chain order files give each
chain's flops in shift order with their polarity.

.. list-table::
   :header-rows: 1

   * - chains
     - ``scan_in`` and ``scan_out`` bits
   * - ``u_part_sw`` chain ``j``
     - ``j``
   * - ``u_part_se`` chain ``j``
     - ``6 + j``
   * - ``u_part_nw`` chain ``j``
     - ``12 + j``
   * - ``u_part_ne`` chain ``j``
     - ``18 + j``
   * - top chain ``j``
     - ``24 + j``

- A lockup latch (``DLLx1``) sits wherever a chain changes clock domain, as
  between the AXI registers behind the test clock multiplexer and the rest of
  the top, and at the end of every partition chain.
- The lockup latch passes data at the falling edge, about 5 ns after the
  rising edge at 100 MHz, which is too late for the 4 ns scan output budget.
  Each partition chain therefore enters one rising-edge flop in the top
  before its ``scan_out`` pin. That flop counts in the chain's length.
- The TAP's registers, the BIST registers on ``tck``, the reset
  synchronisers and the first stage of every other synchroniser stay out of
  the chains (Test notes for cascavel-rtg, Left off the chains).
- Clock gates with a test enable (``ICGx*``) gate each lane's datapath and
  shadow set, every memory macro, ``clutter_gen``, ``noise_gen`` and the
  core access logic's capture registers. The test enable forces them on in
  test mode.

Memory BIST
~~~~~~~~~~~

March C- runs on all 15 macros at once at 1.0 GHz. It is ten operations per
word, up (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0) and
up (r0), so 2,560 cycles for a 256-word memory at one operation per cycle,
with no gap between elements. Every macro has 256 words and its own
controller, 15 in all, so all finish together.

The TAP's ``BIST_CTRL`` start bit crosses into the core domain through one
synchroniser and reaches the partitions as ``bist_start``. Done comes back
to the TAP through a synchronised done bit, and the fail bits are held
steady while done is set. A BIST destroys the memories' contents.

The requirement is a passing BIST, TAP access included, within 20,000 core
cycles. One TCK period is 20 core cycles, so we keep the TAP sequence short.

.. list-table::
   :header-rows: 1

   * - step
     - TCK cycles
     - core cycles
   * - ``trst_n`` pulse, released with TMS high, and move to Run-Test/Idle
     - 3
     - 60
   * - 4-bit instruction scan of ``BIST_CTRL``
     - 10
     - 200
   * - 1-bit data scan of the start bit
     - 6
     - 120
   * - start synchroniser, March C- and done synchroniser, waited in Run-Test/Idle
     - 130
     - about 2,600
   * - 4-bit instruction scan of ``BIST_STATUS``
     - 10
     - 200
   * - 17-bit data scan of the status
     - 22
     - 440
   * - total
     - 181
     - about 3,620

The shortest sequence therefore takes about 3,620 core cycles against the
limit of 20,000. The bench's ``bist`` run on the RTL also reads ``IDCODE``,
checks ``BYPASS`` and polls the status until done, and measures
``bist_cycles`` at 7,351 (runs SO13 and SO15).

Sign-off
--------

Both levels are signed off by the sign-off command against the limits of
``cascavel`` and ``echo_partition``, in the four modes above at the slow
and fast corners. The limits plan 48,000 cells for the partition and 32,000
for the top, and allow synthesis up to 1.5 times that. The bench has eleven
runs: ``workload``, ``ring_phase``, ``bank``, ``clutter``, ``latency``,
``bist``, ``registers``, ``core_reset``, ``axi_reset``, ``tap_reset`` and
``all_resets``. It prints these figures, which the limits hold as goals.

.. list-table::
   :header-rows: 1

   * - figure
     - meaning
     - goal
   * - ``cycles_per_sample``
     - longest ``dac_valid`` interval within a pulse in the workload run, leaving out the one that spans a trigger
     - exactly 8
   * - ``trigger_latency_cycles``
     - largest latency seen from a trigger to the first sample of a zero-range target
     - at most 40
   * - ``trigger_latency_spread_cycles``
     - largest less smallest latency over triggers at random phases
     - at most 1
   * - ``bist_cycles``
     - core cycles from the first TAP reset to the read of a passing BIST status
     - at most 20,000

Two more benches drive a level's own pins. The partition's
bench (``tests/echo_partition_tb.sv``) runs as an extra bench of the
partition's sign-off. The block's port bench (``tests/cascavel_port_tb.sv``)
changes the clutter coefficients, the enables and ``CONTROL`` during
playback, turns clutter on for 24 cycles, reads the clutter profile while
clutter plays, and resets the core side in each cycle around a code
write. It reads the partitions' pins, so it runs in the simulator
(``make port-bench``) and not in sign-off.

Our own scripts measure what the sign-off command does not:

- partition utilization on the L-shaped area, and the floorplan's sizes, pin
  sides, macro orientations and routing layers, every top cell and memory
  in the central square, and the notch against its sizing rule,
- the clock-tree targets (Clock trees),
- the SLVT share of each level, at most 35% of its cells,
- chain count, balance, order and lockup latches, and a scan shift
  simulation through every chain,
- a four-state reset simulation in which no control output is unknown after
  reset,
- memory BIST run through the TAP on both levels' final netlists together,
  and again with a stuck read bit in two memories, which must fail,
- entry to and exit from test mode under reset on the final netlists, and
  again outside that rule, which must fail,
- flat timing across the hierarchy, with each partition's parasitics.

A figure that rests on the fakeram views' typical timing is an estimate, and
the run records say so.
