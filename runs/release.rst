Release 1.2 (run RE2)
=====================

Release 1.2 is the new base layout of both levels with revision 2 carried
onto it by the ECO, at commit ``4051e56`` (tag ``v1.2``). RE2 is its
release run, on a clean clone of that commit with an empty build folder::

   make signoff RUN=RE2
   make test-figures integration-figures

``make signoff`` now ends with the hand-off, its check and its broken
copy, so one command built and judged everything. The sign-off command was
version 1.6d.

Sign-off
--------

``make signoff`` rebuilt both levels of the new base from their RTL, the
ECO on the routed top, and the hand-off, and ran every step in 174
minutes, ending with "signoff: every step passed".

.. code-block:: text

   SIGNOFF PASS echo_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN cascavel (not signed off): 28 passed; open: placement, macros; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF OPEN cascavel-eco (not signed off): 30 passed; open: placement, macros; not applicable: antenna, rebuilt

The open checks of both tops are the rows of ``signoff/pending`` whose
reasons start with 'tool:'. They were tried again in this run and read as
before: 689 overlaps in the placement check of either top, and 51,345 and
51,405 in the macro check. The ``record`` check passed at every level,
against the rows that SO20, SO21 and SO22 wrote.

The final DEFs and netlists of the partition, the top and the ECO'd top
are byte-identical to those of runs NP4, NT7 and E4, and so are the top's
chain file and the ECO's record, so every figure that the documents take
from those runs and from SO20 to SO22 holds for the release.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
     - ECO'd top
   * - least setup slack, SS
     - +23.7 ps
     - +25.7 ps
     - +25.7 ps
   * - least hold slack, FF
     - +15.2 ps
     - +6.0 ps
     - +5.7 ps
   * - power at the workload, TT
     - 22.08 mW
     - 104.6 mW
     - 104.6 mW
   * - mutants, all and control
     - 30 of 30, 20 of 20
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20

The project's steps all passed: flat timing of the top and of the ECO'd
top (+11.4 ps setup at SS, +6.1 ps hold at FF on the ECO'd top), the
floorplan, layout and pin checks (303 partition pins and 927 top rows equal
to release 1.0's), the drop check (1.58% on VDD and 1.29% on VSS at 1.25
times peak power), the scan shift, reset, BIST-through-TAP and test-mode
simulations with their broken copies, and the mutant and gate proofs on
both RTLs.

Hand-off
--------

The hand-off's manifest reads ``run RE2``, the commit and ``tree clean``,
with 49 files: the partition of NP4 and the ECO'd top of E4, with both
levels' chain orders and spare-cell lists. Against the hand-off built in
the working checkout (NB1), its netlists, LEFs, Liberty, chain and spare
files are byte-identical. The GDS files differ only in their library and
structure dates, and the SPEF and SDC files in their date lines.

``make handoff-check`` passed. Every one of the 48 SDC rows came within
0.01 ps of sign-off's slack, flat timing of the hand-off's netlists and
SPEF passed, and the partition's Liberty came within 1.37 ps of flat
timing across the partition pins. The fast view's hold across those pins
is +15.65 ps against +15.30 ps flat, so the view, written in a session of
its own for its corner, keeps the fast corner's delays.
``make handoff-check-broken`` failed on its broken SDC (+100 ps of setup at
``func`` slow), as it must.

``make test-figures integration-figures`` then wrote the generated tables
of the test and integration notes unchanged, and the clone's working tree
was still clean.

After the release
-----------------

Later commits change no layout. The partition's bench got runs written
from the specification (run PT1), and two flow scripts were tidied: the
hold step after the top's route shares its rounds with the ECO, and the
chain order keeps each scan output's net name itself. Both levels and the
ECO were rebuilt from those scripts in a separate build folder, and their
final DEFs, netlists, chain files and ECO record are byte-identical to
RE2's. The flow also no longer overwrites the placed chain file when the
clock tree stage runs twice on one placement; the top's tree was run twice
to try it, and the final DEF did not change.

CI (``.ci/run`` on a clean clone with an empty HOME) passed on ``b2930ca``,
which holds those changes: "ci: 9 passed, 0 failed", in 19 minutes.

What was not done
-----------------

- ``signoff run --release`` was not run, since it allows no open item.
- The partition bench's new runs are not part of the release's sign-off,
  which ran the bench of ``4051e56``.

Release 1.1 (run RE1)
=====================

Release 1.1 is revision 2, the DAC format ECO on release 1.0's routed top
(run E2, the ECO's run record), at commit ``f324443``. RE1 is its release run,
on a clean clone of that commit with an empty build folder, in the same
order as R1, with ``make test-figures integration-figures`` at the end.
The sign-off command was version 1.6d.

Sign-off
--------

``make signoff`` rebuilt both levels of release 1.0 from their RTL, then
the ECO, and ran every step in 144 minutes, ending with "signoff: every
step passed".

.. code-block:: text

   SIGNOFF PASS echo_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN cascavel (not signed off): 28 passed; open: placement, macros; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF OPEN cascavel-eco (not signed off): 30 passed; open: placement, macros; not applicable: antenna, rebuilt

Both open checks of each top are the rows of ``signoff/pending`` whose
reasons start with 'tool:'. The ECO'd top's ``record`` check compared its
figures with the rows that run SO16 wrote, and passed. The partition's,
the released top's and the ECO'd top's final DEFs and netlists, the
ECO's chain order file and its patch are byte-identical to those of runs
P5, N13 and E2, and the flat timing summary of the ECO'd top is the same
as in E2 (+39.3 ps setup, +12.4 ps hold). The ECO again added 34 cells,
removed 27 and changed the pins of 116 nets, and the flow left its database
unchanged.

Hand-off
--------

``make handoff RUN=RE1`` was first started while ``make signoff`` was
still running, to save time, and the release script's own call then ran
beside it, so two sessions wrote the same temporary SDC file and the
second failed. Both were stopped, the hand-off and check folders removed,
and the hand-off built again alone (14 minutes), then checked. Its MANIFEST
reads ``run RE1``, ``commit f32444371d29...`` and ``tree clean``, with 47
files: release 1.0's partition and the ECO'd top.

``make handoff-check`` passed (20 minutes): every one of the 48 SDC rows
within 0.01 ps of sign-off's slack ("HANDOFF SDC PASS"), flat timing of the
hand-off netlists and SPEF passing ("FLAT TIMING PASS"), and the
partition's Liberty within 0.84 ps of flat timing across the partition
pins ("HANDOFF LIBERTY PASS"), as in run H5. ``make handoff-check-broken``
failed on its broken SDC, as it must. ``make test-figures
integration-figures`` then wrote the generated tables of the test and
integration notes unchanged, and the clone's working tree was still clean.

CI (``.ci/run`` on a clean clone with an empty HOME) passed on ``baaf3f9``,
whose code is that of ``f324443``: "ci: 8 passed, 0 failed", in 20 minutes
beside the release run.

What was not done
-----------------

- ``signoff run --release`` was not run, since it allows no open item.
- The RTL mutant proofs ran on release 1.0's RTL only.

Release 1.0 (run R1)
====================

Release 1.0 is commit ``00b5214``. R1 is the release run on a clean clone
of that commit, with an empty build folder and the installed tools, in this
order::

   make signoff
   make handoff RUN=R1
   make handoff-check
   make handoff-check-broken

The sign-off command was version 1.6d. CI (``.ci/run`` on a clean clone
with an empty HOME) passed on the same commit: "ci: 7 passed, 0 failed",
in 17 minutes.

Sign-off
--------

``make signoff`` rebuilt both levels from their RTL to GDS and ran every
step in 79 minutes, ending with "signoff: every step passed".

.. code-block:: text

   SIGNOFF PASS echo_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN cascavel (not signed off): 28 passed; open: placement, macros; not applicable: frozen, antenna, rebuilt, faults

The top's two open checks are the rows of ``signoff/pending`` whose
reasons start with 'tool:' (run V1). The ``record`` check passed at both
levels (18 and 19 items), and every figure of both report files equals
that of SO13 and SO15, apart from the bench's run time. Both levels'
final DEFs and netlists are byte-identical to those of runs P5 and N13, so
every figure that the documents take from P5, N13, SO13 and SO15 holds
for the release.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - flat timing, both netlists, every mode at SS and FF
     - FLAT TIMING PASS, setup +39.3 ps, hold +13.2 ps
   * - floorplan checks, placed partition, placed and routed top
     - FLOORPLAN CHECK PASSED (three times)
   * - layout checks (clock-tree targets, SLVT share), both levels
     - check_layout: PASS (twice)
   * - static drop over both levels
     - ir-check: PASS
   * - scan shift through every chain, both levels
     - SCAN SHIFT PASS (twice); the broken partition copy failed, as it must
   * - four-state reset check, both levels
     - RESET CHECK PASS (twice); the broken partition copy failed with 152 errors, as it must
   * - BIST through the TAP, both final netlists
     - BIST TAP PASS, 3,620 core cycles; the copy with a read bit stuck in memories 10 and 12 failed and named those two, as it must
   * - test-mode check
     - TEST MODE CHECK PASS; the access outside the protocol failed, as it must
   * - mutant proofs
     - both proofs (``shadow_reset``, ``bist_fail``) PASS

Hand-off
--------

``make handoff RUN=R1`` built every view of both levels in 12 minutes.
Its MANIFEST reads ``run R1``, ``commit 00b52142859a...`` and
``tree clean``. Of the 47 files, the LEFs, Liberty views, netlists, chain
orders and bump list are byte-identical to those of run H3, and the SDC
and SPEF files differ from H3's only in their date line. The GDS files
carry their date of writing.

``make handoff-check`` passed in 17 minutes:

.. code-block:: text

   HANDOFF SDC PASS
   FLAT TIMING PASS
   HANDOFF LIBERTY PASS

Every one of the 48 SDC rows (two levels, four modes, three corners,
setup and hold) agrees with sign-off's slack within 0.01 ps, and the top
timed with the partition's Liberty agrees with flat timing within 1.84 ps
(setup in shift and capture at SS), as in run H3.
``make handoff-check-broken`` failed on the partition's func SDC with a
1.1 ns core clock, and its pattern found the ``source`` lines and the
``at_mean_arrival`` call in the flow's own constraints, both as they must.
The clone's working tree was still clean after all four targets. After
them, ``make test-figures integration-figures`` in the clone wrote the
generated tables of the test and integration notes again from R1's runs,
and left them unchanged.

What was not done
-----------------

- The top is not signed off: its placement and macro checks stay open as
  faults of the command, and ``scripts/check_floorplan.tcl`` stands in.
- ``signoff run --release`` was not run, since it allows no open item.
- The hand-off GDS, SPEF and SDC files carry their date of writing, so
  they are not byte-identical from run to run.
- The netlist with supplies was not run through LVS or simulation, as in
  run H3.
