Mutants (runs M1 to M6)
=======================

M1 ran sign-off's mutant check on the top with the eleven bench runs. It
passed its bars, 26 of 30 over all modules and 17 of 20 in control logic
(coverage 99.4% of lines and 95.7% of branches), but seven mutants
survived. M2 ran after the bench was strengthened.

.. list-table::
   :header-rows: 1

   * - mutant
     - place
     - outcome
   * - 24
     - reset of a Doppler phase in one lane's ring moved to another slot
     - caught in M2 by ``+test=core_reset``, which now plays with non-zero steps before the reset
   * - 27
     - clutter enable followed one cycle early
     - caught in M2 by ``+test=registers``, which switches clutter and noise across all eight window phases
   * - 94
     - a March controller's ``active`` never falls
     - caught in M2 by ``+test=bist``, which writes, reads and plays after BIST
   * - 7
     - bit 18 of the target's partition number stuck at 0
     - changes no output: the number is at most 3. Proved on ``param_engine`` alone.
   * - 26
     - bit 0 of the low cosine partial product inverted
     - changes no output: the bit is dropped by the shift of 14 and carries into nothing. Proved on its cone.
   * - 93
     - element 0 of March C- taken as a paired element
     - changes no output: element 0 only writes. Proved on ``march_c`` alone.
   * - 104
     - clutter scale fetch taken at phase 6 of every cycle
     - survived M2 on the argument that it loads a wrong scale only into a sample that a new pulse cuts (a case with 121 triggers spaced 7 mod 8 showed 34 wrong loads and no wrong sample). The argument missed a closed clock gate, and M6 catches it (below).

M2: 28 of 30 caught over all modules, 18 of 20 in control logic, coverage
passes, all runs together take about 1.6 s of simulation.

Partition draw (runs M3 and M4)
-------------------------------

The partition's own draw, in its first whole sign-off run, caught 24 of
30 over all modules (bar 26). M4 ran after more checks went into the
bench: late samples after a stop are checked for value, stops land in all
eight window phases, a core reset during a second BIST leaves the March
data readable, and the clutter case reaches delays past bin 2047. It
caught 26 of 30 and 20 of 20 in control logic. Of the four left, three
change only the reset value of a lane's shadow set, which every load
overwrites before any pulse can commit it, and one (``bist_fail`` out of
reset) shows only while the top ignores the partitions' fail bits.

Looking for a way to reach the shadow reset values found a fault in the
RTL: a trigger sampled in the cycle in which the core's copy of ``RUN``
rose was accepted, because the load that ``RUN`` starts was marked pending
only at the next edge. A check in the registers run now raises a trigger
in each cycle around the write that sets ``RUN``. It failed on that RTL
(``dac_valid at cycle 18850 where no sample is expected``) and passes
since the parameter engine counts that cycle as part of the load.

Survivors at both levels (runs M5 to M7)
----------------------------------------

M5 repeated both draws at ``c6855aa`` and found the same survivors as M2
and M4. At the top, 104 was the one without a test or a proof. At the
partition, four were left.

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - change
     - covered by
   * - top
     - 104
     - the clutter generator's ``scale_slot`` is loaded from ``fetch_bin`` in every cycle instead of at fetch phase 6
     - caught in M6 and M7 by the fetch checks of ``+test=registers``
   * - partition
     - 6
     - the reset write of lane 2's shadow slot 2 goes to slot 3, so slot 2 keeps its value through a reset
     - proof ``shadow_reset``
   * - partition
     - 15
     - lane 1's shadow slot 5 resets with bit 2 of the gain set
     - proof ``shadow_reset``
   * - partition
     - 25
     - the reset write of lane 0's shadow slot 2 goes to slot 0
     - proof ``shadow_reset``
   * - partition
     - 32
     - bit 1 of ``bist_fail`` is 1 in the cycle after each cycle of partition reset
     - proof ``bist_fail``

Mutant 104
~~~~~~~~~~

The argument of M2 was incomplete. The mutant loads another scale than the
design only where a new pulse restarts the fetch in the cycle of a fetch of
the old pulse, which needs ``T' - T = 7 mod 8``. It then takes slot 0 of the
old row, and the new pulse's first load normally replaces it before sample
0 uses it. That load is skipped when the clutter
generator's clock gate is closed in its cycle, and sample 0 can still carry
clutter: this happens when ``CLUTTER_EN`` has been set for exactly 24 core
cycles, the source's settling time, and is cleared in the cycle of the
load. The gate's enable has then just fallen, and ``active`` rises one
cycle later. A prover run on the top found this case while we tried to
prove the mutant equivalent.

The registers run now plays it. The second trigger follows the first by 79
cycles, and clutter and noise are on for 24 cycles around the second
pulse's first fetch. The writes step through five AXI cycles around the
lag that lines this up, so a change of two AXI cycles in the write path
still leaves one step that hits. The bench allows either source setting in
the windows that the two quick writes leave free.

The same case showed a fault in the RTL (run M7). M6 had given the check a
profile whose bin 9 repeated bin 0's scale, and with the profile as the
bench sets it elsewhere, the unmutated design scaled sample 0 by the scale
of the cut fetch of bin 9::

  BENCH FAIL cycle 18248: sample 0 at cycle 18248 is fe62 061a, expected ffe2 029c with clutter and noise or 009e 01b7 with neither

With ``CLUTTER_EN`` held for exactly its settling time, ``active`` rises at
the edge that ends the cycle in which the enable falls, and the clock gate,
which followed only the enable and ``active``, was closed for a scale load
in that cycle. The gate now also follows the enable's value of the cycle
before, and the check passes with the profile unchanged. The noise source
has the same gate, but its pipeline only holds a draw that does not change
until ``active`` is set, so a missed edge there changes no output. In
release 1.0 this was argued from the RTL and not simulated. The revision 2
bench (``eco/bench.patch``, run SO16) simulates it in its registers run:
16 pulses end a long enable in each AXI phase, so that ``active`` falls as
a draw is taken, and then hold the enable for exactly its settling time, so
that the gate is closed at the edge that raises ``active``. Every sample
after them matches the bench's own model of the sources. The check passes
on the patched RTL and fails on a copy whose noise gate ignores the enable
(``eco/faults/noise_gate.patch``), which no earlier run caught.

In M7, on the fixed RTL, the mutant's run fails the same check at the step
that lines up, since the mutant then takes slot 0 of the old row (bin 8),
where the design takes bin 0:

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - profile at bin 9
     - design
     - mutant 104
   * - M6
     - before the fix
     - bin 0's scale
     - passes (hides the fault)
     - caught
   * - M7
     - before the fix
     - its own scale
     - fails, sample 0 is fe62 061a
     - not run
   * - M7
     - after the fix
     - its own scale
     - passes
     - caught, 28 of 30 and 19 of 20 in control logic

Partition mutants
~~~~~~~~~~~~~~~~~

No bench run can reach these four, because the partition is tested only
where it stands in the top. At its own ports they are visible: a
``pulse_commit`` with no load before it copies the reset shadows, and
``bist_fail`` can be read during reset. We proved instead that none of them
changes an output of the top. ``make mutant-proofs`` runs both proofs
outside CI on release 1.0's RTL, and ``make eco-mutant-proofs`` on the
patched copy of revision 2 (run MP1, both passing). Each runs on the whole
top, with the memories, AXI slave, register file, core access logic and TAP
cut out so that their outputs are free. Every
input is free, except that the core reset, once asserted, holds for the
16 cycles that the Interface of cascavel-rtg, Resets, requires. The prover
steps every register with ``core_clk``, which for the few TCK registers
left only adds behaviours, since their inputs are cut.

- ``shadow_reset``: the shadow set is read only where a lane's ring takes a
  slot at a commit. The proof shows that no lane commits a slot that was
  not written since its partition's reset, so a changed reset value never
  reaches the ring. One target, chosen freely, stands for all 96. It is
  k-induction to depth 40 on smtbmc with z3, with six lemmas on the load
  engine and the chosen slot, and takes 30 s.
- ``bist_fail``: the bit differs only in the cycle after one in which the
  partition's ``rst_q`` was low. ``bist_control`` reads the partitions'
  fail bits only when it takes the result, which needs every partition's
  ``bist_done``, and the proof shows that ``bist_done`` is 0 in those
  cycles. It runs on abc pdr, with z3 for traces, in 4 s.

Both proofs fail on a planted fault in a copy of the RTL outside the
repository. Accepting a trigger while the load that ``RUN`` starts is
pending (the fault of M4) fails the ``shadow_reset`` property at step 23,
and loading ``bist_done`` from the March controllers during reset fails
``bist_fail`` at step 1.

Figures
~~~~~~~

The check counts only what its own runs catch or its own proofs replace,
so the partition's figures do not move. M6 ran at ``9d868b5``.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - M5
     - M6
   * - ``cascavel``
     - all modules
     - 28 of 30
     - 28 of 30
   * - ``cascavel``
     - control logic
     - 18 of 20
     - 19 of 20
   * - ``echo_partition``
     - all modules
     - 26 of 30
     - 26 of 30, the four left proved at the top
   * - ``echo_partition``
     - control logic
     - 20 of 20
     - 20 of 20
   * - ``cascavel``
     - bench simulation, all eleven runs
     - 1.60 s
     - 1.51 s

Coverage at the top stays at 99.4% of lines and 95.8% of branches, and the
partition's coverage check passes too. The new check was run on the RTL
only, not yet on the netlists. The top's survivors 7, 26 and 93 still rest
on the module proofs of M2, which were not repeated here.

Clock gates (runs M8 to M10)
----------------------------

The clock gates added after release 1.1 brought three control survivors.
Partition mutant 104, which clears a shadow slot outside reset, no longer
shows at the top once the shadow clock stops between writes. The partition
bench at the partition's own pins (``tests/echo_partition_tb.sv``) catches
it and the four earlier partition survivors, 30 of 30 and 20 of 20 in run
M10. At the top, mutants 91 (a memory gate's BIST-active bit inverted) and
95 (a shadow gate's reset term inverted) change no output of the top: the
first is covered by the memory gate proof and the second by the
``shadow_reset`` proof. They stay as listed misses, and the top's control
score is 17 of 20 against release 1.1's 19 (Clock gates for the next base layout).
