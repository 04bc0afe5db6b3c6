RTL changes after release 1.1
=============================

These changes are for the next base layout. They add clock gates where the
power reports of release 1.1 show clock power spent on registers or macros
that do nothing in most cycles of the workload. Every gate is the project's
``clock_gate`` wrapper (an ``ICGx1`` cell whose test enable forces it on),
and every enable includes its domain's reset and a BIST-active bit, as the
specification asks of all clock gates. No port of either level changes
behaviour in any cycle, and the ports of both levels are as before.

Changes
-------

The power figures are release 1.1's, at the workload run of the bench and
the typical corner, from the per-instance power reports of sign-off runs SO13
(partition) and SO16 (ECO'd top). The partition then takes 28.28 mW and the
top 136.8 mW, which is four partitions and 23.7 mW of its own. The savings
are our estimates from those reports and the workload's activity (see
`Estimates`_). They are not measured until a layout of this RTL has been
through sign-off.

.. list-table::
   :header-rows: 1
   :widths: 18 16 30 36

   * - change
     - file
     - power row (release 1.1) and estimated saving
     - equivalence
   * - Clock gate on every memory macro. The enable is the macro's chip enable after the BIST multiplexer, the reset and the BIST-active bit. New wrapper ports ``reset_n``, ``test_mode`` and ``bist_active``.
     - ``rtl/sram_256x64.sv``, ``sram_256x32.sv``, ``sram_256x128.sv``; instances in ``lane.sv``, ``echo_partition.sv`` and ``cascavel.sv``
     - Memory macros: 2.84 mW each in Liberty (2.69 mW clock-pin internal, 0.13 mW leakage), 8.53 mW per partition and 8.49 mW in the top, plus the specification's allowance, which no gate changes. Saving 1.24 mW per code memory (3.72 mW per partition) and 6.83 mW at the top's tables, 21.7 mW in all.
     - The gated clock passes every core clock edge at which the macro's ``ce_in`` is high and no other edge (``make gate-proofs``, tasks ``sram_256x64``, ``sram_256x32``, ``sram_256x128``, run F1). Our memory models act only at an edge with ``ce_in`` high, and the read data holds otherwise, so the macro sees the same accesses. Bench at both levels.
   * - Clock gate on each lane's shadow set, enabled by ``param_write``, the reset and the BIST-active bit.
     - ``rtl/lane.sv`` (``u_shadow_gate``), ``echo_partition.sv``
     - Shadow set: 560 flops and 0.64 mW per lane, plus about 0.27 mW of clock leaves. Saving about 0.89 mW per lane, 2.7 mW per partition and 10.7 mW in all.
     - The set loads only in reset or at a parameter write, and the gated clock passes every edge at which either is pending and no other (task ``shadow``). Bench at both levels, and the partition bench at its own pins.
   * - Clock gate on the core access logic's request fields, code request fields and write buffers, enabled in ``IDLE`` with a request, in ``DECODE``, in reset and during BIST.
     - ``rtl/core_access.sv`` (``u_capture_gate``), ``cascavel.sv``
     - Capture registers of ``u_core_access``: 287 flops and 0.34 mW, plus about 0.14 mW of clock leaves. Saving about 0.46 mW.
     - These registers load only on those conditions, and the gated clock passes every edge at which one of their loads is pending and no other (task ``capture``). Bench at the top.

Each proof runs on the wrapper, the lane or the access logic alone with
every input free, including the clock, and with the kit's clock gate as its
Liberty describes it (a latch that is open while ``CLK`` is low, and
``GCLK = CLK & latch``). ``make gate-proofs-broken`` proves two broken
copies, a target table wrapper gated by the functional ``ce`` before the
BIST multiplexer and a lane whose shadow gate opens one cycle after the
write, and passes only when both end in a counterexample of the edge check.

The synthesized netlists of both levels are proved equal to this RTL by the
equivalence checker, and the clock gates are in them (run S3). The bench
passes at both levels, in the sign-off command's runs and from X in the
simulator, and so do the reset, test mode and BIST checks on the
synthesized netlists (runs M8 to M10 and T6). The run record, Clock gates
for the next base layout, gives the figures and the mutant survivors that
the gates brought.

Estimates
---------

The kit's memory model charges its internal power at every edge of its
clock pin, whatever ``ce_in`` does. With the gate, the macro's clock runs
only in cycles with ``ce_in`` high (reset and BIST aside, which the workload
hardly has), so the clock-pin power scales with the share of cycles with
``ce_in`` high in the workload.

.. list-table::
   :header-rows: 1

   * - macro
     - cycles with ``ce_in`` high
     - clock-pin power (mW)
     - saving (mW)
   * - code memory, each of 12
     - 53.9%
     - 2.69 to 1.45
     - 1.24
   * - target table
     - 19.9%
     - 2.69 to 0.53
     - 2.16
   * - antenna table
     - 19.6%
     - 2.69 to 0.53
     - 2.16
   * - clutter profile
     - 6.7%
     - 2.69 to 0.18
     - 2.51

For the register groups we take each group's flop rows of the per-instance
report, which are almost all clock-pin power, and the clock tree's power
divided evenly over its sinks (0.48 uW a sink in the partition and 0.49 uW in
the top). A lane writes its shadow set in 1.6% of the workload's cycles (a
third of the partition's ``param_valid`` at 4.9%), and the capture registers
load in about 2.4% of them.

.. list-table::
   :header-rows: 1

   * - level
     - release 1.1 (mW)
     - estimate (mW)
   * - partition
     - 28.28
     - 21.9
   * - top's own
     - 23.7
     - 16.4
   * - top with four partitions
     - 136.8
     - 104

Each new clock gate takes about 1.2 uW, as the lanes' gates do in run SO13,
so 7 uW per partition and 35 uW over the block. Gated nets also change the
clock tree, which the layout will build again.

Groups left ungated
-------------------

We gate a group only where it saves more than about 0.3 mW at the top or
0.1 mW in each partition, and where the gate changes no register's value.
These groups were looked at and left as they are.

- The parameter engine's load pipeline (about 390 flops, 0.5 mW). Its
  registers have no enable, so a gated pipeline would hold other values
  than now between loads. Those values reach the partitions' pins and are
  ignored there without ``param_valid``, but the argument takes the whole
  path to the shadow sets, and a proof of it is still to be made.
- The March C- read registers (``rdata_2``, 64 flops a lane, 0.28 mW per
  partition, and 0.27 mW in the top's three controllers). They take the
  read data in every cycle and are used only during BIST, so the same
  argument applies.
- The top's copies of the partitions' parameter and code pins and its
  registers of their read data (820 flops, 1.0 mW). They follow their
  sources in every cycle, so the same argument applies.
- The clutter generator's multipliers and the noise source, which work in
  every sample of a pulse and already stand behind their own gates, the
  adder tree, which works in every sample, and the register file
  (0.06 mW).
- The partition's code read data register (64 flops, 0.08 mW per
  partition and about 0.03 mW of leaves). It loads only with a read and
  would qualify, but it drives output pins, and a gate would put its clock
  later against the pins' budget for about 0.1 mW.
- The Doppler and ring registers, which must never stop, and everything on
  the scan lockup, TAP and reset synchroniser paths.

Layout
------

The memories' clock pins are now driven by clock gates (``u_clock_gate``
in each wrapper), and the shadow sets and capture registers sit behind
gates of their own (``u_shadow_gate``, ``u_capture_gate``). The flow finds
memories, gates and clock roots by query, and these points need a look at
the next layout.

- The flow's scripts find the memories by master and by their ``g_lane``
  index, and every memory keeps its instance name (``u_macro``), so macro
  placement is unchanged.
- The chain order and the partition's chain leaves follow clock nets, and
  ``scan_clock_root`` passes through any ``ICG*`` master, so the new gates
  are new branches of the core domain and need no lockup latch. Each
  shadow set and the capture registers form leaves of their own.
- Each memory gate drives a single macro clock pin. The tree builder may
  leave such a net without a tree, which sign-off fails, so a buffer may be
  needed on each of these 15 nets.
- A memory gate's enable comes from the chip enable after the BIST
  multiplexer, so the gate's setup check takes the same logic as the
  macro's ``ce_in``, from a clock pin earlier in the tree. The gating checks
  of the sign-off timing and the repair see it.
- The memories' clock arrives through a gate, so their insertion differs
  from release 1.1's, and the read paths from the macros and the paths into
  them change with it.
- The flow keeps ``ICG*`` on its list of cells that repair may not use, and
  synthesis keeps every instantiated gate.
- The ECO's sign-off configuration holds the top to release 1.0's clock
  tree and placement, and its start database is release 1.0's routed top.
  An ECO on a new base layout needs both taken from that layout. The RTL
  patch of revision 2 still applies to this RTL.
- The test notes' tables count the gates left off the chains, and are
  written again from the new layout.
