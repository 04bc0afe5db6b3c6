Partition bench at its own pins (run PT1)
=========================================

The partition gates the clocks of its code memories and of each lane's
shadow set (RTL changes after release 1.1). A memory's clock runs only in a
cycle with an access, in reset and during BIST, and a shadow set's only at a
parameter write, in reset and during BIST. A gate that closes too often
loses a write, returns stale read data or stops the March. The top's bench
cannot reach every such case, because the load engine and the access logic
always drive the partition in the same way, so the partition has a bench of
its own at its pins. We checked that bench against the Specification of
cascavel-rtg, Partition interface and Partition timing, extended it and ran
it on the RTL and on the new base's partition netlist.

What the bench checked before
-----------------------------

The bench had one run, ``shadow``. It committed a set after a reset and
expected silence, loaded a set before a reset and expected silence, and
wrote one slot of one lane with a gain, the others with 0, and compared the
sums from the third sample on. ``bist_fail`` had to stay 0 in every cycle.
These cases were not covered:

- No read through the code access port. ``code_rvalid`` and ``code_rdata``
  were never looked at, and only words 0 to 3 were written.
- No BIST. ``bist_start`` never rose, so the memory gates' BIST term and
  ``bist_done`` were untested.
- No idle gap. Every load followed a reset within a few cycles, so a gate
  that closes after a long idle time passed.
- The first two sums of a pulse were allowed to be silent, so a commit one
  window late passed, and the cycle of ``sum_valid`` was not checked.
- Delay, Doppler step and pattern phase were always 0 and the code bytes
  all equal. The pulse always started at the same ring phase.
- No access, load, pulse or BIST start in the first cycle after a reset,
  and no reset in mid-traffic.
- No load during a pulse, and no pulse without a commit.

Added checks
------------

The bench now keeps its own copy of the code memories, the shadow and
active sets and every target's Doppler phase, and works out each read and
each sum from the partition timing: the ring index 0 in the first released
cycle, window ``n`` in cycles ``t+1+8n`` to ``t+8+8n`` after a
``pulse_start`` in cycle ``t``, ``sum_valid`` in cycle ``t+22+8n``, the
commit at each slot's pass in window 0, and the sum of every target's
contribution as in the Interface of cascavel-rtg, Timing reference. Every
``code_rvalid`` must come ``CODE_READ_LATENCY`` (3) cycles after its read
with the word last written, and neither ``code_rvalid`` nor ``sum_valid``
may rise without a read or a window. Three runs join ``shadow``.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - run
     - cases
     - checked in PT1
   * - ``code``
     - every word of every lane written and read back to back, in both
       orders; a read in the cycle after a write to the same word; single
       accesses after idle gaps of 1 to 2,000 cycles; a read and a write in
       the first cycle after a reset, with the words kept through it; a
       reset 2 to 5 cycles after a write and a read, which leaves the new
       word, or either word while the write is in flight; every word read
       back after 60 samples of playback
     - 2,521 reads, 1,670 writes, 59 sums
   * - ``playback``
     - a set loaded 500 cycles before its pulse; sets loaded during a
       pulse and committed at each of the eight ring phases; a pulse
       without a commit; code lengths 21 and 4,095; a load 3,000 idle
       cycles after a stop; a reset during a pulse and a load, then a load
       from the first cycle after it; a commit in the first cycle after a
       reset. Delays, steps, gains and phases are drawn for all 24 targets.
     - 233 sums (211 not zero), all at their cycle
   * - ``bist``
     - BIST after code writes and playback; done 2,560 to 2,570 cycles
       after the start and the same in every run, held until the next
       start or a reset; every word 0 afterwards and the port working; a
       second start with done set; a reset that stops a BIST and one that
       clears done; a start during a reset, which must not run; a start in
       the first cycle after a reset
     - three passing runs, done 2,565 cycles after ``bist_start``
   * - ``shadow``
     - as before, now with the sums also held to the bench's own reference
     - 702 sums (648 not zero)

Each run prints a ``CHECKED`` line for each group and its counts, and ends
on ``BENCH PASS``, or on ``BENCH FAIL`` with ``$fatal`` and a nonzero exit.
The four runs take 0.1 s of simulation together in Verilator.

Results
-------

All four runs passed on the RTL, built by Verilator as the sign-off
command builds them, and in the simulator four-state from X with the kit's
clock gate model. They also passed four-state from X on the new base's
final partition netlist (run NP4, ``final.v`` 5d01657e82e9) with the kit's
cell models and ``-nospecify``, in 1 to 2 s each, with the same counts and
``bist_done`` 2,565 cycles after ``bist_start``.

The configuration now lists the four runs, so the sign-off command's
coverage and mutant checks use them (``--only bench,coverage,mutants``, 4
jobs, 4 min 14 s). Its ``bench`` check runs only the top's bench, in which
the partition stands as ``u_part_*``, and passed 14 of 14 items.

Planted faults
--------------

Each fault was planted in a copy of ``rtl/`` outside the repository and the
bench run on it. The bench before this change (``shadow`` alone) ran on the
same copies.

.. list-table::
   :header-rows: 1
   :widths: 34 18 24 24

   * - fault
     - file
     - bench before
     - bench now
   * - memory gate enabled only by a write (``macro_ce && macro_we``), the read term lost
     - ``sram_256x64.sv``
     - failed (648 errors)
     - ``code``, ``playback``, ``bist`` and ``shadow`` failed
   * - memory gate without the BIST term and on the chip enable before the BIST multiplexer
     - ``sram_256x64.sv``
     - passed
     - ``bist`` failed (``bist_fail`` 111, words not cleared)
   * - shadow gate stuck closed after 1,000 cycles without a write
     - ``lane.sv``
     - passed
     - ``playback`` failed at the load after 3,000 idle cycles
   * - shadow gate opened one cycle after the write
     - ``lane.sv``
     - failed (600 errors)
     - every run failed
   * - commit taken in window 1 instead of window 0
     - ``window_timer.sv``
     - passed
     - every run failed, ``playback`` with 217 errors
   * - code request ignored in the first cycle after a reset
     - ``echo_partition.sv``
     - passed
     - ``code`` failed (no ``code_rvalid`` for the first read)
   * - BIST start ignored in the first cycle after a reset
     - ``echo_partition.sv``
     - passed
     - ``bist`` failed (no ``bist_done``)
   * - ``done`` of the March controllers not cleared by a reset
     - ``march_c.sv``
     - passed
     - ``bist`` failed after the added reset with done set

Mutants and coverage
--------------------

The draw depends only on the RTL, which is unchanged, so it is the draw of
run M10, and the score was already full. The partition bench still catches
the same five mutants that the top's bench misses: 6, 15 and 25 (a shadow
write address or data bit), 32 (a reset value of ``bist_fail``) and 104
(a shadow slot cleared outside reset).

.. list-table::
   :header-rows: 1

   * - figure
     - M10
     - PT1
   * - mutants, all modules
     - 30 of 30 (the top's bench alone 26)
     - 30 of 30 (the top's bench alone 26), 4 proved equivalent, 1 set aside
   * - mutants, control logic
     - 20 of 20 (the top's bench alone 19)
     - 20 of 20 (the top's bench alone 19)
   * - coverage, lines and branches
     - 100% and 100%
     - 100% (253 of 253) and 100% (87 of 87)
   * - partition bench runs
     - 1
     - 4

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 130 s
   PASS  bench        14 of 14 items passed, 173 s
   PASS  mutants      2 of 2 items passed, 250 s
           note: all: set aside by rule, without proof, and redrawn: 5. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode

A finding
---------

The Interface of cascavel-rtg, Resets, says that no port accepts a
transfer while the logic behind it is in reset. At the partition's pins a
code write presented while ``core_rst_n`` is low is performed, in the
middle of a reset and in its last cycle, and a read presented in the last
cycle of a reset is answered. A read in the middle of a reset gets no answer. The request
path from the input registers to the memories does not look at the reset,
and the memories' clocks run throughout a reset, so the macro takes the
write. The output register of ``code_rvalid`` is cleared in reset, which
hides a read in the middle of a reset but not one in its last cycle. The
memories were clocked in every cycle before the gates, so this is older
than them. The top never
sends such a request, since the AXI slave forwards none until the
partitions' reset has ended, so nothing changes at the top's ports. The
bench's ``reset_requests`` run checks this case and fails on the RTL (nine
errors: six words written and three reads answered). It is kept in the
bench as a listed miss and left out of the configuration's runs, since the
RTL is frozen and a change needs a decision on the partition's contract.

Not checked
-----------

- Accesses while the lanes run. The Specification of cascavel-rtg,
  Partition timing, allows code requests only while the lanes are
  stopped, so the bench makes none.
- A shadow write inside window 0 of a committing pulse, which the same
  section says is lost, and the exact cycle at which a stop drops a window:
  the two windows at a stop may or may not be sent, and are checked only
  when they are.
- The outcome of a read cut short by a reset, which is left free.
- A BIST with a faulty memory, and ``bist_fail`` itself. The memory models
  have no fault, so ``bist_fail`` stays 0, and the planted fault shows only
  that the bench reads it.
- Whether a gate closes. A gate that is always open changes no value at
  the pins (CG-2 in the Design review), so no bench can see it.
- The synthesized netlist, and the top's bench on the planted faults. The
  sign-off command runs the extra bench in its coverage and mutant checks
  on the RTL only, and the final netlist ran by hand as above.
