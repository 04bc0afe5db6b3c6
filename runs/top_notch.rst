Top with its logic in the notches (runs N1 to N6)
=================================================

The signed-off top (R8) keeps its logic and memories in channels 25.92 um
wide, against the 10 um of the requirements (design review FR-1). Two ways
to put the top's cells in the partitions' notches had failed before: cells
placed there failed the legality check, which takes a hardened partition as
its bounding box, and a polygonal top die left router violations. These
runs were the third attempt. They took the plan's floorplan as it stands:
8.64 um channels, a 233.28 um die, and the top's cells and three memories
in the 95.04 um central square that the notches and the channels' crossing
form. They reached a legal placement and a clock tree with setup nearly
repaired, and did not converge in hold repair. The committed flow keeps
the channel floorplan of R8, so FR-1 stays open with 25.92 um. The
scripts of these runs are not kept; the list below says what they did.

Approach
--------

- LEF gives a block that is not a rectangle its outline on the OVERLAP
  layer. The kit's technology LEF has that layer commented out. The top
  read a run-time copy with the layer, and a copy of the partition's
  abstract with its L on that layer.
- The router's own legalizer ignores the outline. In a small test, three
  buffers placed in the notch of a 20.7 x 21.6 um L-shaped block were all
  moved out of it (16.2 um in all), where OpenROAD's legalizer left them in
  place (the excerpt is in ``tools/README.rst``). The top therefore ran on
  OpenROAD from the floorplan on, since the two do not read each other's
  databases.
- OpenROAD's global placer also takes a fixed block as its bounding box.
  For global placement each partition took a stand-in master, the square at
  the outer corner of its L with the same pins and a renamed copy of its
  slow timing view, and placement blockages covered the two arms.
- Rows were cut around each partition's L and each memory, with 2 um of
  halo, and the taps and end caps placed in the rows that remained, since
  the tap command cuts rows by bounding box.
- The memories stood in two columns across the middle of the square, the
  two tables west of the vertical channel and the clutter profile east of
  it. The west channel's 118 ports took M4 and M6, as 8.64 um of M4 holds
  90 pins on every second track.

Placement (N1)
--------------

The placement was legal by the outline: every cell stood in a channel or a
notch, and OpenROAD's legality check failed only its padding check, which
takes each partition's padding over its bounding box (4 partitions, no
other fault). Three more of the flow's steps took a partition as its
bounding box and had to be left out or worked around: the macro placer's
area check (MPL-0065), the placement optimiser after legalization (it found
12,985 site faults and stopped), and the tree builder, which put a clock
buffer inside a partition's arm, 45 um from the nearest row. The flow's
own legality checks were let pass where only the padding check failed,
and only on the partitions; the legalizer's reach after the tree was
raised to 60 um.

.. list-table::
   :header-rows: 1

   * - figure
     - N1
     - R8's placement
   * - die
     - 233.28 um square, 54,420 um2
     - 250.56 um square, 62,780 um2
   * - channels
     - 8.64 um
     - 25.92 um
   * - top at the outline rule
     - 49.8% of the central square and channel arms
     - 43.3% of the channel cross
   * - setup WNS at SS, ideal clocks
     - -182.2 ps
     - -50.3 ps
   * - global route estimate
     - 66 gcells over capacity by 1 to 4 tracks
     - free tracks

The placer weights nets by timing but repairs none, and the worst path, in
the clutter filter's multiplier, had a full adder driving 6.3 fF over a
long wire. The paths into the partitions' pins read up to -141 ps there
and are not real, since before the tree the partitions' clock arcs are
looked up at the slew of the unbuffered clock net. Sign-off's placement
and macro checks, run on the placed DEF with the delivered abstract,
failed as expected for any cell in a notch:

.. code-block:: text

   FAIL  placement  fail legal: check_placement: overlap (687): u_part_ne (echo_partition) overlaps PHY_EDGE_ROW_599_1_Right_1338 ...
   FAIL  macros     fail overlap: 17569 overlaps: u_antenna_table.u_macro and u_part_sw at (0, 0), ...

Clock tree and repair (N2 to N4)
--------------------------------

- N2: the tree builder took the test clock multiplexer's ``core_clk``
  input for a macro sink and delayed it to 1,045 ps at SS, while the core
  registers were at about 645 ps. The AXI balance then put the AXI
  registers 570 ps behind the core registers, and the worst setup path,
  from the AXI register file into the parameter engine, missed by 489 ps.
  The repair stopped after 750 iterations on ODB-1200: it took the sum
  output of a full adder for a load of the net on its carry output.
- N3: the multiplexer input was taken off ``core_clk`` while the tree was
  built and hung on the register tree after it, at the buffer whose arrival
  with the multiplexer and the AXI tree behind it came nearest the core
  registers' mean (496.6 ps, for registers at 744.5 ps). The worst setup
  path before repair fell to -365 ps, and the AXI balance took 19 buffers
  in place of 40. The adders' 2,209 carry nets were kept from the repair,
  and its pin swap then moved a carry input regardless (ODB-0372).
- N4: with pin swapping off, setup repair went from -365.2 to -9.3 ps in
  227 iterations and made no progress after that. Hold repair found 3,060
  endpoints at the two corners. Before repair the worst at SS was
  -181.6 ps, from a ``noise_gen`` register on its gated tree into the adder
  tree, whose leaf buffer drove a long wire (clock at 790 ps against
  635 ps). The repair inserted 586 hold buffers and could not repair all. The legalizer then
  found no place for 175 cells, most of them hold buffers and AXI
  registers. The placer had put 316 of the AXI slave's 393 cells in the
  west channel arm, by the ports, where the rows are 4.64 um wide between
  the 2 um halos.

Wider arms and levelled trees (N5)
----------------------------------

N5 kept 1 um of row halo beside the partitions, so that the channel arms
had rows 6.64 um wide, and built the trees with their levels balanced. The
legalizer then placed every cell after the tree, and the AXI balance took
18 buffers. Setup repair stopped at -51.5 ps, and hold repair reached the
repair's buffer limit (RSZ-0060) after 4,548 buffers, with hold still at
-119.3 ps on a scan input in the adder tree. The clock arrivals at SS
before repair show why:

.. list-table::
   :header-rows: 1

   * - registers on
     - count
     - earliest (ps)
     - mean (ps)
     - latest (ps)
   * - the core register tree
     - 2,552
     - 663.6
     - 699.3
     - 754.7
   * - the clutter generator's gated tree
     - 1,350
     - 616.8
     - 647.5
     - 701.1
   * - the noise source's gated tree
     - 236
     - 556.0
     - 601.7
     - 653.0
   * - the AXI tree
     - 226
     - 677.0
     - 681.7
     - 683.8

The tree builder balanced each gated tree on its own, so the noise
source's registers came about 100 ps before the core registers on average
and up to 200 ps at the extremes, and the register tree itself spread over
91 ps. Every scan hop and data path between these groups then needed hold
buffers.

Balanced gated trees (N6)
-------------------------

N6 built the register tree with tighter clusters (at most 20 sinks within
25 um) and, after the tree, put buffers ahead of each clock gate until its
registers' mean arrival came within 10 ps of the register tree's. The
noise source's gate took 2 buffers, and its registers came at 655.4 ps
against 654.3 ps for the register tree; the clutter generator's needed
none (660.4 ps). Setup repair stopped at -16.9 ps. Hold repair still found
3,414 endpoints, and after 4,300 iterations the worst, on a scan input in
the clutter generator, stood at -109.2 ps, when the run was stopped. The
database before repair, timed at each corner with its placement
parasitics, shows the causes:

- At SS the worst hold, -171.3 ps, went from the adder tree into the
  clutter generator, whose register sat on a leaf buffer that took 204 ps
  to drive its cluster.
- At FF the worst, -162.0 ps, went from the AXI register file into a core
  register. The AXI tree, brought level at SS by a chain of small buffers,
  came about 165 ps before that register, whose leaf buffer took 98 ps.

Leaves that drive long wires, and a balance made at one corner, were the
causes left.

What was not reached
--------------------

No global or detailed route, extraction, sign-off timing, drop analysis,
DRC or LVS was run on this floorplan. Balancing the trees' means, as N6
did, was not enough. The next steps would be to bound the leaves' wire
length and to balance the AXI tree at both corners. A sign-off of this
floorplan would also leave the command's placement and macro checks open
as faults of the command, since it reads the delivered abstract, which has
no outline, with the kit's technology LEF.
