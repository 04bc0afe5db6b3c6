Mutants (runs M1 and M2)
========================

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
     - changes no output: it loads a wrong scale only into a sample that a new pulse cuts, which is never output. No module-level proof, since it holds only at the top; a case with 121 triggers spaced 7 mod 8 showed 34 wrong loads and no wrong sample.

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
