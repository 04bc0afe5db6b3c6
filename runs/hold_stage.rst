Hold on the routed layout (runs HS0 to HS3, HP1)
================================================

The top's hold was repaired only on estimated wires, after the tree and
after global route, with a 20 ps margin. On TH2 that estimate read 20 to
26 ps more hold than sign-off on the AXI inputs and on the top registers
beside the partition pins, and sign-off's least hold at FF fell to
+1.4 ps. We now time hold once more on the routed layout, with sign-off's
extraction, and buffer what is still short there.

The step
--------

The step runs inside the flow's detailed route stage, as its
``POST_DETAIL_ROUTE_TCL`` hook (``flow/routed_hold.tcl``), after the
router and before the stage writes ``5_2_route.odb``. Fill and the final
database follow as before. Each round does the following:

- writes the routed layout as DEF and extracts it with ``flow/extract.tcl``
  in OpenROAD, the rules and via resistances of sign-off's extraction, and
  reads the SPEF into the router's timer,
- times every scene of the flow mode and of shift and capture
  (``scan_modes.tcl``), at SS and FF, and fails if setup at any scene is
  negative,
- takes every endpoint whose hold is under the margin of its corner
  (5 ps at FF, 10 ps at SS) and puts BUFx2 cells in front of its pin, one
  for each 10 ps of shortfall, as many as the pin's setup slack allows at
  25 ps a buffer,
- legalizes the new cells with every other cell locked, removes the wires
  of the touched nets and routes them incrementally, and fails on any
  routing violation.

The loop ends when no endpoint is short, and fails loudly after
``ROUTED_HOLD_ROUNDS`` (4) rounds with endpoints still short. The first
extraction comes before the scan modes' scenes are defined, so the SPEF is
read once more after them, and the shift and capture constraints are read
again, so that their port delays count from the registers' mean arrival on
extracted wires as sign-off's do.

The step writes ``reports/.../5_routed_hold.tsv`` (least hold and setup per
scene and round, the short and buffered endpoints, every endpoint within
60 ps in the first and last round) and keeps each round's SPEF under
``objects/.../routed_hold``. ``flow.mk`` lists the step's scripts as inputs
of the detailed route stage for the top alone. The partition has no such
hook.

Correlation with sign-off (HS0)
-------------------------------

HS0 ran the step on TH2's global-route database with no rounds allowed,
so it timed TH2's routed layout and stopped:

.. code-block:: text

   [ERROR FLW-0901] Routed hold: 423 endpoints stay under 20 ps after 0 rounds

Every endpoint within 60 ps was then timed on sign-off's own run of TH2
(run SOH), in OpenROAD with sign-off's layout, SPEF, constraints as it
wrote them for each mode and corner, and libraries. This timing gave
sign-off's reported paths (15 per mode) to within 0.05 ps. The step's flow
mode is compared with both ``func`` and ``bist``.

.. list-table:: Sign-off's hold less the step's, per endpoint (ps)
   :header-rows: 1

   * - layout, corner
     - endpoints
     - least
     - 1%
     - median
   * - TH2 (HS0), FF, least over modes
     - 6,696
     - -1.17
     - -0.77
     - 0.00
   * - HS2, FF, least over modes
     - 6,706
     - -1.15
     - -0.77
     - 0.00
   * - HS3, FF, least over modes
     - 6,696
     - -3.56 (-1.58 under 30 ps)
     - -1.31
     - 0.00
   * - HP1 (partition), FF, least over modes
     - 11,569
     - -5.14 (-0.09 under 30 ps)
     - -0.03
     - 0.00
   * - TH2 (HS0), SS, ``func`` / shift
     - 311 / 335
     - -3.48 / -0.13
     -
     - 0.00 / 0.00
   * - HS2, SS, ``func`` / shift
     - 778 / 797
     - -3.32 / -5.52
     -
     - 0.00 / 0.00
   * - HS3, SS, ``func`` / shift
     - 852 / 867
     - -3.49 / -3.52
     -
     - 0.00 / 0.00
   * - HP1 (partition), SS, ``func``
     - 419
     - -0.11
     -
     - 0.00

Of the endpoints under 30 ps, those that differ by more than 0.2 ps are
AXI registers. The step times both corners of a mode in one session, so
the port delay procedure picks one reference register for both, and
sign-off picks one for each corner in a session of its own. At FF this
moves hold by up to 1.6 ps, at SS by up to 5.5 ps. A few endpoints with
over 45 ps of hold differ more (3.6 ps at the top's
``u_adder_tree.total_high_i[1][5]``, 5.1 ps at three of the partition's
sine and cosine registers), and their cause was not traced. The margins
(5 ps at FF, 10 ps at SS) cover the largest gaps of the top with 1.4 and
4.5 ps to spare. At SS these registers keep 15 ps
or more above their FF hold, so the SS margin adds no buffer. On TH2 the
step read +0.8 ps at ``aw_address[0]`` in shift (sign-off +1.4 ps) and
+4.8 ps at ``part_code_length[30]`` in the flow mode (sign-off ``func``
+4.75 ps), so the 20 to 26 ps that global route misread are gone once the
layout is extracted.

Runs
----

- HS1 ran the step on TH2's global-route database, with the tree and global
  route as in TH2.
- HS2 lowered ``HOLD_SLACK_MARGIN`` from 20 to 10 ps for the repairs after
  the tree and after global route, and ran from TH2's placed database
  (``3_5_place_dp.odb``) through the tree, global route, detailed route
  and the step.

The repairs before routing buffer on an estimate and keep the margin to
cover that estimate's error. Their buffers often sit on a driver that
feeds several endpoints, which the step, with one endpoint at a time,
cannot do. With the step after them, the earlier margin only has to keep
the endpoints that the step buffers few. The global-route estimate read
hold within 3.4 ps of sign-off for 95% of the endpoints under 40 ps
(run TH2), so 10 ps leaves the step the few where the estimate is worse.
No limit, margin of the step or target changed.

.. list-table::
   :header-rows: 1

   * - figure
     - TH2
     - HS1
     - HS2
   * - hold buffers after the tree
     - 1,308
     - 1,308
     - 728 (243 endpoints)
   * - hold buffers after global route
     - 123
     - 123
     - 56 (62 endpoints)
   * - hold buffers of the step (rounds)
     -
     - 3 (1)
     - 33 (1)
   * - hold buffers in all
     - 1,431
     - 1,434
     - 817
   * - logic cells, routed
     - 22,120
     - 22,123
     - 21,506
   * - setup at SS, global route
     - +33.2 ps
     - +33.2 ps
     - +34.1 ps
   * - step, least hold at FF, flow / shift / capture
     - +4.8 / +0.8 / +0.8 ps (HS0)
     - +8.5 / +5.3 / +5.3 ps
     - +5.9 / +5.2 / +5.2 ps
   * - step, setup at SS, flow mode
     - +57.8 ps (HS0)
     - +57.8 ps
     - +58.1 ps
   * - sign-off, hold at FF, ``func`` / ``bist`` / shift / capture
     - +4.7 / +4.7 / +1.4 / +1.4 ps
     - +8.9 / +9.3 / +5.9 / +5.9 ps
     - +5.8 / +5.8 / +4.5 / +4.5 ps
   * - sign-off, hold at SS, ``func`` / shift
     - +25.5 / +17.5 ps
     - +34.5 / +26.4 ps
     - +26.9 / +19.8 ps
   * - sign-off, hold at TT, ``func`` / shift
     - +13.7 / +13.7 ps
     - +20.4 / +13.6 ps
     - +16.6 / +9.5 ps
   * - sign-off, setup at SS, ``func``
     - +58.1 ps
     - +58.1 ps
     - +58.4 ps
   * - flat timing, worst setup / hold
     - +39.3 / +2.7 ps
     - not run
     - +39.3 / +4.8 ps
   * - routing violations (router, step)
     - 0
     - 0, 0
     - 0, 0
   * - time of the detailed route stage with the step
     - 7 s
     - 3 min 28 s
     - 2 min 42 s to 3 min 29 s

Sign-off's figures are from ``signoff run ... --only slack,electrical``
(HS1) and ``--only slack,electrical,clocks`` (HS2), every item passing:

.. code-block:: text

   HS1  PASS  electrical   25 of 25 items passed
        PASS  slack        90 of 90 items passed
        figures: period_ns=1 setup_slack_ns=0.058145 hold_slack_ns=0.005914
   HS2  PASS  electrical   25 of 25 items passed
        PASS  slack        90 of 90 items passed
        PASS  clocks       38 of 38 items passed

Flat timing of HS2 (``flat_timing.mk``, its eight sessions run one at a
time) read sign-off's netlist and SPEF of HS2 and, for the partition,
release 1.1's netlist from sign-off with a SPEF extracted here by
``flow/extract.tcl`` from its final DEF, since no sign-off SPEF of the
partition was at hand. It passed, with its least hold +4.8 ps at FF in
shift and capture.

The layout check and the floorplan check passed on HS2's final database,
with the tree's figures close to TH2's (TH2 in brackets):

.. code-block:: text

   clock core_clk: 4138 registers at 437.4 min, 443.9 mean, 451.5 max ps, skew 14.1 ps, limit 25.0 ps   (15.2)
   partition pins: 182.5 min, 188.6 mean, 192.2 max ps, spread 9.7 ps, limit 10.0 ps                   (9.4)
   partition registers: ... difference +11.4 ps, limit 20.0 ps                                           (+9.9)
   axi balance: ... difference +8.6 ps, both together over 16.1 ps, limit 25.0 ps                        (+3.9, 15.2)
   8 chains of 540 541 541 541 540 541 541 541 flops, within 0.14% of their mean
   chains follow placement, 2.9 um between flops on average

HS2's least hold at FF in shift is +4.5 ps in sign-off against the step's
+5.2 ps (``u_axi_lite_slave.w_data[1]``), a gap within the measured 1.2 ps,
so it ends below the step's margin and above zero, as the margin intends.
Sign-off's clock skew and port skew figures were 16.0 and 8.3 ps in HS2,
against 19.2 and 9.8 ps in TH2.

In HS2 the step buffered 33 endpoints in one round, 28 of them AXI
registers, and the others a ``part_*`` register beside a partition pin,
two stages of the AXI reset synchroniser and two scan inputs. Each took
one buffer. The setup slack at SS did not move.

The configuration keeps HS2's margins. Its final DEF was made again with
the committed scripts and is identical to the one that sign-off read. HS1
ran with an earlier form of the step that had one margin for both
corners. No SS endpoint was under 10 ps in its first round, so the
committed form would buffer the same three endpoints.

The partition (HP1 and HS3)
---------------------------

HP1 gave the partition the same step and margins, with
``HOLD_SLACK_MARGIN`` at 10 ps, from release 1.1's placed partition. HS3
then built the top from synthesis against HP1's views, with HS2's
settings.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 partition
     - HP1
   * - hold buffers after the tree
     - 1,033
     - 558 (206 endpoints)
   * - hold buffers after global route (flow, scan modes)
     - 97 + 5
     - 171 + 30
   * - hold buffers of the step
     -
     - 0
   * - hold buffers in all
     - 1,135
     - 759
   * - setup at SS, global route
     - +39.9 ps
     - +24.6 ps
   * - step, least hold at FF / SS
     -
     - +10.9 / +29.5 ps
   * - sign-off, hold at FF / SS / TT, every mode
     - +17.1 ps at FF
     - +10.9 / +29.5 / +17.9 ps
   * - sign-off, setup at SS
     - +49.8 ps
     - +38.0 ps

HP1 passed sign-off's slack, electrical and clocks checks, the layout check
and the release pin table. Its abstract's pin rectangles follow the
partition's own routing, however, and changed. HS2's top, routed against
release 1.1's rectangles, read with HP1's views left a partition output
net without a connection in sign-off's extraction (``STA-1670`` at the
SPEF), so the top has to be routed again against a new partition.

HS3 did so. Its placement is new, since the partition's stand-in follows
the abstract's obstructions, and its tree repair took 1,052 hold buffers
(359 endpoints), global route 148 and the step 18 in one round, 1,218 in
all (21,766 logic cells). The partition's views ask less hold at their
inputs than release 1.1's (median 5.2 ps less) and give the same
clock-to-output, so the 401 buffers more than HS2 come from the new
placement and tree. Sign-off's slack, electrical and clocks checks passed
(hold at FF +7.9 ps in ``func`` and +3.8 ps in shift, setup at SS
+58.2 ps), flat timing passed (setup +32.6 ps, hold +4.7 ps) and the
floorplan check passed. The layout check failed on the tree:

.. code-block:: text

   partition pins: 185.9 min, 194.6 mean, 201.0 max ps, spread 15.1 ps, limit 10.0 ps
   check_layout: FAIL the partition clock pins spread over 15.1 ps, over 10.0 ps

Over the chip, HP1 and HS3 hold 4 x 759 + 1,218 = 4,254 hold buffers
against 4 x 1,135 + 817 = 5,357 for release 1.1's partition with HS2. The
partition's change was not taken, because its top misses the partition
clock pin target, and mending the tree on the new placement was not part
of this work. The partition's settings are those of release 1.1, without
the step.

What did not work, and what was not checked
-------------------------------------------

- The first form read the SPEF before the scan modes' scenes existed. Their
  scenes then had no parasitics, and shift read -22.8 ps at FF with 2,121
  endpoints under 20 ps. The SPEF is now read again after the scenes are
  defined.
- The step does not time TT. Sign-off's TT hold stayed above its FF hold in
  every mode of HS1, HS2 and HS3.
- The step's round limit fired in HS0. Its setup check fired on a scratch
  copy of HS2 with the flow constraints' core clock at 900 ps
  (``[ERROR FLW-0904] Routed hold: setup slack -838.3 ps in round 0``). Its
  stop on routing violations was not seen to fire.
- The partition keeps release 1.1's settings without the step (HP1 and
  HS3 above). On release 1.1's partition the step would find nothing under
  its margin (sign-off +17.1 ps).
- HS3 fails the layout check's partition clock pin spread (15.1 ps against
  10 ps).
- Only sign-off's slack, electrical and clocks checks, flat timing and the
  layout and floorplan checks ran on HS2. No whole sign-off, scan shift
  simulation, equivalence check or gate-level bench ran on any of these
  runs.
