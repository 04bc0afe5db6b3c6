First placements (runs P1, P2 and T1 to T4)
===========================================

Both levels were placed at 1.0 GHz from their first runs, with scan flops
and clock gates in, and timed at SS with 5% OCV and 30 ps setup
uncertainty, ideal clocks and wires estimated from placement. The figures
come from ``build/flow/NAME/timing.rpt`` of ``make place-partition`` and
``make place-top``.

Partition
---------

P1 placed the two-lane partition on a 96.77 x 95.04 um die with a 43.2 um
notch, and P2 the three-lane one on a 112.32 um square die with the same
notch. The outline rule sizes the L-shaped core for 54% from the cell area
(every flop counted as its scan flop) and the macros. After placement P2
fills 54.8% of the 10,554.5 um2 L.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - closest path
   * - P1
     - +42.3
     - the Doppler loop, ``doppler[7][31]``
   * - P2
     - +47.3
     - ``sample - delay`` into ``code_index[12]``, a ripple chain of 11 full adders, then the Doppler loop at +47.7

The six chains hold 1,000 or 1,001 flops each (0.08% from their mean), end
on a lockup latch, and step 1.5 um between flops on average. The placed
checks failed on the first P2 database: the 6 lockup latches had no supply
nets (12 pins), because the stitching hook created them after the grid
stage had connected the supplies. The hook now applies the supply rules
again, and the checks pass. The placed netlist is proved equal to the RTL
with ``scan_en`` and ``test_mode`` held at 0 and the chain outputs left out
(77 s).

Top
---

The four partition copies stand at the corners, mirrored so that every
notch faces the centre. The placer, the legalizer and the placement check
all treat a hardened partition as its bounding box, so no top cell can
stand in a notch. A polygonal die left router violations that could not be
fixed. The top's logic and memories therefore sit in channels widened to
25.92 um, against the 10 um of the requirements, and the floorplan check
fails the top on that line. This is open.

.. list-table::
   :header-rows: 1

   * - run
     - partition views
     - WNS (ps)
     - TNS (ps)
     - worst paths
   * - T1
     - two lanes
     - -77.6
     - -326.6
     - clutter filter sum, about 15 full adders in one cycle
   * - T2
     - two lanes
     - -53.8
     - -299.5
     - clutter filter sum, multiplier half products, engine gain multiplier
   * - T3
     - two lanes
     - +17.0
     - 0
     - clutter multiplier's final 32-bit add
   * - T4
     - three lanes
     - -348.3
     - -3,284.0
     - engine outputs to the partitions' ``param_*`` pins, code read data back into the access logic, partition sums into the adder tree

T1 to T3 fixed the arithmetic: the multipliers now recode one operand to
radix 4 and reduce without a carry chain in their first stage, and the
clutter filter sums its four products and its draw in carry-save form
before one add and a saturation stage.

T2 and T3 were placed, without our noticing, against the views of the
two-lane partition, since the top read the partition's views only when
they were missing. The top's make target now writes them again before
every top placement. T4 is the first top with the three-lane partitions:
the die grows to 250.56 um and the channel arms to 112 um, so the top's
logic spreads along them and every path that crosses between the centre
and a partition's notch pins misses. One register of the engine drives
all four partitions' parameter pins, through 180 fF of wire and buffers
(1,159 ps of arrival).

T5 fixed these in the RTL and the macro placement, with the latency to the
DAC unchanged:

- each partition has its own copy of the registers that drive its pins,
  and a register on its read data, so parameters reach the pins 11 cycles
  after ``pulse_start`` instead of 10,
- the adder tree pairs the partitions by the channel arm that their pins
  face (south-west with north-west, south-east with north-east) and adds
  with carry selects,
- the noise output leaves a register,
- each top memory stands one 8.64 um row step from the crossing or from
  the memory above it, because a channel arm beside a memory is narrower
  than 14 um and has no rows, so the target table's write-data logic had
  been placed at the far end of the south arm (-107 to -205 ps on
  ``wd_in``).

.. list-table::
   :header-rows: 1

   * - step towards T5
     - WNS (ps)
     - TNS (ps)
   * - T4
     - -348.3
     - -3,284
   * - pin-register copies, read-data registers, noise register
     - -158.8
     - -749
   * - pairing by channel arm
     - -157.5
     - -533
   * - memories one row step apart
     - +0.5
     - 0
   * - 80 ps setup uncertainty between ``core_clk`` and ``axi_clk``
     - -37 to -73
     -
   * - carry selects and final memory spacing (T5)
     - +18.1
     - 0

The margin is thin: small netlist changes moved the placed slack by
100 ps or more, and the worst paths left are the top's own adds (the
partition total at +18 ps, the noise multiplier at +50 ps, the clutter
multipliers at +62 ps). Placement regions for the port registers and the
adder stages were tried and dropped, since the legalizer could not place
about 1,100 cells in them.

Not run: clock tree, routing, hold, any corner but SS.
