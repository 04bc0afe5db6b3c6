Design review
=============

The plan was reviewed against the requirements before any design work, by
reviewers who had no part in it. They showed each fault with a worked case,
and the plan was fixed before the specification was written (DR-1 to
DR-11). The specification then had the same review, and its
six faults (SR-1 to SR-6) were fixed in the specification, the Interface of
cascavel-rtg and the integration notes. Layout later showed a fault in the
plan's floorplan (FR-1), which the flow now works around. At RTL freeze the
notch grew from 43.2 um to 51.84 um by the specification's sizing rule, and
the new outline had the same review, worked through the routed layouts of
runs P4 and N11 (NR-1 to NR-6). The clock gates added after release 1.1,
on the memories, the lanes' shadow sets and the access capture registers,
had the same review on their RTL and specification (CG-1 to CG-3).

Bench runs are named by their plusargs (``+test=bank``). Sign-off items are
named as the sign-off command reports them, with the mode where it matters.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - ``axi_clk`` was divided inside the block, with a phase set by the divider's reset. After about half of all resets the master's edges fell 1 ns off ours, leaving 1 ns for both AXI budgets together, and a core reset alone stopped the AXI clock under a running master.
     - high
     - ``axi_clk`` is a west-edge port from the chip's clock source, timed with ``core_clk`` as a related clock. The two trees are balanced, and in test mode a clock multiplexer puts ``core_clk`` on the AXI registers.
     - ``cascavel:slack`` in ``func`` and ``bist``, ``+test=core_reset``
   * - DR-2
     - The trigger restarted the slot counter while the rings kept turning. A trigger in slot cycle 3 put target 0's new parameters on target 3's Doppler phase, so coherence broke on seven triggers in eight.
     - high
     - The ring and its index run free and never realign. ``pulse_start`` restarts only the sample counter and the window, and each slot is copied at its own head pass.
     - ``+test=ring_phase``
   * - DR-3
     - A trigger cut the sample in progress short, giving a partial sum and a ``dac_valid`` interval under eight cycles.
     - medium
     - The cut sample is discarded, with no ``dac_valid`` and no advance of clutter or noise. The interval that spans a trigger is specified, and ``cycles_per_sample`` leaves it out.
     - ``+test=latency``, ``+test=workload``
   * - DR-4
     - The engine read the deselected bank for about 70 cycles after a trigger while software rewrote it, so a pulse mixed two parameter sets or took a torn entry. A trigger during the load copied a half-loaded set.
     - medium
     - The engine latches its bank and has priority on both tables, so a load takes fixed time. AXI accesses to the tables wait for the load, ``STATUS`` shows the latched bank and a busy bit, a trigger during a load keeps the active set and sets ``OVERRUN``, and the load time is the minimum trigger interval.
     - ``+test=bank``
   * - DR-5
     - Shadows were loaded only at a trigger, so the first pulse after a start played no targets, or unknown values in four-state simulation.
     - medium
     - The engine also loads when ``RUN`` rises and when a bank is selected while stopped.
     - ``+test=latency`` (first trigger after the start), ``+test=bank``
   * - DR-6
     - Clock gates opened only in test mode, and resets are synchronous. At power-up with playback off, the lanes, the clutter filter and the noise source never saw a reset edge, so the Doppler loop and the filter started from X and stayed there.
     - high
     - Every gate's enable includes its domain's reset and a BIST-active bit. The Doppler phases, the filter state and the noise source are reset, and lane gates never cover the ring.
     - four-state reset simulation with playback off and then on, ``cascavel:gatesim``, ``echo_partition:gatesim``
   * - DR-7
     - With ``tck`` stopped and ``trst_n`` low, as a board holds them in mission mode, a TAP of synchronously reset flops powered up at random and could start BIST or hold the BIST multiplexers.
     - high
     - The TAP controller, its instruction register and the BIST control register are cleared by ``trst_n`` asynchronously, and stay out of the scan chains.
     - ``+test=tap_reset`` (``trst_n`` with ``tck`` stopped), ``+test=bist``
   * - DR-8
     - A core reset alone, one cycle before a forwarded request reached a partition, cleared the request. RVALID never came and the bus hung, and a write in the same window answered OKAY and was lost.
     - medium
     - The AXI slave takes a register of the partitions' reset, released last. While it is set, core-side accesses end with SLVERR and are not forwarded, and an access in flight ends with SLVERR.
     - ``+test=core_reset`` (a core reset in each cycle of a code memory read and write)
   * - DR-9
     - The lockup latch at a partition chain's end passes data at the falling edge, about 5.4 ns after the rising edge, against the 4 ns scan output budget.
     - high
     - Each partition chain enters one rising-edge flop in the top before its ``scan_out`` pin, counted in the chain's length.
     - ``cascavel:slack`` in ``shift`` at both corners, scan shift simulation
   * - DR-10
     - Each rail had its own 50 um bump grid, with VSS offset diagonally by 25 um. Bumps stood 35.4 um apart and each rail had about twice the bumps that a 50 um pitch allows, so the drop would have been optimistic.
     - medium
     - One 50 um array with VDD and VSS in a checkerboard, and one coordinate list for the flow and sign-off.
     - ``cascavel:ir``, ``echo_partition:ir``
   * - DR-11
     - A balanced core tree rooted at the south edge may put about 300 ps of insertion ahead of the DAC registers, leaving nothing of the 400 ps output budget.
     - medium
     - None needed. Port budgets count from the registers' mean clock arrival, so insertion is not charged, and sign-off holds the DAC registers near that mean.
     - ``cascavel:slack`` in ``func`` at both corners, ``cascavel:clocks``
   * - SR-1
     - The skew between the ``core_clk`` and ``axi_clk`` ports was unbounded, while the paths between the two clocks are timed as synchronous. Any skew at the chip would come straight off their setup or hold.
     - high
     - A skew of at most 50 ps either way between the two ports is an integration requirement, and the constraints add it to the setup and hold uncertainty between the two clocks.
     - ``cascavel:slack`` in ``func`` and ``bist``
   * - SR-2
     - A reset asserts asynchronously into synchronous-reset flops and clock-gate enables. In mid cycle it could cut a memory access short and corrupt an SRAM word that no one addressed.
     - high
     - Two flops without asynchronous reset follow each core and AXI reset synchroniser, and every synchronous reset and gate reset term comes from the second.
     - ``+test=core_reset`` (no unrelated word altered), ``cascavel:crossings``
   * - SR-3
     - The sample counter's range and the end of a pulse were not specified, so a long pulse could wrap and replay echoes at a false range.
     - medium
     - Samples go on until the next trigger or a stop, and the sample number saturates at 8191, where no target or clutter contributes. The clutter scale is 0 beyond bin 2047.
     - ``+test=clutter``
   * - SR-4
     - An AXI reset alone left a core-side access pending, whose response then answered a later read.
     - high
     - The AXI reset cancels pending core-side accesses, and the slave accepts nothing until the core side's copy of the reset has ended.
     - ``+test=axi_reset``
   * - SR-5
     - The partitions could not tell that a trigger fell during a load, so they would copy a half-loaded shadow set.
     - medium
     - A partition input ``pulse_commit`` travels with ``pulse_start`` at equal depth and permits the copy.
     - ``+test=bank``
   * - SR-6
     - With triggers at or below the load time, loads followed each other without a gap and AXI writes to the tables could wait without bound.
     - medium
     - A trigger during a load neither restarts it nor changes its bank or scan position, and the last cycles of every load leave the tables' port to a waiting AXI access.
     - ``+test=bank``
   * - FR-1
     - Found in layout. The notches were to hold the top's logic and memories, with channels of at most 10 um. The placer, the legalizer and the placement check treat a hardened partition as its bounding box, and its abstract is a rectangle, so a top cell placed in a notch fails the legality check. A polygonal top die left router violations that could not be fixed. With 8.64 um channels the top's 5,328 um2 of cells and memories had nowhere to go.
     - high
     - From the grid on, each partition is placed as a stand-in, the square at the outer corner of its L with the partition's pins, obstructions and timing views, and its own master comes back before the final database (Specification of cascavel-rtg, Top outline). The top's logic and memories stand in the central square, with 8.616 um channels (runs N7 to N10). Sign-off's placement and macro checks still read the partition as its bounding box and are listed as faults of the command. Earlier attempts, widened channels of 25.92 um (R8) and the L as an OVERLAP outline on OpenROAD (N1 to N6, no convergence in hold repair), are kept in the runs.
     - the floorplan check (``scripts/check_floorplan.tcl``) on the placed and the final top; SO10
   * - NR-1
     - The integration notes gave a square outline of 233.28 um. The die is 247.104 x 233.28 um, so a chip floorplan drawn from the notes would be 13.824 um too narrow, and the bump array, centred on the die, 6.912 um off in x.
     - medium
     - The integration notes give 247.104 x 233.28 um and take the size from the delivered LEF.
     - hand-off views of N11
   * - NR-2
     - The floorplan check looked for partition supply shapes in the notch beyond 0.5 um of its edges, while the flow's keep-out stands 0.15 um off them. A strap reaching 0.3 um into the notch would have passed.
     - low
     - The check and the flow read one setting, ``NOTCH_CLEARANCE = 0.15``. A copy of the placed partition with an M6 strap 0.3 um into the notch fails the check.
     - ``scripts/check_floorplan.tcl`` on P4, and on the broken copy
   * - NR-3
     - The top's outline report divided the top's area by the central square and the channel arms, 38.3%, while every top cell must now stand in the square, where the figure is 45.0%.
     - low
     - The report gives the square alone.
     - the floorplan log of N11
   * - NR-4
     - The adder tree's pairing was explained by the channel arm that each partition's pins face. With the notch holding the top, the sum pins lie at the corners of the central square, 112.3 um apart within a pair, and face no arm.
     - low
     - The specification and the RTL comment give the pairing by the side of the square. No logic change, and timing closes with the wires as placed.
     - ``cascavel:slack`` in ``func``, flat timing
   * - NR-5
     - Text left from the old outline: the partition called square, the stand-in called the square at the outer corner (it is 67.392 x 60.48 um), the power section on a 233.28 um die, and the mirrored copies said to keep rows and tracks on the top's grid, which holds only for the M4 and M5 pins after the 0.024 um move.
     - low
     - The specification, the flow comments and the README say what the layout shows.
     - N11
   * - NR-6
     - The specification cited runs P4 and N11 for the new outline before either had a record.
     - low
     - Both runs have rows in the runs table and a record of the outline change.
     - ``runs/outline.rst``
   * - CG-1
     - Each memory's clock gate (an ICGx1 in the SRAM wrapper) would drive the macro's 25 fF clock pin alone: 357 ps of transition at SS against the 320 ps limit, and about 140 ps of extra clock delay, which would take the hold at the macro inputs below zero.
     - medium
     - None in the RTL. The tree builder puts a clock buffer between each memory's gate and its macro (``clkbuf_0_*_u_macro`` nets in runs NP4 and NT6), which the review could not see from the RTL.
     - sign-off ``electrical`` and ``slack`` on SO18 (partition) and on the top of NT4 and SO19
   * - CG-2
     - The clock gate proofs show that a gate passes every edge at which its macro or registers act, not that it ever closes: a copy with the enable tied high passes them, and so does the bench.
     - low
     - No change to the proofs yet. The gates' closing is measured by sign-off's power check on the workload, where the partition fell from 28.28 to 22.08 mW (SO18).
     - sign-off ``power`` on SO18 and SO19
   * - CG-3
     - A stuck-at-0 on a memory gate's chip-enable term would stop the macro in mission mode while March C- still passes, since the BIST-active term holds the gate open through BIST, and scan forces the gate open too. The shadow and capture gates are the same for their write terms.
     - low
     - Open. Dropping the BIST-active term from the memory gates, so that BIST clocks each macro through its chip enable, and taking the register gates' test enable from ``scan_en``, so that capture clocks through the enable, would let production test see these faults. Both change the RTL and the plan's rule that every gate's enable holds its domain's BIST-active bit, and were not made.
     - none yet; listed in the README
