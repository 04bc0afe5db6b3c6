Integration figures (run I1)
============================

The integration notes still gave the 43.2 um outline's view of the block:
no pin places, no clock insertion, and power and drop only as the
specification's limits. I1 laid out both levels at ``df9113f`` with ``make
route-top``, ran the layout checks and the sign-off command's power and drop
checks on each level, and wrote the notes' layout tables with
``scripts/integration_figures.py``.

The top's copies counted as nothing
-----------------------------------

The first top run (``--only power,ir``, after the partition's run into a
folder of another name) gave 23.7 mW for the whole block, less than the
four partition copies' 113.1 mW. Its per-instance report gave each copy
0 W, and its note named ``echo_partition`` among the macros whose power is
only what Liberty states. The top grid then carried the top's own current
alone:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 222 s
   figures: power_mw=23.661
   drop/VDD  0.57429 % (at most 1.8), 4.02 mV at u_target_table.u_macro (110.852, 139.728)
   drop/VSS  1.3363 % (at most 1.8), 9.35 mV at clkbuf_leaf_1_core_clk (177.768, 171.72)

The top counts each copy at the power of the partition's own run in
``build/signoff/echo_partition``, and only of a run that covered the
partition's GDS. A power and drop run there did not do, since neither
check reads the GDS (23.661 mW again). With ``drc`` added, the partition's
report listed its GDS among its inputs, and the top's power check said
"each echo_partition counts with the 28.28 mW of its own run". The
generator now refuses a top run whose power is below its four copies', and
was seen to do so on the first top run.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - integration notes before
     - I1
   * - block power at the workload, TT
     - not given (136.1 mW in SO10, 43.2 um notch)
     - 136.8 mW, of it 4 x 28.3 mW in the copies (estimate)
   * - top drop at the workload, VDD and VSS
     - not given (1.28% and 1.36% in SO10)
     - 1.448% and 1.350% against 1.8% (estimate)
   * - partition drop at the workload, VDD and VSS
     - not given (0.21% and 0.20% in SO6)
     - 0.195% and 0.220% against 0.6% (estimate)
   * - drop of both levels at 1.25 times peak, VDD and VSS
     - not given
     - 2.05% and 1.96% against 3% (``make ir-check``, estimate)
   * - ``core_clk`` insertion, partition and top
     - not given
     - 265.3 ps and 473.9 ps (layout checks, SS)
   * - pins of the top and of the partition
     - by edge only
     - 223 and 300, with layer and place of every bus

Figures that involve the SRAMs are estimates, since the kit's memories have
typical views only. The partition's DRC found no marker outside the rules
that stock blocks break too, on 36 of its 144 windows.

Not run: the rest of the sign-off command at either level, so I1 signs
nothing off. The floorplan, scan shift, reset and BIST checks were not run
on these layouts.
