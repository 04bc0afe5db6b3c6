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

Not run: the top's clock tree and routing, flat timing across the levels,
the scan shift simulation and BIST on the final netlist.
