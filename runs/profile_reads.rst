Clutter profile reads during playback (run PB2)
===============================================

A fault planted in a copy of the RTL passed the block's bench (sign-off's
bench check, 16 of 16 items) and the four runs of the port bench: the
clutter generator's scale register loaded in every cycle in which no fetch
completed, instead of in the cycle after the fetch's row read
(``if (!(fetch_done))`` for ``if (fetch_done)`` at the scale register).

Why no test saw it
------------------

The faulty register copies the memory's output in all other cycles. After
a fetch's read the output holds the fetched row until the next read, so of
the eight cycles in which the design holds a bin's scale, the faulty
register holds the same value in all but at most the first and the last.
The runs that check every sample's scale passed, so the scale multipliers
take it in one of the cycles in which both agree. The two differ there
only when another row reaches the memory's output after the fetch, and
only an AXI read of the clutter profile does that. The block's bench reads
the profile while playback is stopped and once during playback with
clutter and noise off. The port bench did not read it at all.

The Interface of cascavel-rtg makes a profile access during playback
complete OKAY within 16 core cycles (Outcomes where requests meet) and
scales every sample by the profile entry of its own bin (Clutter and
noise), so a read must leave the samples unchanged.

Test
----

The port bench's ``profile`` run now turns clutter on after its 24-cycle
enables, triggers eight pulses, and in each reads eight profile words, one
every six samples, from a row 16 rows away from the one in use. The read
starts in a different cycle of the sample in each pulse (both trigger
parities and four AXI phases), so the read reaches the memory in every
cycle of a sample that the fetch leaves free. Each read must return the
word that the scene wrote, and every sample is fitted to the bench's
reference with its own bin's scale, as in the rest of the run.

Results
-------

In the simulator from X, with ``make port-bench`` on the repository's RTL
and on a copy that holds the fault:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``profile`` run
   * - repository
     - BENCH PASS; 1,073 samples fitted, 614 with clutter, 64 profile reads as written
   * - with the fault
     - BENCH FAIL with 24 errors

.. code-block:: text

   sample 3 of the pulse from T = 10204 (dac_valid in cycle 10260, window from 10233) has its
   clutter scaled by 13389 (the scale of bin 131), not by 31949, the scale of bin 3

Three of the eight pulses fail, each at all eight reads. A probe of the
memory's enable in the faulty copy placed all 24 of their reads one or two
cycles after the fetch of sample ``n``'s row (cycles ``T + 23 + 8n`` and
``T + 24 + 8n``), and the 40 reads of the other five pulses three to seven
cycles after it, where no sample failed. The check of the read data was
seen to fail, with 64 errors, on a copy of the bench that expected the
next word of each row. The other three port bench runs
pass unchanged, in 1.8 s for all four.

Not run: the fault is not in sign-off's mutant draw, and the port bench
runs on RTL only, not on the netlists.
