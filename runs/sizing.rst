Sizing the partition (runs S1 and S2)
=====================================

The requirements plan 24,000 cells per partition and 16,000 in the top,
and accept one to three lanes per partition. We synthesized both levels at
the slow corner with the project's synthesis script (registers kept, same
polarity) and set ``LANES`` to the count nearest the plan.

.. list-table::
   :header-rows: 1

   * - unit
     - ``LANES = 2``
     - ``LANES = 3``
   * - lanes (each)
     - 6,000 to 6,111
     - 6,003 to 6,011
   * - March C- controllers (each)
     - about 222
     - about 224
   * - partition glue and window timer
     - 1,239
     - 1,250
   * - partition total
     - 13,350
     - 19,945
   * - top total
     - 13,134
     - 13,436

Two lanes give 13,350 cells, 44% under the plan, and three give 19,945,
17% under it. ``LANES = 3`` is nearest, so the block serves 96 targets with
12 code memories, 15 macros in all. No function was added or removed to
reach a size. The lane is dominated by its ring and shadow registers
(about 1,770 flops each, since every target keeps a 108-bit active set and
a 108-bit shadow set) and by the 12 x 16 gain multipliers.

The top stays 16% under its 16,000-cell estimate. Its largest unit is the
clutter generator (5,791 cells at S1), whose complex AR(2) filter shares one
complex multiplier over the eight cycles of a sample.

The S1 top slack of -581 ps came from the test clock multiplexer, which
synthesis had built so that ``core_clk`` reached the AXI registers in
functional mode. The multiplexer is now built from kit cells inside its
wrapper. At S2 the worst slack before any repair, with ideal clocks and
fan-out wire loads, is -56 ps in the partition and -74 ps in the top.
