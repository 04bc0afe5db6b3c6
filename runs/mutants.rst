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
