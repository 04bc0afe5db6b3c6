Hand-off views (run H1)
=======================

We built the hand-off of both levels with ``make handoff`` from the
layouts of ``make route-top``. The layout scripts are those of ``c6855aa``,
and the final DEFs give the sign-off figures of SO6 and SO10 again
(partition setup +34.5 ps and hold +18.1 ps, top +66.4 ps and +16.8 ps).
``make handoff-check`` then read every hand-off SDC alone and compared the
partition's Liberty with flat timing. Sign-off's figures come from
``signoff run signoff/NAME.toml --only slack --out build/signoff/ho_NAME``
on the same DEFs.

The first build ran in a working tree while the hand-off rules were being
written. The same three targets (``make handoff RUN=H1``,
``make handoff-check`` and ``make handoff-check-broken``) were then run in
a clean clone of ``3f026ea``, which rebuilt both levels from their RTL.
Its MANIFEST reads ``tree clean``, every view but the GDS and the SPEF is
byte-identical to the first build (those two carry their date of
writing), and every figure below came out the same.

What is built
-------------

``build/handoff/LEVEL/`` holds, for ``echo_partition`` and ``cascavel``:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``LEVEL.gds``, ``LEVEL.lef``
     - the flow's final GDS and abstract
   * - ``LEVEL.v``, ``LEVEL_supply.v``
     - the final netlist, without and with supply pins, both without taps, fill and decaps
   * - ``LEVEL_slow.spef``, ``_typical``, ``_fast``
     - OpenROAD's extraction of the final DEF with the kit's rules and via resistances (since run H4 the flow's own, copied)
   * - ``LEVEL_slow.lib``, ``_typical``, ``_fast``
     - timing views written from that extraction, one corner a session (since run H4 the flow's own, copied)
   * - ``LEVEL_MODE_CORNER.sdc``
     - the constraints of each mode (``func``, ``shift``, ``capture``, ``bist``) at each corner, written from the final database (one file for each mode until run H3)
   * - ``scan_chains.tsv``, ``bumps.csv``
     - chain order with each element's final cell, and the bump list (top only)

``build/handoff/MANIFEST`` gives the run name, the commit, whether the tree
was clean, the time of writing and the SHA-256 of every file.

Extraction
----------

ASAP7 has one set of extraction rules, so sign-off times its slow, typical
and fast corners with the same parasitics. The hand-off does the same: the
final DEF is read in OpenROAD, each cut layer takes the via resistance of
the kit's ``setRC.tcl`` (the rules and the technology LEF hold none), and
one extraction is written for each corner. Both levels' SPEF files equal
sign-off's ``parasitics/SS.spef`` byte for byte, apart from the date line.
The flow's ``6_final.spef`` comes from the router's own extraction, which
found 11% more wire capacitance and gave the partition 4.1 ps less setup
slack (``tools/README.rst``), so it is not handed off.

Constraints
-----------

The flow's SDC set the port delays with the procedure ``at_mean_arrival``,
which picks the register nearest the mean clock arrival once the tree is
built. In runs H1 and H2 each hand-off SDC was written by ``write_sdc`` from
the final database, with the slow and fast extraction and views loaded,
after the mode's SDC had been read (run H3 below gives the method that
replaced it). The port delays then name their reference
register directly (``-reference_pin``), which holds at every corner. The
rule fails on any ``source`` line, call of that procedure or ``/opt/signoff`` path
left in the file, and it takes the slow library's name off
``set_driving_cell`` so that the file serves every corner.

Each SDC was then read alone by OpenSTA 3.1.0 with the hand-off netlist,
Liberty and SPEF, at every corner. The figures are the worst slack in ps,
setup at SS and hold at FF. The other corners agree as closely.

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - setup, sign-off
     - setup, hand-off SDC
     - hold, sign-off
     - hold, hand-off SDC
   * - echo_partition
     - func
     - 34.54
     - 34.54
     - 18.11
     - 18.11
   * - echo_partition
     - shift
     - 1,834.39
     - 1,834.21
     - 18.11
     - 18.11
   * - echo_partition
     - capture
     - 1,834.39
     - 1,834.21
     - 18.11
     - 18.11
   * - echo_partition
     - bist
     - 34.54
     - 34.54
     - 18.11
     - 18.11
   * - cascavel
     - func
     - 66.36
     - 66.37
     - 16.85
     - 16.85
   * - cascavel
     - shift
     - 646.58
     - 646.58
     - 16.85
     - 16.85
   * - cascavel
     - capture
     - 646.58
     - 646.58
     - 16.85
     - 16.85
   * - cascavel
     - bist
     - 66.36
     - 66.37
     - 16.85
     - 16.85

The largest difference over all 48 figures (two levels, four modes, three
corners, setup and hold) is 0.32 ps, on the top's func and bist setup at
TT. Sign-off chooses the reference registers in each corner's session alone
(at the top in func, another register for each clock at each corner),
where the hand-off SDC holds one register chosen for slow and fast
together, so a port path can move by the spread of those registers'
latencies. The check
allows 1 ps (``HANDOFF_TOLERANCE_PS``). ``build/handoff_check/sdc_summary.txt``
has every figure.

``make handoff-check-broken`` copies the hand-off with the partition's
func SDC changed to a 1.1 ns core clock. The comparison then fails, as it
must:

.. code-block:: text

   echo_partition  func            slow            setup                    34.54        134.54  +100.00 FAIL
   echo_partition  func            slow            hold                     41.87         41.87         +0.00
   HANDOFF SDC FAIL

The same target runs that pattern over the flow's own partition SDC,
where it finds the ``source`` lines and the ``at_mean_arrival`` calls.

Liberty against flat timing
---------------------------

The top was timed with the partition's Liberty in the same OpenSTA sessions
and compared with ``scripts/flat_timing.tcl`` on both hand-off netlists and
SPEF files, on the paths that start or end at a partition's pins (in the
flat design, every path through the copies' pins). The first comparison
used the flow's timing views, which are written from the router's
extraction, and missed at SS by 6.9 ps in setup and 5.6 ps in hold, the
Liberty being optimistic for hold. The worst hold path runs from
``u_part_se/code_rdata[27]$_DFFE_PP_`` to the top's ``code_rdata[59]``
register, with 88.4 ps of slack flat and 94.0 ps through the view, whose
arc from ``core_clk`` to ``code_rdata[27]`` was 389.8 ps. The hand-off now
writes both levels' views from its own extraction, with the flow's
``abstract.tcl``. The arc became 385.2 ps and the slack 88.6 ps.

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - flat (ps)
     - flow's views
     - hand-off views
   * - func and bist, SS, setup
     - 346.2
     - 339.3 (-6.9)
     - 344.4 (-1.8)
   * - func and bist, SS, hold
     - 88.4
     - 94.0 (+5.6)
     - 88.6 (+0.2)
   * - func and bist, FF, setup
     - 667.9
     - 666.8 (-1.1)
     - 668.5 (+0.6)
   * - func and bist, FF, hold
     - 38.3
     - 40.1 (+1.8)
     - 38.5 (+0.2)
   * - shift and capture, SS, setup
     - 3,382.9
     - 3,383.0 (+0.1)
     - 3,381.4 (-1.5)
   * - shift and capture, SS, hold
     - 88.4
     - 94.0 (+5.6)
     - 88.6 (+0.2)
   * - shift and capture, FF, setup
     - 3,688.8
     - 3,687.7 (-1.1)
     - 3,687.6 (-1.2)
   * - shift and capture, FF, hold
     - 38.3
     - 40.1 (+1.8)
     - 38.5 (+0.2)

The column of the flow's views is measured again with
``make handoff-liberty-check HANDOFF_CHECK=build/handoff_check_flow_views
HANDOFF_PARTITION_VIEWS=build/flow/echo_partition/views``, which fails on
the six rows at SS over 3 ps, as it must.

The remaining difference, at most 1.8 ps and pessimistic in setup, comes
from the timing model itself: its arcs are table lookups at the boundary
slew and load, and the clock reconvergence credit inside a copy is not
kept. The check allows 3 ps (``HANDOFF_FLAT_TOLERANCE_PS``). Flat timing
itself passed in all eight sessions with every loaded net annotated.

Note that sign-off's top run (SO10, and the ``ho_cascavel`` run here) read
the flow's views of that time, so its boundary hold figures were up to
5.6 ps optimistic. The top's worst paths did not cross the boundary, and
flat timing of the same layout passed, so no figure changed. The flow now
writes its views from OpenROAD's extraction (run H2).

Run H2, on the final layouts
----------------------------

H2 built the hand-off from the layouts of runs P5 and N13 at commit
``907e9f3`` (``make handoff RUN=N13``; the manifest reads ``tree clean``)
and ran ``make handoff-check`` on it. The partition's timing views are now
the flow's own, timed with OpenROAD's extraction, so the views that
sign-off reads and the hand-off's agree.

- The Liberty check passed. The top timed with the partition's views came
  within 1.9 ps of flat timing in every mode at SS and FF (largest
  difference +1.89 ps in setup in shift and capture at SS).
- The SDC check failed on two of 48 rows, hold at the typical corner in
  shift and capture at the top, where the hand-off SDC alone gives
  23.99 ps and sign-off 25.13 ps, 1.14 ps apart against the 1 ps that the
  check allows::

    cascavel        shift           typical         hold                     25.13         23.99    -1.14 FAIL

  Sign-off picks the reference register of the port delays at each corner,
  while the hand-off SDC names one register, chosen at the slow and fast
  corners, for all three. At TT that register is not the one nearest the
  mean, and the scan inputs' hold reads 1.14 ps lower. The hand-off SDC is
  the pessimistic side, and the slow and fast rows, which sign-off judges,
  agree within 0.4 ps. The miss stays listed until the SDC carries a
  reference per corner or the typical corner's reference is chosen as
  sign-off chooses it; the tolerance was not changed.

Run H3, one SDC for each mode and corner
----------------------------------------

H3 wrote the constraints again for the same layouts (P5 and N13) and ran
``make handoff-check`` and ``make handoff-check-broken`` on them.

The first attempt wrote each SDC in a session of one corner, in the
router, from the final database. The two rows of H2 moved, and two more
failed::

    cascavel        shift           slow            hold                     40.56         39.09    -1.47 FAIL
    cascavel        shift           typical         hold                     25.13         24.12    -1.01 FAIL

The constraints as sign-off read them (``timing/shift/SS/effective.sdc``
of the ``ho_cascavel`` run) name ``u_adder_tree.input_q[3][7]$_DFF_P_/CLK``
for the 430 port delays on ``core_clk`` at SS, and the router's session
named ``u_clutter_gen.g_term[1].u_multiplier_qq.sum_row[13]$_DFF_P_/CLK``.
The port-delay procedure has two forms. The router lacks OpenSTA's inner
commands, so it runs the one built from public commands, which ranks the
registers by another measure of their arrival. Many registers lie within
a picosecond of the mean, so the two forms pick different ones.

The SDC is now written by OpenROAD, as sign-off reads it, from the final
DEF with the corner's Liberty and SPEF, one corner a session. The register
at SS is then sign-off's, and every file is named ``LEVEL_MODE_CORNER.sdc``.

.. list-table::
   :header-rows: 1

   * - figure
     - H2
     - H3
   * - SDC files
     - 8 (one for each level and mode)
     - 24 (one for each level, mode and corner)
   * - rows of the SDC check within 1 ps
     - 46 of 48
     - 48 of 48
   * - largest difference from sign-off
     - 1.14 ps (top, hold at TT in shift and capture)
     - 0.01 ps
   * - top, hold at TT in shift, sign-off and hand-off SDC
     - 25.13 and 23.99 ps
     - 25.13 and 25.13 ps

The Liberty check passed again, within 1.84 ps of flat timing in every
mode at SS and FF (largest difference +1.84 ps in setup in shift and
capture at SS, where H2 read +1.89 ps with the older reference registers).
``make handoff-check-broken`` failed on the partition's func SDC at SS
with a 1.1 ns core clock, as it must (setup 49.84 ps in sign-off, 149.84 ps
with that file).

Run H4, the flow's views handed off
-----------------------------------

Since run H2 the flow writes each level's timing views from OpenROAD's
extraction, one corner a session, and the top and sign-off read those
views. The hand-off still extracted both levels again and wrote the
Liberty views again from that extraction. In the release run R1 the two
sets were the same: the six Liberty files were byte-identical, and the
hand-off's SPEF files equalled the flow's apart from the date line. The
hand-off now copies the flow's Liberty views and its extraction (once for
each corner name), as it already copied the GDS, LEF and netlists, so it
ships the files that the top and sign-off read.

H4 rebuilt the Liberty, SPEF and SDC files of the hand-off from the
layouts of P5 and N13 (``make handoff-views RUN=H4``, 4.4 minutes, where
the extraction and the Liberty sessions had taken part of R1's 12). Against
R1's hand-off, the 15 LEF, Liberty, netlist, chain and bump files are
byte-identical, the 24 SDC and 6 SPEF files differ only in their date
line, and the two GDS files in their dates. ``make handoff-check`` then
ran on the H4 files and passed ("HANDOFF SDC PASS", "FLAT TIMING PASS",
"HANDOFF LIBERTY PASS"), with every SDC row within 0.01 ps of sign-off
and the Liberty within 1.84 ps of flat timing, as in H3 and R1.

The ECO'd top (run H5)
----------------------

Release 1.1 ships the ECO'd top of run E2 with release 1.0's partition.
The hand-off rules take the top's files from ``build/eco/layout`` and
check its SDC against the ECO's own sign-off configuration. H5 built the
hand-off in the working build of ``f324443`` (``make handoff RUN=W1``; its
MANIFEST reads ``tree clean``), and ``make handoff-check`` passed on it:
every one of the 48 SDC rows within 0.01 ps of sign-off's slack on the
same layouts, and the partition's Liberty within 0.84 ps of flat timing
across the partition pins. The top's worst hold at FF in ``func`` and
``bist``, the patched read data pin at +13.81 ps, came out the same from
the SDC read alone as from sign-off.

What was not checked
--------------------

- The GDS, LEF and netlists are the flow's files as sign-off judged them.
  The netlist with supplies was not run through LVS or simulation.
- The top's own Liberty views (``cascavel_*.lib``) have no level above to
  be timed against.
- The typical corner is not in the flat comparison, which runs at SS and
  FF as flat timing does.
- The SDC was read in OpenSTA only. Its reference registers name this
  netlist's instances, so a new layout needs the SDC written again, which
  ``make handoff`` does.
- The chain order files were not simulated again here. ``make
  scan-shift-partition scan-shift-top`` shifts the same netlists.

Run NB1: the new base's hand-off
--------------------------------

``make handoff RUN=NB1`` built the views of the new base in this checkout,
from the partition of run NP4 and the ECO'd top of run E4, with their
sign-off runs SO20 and SO22: 49 files in the manifest, both levels'
spare-cell lists (``spares.tsv``) and chain orders among them. It took 16
minutes beside other runs.
``make handoff-check`` then passed: every hand-off SDC, read alone in
OpenSTA, gave sign-off's slack within 0.01 ps in all 48 rows (``HANDOFF SDC
PASS``), and the partition's Liberty gave the paths across its pins within
1.37 ps of flat timing (``HANDOFF LIBERTY PASS``). ``make
handoff-check-broken`` was not run on these views.

Run RB1: the repaired base's hand-off
-------------------------------------

``make handoff RUN=RB1`` built the views of the repaired base, from the
partition of run NP5 and the ECO'd top of run E5, in the build folder of
their sign-off runs, at commit ``40313b9`` (MANIFEST: ``tree clean``, 49
files). Every view of both levels is new, the partition's included.
``make handoff-check`` passed: all 48 SDC rows within 0.01 ps of sign-off's
slack (``HANDOFF SDC PASS``; the ECO'd top's least hold, +5.38 ps at FF in
``capture``, from the SDC read alone as from sign-off), and the
partition's Liberty within 1.42 ps of flat timing across its pins
(``HANDOFF LIBERTY PASS``). ``make handoff-check-broken`` failed on its
broken copy, as it must.
