The new base layout of both levels (runs NP1 to NP4, NT1 to NT7, E4)
======================================================================

The new base takes the clock-gated RTL (synthesis run S3), the spare
cells, the power recovery stage, the top's tree and hold changes of runs
TH1, TH2, TB4 and HS2, and release 1.0's outlines and pins. Each level was
built from its synthesized netlist with four threads. The router took about
3 minutes for the partition and 8 to 12 for the top.

Partition
---------

NP1 moved every partition pin. The outline rule, applied to the larger
clock-gated netlist, gave a partition 120.96 um wide instead of 119.232 um,
and ``make pin-compare-partition`` failed on all 303 rows. The outline is
now release 1.0's (``PARTITION_OUTLINE`` in the partition's settings), and
the floorplan log gives both::

   Outline: the rule gives 120.960 x 112.320 um
   Outline: die 119.232 x 112.320 um, notch 51.840 um, core L 10511.5 um2 at 54.3%

NP2 then took 1,234 hold buffers, against 1,135 in P5's final netlist.
NP3 gave the partition the top's repair rules of run TH2 (no padding of an
endpoint that meets the margin, one repair after global route over all
modes) and came to 1,117. NP4 added the power recovery stage, which took
the SLVT share from 3.9% to 1.4% and the least setup slack at global route
to the 10 ps margin. Sign-off of NP3 (SO17) and NP4 (SO18) passed every
check but ``record``, whose recorded figures were release 1.1's:

.. code-block:: text

   fail power_mw: 22.077, recorded as 28.276 (within 0.566)
   fail setup_slack_ns: 0.023713, recorded as 0.049841 (within 0.02)
   fail synth_cells: 20367, recorded as 19942 (within 399)

Top
---

NT1 was stopped when NP1's outline showed. NT2 and NT3 ran the top's
scripts of run TH2 against the views of NP2 and NP3 and took 1,405 and
1,875 hold buffers. NT3's layout check failed the partition pin spread
(10.6 ps) and the AXI balance (33.0 ps over both clocks), which led to the
balance of runs TB1 to TB4. NT4 took those scripts, with the kit's hold
buffers let into the hold repair alone: 1,065 hold cells, sign-off's
slack, electrical and clocks passing (hold +12.0 ps at FF), and the layout
check failing on the partition registers' place against the top's
(+23.2 ps).

NT5 added the hold step after the detailed route of run HS2 with its
10 ps margin before routing: 466 hold cells (439 ``HB*xp67``, 17 BUFx2 and
BUFx4, one placed by the step itself), setup +24.5 ps at SS after the
step. The layout check failed as in NT4, with the partition registers
+23.9 ps from the top's. That figure added the partition's insertion as
its own check measured it, through the mode's driving cell, a BUFx2 on
the partition's clock port. In the top the pin is driven by the top's own
buffer, whose delay the pin's arrival already holds:

.. list-table::
   :header-rows: 1

   * - partition insertion, NP4, SS
     - mean
   * - through the BUFx2 driving cell (the check before)
     - 276.6 ps
   * - from an ideal edge at the pin
     - 230.4 ps
   * - at 30 ps of slew at the pin
     - 241.6 ps
   * - at 50 ps of slew, the top tree's limit (the check now)
     - 248.5 ps

The top's tree delivers 25 to 39 ps of slew at the four pins. With the
partition's insertion taken at the tree's 50 ps limit, the partition
registers sit -4.2 ps from the top's and the check passes. The checks of
releases 1.0 and 1.1 carried the same 46 ps, so their +11.5 ps figure was
about 35 ps early in truth, still within the timing that sign-off and flat
timing checked.

NT6 found that the placed top's floorplan check compared the placed chains
with the chain file of the order after the tree, and the placed file is
now kept beside it. Sign-off of NT6 (the first SO19, stopped) failed its
``structure`` check:

.. code-block:: text

   fail loop: 1 combinational loops not listed under [[allow]] what = "loop": (output203)
   fail drivers: 2 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[24], scan_out[30]

The order after the tree moves each top chain's port buffer onto the new
last flop's net, and the net that synthesis named after the scan output
stayed on the old last flop. A netlist writer takes a net of a port's name
for the port. NT7 names every port's net after its port again once the
chains are ordered (eight renamed), and ``structure`` passes.

ECO on the new base (E4)
------------------------

The ECO ran on NT7 unchanged but for two mends. The equivalence check of
the two syntheses named the same six registers as the RTL change. The ECO
stopped on its first spare, since the flow keeps spares dont_touch, which
also bars rewiring (ODB-0370); the ECO now clears it on a spare it takes.

.. list-table::
   :header-rows: 1

   * - figure
     - E2 (release 1.1)
     - E4 (new base)
   * - cells added (logic, flop, hold buffers)
     - 34 (30, 1, 3)
     - 102 new, 15 spares wired in
   * - spares taken
     - none held
     - 15 (the flop, 7 INV, 4 NOR2, an XOR2 and an AOI21)
   * - cells removed
     - 27
     - 26
   * - nets rerouted (by pins)
     - 116
     - 223
   * - least extracted hold at a patched pin, FF
     - +13.8 ps (sign-off)
     - +20.4 ps, after five rounds

The patch is larger than on release 1.0's base because synthesis of the
patched RTL shares less with the new base's netlist. The frozen check's
exceptions in ``signoff/cascavel_eco.toml`` were written from E4's record
(the spare flop as the one new clock sink, 26 removed cells), and the
``cells_removed`` goal is E4's 26. The project's checks of the ECO'd top
needed the spares that the ECO took, which the record lists: without that
list the floorplan and layout checks failed (the spare flop in chain 29,
15 wired spares), with it both pass.

Sign-off
--------

Each level was then judged with ``--record``, the partition first:

.. code-block:: text

   SIGNOFF PASS echo_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN cascavel (not signed off): 27 passed; open: placement, macros; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN cascavel-eco (not signed off): 29 passed; open: placement, macros; not applicable: antenna, rebuilt, record

.. list-table::
   :header-rows: 1

   * - figure
     - partition (SO20)
     - top (SO21)
     - ECO'd top (SO22)
   * - power at the workload, TT
     - 22.08 mW
     - 104.6 mW
     - 104.6 mW
   * - least setup slack, SS
     - +23.7 ps
     - +25.7 ps
     - +25.7 ps
   * - least hold slack, FF
     - +15.2 ps
     - +6.0 ps
     - +5.7 ps
   * - mutants, all and control
     - 100% and 100%
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20

Flat timing of the ECO'd top with the partition gave +11.4 ps of setup
(``func`` and ``bist``, SS) and +6.1 ps of hold (``shift`` and
``capture``, FF), and the drop check 1.58% on VDD and 1.29% on VSS at
1.25 times peak power. The layout, floorplan and pin checks of both levels
and the ECO'd top's floorplan, layout, scan shift, reset, BIST-through-TAP
and test-mode checks passed. Those two figures were first read from an
older sign-off folder while SO22 was not yet written, and were run again
once it was.
