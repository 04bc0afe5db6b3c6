Top with its logic in the notches (runs N1 to N10)
==================================================

Run R8 signed off a top that kept its logic and memories in channels
25.92 um wide, against the 10 um of the requirements (design review FR-1).
Two ways to put the top's cells in the partitions' notches had failed
before: cells placed there failed the legality check, which takes a
hardened partition as its bounding box, and a polygonal top die left router
violations. These runs took the plan's floorplan as it stands: 8.64 um
channels, a 233.28 um die, and the top's cells and three memories in the
95.04 um central square that the notches and the channels' crossing form.
N1 to N6 ran the top on OpenROAD and did not converge in hold repair. N7
to N10 ran it on the router, as every other run, with each partition
placed as a stand-in from the grid on, and reached a routed top with
timing met at both corners (run SO10). The flow now builds this floorplan.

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

What N6 left
------------

No global or detailed route, extraction, sign-off timing, drop analysis,
DRC or LVS was run on N1 to N6. Balancing the trees' means, as N6 did, was
not enough, and leaves that drive long wires and an AXI tree balanced at
one corner were the causes left. The router's own tree builder and repair
had built the R8 top without either fault, so the next attempt went back
to the router and kept it away from the outline that its legalizer cannot
read.

Stand-ins through the whole flow (N7)
-------------------------------------

The router's placers, legalizer, tap placement and grid builder all take a
block as its bounding box. N7 gave them a bounding box that is true: from
the grid on, each partition is a stand-in master, the square at the outer
corner of its L (69.12 um on a side), with the partition's pins and
obstructions in their places beyond it and the partition's timing views
under the stand-in's name (``flow/cascavel/placement_outline.tcl``). The
arms of the L have no rows and carry placement blockages, so nothing can be
placed in them, while the notches are free space with rows. The final
report swaps the partitions' own masters back before the final database,
DEF, netlist and GDS are written, and so does the export of the placed DEF.

- The tap cells are placed with the stand-ins in. Tried afterwards on
  N10's floorplan with the partitions' own masters, the tap command left
  out 17 of its 1,469 taps, all in the notches' rows next to a notch
  edge. The grid is built with the stand-ins too. With the partitions' own masters, the grid builder left the M1 and
  M2 rails out of the notches' rows, and 602 parts of VDD and 598 of VSS,
  each two end caps, were cut off from the grid. With the stand-ins every one of the 685
  rows has its rails, and no M1 to M6 strap of the top reaches into an arm,
  since the grid builder keeps to the stand-ins' obstructions.
- The first N7 stopped at global route: 510 block pins on no track (all the
  memories' pins and 29 of ``u_part_ne``'s), because the memories and
  partitions had been placed by setting their locations, as N1 had to. The
  router's own macro placement command puts pins on tracks. With the
  partitions as stand-ins while the memories are placed, it accepts the
  memories in the central square, and it moved the mirrored partitions
  0.024 um towards the centre, so the channels are 8.616 um.

The floorplan check, now run against the stand-ins for legality and with
the partitions' own L outlines for the rest, passed:

.. code-block:: text

   ok   channels are 8.616 and 8.616 um wide
   ok   checked 7 macros for orientation, outline, overlap and pin edge
   ok   no cell reaches into a partition's L outline
   ok   the legality check passes, with the 4 partitions as their stand-ins
   ok   8 chains of 540 541 541 541 540 541 541 541 flops, within 0.14% of their mean
   FLOORPLAN CHECK PASSED

On a copy of the placed database with one cell moved into an arm of
``u_part_sw``, the same check failed on the outline, the legality check
(DPL-0033) and the tap distance.

N7 placed with +31.2 ps of setup at SS with ideal clocks (N1 had
-182.2 ps), built the tree and repaired timing at +31.1 ps setup and
+20.0 ps hold (the repair's margin), and routed with no violation, the
whole flow in 2 minutes 16 seconds. In N10 the partitions' clock pins came
at 200 to 208 ps at the placement estimate, and the AXI balance took 14
buffers. SO9, a whole sign-off run
of N7, passed slack (+70.4 ps setup at SS, +17.2 ps hold), grid, drop, DRC,
LVS and routing, and failed electrical on the slew of ``test_mode``:

.. code-block:: text

   FAIL  electrical   21 of 25 items passed, 428 s
           fail slew/func/SS: 15 pins over; worst u_axi_clock_mux.u_select/B2 0.3624 ns (at most 0.32)

It also failed the placement and macro checks on every top cell and memory
in a notch (858 and 35,058 overlaps), as N1 had foreseen, since the command
reads the delivered abstract, which has no outline, with the kit's
technology LEF. Those two are faults of the command and stand in
``signoff/pending``, with the floorplan check in their place.

The test mode net (N8 to N10)
-----------------------------

``test_mode`` runs from the south port to the four partitions' notch pins
and to the clock multiplexer, the reset synchronisers and the two clock
gates in the central square. Two BUFx2 drove about 200 um of wire each.
The constraints of every stage hold ``test_mode`` at 0, so the repair takes
its net for a constant and never judges its slew, while sign-off holds
every net to the limit.

- N8 set a 20% slew margin for the repair. The net was not touched, and
  the slew stayed at 0.368 ns.
- N9 ran one repair after the tree with the case analysis lifted. It
  inserted one buffer on another net and left this net's tree as it was,
  and its slew was 0.352 ns after routing.
- N10 sizes every buffer of the net's tree to BUFx6f after the tree and
  keeps them (``flow/cascavel/cts.tcl``). Slack and electrical then passed
  at every mode and corner. The margin of N8 served nothing and is not
  kept, and the last run of N10 is without it.

.. list-table::
   :header-rows: 1

   * - run
     - worst slew on the test mode net, SS
     - setup, SS
     - hold
   * - N7 (SO9)
     - 0.362 ns
     - +70.4 ps
     - +17.2 ps
   * - N8
     - 0.368 ns
     - +109.7 ps
     - +14.2 ps
   * - N9
     - 0.352 ns
     - +114.0 ps
     - +12.3 ps
   * - N10
     - under 0.32 ns
     - +66.4 ps
     - +16.8 ps

Sign-off (N10, SO10)
--------------------

SO10, a whole run with ``--record`` on the N10 flow at commit
``3b9cf77``, gave SIGNOFF OPEN, with the two faults of the command as its
only open items:

.. code-block:: text

   OPEN  placement    3 of 4 items passed, 10 s
           fail legal: check_placement: overlap (858): u_part_ne (echo_partition) overlaps PHY_EDGE_ROW_603_0_Right_527 (TAPCELL_ASAP7_75t_R), ...
   PASS  grid         7 of 7 items passed, 82 s
   PASS  electrical   25 of 25 items passed, 223 s
   PASS  slack        90 of 90 items passed, 226 s
   PASS  ir           2 of 2 items passed, 413 s
   PASS  lvs          7 of 7 items passed, 422 s
   OPEN  macros       18 of 19 items passed, 452 s
           fail overlap: 35179 overlaps: u_antenna_table.u_macro and u_part_sw at (0, 0), ...
   PASS  drc          3 of 3 items passed, 1123 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN cascavel (not signed off): 27 passed; open: placement, macros; not applicable: frozen, antenna, rebuilt, faults, record

The project's own checks on the same layouts all passed. Rebuilding the
partition after the flow's change gave byte-identical final DEF, netlist
and views, and a comment change in the top's macro script gave a
byte-identical final DEF.

After SO10 the flow stopped writing the L as an OVERLAP outline. Once the
partitions stand as stand-ins, only the row cutting and the floorplan
check read that outline, and both now take the L from the notch size, as
the grid and the stand-ins do, from one file
(``flow/cascavel/partition_area.tcl``). The run-time copies of the kit's
technology LEF and of the partition's abstract are gone. The top rebuilt
at commit ``7cc97de`` gave the same final DEF, netlist, LEF and Liberty
views byte for byte and a GDS that compares equal, so SO10's figures
stand.

.. list-table::
   :header-rows: 1

   * - figure
     - R8, SO8 (25.92 um channels)
     - N10, SO10 (8.616 um channels)
   * - die
     - 250.56 um, 62,780 um2
     - 233.28 um, 54,420 um2
   * - setup, SS, every mode
     - +37.2 ps
     - +66.4 ps
   * - hold, every mode and corner
     - +11.6 ps
     - +16.8 ps
   * - flat timing, setup at SS and hold at FF
     - +25.1 ps, +11.5 ps
     - +25.1 ps, +16.2 ps
   * - top drop on VDD and VSS, against 1.8%
     - 1.49%, 1.13%
     - 1.28%, 1.36%
   * - summed drop at 1.25 times peak, against 3%
     - 2.13%, 1.66%
     - 1.86%, 1.95%
   * - wire length
     - 300,517 um
     - 220,323 um
   * - top logic cells, SLVT share
     - 25,041, 4.0%
     - 24,621, 4.0%
   * - core_clk skew at the top, partition pins' spread
     - 22.9 ps, 3.5 ps
     - 18.7 ps, 3.2 ps
   * - axi_clk registers after core_clk registers
     - 6.6 ps
     - 23.3 ps
   * - power at the workload
     - 136.2 mW
     - 136.1 mW
   * - floorplan check
     - fails on the channels
     - passes, on the placed and the routed top

Not reached or not judged here: sign-off's placement and macro checks,
which stay open as faults of the command. The top's own floorplan check
stands in for them, and it reads the L outline that the partition's
abstract does not deliver. The notch stays 43.2 um, below the 51.84 um
that the specification's sizing rule gives for the synthesized top, so
17% of the top's cell area stands in the east and west channel arms
(Specification of cascavel-rtg, Notch and Top outline).
