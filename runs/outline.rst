Outline at RTL freeze (runs P4 to P5, N11 to N13, SO11 to SO15)
===============================================================

The top of run N10 kept the first estimate of the notch, 43.2 um, although
the specification's sizing rule gives 51.84 um for the synthesized top
(Specification of cascavel-rtg, Notch). Its central square was 95.04 um on
a side, which the top's cells and memories would have filled to 63%, and
the placer left 17% of the top's cell area in the east and west channel
arms. At RTL freeze the notch was set by the rule, and both levels were
laid out again on the new outline.

Change
------

- ``PARTITION_NOTCH`` is 51.84 um. The partition's outline script works
  out 119.232 x 112.32 um from its synthesized netlist, and the top's
  outline script a die of 247.104 x 233.28 um. Pins, code memories, the
  grid and supply pins, the top's ports, memories, stand-ins and blockages
  follow from the scripts without change. The bump list was written again
  for the new die (25 bumps, 13 VDD and 12 VSS, centred).
- The channel arms outside the central square get no rows, so the placers,
  the tree builder and repair can put no top cell there. The channels carry
  the wires from the ports alone.
- The floorplan check fails on any top cell or memory outside the central
  square, and on a notch that differs from the rule worked out again from
  the synthesized top netlist. On a copy of N11's database with one AXI
  slave cell moved into the west arm it failed on that cell (and on the tap
  distance and legality). With ``PARTITION_NOTCH = 43.2`` it failed with
  "notch 43.20 um, rule 51.84 um from 18501 synthesized cells".

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - N10 (43.2 um notch)
     - P4 and N11 (51.84 um notch)
   * - partition die
     - 112.32 x 112.32 um
     - 119.232 x 112.32 um, 13,392 um2 (goal 13,600)
   * - partition utilization after placement
     - 54.8%
     - 55.0%
   * - top die
     - 233.28 x 233.28 um, 54,420 um2
     - 247.104 x 233.28 um, 57,644 um2 (goal 58,500)
   * - top cells outside the central square
     - 17% of the cell area
     - none (floorplan check)
   * - top setup after the tree and after global route (SS, estimate)
     - not kept
     - +37.6 and +40.4 ps
   * - detailed route faults, both levels
     - 0
     - 0

SO11 ran the sign-off command on P4. Every check passed but ``record``,
whose die and core areas differ from those that ``runs/signoff.csv`` held
for the old outline: setup +40.9 ps at SS, hold +16.5 ps at FF, static drop
0.23% against 0.6%. The recorded figures are written by the final runs.

SO12 ran the command on N11. Its placement and macro checks failed as
before, on the partitions' bounding boxes (696 and 53,110 overlaps), and
``lvs`` failed: "4 cells differ between the GDS and the database:
u_part_ne (echo_partition) is not at its place in the GDS". The GDS merge
had placed the two east copies 6.912 um west of their places. The flow
writes the layout viewer's technology file, which lists the LEF files that
the merge reads, only when the kit's technology files change, and the
build folder still held one from an earlier run that named a partition LEF
of 112.32 um width. A mirrored copy is placed by the LEF's width, so the
square partition of the earlier runs had hidden it. The flow now removes
that file whenever the list of partition LEFs changes, and the merged GDS
places all four copies where the DEF does. SO12 was stopped after that;
every other check that had finished passed, among them slack in all four
modes at both corners, electrical, static drop and the gate-level bench.

Review
------

The new outline had the review of the design (Design review, NR-1 to
NR-6). It worked pin counts per notch edge, the channel arms' tracks, the
sum wires against the trigger latency and the bump array through the
routed N11 and P4 layouts, and found six faults, none in the layout: stale
figures in the integration notes and the specification, the floorplan
check's notch clearance, and the top's outline report. Each is fixed.

Final runs
----------

The flow then gained the chain leaves of the partition's tree (runs C1 to
C9), the repair in the scan modes (TM0 to TM5), timing views from
OpenROAD's extraction (H1) and the fix of the clutter generator's gate
(M7), and both levels were laid out and signed off again with
``--record``.

- P5 and SO13: the partition, SIGNOFF PASS, every check of the command
  passing. Setup +49.8 ps at SS, hold +17.1 ps at FF, drop 0.20% on VDD
  and 0.22% on VSS.
- N12 and SO14: the top with the 20 ps hold margin of run AX2. Sign-off's
  DRC found three V4 spacing faults where a top via stood 0.06 um into a
  notch beside a partition via whose cut reaches 0.024 um past the notch
  edge::

    fail rule/V4.S.1-2-3: 3 of 'Min. spacing between V4 : 33nm' at (70.57, 60.52) in cascavel, (73.16, 172.74) in cascavel, (173.92, 60.52) in cascavel; stock blocks have none

  The top's via keep-out along the notch edges, 0.8 um into the L, now
  runs 0.2 um out into the notch as well. No top via of V2 to V5 stands
  within 0.2 um of a partition's notch edge on N13. A first run of the top
  with the 30 ps margin of TM5 was stopped when AX2 showed that 20 ps
  suffice.
- N13 and SO15: the top, SIGNOFF OPEN on the placement and macro checks
  alone, both faults of the command (``signoff/pending``), with 730 and
  52,694 overlaps against the partitions' bounding boxes. Setup +66.1 ps
  at SS, hold +12.6 ps at FF, drop 1.45% on VDD and 1.14% on VSS. DRC
  passed on its 120 windows and LVS on the whole block.

.. list-table::
   :header-rows: 1

   * - figure
     - SO10 (43.2 um notch)
     - SO13 and SO15 (51.84 um notch)
   * - partition setup and hold
     - +34.5 and +18.1 ps
     - +49.8 and +17.1 ps
   * - top setup and hold
     - +66.4 and +16.8 ps
     - +66.1 and +12.6 ps
   * - flat timing, setup and hold
     - +25.1 and +16.2 ps
     - +39.3 and +13.2 ps
   * - drop at 1.25 x peak, VDD and VSS
     - 1.86% and 1.95%
     - 2.06% and 1.71%
   * - top logic cells
     - 24,621
     - 23,421, 2,744 of them hold buffers
   * - partition logic cells
     - 24,269
     - 22,844, 1,135 of them hold buffers
   * - top cells outside the central square
     - 17% of the cell area
     - none

Flat timing, the floorplan and layout checks, the drop check, and the scan
shift, reset, BIST-through-TAP and test-mode simulations with their broken
copies, and the mutant proofs all passed on P5 and N13.
