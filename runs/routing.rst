Partition routed and signed off as far as it goes (runs R1 and SO1)
====================================================================

R1 took the three-lane partition of P2 through the clock tree, global and
detailed routing, fill cells, GDS and its timing views (``make
route-partition``, 75 to 85 s on 4 threads), and SO1 ran the whole sign-off
on it (``make signoff-partition``, about 18 minutes with ``-j 4``).

The tree is built with a skew bound of 25 ps and M5 wires, and timing is
repaired at both corners after it with the project's SDC sourced once the
tree is built, as the port budgets count from the registers' mean clock
arrival. Global route left one gcell edge over its adjusted capacity by one
track, with free tracks, at +32.9 ps setup and +20.0 ps hold, so detailed
routing followed. It ended with no violation.

.. list-table::
   :header-rows: 1

   * - figure
     - SO1
   * - setup, func, SS
     - +43.3 ps
   * - hold, func, FF
     - +15.3 ps
   * - setup and hold, shift
     - +1,833.5 ps at SS, +15.3 ps at FF
   * - clock skew, all registers and port registers
     - 11 ps and 6 ps
   * - clock-pin slew at typical
     - 35 ps (limit 60)
   * - router violations
     - 0
   * - wire length
     - 113,464 um, 213,052 vias
   * - placed cells, cell area
     - 23,982, 3,914.6 um2 (about 57% of the L with the macros)
   * - SLVT share
     - 3.6%
   * - power of the workload run
     - 28.2 mW
   * - static IR drop
     - 0.29% (limit 0.6% for the partition)
   * - DRC and LVS
     - pass (DRC on 36 of 144 windows, as the command samples a die of this size)

Repair added 2,273 hold buffers after the tree and 154 at global route,
most on scan shift paths, which the flow's SDC leaves free on purpose so
that they get hold repair.

SO1 passed every timing, clock, layout, IR and deck check. It failed on
its pending list, whose rows written before routing no longer covered a
failure, on ``structure`` (the six lockup latches and the six low bits of
``param_phase``, which the lanes do not read, had no allow entry), on
``record`` (no ``runs/signoff.csv`` yet) and on ``mutants``: 24 of 30 were
caught in the partition's own draw, against a bar of 26. The allow entries
are added and the rows removed. The surviving mutants are taken up in
the mutants record.

SO2 repeated the whole run on the same layout after those changes and
after the bench gained the checks of the mutants record, with ``--record``
first (the figures in ``runs/signoff.csv``):

.. code-block:: text

   PASS  slack        72 of 72 items passed, 600 s
   PASS  clocks       20 of 20 items passed, 872 s
   PASS  ir           2 of 2 items passed, 963 s
   PASS  gatesim      22 of 22 items passed, 1026 s
   PASS  drc          3 of 3 items passed, 1056 s
   PASS  mutants      2 of 2 items passed, 1112 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS echo_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Not run at this level: the scan shift simulation through the six chains,
the four-state reset check on the final netlist, and the project's own
clock slew measurement at every pin of the tree (the SDC sets no
``-clock_path`` slew limit, so only sign-off's typical-corner check of 35 ps
against 60 ps stands).

Top (run R2)
------------

R2 took the placed top through its clock tree and global route against
the routed partition's views. The tree feeds the four partitions' clock
pins within 4.3 ps of each other (136.6 to 140.9 ps at SS), and ten
buffers ahead of the test clock multiplexer bring ``axi_clk`` to 247.0 ps
against 252.3 ps for ``core_clk`` there. At global route the worst hold at
FF is +17.1 ps. The worst setup at SS is -202 ps, but all of it except one
path at -3.2 ps (``u_clutter_gen.sum_i[33]``) comes from ``scan_en``, which
the flow's own SDC leaves free so that shift paths get hold repair, and
therefore times at 1.0 GHz into every scan-enable pin. A setup false path
from ``scan_en`` in the flow's SDC alone is the next step.

The routed partition's LEF, as written, grows its obstructions until they
cover the signal pins, so the router found no access to 428 of them. The
top now reads a copy with each signal pin's track opened for 8 um into the
notch.

Detailed routing (7.6 minutes) ended with 2,268 violations: 1,640 are V6
cut spacing between supply vias near the partitions' edges, where the
top's channel grid and the partitions' M6 supply pins meet, and about 630
sit where the west arm meets the crossing (end-of-line spacing on M2 and
M4, and 141 shorts), after global route had left 2,319 gcell edges over
their derated capacity. The final extraction then stopped on the shorts.
A via repair option and one site of cell padding were each tried once and
taken out: the first changed nothing, the second stopped global route on
congestion.
