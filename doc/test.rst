Test notes for cascavel-rtg
===========================

.. include:: generated/test_values.inc

``cascavel`` is tested through three structures. Every functional flop
outside the TAP and the synchronisers is a mux-D scan flop on one of 32
chains, 6 in each of the four ``echo_partition`` copies and 8 in the top.
Each of the 15 SRAM macros has its own March C- controller behind a BIST
multiplexer in its wrapper. An IEEE 1149.1 TAP starts the 15 controllers
together and reads their result. BIST runs in mission mode at the core
clock, and scan runs with ``test_mode`` high at 100 MHz.

Figures that depend on the layout are written from the routed layouts, the
final netlists and the logs of the runs by ``scripts/test_figures.py`` into
``doc/generated/``, and included here. They must be made again after every
layout (see `Figures that follow the layout`_). The figures here are those
of the repaired base, run NP5 for the partition and the ECO'd top of run
E5, and of the gate-level bench in the sign-off runs SO24 and SO28.
Release 1.2's were those of NP4, E4, SO20 and SO22, and release 1.1's
those of P5, E2, SO13 and SO16.

Test pins
---------

All test pins are on the south edge. Budgets count from the mean clock
arrival at the block's port registers, as in the Integration notes, Clocks.

.. list-table::
   :header-rows: 1
   :widths: 20 8 40 32

   * - port
     - dir
     - use
     - timing
   * - ``tck``
     - in
     - TAP clock, asynchronous to the others, may be stopped
     - 50 MHz at most
   * - ``trst_n``
     - in
     - TAP reset, active low, asynchronous
     - at least 20 ns low
   * - ``tms``, ``tdi``
     - in
     - TAP mode and data
     - valid from 12 ns after a rising edge of ``tck`` until the next one, which a change at the falling edge meets
   * - ``tdo``
     - out
     - TAP data out, 0 outside Shift-IR and Shift-DR
     - launched on the falling edge of ``tck``, valid 2 ns before the next rising edge
   * - ``test_mode``
     - in
     - 1 in shift and capture, 0 in mission mode and BIST
     - static, changed only while ``core_rst_n`` and ``axi_rst_n`` are asserted (Specification of cascavel-rtg, Changing ``test_mode``)
   * - ``scan_en``
     - in
     - 1 shifts the chains, 0 captures
     - as ``scan_in``
   * - ``scan_in[31:0]``
     - in
     - chain inputs
     - valid from 6 ns after a rising edge of ``core_clk`` until the next rising edge
   * - ``scan_out[31:0]``
     - out
     - chain outputs
     - valid from 4 ns after a rising edge of ``core_clk`` until the next one
   * - ``core_clk``
     - in
     - core clock, and the scan clock in test mode
     - 1.0 GHz for BIST, 100 MHz in shift and capture

Test access port
----------------

The TAP has the four instructions below and no boundary-scan register,
since the block is embedded in a larger die. The instruction register is 4
bits long and captures ``0101``. Instructions and data shift in and out bit
0 first. ``tdo`` is driven low, not released, outside Shift-IR and
Shift-DR, so it must not share a net with another driver.

.. list-table::
   :header-rows: 1
   :widths: 18 12 20 12 38

   * - instruction
     - opcode
     - data register
     - length
     - note
   * - ``IDCODE``
     - ``0001``
     - identification
     - 32
     - selected after every TAP reset
   * - ``BIST_CTRL``
     - ``1000``
     - BIST control
     - 1
     - start bit
   * - ``BIST_STATUS``
     - ``1001``
     - BIST status
     - 17
     - done, pass and 15 fail bits
   * - ``BYPASS``
     - ``1111``
     - bypass
     - 1
     - also selected by every other opcode, ``0000`` included

The identification register captures ``0x1CA5C001``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - value
   * - [31:28]
     - version
     - ``0x1``
   * - [27:12]
     - part number
     - ``0xCA5C``
   * - [11:1]
     - manufacturer identity
     - ``0x000``, to be set for the chip that holds the block
   * - [0]
     - fixed
     - 1

The data registers behave as follows at Capture-DR and Update-DR.

.. list-table::
   :header-rows: 1
   :widths: 18 10 36 36

   * - register
     - length
     - Capture-DR loads
     - Update-DR
   * - identification
     - 32
     - ``0x1CA5C001``
     - nothing
   * - bypass
     - 1
     - 0
     - nothing
   * - BIST control
     - 1
     - the start bit
     - writes the start bit, and a rising start bit starts BIST
   * - BIST status
     - 17
     - the status below
     - nothing

.. list-table:: BIST status register
   :header-rows: 1
   :widths: 10 30 60

   * - bit
     - name
     - meaning
   * - 0
     - done
     - every controller has finished since the last start
   * - 1
     - pass
     - done, and no fail bit set
   * - 2 to 13
     - fail of code memory ``g`` = 0 to 11, in bit ``2 + g``
     - ``g = 3p + l`` for partition ``p`` (0 ``u_part_sw``, 1 ``u_part_se``, 2 ``u_part_nw``, 3 ``u_part_ne``) and lane ``l``, macro ``u_part_*/g_lane[l].u_lane.u_code_memory.u_macro`` (``fakeram_256x64``)
   * - 14
     - fail of the target table
     - ``u_target_table.u_macro`` (``fakeram_256x64``)
   * - 15
     - fail of the antenna-pattern table
     - ``u_antenna_table.u_macro`` (``fakeram7_256x32``)
   * - 16
     - fail of the clutter profile
     - ``u_clutter_profile.u_macro`` (``fakeram_256x128``)

The fail bits read 0 until done is set. Done, pass and the fail bits then
hold until the next start or a core reset, so a passing run reads
``0x00003`` (bits 16 to 0).

Resets
~~~~~~

``trst_n`` and five ``tck`` cycles with ``tms`` high both reset the TAP.
Neither touches the core side, which keeps the last BIST result, and
neither stops a BIST that is running.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - register
     - ``trst_n`` low
     - five ``tms`` high cycles
     - ``core_rst_n`` low
   * - TAP controller
     - Test-Logic-Reset at once, ``tck`` running or not
     - Test-Logic-Reset at the fifth rising edge, from any state
     - not touched
   * - instruction
     - ``IDCODE`` at once
     - ``IDCODE`` at the next rising edge in Test-Logic-Reset
     - not touched
   * - start bit
     - 0 at once
     - 0 at the next rising edge in Test-Logic-Reset
     - not touched
   * - ``tdo``
     - 0 at once
     - 0, since no shift state is reached
     - not touched
   * - done, pass and fail bits
     - kept
     - kept
     - cleared, and a BIST that runs is stopped

The shift registers of the instruction and the data registers have no
reset, and each is loaded at Capture-IR or Capture-DR before it reaches
``tdo``. Because a TAP reset clears the start bit, the first Update-DR of
``BIST_CTRL`` with a 1 after any TAP reset starts BIST.

Memory BIST
-----------

Each controller runs March C- over its macro's 256 words, one operation
per core cycle, with all-zero and all-one words:
up (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), up (r0).
That is 2,560 operations with no gap between elements. A controller's fail
bit is set when any word read in the five read elements differs from the
expected word in any bit. It locates a fault to one macro with its BIST
multiplexer and read path, and gives no address or bit. A complete run
leaves every word of every macro at 0, so playback data must be loaded
again afterwards.

Before a run, the block must be in mission mode with its clocks and resets
in their normal relation:

- ``core_clk`` at 1.0 GHz and ``axi_clk`` at 500 MHz, both running,
- ``core_rst_n`` and ``axi_rst_n`` applied for their minimum lengths and
  released (Interface of cascavel-rtg, Resets),
- ``test_mode`` and ``scan_en`` at 0,
- ``RUN`` at 0, its value after reset, so that no lane reads its code memory.

Sequence
~~~~~~~~

The shortest sequence is below, with TMS and TDI given per ``tck`` cycle
from Run-Test/Idle and TDI bit 0 first.

.. list-table::
   :header-rows: 1
   :widths: 6 34 44 16

   * - step
     - operation
     - TMS, TDI
     - ``tck`` cycles
   * - 1
     - TAP reset, then Run-Test/Idle
     - ``trst_n`` low for one cycle (20 ns or more) with TMS 1, then high for one cycle with TMS 1, then TMS 0
     - 3
   * - 2
     - instruction scan of ``BIST_CTRL``
     - TMS 1 1 0 0, shift TDI 0 0 0 1 with TMS 0 0 0 1, then TMS 1 0
     - 10
   * - 3
     - data scan of the start bit
     - TMS 1 0 0, shift TDI 1 with TMS 1, then TMS 1 0
     - 6
   * - 4
     - wait in Run-Test/Idle
     - TMS 0
     - |bist_wait_tck|
   * - 5
     - instruction scan of ``BIST_STATUS``
     - TMS 1 1 0 0, shift TDI 1 0 0 1 with TMS 0 0 0 1, then TMS 1 0
     - 10
   * - 6
     - data scan of the status, reading TDO at each shift
     - TMS 1 0 0, shift 17 bits of TDI 0 with TMS 1 on the last, then TMS 1 0
     - 22

``trst_n`` is released while TMS is high, so that the controller stays in
Test-Logic-Reset whatever the release's timing against ``tck``. Five cycles
with TMS high, then one with TMS low, may replace step 1 where ``trst_n`` is
not wired. The start bit rises at the last rising edge of
step 3. It reaches the top's controllers through a two-flop synchroniser
and one register, and the partitions' one cycle later through their input
register. The March takes 2,560 cycles, and done comes back through the
partitions' output register and the done register of the BIST control, so
it is set at most 2,570 core cycles after the update. The done synchroniser
on ``tck`` adds up to three ``tck`` periods, so the status must be captured
at least 2,630 core cycles (131.5 ``tck`` cycles) after the update. Step 6
captures it ``W + 13`` ``tck`` cycles after the update for a wait of ``W``,
so at 50 MHz the wait must be 119 cycles or more. We use |bist_wait_tck|,
which leaves 11 ``tck`` cycles to spare. At another ``tck`` rate the wait
must still bring the capture 2,630 core cycles after the update. Instead of
a fixed wait, the status can be polled with one-bit data
scans, six ``tck`` cycles each, until bit 0 (done) reads 1, and then read in
full.

The sequence takes 181 ``tck`` cycles, 3,620 core cycles at 50 MHz, and
184 with the reset by ``tms``, against the requirement of 20,000 core
cycles. On the final netlists of runs NP5 and E5 the two took
|bist_sequence_cycles| and |bist_tms_sequence_cycles| core cycles and read
a passing status at the first attempt. Polled every six ``tck`` cycles,
done was first captured |bist_done_cycles| core cycles after the start
bit's update, and the poll before it still read 0 (``make bist-tap``,
`Results`_).

To run BIST again, write the start bit to 0 and then to 1, or repeat the
whole sequence, whose TAP reset clears the start bit. Writing a 1 over a 1
starts nothing. A core reset during a run stops every controller, and the
status then reads 0 until the next run has finished. The core side sees the
start bit only through its edge, so a start bit left at 1 through a core
reset does not start BIST again.

Ports while BIST runs
~~~~~~~~~~~~~~~~~~~~~

BIST runs from the cycle after the start bit's edge reaches the core side
until done is set.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ports
     - behaviour
   * - ``dac_i``, ``dac_q``, ``dac_valid``
     - ``dac_valid`` stays low and the samples hold, with ``RUN`` at 0
   * - AXI4-Lite
     - registers on the AXI side and ``STATUS`` and ``SCAN_POS`` answer as usual. Every memory access ends with SLVERR and is not performed.
   * - ``trigger``
     - ignored, since ``RUN`` is 0
   * - ``tdo``
     - TAP data as usual
   * - ``scan_out``
     - toggles with the last flop of each chain, and carries no meaning outside the shift mode

Every clock gate, those of the memory macros included, is open while BIST runs.

Scan
----

After the floorplan, the flow swaps each functional flop for the ``SDFH``
scan flop of the same drive and threshold voltage, with ``SE`` on
``scan_en``, and stitches the chains by placement (``scripts/scan_chains.tcl``
with each level's ``scan_stitch.tcl``). ``SDFH`` has an inverting output
only, so every flop inverts. Chain ``i`` runs from ``scan_in[i]`` to
``scan_out[i]``. Bits 0 to 23 belong to the partitions, six per copy in
the order ``u_part_sw``, ``u_part_se``, ``u_part_nw``, ``u_part_ne``, and
bits 24 to 31 to the top.

- Each partition holds a single clock domain. Its chains have
  |partition_chain_flops| flops and end on a lockup latch (``DLLx1``,
  open while the clock is low), because the top's end flop for the chain sits
  on another branch of the clock tree.
- The latch passes its bit at the falling edge, too late for the 4 ns output
  budget, so each partition chain then enters one rising-edge end flop in
  the top (``scan_end_i``, a ``DFFHQNx1``) before its ``scan_out`` pin.
  With it, a partition chain at the top is |partition_chain_flops_at_top|
  flops long.
- The top's chains have |top_chain_flops| flops. The top has two clock
  domains in test mode, ``core_clk`` and the AXI registers behind the test
  clock multiplexer, which ``test_mode`` also sets to ``core_clk``. Each
  chain takes its ``core_clk`` flops first. In |top_lockup_chains| chains the
  AXI flops follow behind a lockup latch on the clock of the last
  ``core_clk`` flop, |top_lockup_latches| latches in all. The other top
  chains hold ``core_clk`` flops alone.
- A top chain ends on a rising-edge flop and needs no latch at its end.

The chains hold |scan_flops| flops, and the longest is |longest_chain|.

Revision 2 adds one flop to the top, ``u_register_file.dac_format``, the
``CONTROL[4]`` field (Specification of cascavel-rtg, Revision 2). It is an
AXI register, so the ECO puts it on the chain of the AXI register beside it,
chain 29 (``scan_in[29]``) on the repaired base, right after
``u_register_file.noise_level[6]`` and in the same clock domain, so no
lockup latch is needed. Chain 29 grows by one flop, and every element after
the new flop changes polarity, as does ``scan_out[29]``. The other 31
chains are unchanged. The tables below
are those of the ECO'd top.

.. include:: generated/scan_chains.inc

The positions count every element of the order file, latches included.
The last column says whether ``scan_out`` gives the bit that was shifted in
(true) or its complement (inverted), which follows from the number of flops.

Order files
~~~~~~~~~~~

Each level's stitching writes an order file, ``build/flow/echo_partition/scan_chains.tsv``
and ``build/flow/cascavel/scan_chains.tsv``, and the ECO writes the ECO'd
top's, ``build/eco/layout/scan_chains.tsv``. ``make handoff`` copies the
partition's and the ECO'd top's to
``build/handoff/LEVEL/scan_chains.tsv`` with each element's cell taken from
the final netlist, since repair resizes scan flops after the stitching. The
top's file holds all 32 chains. The partition's holds its own six, numbered
0 to 5 as its ``scan_in`` and ``scan_out`` pins.

The files are tab-separated with one header line, and every other line is
one chain element, in shift order from ``scan_in``.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - column
     - content
   * - ``chain``
     - the chain's ``scan_in`` and ``scan_out`` bit
   * - ``position``
     - 1 for the element next to ``scan_in``, counting lockup latches
   * - ``instance``
     - the element's instance as the layout names it, with brackets escaped. In the top's file a partition's element is prefixed with its copy, as ``u_part_ne/scan_lockup_2_end``.
   * - ``cell``
     - the kit cell (``SDFH*`` scan flop, ``DLLx1`` lockup latch or ``DFFHQNx1`` end flop)
   * - ``inverted``
     - 1 where the element's output (``QN`` of a flop, ``Q`` of a latch) shows the complement of the bit that was shifted in for it

A chain with ``F`` flops is loaded by ``F`` shifts. The bit shifted in first
ends in the flop nearest ``scan_out``. A lockup latch takes no shift of its
own, and its output follows the flop ahead of it. For an element's output
to show ``v``, shift in ``v`` where ``inverted`` is 0 and ``not v`` where it
is 1.

Shift and capture
~~~~~~~~~~~~~~~~~

Shift and capture both run ``core_clk`` at 100 MHz, and sign-off times both
modes at that rate at the slow and fast corners. ATPG should use these
conditions:

#. With ``core_rst_n`` and ``axi_rst_n`` asserted and ``core_clk`` running
   at 100 MHz, set ``test_mode`` to 1, and keep both resets asserted for
   their minimum lengths (Specification of cascavel-rtg, Changing
   ``test_mode``). ``axi_clk`` may then be held low for the whole test,
   since the test clock multiplexer puts ``core_clk`` on the AXI registers.
#. Hold ``trst_n`` low and ``tck`` stopped, so that the TAP and the BIST
   start bit stay cleared.
#. Release ``core_rst_n`` and ``axi_rst_n`` and hold them high. ``trigger``
   and the AXI inputs may be held or driven by ATPG as inputs on
   ``core_clk``.
#. Set ``scan_en`` to 1 and shift |longest_chain| cycles, which fill every chain.
#. Set ``scan_en`` to 0 and apply one or more capture pulses of ``core_clk``.
#. Set ``scan_en`` to 1 and shift out the response while the next pattern
   shifts in.
#. To leave test mode, assert both resets, set ``test_mode`` to 0 with the
   clocks running, hold the resets for their minimum lengths, and load the
   memories again.

``scan_in`` and ``scan_en`` follow the input timing in `Test pins`_ and
``scan_out`` is strobed from 4 ns after a rising edge until the next one.
A full load takes |load_time| at 100 MHz. The lockup latches make the shift
safe against skew between the partitions' trees and the top's, and between
the two domains of the top.

In test mode each reset synchroniser passes its reset pin straight to its
two plain stages. A reset driven low in capture therefore reaches the logic
two core cycles later, through flops that are off the chains. ATPG that
pulses a reset must model those stages, and the simpler choice is to hold
both resets high. Every clock gate, the memory macros' included, is forced
open by ``test_mode``.

The macros are not bypassed in test mode. Their enables and addresses come
from scan flops, so the memories are written at random during shift and
their contents are lost. Their read data is unknown in capture and must be
modelled as such. Scan therefore does not test the logic between the flops
and the macros' inputs, nor the read data's way from the macros to the flops
that they feed. BIST covers the BIST multiplexers, the macros and the read
path into each controller, but not the multiplexers' functional inputs.
BIST should run before scan, or the memories be loaded again after it.

Left off the chains
~~~~~~~~~~~~~~~~~~~

These sequential cells of the final netlists are not on any chain.

.. include:: generated/scan_off_chain.inc

- The TAP controller, its instruction register, the BIST start bit and the
  ``tdo`` flop must clear asynchronously from ``trst_n`` with ``tck``
  stopped (DR-7 in the Design review), and no kit scan flop
  has an asynchronous clear. The rest of the ``tck`` domain stays off with
  them, because the chains run on ``core_clk`` alone. The TAP is tested
  through its own pins, by reading ``IDCODE`` and running BIST.
- The reset synchronisers' release stages clear asynchronously for the
  same reason. Their plain stages are left off with them, and test mode
  passes the reset pins around the release stages, so those asynchronous
  paths are not tested by scan.
- The first flop of the trigger synchroniser and of the BIST start
  synchroniser stays a plain flop, so that it takes only its asynchronous
  input. In shift and capture these flops take ``trigger`` and the cleared
  start bit, and so hold known values.
- The macros are tested by BIST, as above.
- The clock gates' enable logic is not observed in test mode, since
  ``test_mode`` holds every gate open. The test clock multiplexer's
  ``axi_clk`` path is likewise used only in mission mode.

Verification
------------

Both structures were checked on the final netlists of the routed layouts,
runs NP5 and E5. Our two testbenches run in the simulator, four-state
from an unknown start, with the kit's cell models and the project's memory
models.

- The scan shift testbench (``tb/scan_shift_tb.sv``) shifts a random
  pattern through every chain at 100 MHz for 256 cycles more than the
  longest chain, compares each ``scan_out`` with the pattern delayed by the
  chain's flop count and inverted as its order file gives, and checks every
  element of the order file against the pattern in the last 32 shifts. It
  runs on the partition alone and on the block, where both levels' netlists
  are read. ``make scan-shift-broken-partition`` breaks chain 2 of a copy
  of the partition netlist in five ways (a flop bypassed, added, swapped or
  inverted, an input left open) and passes only when the testbench fails
  on every copy.
- The BIST testbench (``tb/bist_tap_tb.sv``) reads both levels' netlists,
  runs the clocks and resets as in mission mode, reads ``IDCODE``, starts BIST
  and polls done, then runs the sequence above once after a ``trst_n`` reset
  and once after a ``tms`` reset, and checks that each reads done and pass
  with no fail bit while the DAC outputs hold. ``make bist-tap-broken``
  holds one read bit of the target table and one of code memory 10 at 0,
  and passes only when the testbench fails and names exactly memories 10
  and 12.
- The partition's own bench (``tests/echo_partition_tb.sv``) drives its
  pins on the RTL. Its ``bist`` run starts BIST after playback, with done
  already set and in the first cycle after a reset, and requires done 2,560
  to 2,570 core cycles after ``bist_start``, every word at 0 afterwards and
  the code access port working again. Its ``code``, ``playback`` and
  ``shadow`` runs check code accesses and sums around the memory and shadow
  clock gates (run PT1, Partition bench at its own pins).
- Sign-off's gate-level group runs the bench's ``bist`` run, among the
  others, on each level's final netlist from three random starts and from
  all ones. At the top the partitions are simulated as their RTL, and at
  the partition its four copies stand in the top's RTL. Its
  ``bist_cycles`` figure counts from the first TAP reset to the read of a
  passing status, and includes the ``IDCODE`` and ``BYPASS`` checks and the
  polling of that run, so at |bist_bench_cycles| core cycles (runs SO13
  and SO15) it is longer than the sequence above.

Results
~~~~~~~

The checks ran on the final netlists of runs NP5 and E5, and the sign-off
rows come from runs SO24 and SO28. The repaired base's top (run NT8) gave
the same results before the ECO, with one chain a flop shorter.

.. include:: generated/test_results.inc

Figures that follow the layout
------------------------------

The chain lengths, the lockup latches and end flops of each chain, the
cells off the chains and the BIST cycle counts come from the layouts, and
change when either level is laid out again. The files in
``doc/generated/`` are written from the order files, the final netlists
and the logs of the runs, and the generator refuses a log older than the
netlists that it covers. After a new layout:

.. code-block:: sh

   make signoff
   make test-figures

``make test-figures`` reads the gate-level bench from the whole sign-off
runs in ``build/signoff/echo_partition`` and ``build/signoff/cascavel_eco``,
and the top's order file, netlist and checks from the ECO's folders in
``build/eco``.
Runs of the ``gatesim`` group alone may stand in, named by
``GATESIM_PARTITION`` and ``GATESIM_TOP``. The text gives the sequence and the wait, which
follow from the RTL, and every number that depends on the layout only
through the generated values.
