Spare cells and power recovery (runs SP1 to SP6)
================================================

Two stages were added to the flow of both levels. Spare cells go in after
global placement (``flow/spares.tcl``), and power is recovered at the end
of the global-route hook, once the tree is built and every mode repaired
(``flow/recover_power.tcl``). The groups, their ties and their grid are in
the Specification of cascavel-rtg, Spare cells. The partition was run from
release 1.1's netlist with both stages (SP2) and with the spares alone
(SP1, ``POWER_RECOVERY=0`` on the command line, in a folder of its own).
Both runs are identical up to the clock tree database, so the difference
between them is the recovery stage alone.

Spares
------

The partition holds 25 groups on the 17.28 um grid, 275 cells or 1.2% of
its logic cells, and none stands in the notch. A first run named each tie
net as its tie cell (``spare_0_tie_high``). The layout passed the project's
checks, but sign-off's netlist reader refused the final netlist, and the
``structure``, ``equiv`` and ``power`` checks stopped:

.. code-block:: text

   ERROR: Cannot add cell `\spare_0_tie_high' because a signal with the
   same name was already created

The tie nets are now ``spare_N_low`` and ``spare_N_high``. The group's
flop was first a ``DFFHQNx1`` and is now an ``SDFHx1``, with ``D``, ``SI``,
``SE`` and ``CLK`` tied low, so that a later change can put it on a chain.

- Every spare came through the repairs, the tree and routing. Repair
  reports the 50 tie cells as ``RSZ-9918`` (constant outputs with too many
  pins) and leaves them, since they are dont_touch.
- Sign-off's ``structure``, ``equiv``, ``placement``, ``routing``,
  ``clocks`` and ``constrained`` checks pass with the spares in the layout
  (run SP3). The unclocked spare flops and their open outputs need no
  entry in the configuration. The equivalence checker proves the placed
  partition with its spares equal to the RTL (``make
  equiv-placed-partition``, as continuous integration runs it).
- The layout checks (``make layout-checks-partition``) hold the spares to
  whole groups of the listed masters, ties from their own group, open
  outputs, dont_touch on gates and tie cells, no clock at the flops and a
  share under 2%. On a copy of SP2's layout with a spare flop's clock on
  ``core_clk``, dont_touch taken off two gates, an output wired to another
  spare's input, one inverter removed and one NOR2 resized, the check
  failed with each of these faults named. With ``SPARE_LIMIT=1.0`` it
  failed on the share. The floorplan check failed on a copy of the placed
  layout with a spare flop put into chain 0.

Power recovery
--------------

The router's own ``repair_timing -recover_power 100`` was tried first, on
an earlier layout of SP2. It left the threshold mix almost as it was (RVT
+5, LVT -9, SLVT +1), and with the repair after it the power at the slow
corner rose by 0.004 mW. The stage therefore swaps cells by slack
itself. Each pass changes every
combinational cell, off the clock network and free of dont_touch, whose
worst setup slack over every scene is above the 10 ps margin by a guard:
first to the next higher threshold (guards 60, 40, 25 and 15 ps), then to
the next smaller drive of the same threshold (60, 40 and 25 ps). It then
takes back each change on a net of a path that ends under the setup
margin or the 20 ps hold margin in any scene, loads included, until none
is left, and takes back the whole pass if the worst setup slack still
ends under the margin.

The flow's own repair after the swaps (setup and hold) resized 1,536 cells,
632 of them in threshold, since its setup repair aims beyond
the margin, and removed 199 buffers, which cost 134 new hold buffers. Only
slew and hold are repaired after the stage now. Without the hold check in
each pass, the downsizing sped up drivers on short paths and left 147
endpoints under the hold margin. With it, hold repair found 2 and added 7
buffers. The smaller drives left 27 slew faults, which repair mended with
53 buffers.

.. list-table::
   :header-rows: 1

   * - figure (partition)
     - SP1, spares only
     - SP2, spares and recovery
   * - logic cells (without spares)
     - 22,794
     - 22,854
   * - RVT, LVT, SLVT
     - 20,105, 1,786, 903
     - 21,321, 1,194, 339
   * - SLVT share
     - 4.0%
     - 1.5%
   * - cell area
     - 3,827.0 um2
     - 3,815.7 um2
   * - hold buffers
     - 1,184
     - 1,191
   * - worst setup slack at global route
     - +31.6 ps
     - +10.0 ps
   * - setup slack at sign-off, SS
     - +43.7 ps (run SP5)
     - +25.5 ps (run SP3)
   * - hold slack at sign-off, FF
     - +17.4 ps
     - +16.9 ps
   * - clock skew, insertion (layout check)
     - 15.1 ps, 224.9 ps
     - 15.2 ps, 224.7 ps
   * - power at TT, workload activity
     - 20.773 mW
     - 20.741 mW
   * - of which combinational
     - 1.551 mW
     - 1.523 mW
   * - leakage at TT, workload activity
     - 405.8 uW
     - 394.6 uW

The power figures at TT are OpenROAD's ``report_power`` on each run's
final DEF and the flow's own extraction, with the typical libraries and the
workload activity that sign-off's ``power`` check wrote for SP2's netlist
(run SP3), read as sign-off reads it. It names 94% of the pins of both
layouts. The pins that it does not name, such as the buffers that only SP1
holds, take the propagated default, and the memories take their Liberty
power alone. The recovery stage saves 0.032 mW (0.15%) of the partition at
TT, 1.8% of the combinational power and 59% of the logic's leakage (19.1
to 7.9 uW). At TT the partition's logic power is mostly the flops' internal
power and the clock tree, which the stage leaves alone, so the gain is
small. At the slow corner and the flow's default activity, the stage's own
report gives 33.43 and 33.21 mW before and after it (-0.65%), and leakage
of 493.3 and 455.7 uW, the memories' 386.7 uW included.

Sign-off's own ``power`` check on SP2's final layout (run SP3) gives
28.224 mW against release 1.1's 28.276 mW (run SO13), leakage 0.395 mW
against 0.412 mW. That difference also holds the spares and a different
placement and tree, so the gain of the stage is the figure above.

Sign-off
--------

SP3 ran ``slack``, ``electrical``, ``equiv``, ``power``, ``clocks``,
``constrained``, ``structure``, ``placement`` and ``routing`` on SP2's
final layout, and every one passed (SIGNOFF PARTIAL, since the rest was not
run). Setup is +25.5 ps at SS in ``func`` and ``bist`` and +1,814.7 ps in
``shift`` and ``capture``. Hold is +16.9 ps at FF and +45.5 ps at SS in
every mode. SP5 ran ``slack`` alone on SP1's layout (from a copy of the
configuration in the build folder that names SP1's DEF), which gives
+43.7 ps of setup and +17.4 ps of hold. The recovery therefore spends
18.2 ps of setup slack at SS and leaves the 10 ps margin of the flow at
global route. Release 1.1 had +49.8 ps of setup and +17.1 ps of hold
(run SO13), and 1,135 hold buffers.

The top
-------

SP4 placed and routed the top with both stages against SP2's views, from
release 1.1's top netlist. It holds 21 groups, 231 cells or 0.98% of its
logic cells, all in the central square. The layout checks pass (SLVT 1.0%,
core_clk skew 13.2 ps, partition clock pins within 5.5 ps, the
partitions' registers 7.0 ps earlier than the top's, ``axi_clk`` and
``core_clk`` registers within 13.2 ps together), and so does the
floorplan check on the final database.

The threshold passes changed 2,877, 710, 81 and 21 cells and took the
worst setup slack at global route from 104.1 to 10.3 ps, and the SLVT
share from 5.0% to 1.0%. Each size pass left
``u_adder_tree.part_total_i[20]$_DFF_P_/D`` at 3.6 ps with no changed cell
on a net of that path, and was taken back whole. Why the downsizing slows
that path was not found, so the top has threshold swaps alone. The
stage's own report at the slow corner and the flow's default activity
gives 52.53 and 50.97 mW before and after it (-3.0%), leakage 511.6 and
461.8 uW. There is no workload activity of the top, so its gain at TT was
not measured.

The top has 23,550 logic cells (3,676.3 um2) and 2,984 hold buffers, 10
of them from the recovery stage. Release 1.1's top had 2,744 in the flow
logs of run RE1, whose top is N13's (1,789 after the tree, 861 after
global route and 94 in the scan modes), against 1,864, 970 and 140 here. The partition's clock
insertion is 224.7 ps against P5's 266.7 ps (SP1 gives 224.9 ps, so the
spares' new placement made that change, not the recovery), so the top's
tree and repair differ from N13's, and which part of the 240 more buffers the spares
cause was not measured.

SP6 ran ``slack``, ``electrical``, ``equiv``, ``structure``, ``clocks``,
``constrained``, ``placement`` and ``routing`` on SP4's final layout, with
the partition by its views. All passed but ``placement``, which stays open
on its listed row, a fault of the command that counts each top cell in a
notch as an overlap (785 here, 730 on run SO15). Setup is +27.2 ps at SS
in ``func`` and ``bist`` and +646.5 ps in ``shift`` and ``capture``. Hold
at FF is +15.0 ps in ``func`` and ``bist`` and +10.5 ps in ``shift`` and
``capture``, against +12.5 ps on the released top (run SO16). Flat timing
across the levels was not run.

Not run
-------

- No whole sign-off of either level, and no ``drc``, ``lvs``, ``ir``,
  ``gatesim`` or ``rtl`` on these layouts.
- The netlist simulations (scan shift, reset, BIST through the TAP,
  test mode), the flat timing and the hand-off were not run on them.
- ``make signoff`` rebuilds release 1.0's layouts with these stages, so
  the revision 2 ECO would run on a top with spares. That was not run, and
  ``eco/eco.tcl`` of this line adds new cells and does not take spares.
