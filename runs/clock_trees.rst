Hold buffers and clock trees (runs C1 to C9)
============================================

The partition took about 2,300 hold buffers after the clock tree and 150
more at global route, about a tenth of its cells, and the top about 2,500
and 1,200. These runs found where they went, changed the chain order and
the partition's tree to remove the largest cause, and set the clock tree
targets that the layout check now judges.

Every count is from the repair's log (``RSZ-0032``). Each buffer was traced
forward through other hold buffers to the pin that it serves, and that
pin's worst hold path was read at FF on the database saved just before the
repair (``CTS_SNAPSHOTS = 1``), with placement parasitics, in the shift
mode and in the flow's own constraints, which time the same links. The
links read the same in both.

Where the buffers went (C1, C4)
-------------------------------

C1 repeated both levels at ``c6855aa`` (43.2 um notch) and C4 at
``c3ae7cb`` (51.84 um notch), with the chain order and tree of that time.
The counts below are C4's partition. 1,604 of its 6,000 scan links had
less than the repair's 20 ps of hold margin at FF, and 36 failed outright.
Every chain had 230 to 311 of them.

.. code-block:: text

   g_lane[2].u_lane.base_phase_2[5]$_DFF_P_/SI slack -6.4  from g_lane[2].u_lane.ring[5][3]$_SDFF_PP0_/QN
       clkbuf_leaf_39_core_clk -> clkbuf_leaf_11_g_lane_2__u_lane__01740_   launch 124.8 ps, capture 157.7 ps, skew 27.8 ps
   g_lane[2].u_lane.code_index[1]$_DFF_P_/SI   slack -5.6  from u_timer.first_line[2]$_SDFF_PP0_/QN
       clkbuf_leaf_85_core_clk -> clkbuf_leaf_11_g_lane_2__u_lane__01740_   launch 120.9 ps, capture 154.3 ps, skew 28.3 ps

- A link whose two flops sit on one leaf buffer sees no skew once the
  common path is credited. Its bit arrives about 34 ps after the clock,
  against 7 ps of scan input hold time and 10 ps of uncertainty, so it
  keeps 11.5 ps or more. 220 such links kept less than 20 ps. They are
  safe and get buffers only because of the repair's 20 ps margin.
- A link between two leaves sees their skew, 7.5 ps at the median and up
  to 28.5 ps with the capturing flop later. 362 of the short links crossed
  from the ungated tree to a lane's gated tree or back.
- The tree builder's leaves each drive about 40 flops, but the chains ran
  through them in 3 um bands, so a chain entered a leaf about ten times.
  1,701 of the 5,964 links read joined two leaves.
- No lockup latch was a cause. Each partition chain ends on one, and only
  one hold buffer went into a latch. The top's four latches between domains
  had no path under 20 ps.

.. list-table:: Hold buffers at the clock tree by cause (C4 and C6, partition)
   :header-rows: 1

   * - cause
     - C4 buffers
     - C4 area (um2)
     - C6 buffers
     - C6 area (um2)
   * - scan link between two leaves, skew decides
     - 1,392
     - 107.6
     - 122
     - 9.0
   * - scan link between two leaves, short without skew too
     - 98
     - 7.9
     - 3
     - 0.2
   * - scan link on one leaf, repair margin only
     - 220
     - 16.1
     - 229
     - 16.9
   * - input ports (minimum delay 0 at the registers' mean arrival)
     - 456
     - 38.6
     - 452
     - 40.8
   * - logic ahead of the memories and other cones
     - 222
     - 17.6
     - 184
     - 15.2
   * - functional register paths
     - 69
     - 5.1
     - 55
     - 4.1
   * - other
     - 3
     - 0.2
     - 1
     - 0.1
   * - total
     - 2,460
     - 193.2
     - 1,046
     - 86.3

The top read the same way. In C7, the control for C6 below, 841 of its
2,387 buffers were on links between leaves, 413 on links on one leaf,
654 on functional paths and 404 in logic cones.

Fix
---

- The stitching keeps each clock gate's flops together within a chain, so
  a chain crosses between the ungated tree and a gated one only where a
  group ends (C2). This alone took the partition from 2,328 to 2,123 and
  the top from 2,580 to 2,181 on the old floorplan.
- The partition's leaves are formed from the chains (C3). Before the tree
  is built, every run of chain flops on one clock net is cut into pieces
  of at most 40 flops within 25 um, and each piece gets its own leaf
  buffer, sized by its load. The tree builder takes these as leaf gates
  and builds the levels above them. In C6, 5,785 of the 5,957 links read
  stay on one leaf. Two trials before C3 were dropped. Unmarked leaves got
  a tree of their own behind each and 432 copies, and 2,396 hold buffers.
  Trees built only on the clock root and the gate outputs left the
  registers 281 ps apart and took 4,473 hold buffers.
- The top keeps the tree builder's own leaves. With chain leaves (C5) its
  hold buffers at the tree fell to 1,580, but its register spread rose
  from 17.9 to 34.9 ps, the partition pins from 3.1 to 15.8 ps and the AXI
  and core registers together to 54.3 ps, and the layout check failed:

  .. code-block:: text

     FAIL core_clk registers spread over 34.9 ps, over 25.0 ps
     FAIL the partition clock pins spread over 15.8 ps, over 10.0 ps
     FAIL axi_clk and core_clk registers spread over 54.3 ps together, over 25.0 ps

  C8 gave chain leaves only to pieces of 12 flops or more (133 leaves). It
  took 1,684 hold buffers at the tree and failed the same three targets
  (26.5, 15.4 and 26.5 ps). In both runs the partition clock pins, which
  have no chain leaves, lost their balance as well.

The 229 buffers on links that share a leaf are the repair's margin at
work, since those links meet hold by 11 ps or more. With a 15 ps margin,
245 of the 324 such links in C6 would need none. That margin belongs to
the repair settings, which these runs did not change.

Before and after at the clock tree
----------------------------------

C6 is the flow at the commit that adds this record, on the 51.84 um notch.
The top's partition views changed with the partition, and the top's hold
buffers move with them (C4 had 1,955 against the old views), so C7 repeats
the top with C4's scripts against C6's partition views. Slacks are read on
the database after the tree and its repair, with placement parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - partition C4
     - partition C6
     - top C7
     - top C6
   * - hold buffers at the tree
     - 2,460
     - 1,046
     - 2,387
     - 2,410
   * - their area (um2)
     - 193.2
     - 86.3
     - 187.0
     - 186.5
   * - hold buffers at global route
     - 187
     - 92
     - 1,259
     - 1,454
   * - tree cells (the tree builder's and chain leaves)
     - 188
     - 74 and 183
     - 198
     - 212
   * - setup WNS, func, SS
     - +29.2 ps
     - +32.5 ps
     - +44.8 ps
     - +39.7 ps
   * - hold WNS, func, FF
     - +18.5 ps
     - +20.0 ps
     - +20.0 ps
     - +20.0 ps
   * - hold WNS, shift, FF
     - +18.5 ps
     - +20.0 ps
     - +12.7 ps
     - +20.0 ps
   * - logic cells, routed
     - 24,113
     - 22,803
     - 23,569 (C4)
     - 24,424

At the top the grouping by clock gate moved 175 buffers off links between
leaves, and more went to functional paths and logic cones, so the count
stands where it was.

Clock tree targets
------------------

The targets are derived in the specification (Clocks, resets and modes,
Clock trees). The layout check measures them at SS in the functional mode
on the extracted final layouts.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - C4
     - C6
   * - partition registers, spread
     - 25 ps
     - 17.7 ps
     - 18.8 ps
   * - top ``core_clk`` registers, spread
     - 25 ps
     - 18.6 ps
     - 17.9 ps
   * - four partition clock pins, spread
     - 10 ps
     - 5.9 ps
     - 3.1 ps
   * - partition registers against the top's, mean
     - 20 ps
     - +7.8 ps
     - +11.5 ps
   * - ``axi_clk`` and ``core_clk`` registers together, spread
     - 25 ps
     - 19.5 ps
     - 17.9 ps

The AXI registers' mean sat +10.9 ps from the core registers' in C4 and
-4.9 ps in C6. In C1, as in N10, it sat +23.3 ps, and the two clocks'
registers together spread over 30.5 ps, which the AXI target fails. The
chain leaves add about 15 ps of insertion in the partition (265.3 ps).

The check was seen to fail on C6's top with its limits set below the
measured figures (15, 2 and 10 ps), as well as on C5 above:

.. code-block:: text

   FAIL core_clk registers spread over 17.9 ps, over 15.0 ps
   FAIL the partition clock pins spread over 3.1 ps, over 2.0 ps
   FAIL the partition registers sit +11.5 ps from the top's, over 10.0 ps
   FAIL axi_clk and core_clk registers spread over 17.9 ps together, over 15.0 ps

C9 repeated C6 after main's floorplan check and outline changes were
merged (``9388ad3``). Both levels were synthesized and laid out again and
gave the same hold buffer counts, slacks at the tree and layout check
figures as C6.

Checks and what was not run
---------------------------

On C6 and again on C9 the floorplan checks of both levels and of the
routed top passed (6 chains of 1,000 or 1,001 flops, 1.5 um between flops on average; 8 of
540 or 541 in the top, 3.2 um), and so did the scan shift simulation
through every chain of both levels' final netlists.

The sign-off command's timing alone (``--only slack``) passed on C9's
partition, at +47.9 ps setup and +17.1 ps hold with extraction:

.. code-block:: text

   PASS  slack        72 of 72 items passed, 200 s
   figures: period_ns=1 setup_slack_ns=0.047878 hold_slack_ns=0.01714

Not run on C6 or C9: the rest of the sign-off command and the top's
timing in it, equivalence of the placed netlist, the reset check, the
BIST run through the TAP and the drop analysis. The test notes' generated
chain tables were not written again, and they still name the chains and
netlists of the layouts before these runs. The partition's clock-pin slew
is not measured here. The largest slew at a register after the tree was
73.2 ps in C6 against 73.5 ps in C4, by the tree builder's report.
