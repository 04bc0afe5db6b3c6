Sign-off's placement and macro checks at the top, tried again (run V1)
======================================================================

Run SO15 left the top open on two rows of ``signoff/pending`` whose
reasons start with 'tool:': the placement check's legality step and the
macro check's overlap step both read a hardened partition as its bounding
box, so every top cell, memory and fill cell in a partition's notch counts
as an overlap. The sign-off command installed on the machine is now 1.6d,
so both checks were run again on the final top of run N13, unchanged::

   signoff run signoff/cascavel.toml --only placement,macros -j 4 --out build/signoff/retry_tool

The result is the same as in SO15, with the same counts:

.. code-block:: text

   OPEN  placement    3 of 4 items passed, 9 s
           fail legal: check_placement: overlap (730): u_part_ne (echo_partition) overlaps PHY_EDGE_ROW_635_0_Right_623 (TAPCELL_ASAP7_75t_R), ...
   OPEN  macros       18 of 19 items passed, 60 s
           fail overlap: 52694 overlaps: u_antenna_table.u_macro and u_part_sw at (0, 0), u_clutter_profile.u_macro and u_part_ne at (127.848, 120.936), ...

Each overlap that the report names is between a partition and a top
memory, tap or fill cell, and the floorplan check finds no top cell or
memory inside a partition's L on the same database. Both rows
stay in ``signoff/pending``, and ``scripts/check_floorplan.tcl``
(``make floorplan-checks``) still stands in for them, as the README says.

The same release of the command's notes warns that a block's timing views,
written with several corners loaded, all take the slow corner's
clock-to-output. The partition's views are written one corner a session
from a file without driving cells (``flow/flow.mk``, ``flow/abstract.tcl``).
In the views of run P5 the rising delay of ``sum_valid`` from ``core_clk``
at the smallest load is 369.1 ps at SS, 255.7 ps at TT and 191.7 ps at FF,
so each view carries its own corner.

Run V2 tried both checks once more, with the same command version 1.6d,
on the ECO'd top of run E2::

   signoff run signoff/cascavel_eco.toml --only placement,macros --out build/so_toolrows

.. code-block:: text

   OPEN  placement    3 of 4 items passed, 12 s
           fail legal: check_placement: overlap (731): u_part_ne (echo_partition) overlaps PHY_EDGE_ROW_635_0_Right_623 (TAPCELL_ASAP7_75t_R), ...
   OPEN  macros       18 of 19 items passed, 75 s
           fail overlap: 52700 overlaps: u_antenna_table.u_macro and u_part_sw at (0, 0), ...

The counts are those of SO16, so the rows stay open.

The release run RE2 tried both checks again on the new base, with version
1.6d, in the full sign-off of the top and of the ECO'd top:

.. code-block:: text

   OPEN  placement    3 of 4 items passed, 22 s
           fail legal: check_placement: overlap (689): u_part_ne (echo_partition) overlaps PHY_EDGE_ROW_635_0_Right_623 (TAPCELL_ASAP7_75t_R), ...
   OPEN  macros       18 of 19 items passed, 895 s
           fail overlap: 51345 overlaps: u_antenna_table.u_macro and u_part_sw at (0, 0), ...

The ECO'd top read 689 and 51,405. The cause is unchanged, so the rows stay
open. In the new base's views the same delay of ``sum_valid`` is 361.5 ps
at SS, 252.1 ps at TT and 190.1 ps at FF.

The repaired base's sign-off runs tried both checks again, with version
1.6d, in the full sign-off of the top (SO27) and of the ECO'd top (SO26):

.. code-block:: text

   OPEN  placement    3 of 4 items passed, 22 s
           fail legal: check_placement: overlap (801): u_part_ne (echo_partition) overlaps ...
   OPEN  macros       18 of 19 items passed, 1409 s
           fail overlap: 52107 overlaps: u_antenna_table.u_macro and u_part_sw at (0, 0), ...

The ECO'd top read 801 and 52,104. The cause is unchanged, so the rows stay
open, and ``scripts/check_floorplan.tcl`` passed on both final databases.

Run V3 tried both checks again, with version 1.6d, on the repaired base's
final top (the databases that SO27 read)::

   signoff run signoff/cascavel.toml --only placement,macros -j 4 --out build/signoff/retry_tool

.. code-block:: text

   OPEN  placement    3 of 4 items passed, 10 s
           fail legal: check_placement: overlap (801): u_part_ne (echo_partition) overlaps PHY_EDGE_ROW_635_0_Right_623 (TAPCELL_ASAP7_75t_R), ...
   OPEN  macros       18 of 19 items passed, 70 s
           fail overlap: 52107 overlaps: u_antenna_table.u_macro and u_part_sw at (0, 0), ...

The counts are SO27's, so the rows stay open, and the clean-clone run RB2
read them again. The command's notes say that a block's views must be
written one corner a session; the repaired base's partition views are
(``flow/flow.mk``), and the rising
delay of ``sum_valid`` from ``core_clk`` in the first entry of its table
is 352.0 ps at SS, 245.7 ps at TT and 185.7 ps at FF.
