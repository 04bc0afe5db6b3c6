Partition with a polygonal die (run P3)
=======================================

The partition's die is its 112.32 um bounding box. Its L is made by what
the flow keeps out of the notch: no rows there, a placement blockage over
it and routing obstructions 0.15 um off its edges, with the 300 signal
pins ending on the notch edges (Specification of cascavel-rtg, Partition
outline). P3 tried the L as the die itself, as the plan draws it: an
L-shaped die and core passed to the floorplan as polygons, with every
other script unchanged, on the routed flow of commit ``aec1ed1``.

Placement was as before: +31.7 ps of setup at SS with ideal clocks, 54.9%
of the L, and the floorplan check passed. The detailed route cleared its
own violations and then found 600 more that no wire could mend. The router
takes the notch of a polygonal die as an obstruction, and each pin on a
notch edge touches it, so each counts once as a short and once as an
end-of-line spacing fault:

.. list-table::
   :header-rows: 1

   * - layer
     - pins on the edge
     - shorts
     - end-of-line faults
   * - M4, west notch edge
     - 238
     - 238
     - 238
   * - M5, south notch edge
     - 62
     - 62
     - 62

A pin must end on the edge for the top to reach it across the notch, so
the partition keeps the rectangular die. The router's message is quoted
in ``tools/README.rst``. No sign-off run, extraction or top run was made
on P3, and its scripts are not kept.
