The repaired base (runs PB1, NP5, NT8, E5, SO23 to SO28, RB2)
=============================================================

Release 1.2's RTL had four faults that show at the block's or the
partition's pins, and its constraints never timed ``scan_en``. The RTL
repairs touch both levels, so both were laid out again from their new
synthesis with the release's scripts, and revision 2 was carried onto the
new top by the same ECO. Every run used four threads.

Faults and repairs
------------------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - fault
     - cause
     - repair
   * - A ``CLUTTER_A1`` write answered 16 cycles into a sample's window
       gave that sample the clutter of ``y`` from the old coefficient and
       left the ``y`` from the new one as the next ``y1``, so every later
       sample fitted neither. An AXI reset did the same.
     - ``clutter_gen`` stored ``next_i`` of the commit cycle, while the
       scale multipliers had read ``next_i`` one cycle before, and the
       coefficients follow their registers in every cycle.
     - The commit stores a copy of ``next_i`` taken as the multipliers read
       it (``scaled_y_i``, ``scaled_y_q``, 32 flops). The coefficients still
       follow their registers, so a change made while no sample commits
       reaches the next pulse.
   * - Four ``CONTROL`` writes 14 to 16 cycles apart left noise on and
       clutter off, the setting before them.
     - ``clutter_gen`` and ``noise_gen`` each took their enable only after
       it had held 24 cycles, with a counter of their own.
     - Both take their enable through the same fixed delay of 25 cycles
       (the old counters' latency), so every written value is taken and
       both switch at the same cycle. The gate stays open while a set value
       is in the delay.
   * - ``CLUTTER_EN`` held exactly 24 cycles scaled a sample by the word of
       the profile memory's last read.
     - The row read needed ``enable || active``, which were both 0 in the
       cycle in which ``active`` rose, while the scale still loaded.
     - The read and the scale load have the gate's own condition.
   * - The partition performed a code write presented during its reset. The
       top's access logic could raise a request at the edge at which the
       core reset took hold, and the request reached the partitions'
       pins with their reset.
     - ``access_valid`` and ``read_pending`` did not look at the reset. The
       access logic acted on the cycle before its reset.
     - The partition needs its input reset register released. The access
       logic reads the core reset one stage ahead from its synchroniser and
       sends no request, and no answer, in that cycle, so the reset ends the
       access with SLVERR and a write answered OKAY is always written.
   * - ``scan_en`` was held by case analysis in every sign-off mode, so no
       path from it was timed.
     - The constraints.
     - ``capture`` leaves it free at both levels, with the input delay of
       ``scan_in`` (6 ns of the 10 ns period outside).

Tests (run PB1)
---------------

The block's port bench (``tests/cascavel_port_tb.sv``, ``make port-bench``)
was written from the Interface apart from the repairs. It keeps its own
reference of the xorshift draws, the AR(2) filter, each bin's scale and the
noise level, fits every DAC sample to the settings that the Interface's
timing rules allow, and checks ``code_req`` against ``core_rst_n`` at the
four partitions' pins. On the RTL before the repairs each run fails, in
the simulator from X:

.. code-block:: text

   +test=coefficients: BENCH FAIL with 4 errors
   +test=enables: BENCH FAIL with 10 errors
   +test=profile: BENCH FAIL with 1 errors
   +test=code_reset: BENCH FAIL with 1 errors

   sample 40 of the pulse from T = 4913 (dac_valid in cycle 5265, window from 5238) fits no
   consistent filter state. It fits if the sample with dac_valid in cycle 5257, whose output is
   the clutter of y from CLUTTER_A1 d74528bb and CLUTTER_A2 1000eccd, had left as its y1 the y
   from CLUTTER_A1 0000399a and CLUTTER_A2 1000eccd
   sample 24 of the pulse from T = 8663 (dac_valid in cycle 8887, window from 8860) has its
   clutter scaled by 20208 (the scale of bin 16), not by 26216, the scale of bin 24
   code_req is 1 at u_part_nw's pins in a cycle in which its core_rst_n is low

On the repaired RTL all four pass (2.8 s for the four):

.. list-table::
   :header-rows: 1

   * - run
     - what it judged
   * - ``coefficients``
     - 358 samples; 16 ``CLUTTER_A1`` writes and 16 AXI resets swept over the cycles of a sample
   * - ``enables``
     - 758 samples; the four quick writes and the two-write case at eight phases
   * - ``profile``
     - 650 samples, 192 with clutter, each at its own bin's scale
   * - ``code_reset``
     - 1,616 partition cycles in reset; 10 writes answered OKAY and read back, 11 SLVERR

Each check was seen to fail once on a bad copy of the bench or the RTL:
each repair undone alone brings back its run's failure. The two-write case
of the enables no longer fails on the old RTL under the Interface's rule
that a window beginning 20 or more cycles before a response keeps the old
setting, so the four quick writes carry that run. The partition bench's
``reset_requests`` run, which failed with 9 errors before (run PT1), passes
and is now one of the partition's sign-off bench runs. The locked bench's
eleven runs pass unchanged.

Layouts
-------

NP5 took the partition from synthesis to GDS in 6 minutes, and NT8 the top
in 11. The partition's synthesis gave 19,925 cells against 20,367 at
release 1.2, and the outline rule now gives release 1.0's outline itself
(53.9% at the floorplan). Both levels passed the floorplan, layout, pin,
scan shift, reset, BIST-through-TAP and test-mode checks, the mutant and
gate proofs and flat timing at the first attempt.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (NP4, NT7, E4)
     - repaired base (NP5, NT8, E5)
   * - partition hold buffers, final netlist
     - 1,117
     - 1,074
   * - top hold buffers, base and ECO'd
     - 466 and 461
     - 445 and 439
   * - top chains
     - 8 x 540 to 541
     - 8 x 549 to 550
   * - SLVT share, partition and top
     - 1.4% and 0.9%
     - 1.6% and 1.2%
   * - partition register spread; top, pins, partition registers, AXI
     - 23.6 ps; 11.1, 4.8, -4.2 and 20.9 ps
     - 20.8 ps; 15.4, 4.8, -5.9 and 21.1 ps

The top's chains grow by about nine flops each: the two enable delays (50
flops) and the stored filter value (32) replace the settle counters with
their enable and active flops (14).

ECO
---

The ECO (E5) derived the same six changed registers as E4 from the two
syntheses, took 10 spare cells and removed 21 cells. Its first sign-off,
stopped once these showed and not counted as a run, failed slack and
electrical:

.. code-block:: text

   fail slew/func/SS: 5 pins over; worst spare_8_xor2/B 0.3415 ns (at most 0.32), ...
   fail setup/func/SS: -0.023779 ns (at least 0), u_core_reset_sync.plain_stage[1]$_DFF_P_/QN
        to u_clutter_gen.u_clock_gate.u_icg/ENA; 1 of 9756 endpoints miss

The patch joins its cells to any net of the base whose logic is the same,
wherever its driver stands. It took the inverted core reset for the logic
of the two DAC sign bits from ``_4967_``, an ``INVx1`` in the middle of the
square whose one load was on the path to the clutter gate's enable. The
new branch, 104 um long, raised its load from 0.5 to 13.9 fF and its slew
to 219 ps, and the path from 115.6 ps of slack to -23.8 ps. The
``DAC_FORMAT`` flop, a spare ``SDFHx1``, drove its two XOR gates 89 um
away at 341 ps. The ECO script now puts a load of the patch that lies more
than 50 um from its net's driver behind a ``BUFx4`` beside that driver.
With 20 um, 20 nets of the AXI slave and the adder tree, 21 to 34 um
long, took a buffer as well; with 50 um only the two long ones do. The
ECO then added 36 cells (12 hold buffers and 2 for the far loads), and
sign-off's slack and electrical checks on it passed, at +23.4 ps setup
and +5.4 ps hold.

``scan_en`` in capture
-----------------------

With ``scan_en`` free in ``capture``, sign-off's slack check times its
paths at both corners, and its timed endpoints grew by 6,001 in the
partition and 4,946 in the top. The worst of them, read on SO23's
and SO25's databases and parasitics with the ``capture`` constraints
(``report_checks -from [get_ports scan_en]``):

.. list-table::
   :header-rows: 1

   * - level
     - setup, SS
     - hold, FF
   * - partition
     - +3,625 ps (a lane's ``SE`` pin)
     - +21.4 ps
   * - top
     - +1,927 ps (``u_part_ne``'s ``scan_en`` pin, 1.65 ns of tree from the port)
     - +38.3 ps

Flat timing of the repaired base passed in every mode, with +1,925.6 ps of
setup in ``capture`` on the paths that cross into the partitions.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - partition (SO24)
     - top (SO27)
     - ECO'd top (SO26, SO28)
   * - verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF OPEN, 27 passed, open on placement and macros
     - SIGNOFF OPEN, 30 passed, open on placement and macros (SO28)
   * - least setup slack, SS
     - +20.3 ps
     - +23.4 ps
     - +23.4 ps
   * - least hold slack, FF
     - +16.0 ps
     - +5.4 ps
     - +5.4 ps
   * - power at the workload, TT
     - 21.99 mW
     - 104.4 mW block
     - 104.4 mW block
   * - mutants, all and control
     - 30 of 30, 20 of 20
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20

SO24, SO27 and SO26 ran with ``--record``, so their ``record`` check wrote
the figures to ``runs/signoff.csv`` and is not applicable. SO26 failed its
``faults`` check alone: the planted fault ``noise_gate`` patched the noise
source's old gate line, which the repair removed. Planted again on the new
line (the gate following ``active`` alone), the patched bench fails on it
(``--only faults``, 3 of 3). SO28 is the ECO'd top's sign-off run again
after that, without ``--record``. SO23, the partition's run
before it, passed every check but ``record``, whose figures were release
1.2's. SO25, the top's first run, failed ``levels`` because the
partition's folder was emptied by SO24 while it ran, and so counted no
partition power (16.4 mW for the block); SO27 is the same command run
again alone. The placement and macro checks of both tops read 801 and
52,107 overlaps (52,104 on the ECO'd top), on the same fault of the
command as before.

The project's steps passed on the repaired base: floorplan, layout and pin
checks (303 partition pins and 927 top rows equal to release 1.0's), flat
timing (+12.3 ps setup at SS, +6.4 ps hold at FF), the drop check (1.57% on
VDD and 1.49% on VSS at 1.25 times peak power), the scan shift, reset,
BIST-through-TAP (3,620 core cycles) and test-mode simulations with their
broken copies, and the mutant and gate proofs. So did the ECO's steps on
the final ECO: its floorplan and layout checks (10 spares taken), flat
timing (+12.3 ps setup, +5.9 ps hold), the drop check (1.57% and 1.49%),
scan shift (chain 29 at 550 flops), reset, BIST-through-TAP, test-mode
and the mutant proofs.

Clean-clone rebuild (run RB2)
-----------------------------

RB2 rebuilt the repaired base on a clean clone of commit ``5de2d19``,
whose files differ from ``abe0c03``'s only in documents, records and a
comment of the ECO script, with an empty build folder and the sign-off
command 1.6d::

   make signoff RUN=RB2
   make test-figures integration-figures

``make signoff`` ran every step in 209 minutes, ending with "signoff:
every step passed".

.. code-block:: text

   SIGNOFF PASS echo_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN cascavel (not signed off): 28 passed; open: placement, macros; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF OPEN cascavel-eco (not signed off): 30 passed; open: placement, macros; not applicable: antenna, rebuilt

The ``record`` check passed at each level (18, 19 and 19 items) against
the rows that SO24, SO27 and SO26 wrote, and the ECO'd top's ``faults``
check passed (3 of 3). Its reports give the same least slacks as SO24,
SO27 and SO28: setup at SS +20.3 ps in the partition and +23.4 ps at both
tops, hold at FF +16.0 ps in the partition and +5.4 ps at both tops. The open checks are the two tool rows, at 801 and
52,107 overlaps on the top. The final DEFs and netlists of the partition,
the top and the ECO'd top, the top's chain and spare files and the ECO's
record are byte-identical to those of NP5, NT8 and E5. Flat timing read
+12.3 ps setup and +6.4 ps hold on the top and +12.3 ps and +5.9 ps on
the ECO'd top, the drop check 1.57% on VDD and 1.49% on VSS, and the
BIST-through-TAP bench 3,620 core cycles, as before. The hand-off's
views differ from RB1's only in the dates written into the SDC and SPEF
headers and the GDS, and in the MANIFEST's run and commit; klayout's
layout comparison finds both GDS files equal to RB1's. ``handoff-check``
passed and its broken copy failed. The generated tables came out equal to
the committed ones.

Not run
-------

- ``signoff run --release`` was not run on the repaired base. By the
  command's help, a release run fails on any open item, and the two tool
  rows are open.
