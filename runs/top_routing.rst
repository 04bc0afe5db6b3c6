Top routed to GDS and signed off (runs R3 to R8, SO3 to SO8)
============================================================

R2 had left the top with 2,268 router violations and no final layout. The
runs below took it to a clean route, a GDS and whole sign-off runs. Each
top run repeats the flow from synthesis on 4 threads, about 7 minutes, and
each whole sign-off run of the top takes about 25 minutes with ``-j 6``.

Clean route (R3)
----------------

Three causes were found in R2's reports and fixed together:

- 1,632 of the violations were V6 cut spacing between supply vias in the
  partitions' notches. The top's M5 and M6 straps ran across the notches,
  and the partitions' grid then placed its own M6 to M7 vias beside the
  core grid's (two 1 x 2 arrays at the edges of each 3 x 2 array). The
  straps are now kept out of the notches by blockages that stand only while
  the grid is built.
- ``scan_en`` was left free in the flow's SDC for hold repair and was
  therefore timed at 1.0 GHz into every scan flop (-202 ps). A setup false
  path from ``scan_en`` in the flow's SDC alone ended that; the sign-off
  modes time it at 10 ns.
- The first R3 stopped at global route with GRT-0232: after global route
  the router's repair had buffered 7,825 nets into and over the partitions
  against crosstalk, which no sign-off limit asks for, and the overflow
  went from 49 to 5,967 tracks. With that repair turned off for the top
  (the router's own setting, in ``tools/``), the top routed with no
  violation in two minutes of detailed routing.

The final report then stopped on PSM-0021, since the platform gives M8 and
M9 no resistance; a hook gives them the sheet values of the kit's
extraction rules.

First whole runs (SO3, SO4)
---------------------------

SO3 on R3's layout failed on four real faults:

.. code-block:: text

   OPEN  routing   fail rules/Short/M4: 850 ... _1881_ and inst:u_part_sw at 69.138 86.700 um
   OPEN  lvs       fail shorts: 21 shorts: _1881_ to _1940_ to _1944_ to _1971_, ...
   OPEN  ir        fail drop/VDD: 2.4337 % (at most 1.8), 17 mV at u_part_nw
   OPEN  slack     fail removal/shift/SS: -0.07274 ns, core_rst_n to u_core_reset_sync.release_stage[0]

- The routed partition's abstract had grown its wires over its pins, and
  the top had read a copy with the pins' tracks opened. The top's wires
  then crossed partition wires near the notch edges. The abstract is now
  written from the routed partition with every wire and via shape in a
  0.8 um band along the notch edges kept exactly, and the rest covered by
  the closed L.
- The drop on VDD came from the upper grid. M8 now carries 2 um straps at a
  6 um pitch and M7 twice as many straps as before.
- In shift and capture the tester drives the resets in step with
  ``core_clk``, and their removal at the synchronisers' first stages
  failed by 73 ps at SS and 51 ps at FF, paths that the flow's functional
  SDC cannot see. Ten buffers now stand behind each reset port.
- ``trst_n`` and ``scan_in`` were listed as crossings with their reasons,
  and the top's two lockup latches under ``[[allow]]``.

SO4 on R4 met every timing, crossing, grid, power and drop item (setup
+83.1 ps at SS, hold +8.5 ps at FF in shift, drop 1.65% against 1.8%), but
found 70 shorts in the merged GDS and 165 end-of-line faults at the
partitions' pins, and the deck found M7 straps wider than M7's 0.64 um, M9
bump pads wider than M9's 2 um, and 9 cut spacing faults beside the notch
edges.

Partition wires in the notch (R5, R6)
--------------------------------------

With the exact abstract, the router found no access to two pins (R5,
DRT-0073, ``cfg_run`` and ``param_gain[10]``): the partition's own routing
blockage stood 0.5 um inside the notch, and its wires ran along the edges
in that band, in front of its pins. The blockage now stands 0.15 um off
the notch edges, the pins' end-of-line keep-out. With no band at all the
partition's router put 600 markers on the pin ends, and with the band but
pins beginning at the notch's inner corner, global route overflowed there
(108%), so the pins now begin 2 um from the corner. The partition routed
clean again, and its whole run SO5 passed every item but its record
(setup +34.5 ps at SS, hold +18.1 ps at FF).

On the top, M7 went back to 0.544 um straps at half the pitch, and each
bump pad became five upright M9 strips of 2 um. R6 routed clean, LVS found
no short, and the deck found 5 V4 spacing faults, but sign-off's router
check still reported 1,294 end-of-line faults at the pins' inner ends: the
top's wire ended on the pin where the partition's own wire ran on behind
it, which the abstract gave as a foreign obstruction.

Pins in line (R7)
-----------------

The abstract now lengthens each pin over its own wire where that runs on
in line behind it, up to the band's inner edge (191 pins), and keeps the
rest of the pin's own wiring as obstructions. A pin stays one rectangle,
because the top's macro placement aligns each pin to its tracks (MPL-0005
stopped a try with several shapes per pin). R7 routed with no violation,
global route +25.0 ps at SS and +20.0 ps hold.

SO7 on R7 passed routing and LVS, and the deck found 4 V4 spacing faults
beside the notch edges: the top had dropped a via onto a lengthened pin
beside a partition via of the same net. Blockages on V2 to V5 over each
partition's band now keep the top's vias out of it (R8). SO7's levels item
also failed, because the partition's own run SO6 was still writing its
report when SO7 began; SO6 ended with SIGNOFF PASS.

Sign-off (R8, SO8)
------------------

R8 routed with no violation (global route +44.1 ps at SS, +20.0 ps hold),
and SO8, a whole run with ``--record``, gave SIGNOFF PASS:

.. code-block:: text

   PASS  slack        90 of 90 items passed, 307 s
   PASS  lvs          7 of 7 items passed, 421 s
   PASS  ir           2 of 2 items passed, 460 s
   PASS  mutants      2 of 2 items passed, 1216 s
   PASS  drc          3 of 3 items passed, 1260 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS cascavel: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +37.2 ps at SS (func), hold +11.6 ps at FF, the drop 1.49% on VDD
against the top's 1.8%, power 136.2 mW with the four partitions at their
own run's 28.1 mW. The project's own checks on the same layouts:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, every mode at SS and FF (``make flat-timing``)
     - pass: setup +25.1 ps at SS, hold +11.5 ps at FF, every net annotated
   * - summed drop at 1.25 times peak (``make ir-check``)
     - pass: VDD 2.13%, VSS 1.66% (limit 3%)
   * - SLVT share, clock trees (``make layout-checks-partition layout-checks-top``)
     - pass: 4.7% and 4.0% SLVT; core_clk skew 12.3 ps in the partition and 22.9 ps at the top; the four partition clock pins within 3.5 ps; axi_clk registers 6.6 ps after core_clk's
   * - scan shift through all 6 and 32 chains (``make scan-shift-partition scan-shift-top``)
     - pass
   * - four-state reset check (``make reset-check-partition reset-check-top``)
     - pass, playback off and on
   * - floorplan and scan targets (``scripts/check_floorplan.tcl``)
     - partition pass; top fails on its 25.9 um channels (design review FR-1)

``make signoff`` was then run from a clean clone with an empty build
folder, in about 62 minutes beside continuous integration. It rebuilt both
levels, and both sign-off runs gave SIGNOFF PASS with the recorded figures
(the record item compares them). Every own check passed but the floorplan
check, on the channel width, so the target ended with ``signoff: failed:
floorplan-checks``.

After the flow scripts were restructured (one procedure for the via
shapes in the abstract, one for the partition areas at the top), both
levels were rebuilt from synthesis (R9). Their final DEFs and netlists are
byte for byte those of R6 and R8.

The flat run first stopped on two kinds of line in the annotation report
(escaped brackets in hierarchical names, and output pins with no net); the
script reads both now.

.. list-table::
   :header-rows: 1

   * - run
     - router violations
     - sign-off routing
     - LVS shorts
     - deck faults
     - drop (VDD)
     - worst setup / hold
   * - R2
     - 2,268
     - not run
     - not run
     - not run
     - not run
     - -202 ps at global route
   * - R3, SO3
     - 0
     - 1,445 shorts with the partitions
     - 21
     - not read
     - 2.43%
     - removal -72.7 ps (shift, SS)
   * - R4, SO4
     - 0
     - 165 end-of-line
     - 70
     - 84 (M7 width, M9 width, cut spacing)
     - 1.65%
     - +83.1 ps / +8.5 ps
   * - R6
     - 0
     - 1,294 end-of-line
     - 0
     - 5 (V4 spacing)
     - not run
     - not run
   * - R7, SO7
     - 0
     - pass
     - 0
     - 4 (V4 spacing)
     - not judged (partitions' power missing)
     - +8.1 ps / +12.8 ps
   * - R8, SO8
     - 0
     - pass
     - 0
     - pass
     - 1.49%
     - +37.2 ps / +11.6 ps
