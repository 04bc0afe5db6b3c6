Repair in the scan modes (runs TM0 to TM5)
==========================================

The flow's constraints hold ``test_mode`` at 0 at the top and leave it free
in the partition, and neither level set shift or capture while repairing.
Every path and net that exists only with ``test_mode`` high was left to two
fixes by hand in the top's clock tree step:

- ten BUFx2 behind each of ``core_rst_n`` and ``axi_rst_n``, for removal at
  the reset synchronisers' first stages and hold through their test-mode
  bypass, which had missed by 73 ps at SS and 51 ps at FF (run SO3),
- every buffer of the ``test_mode`` tree sized to BUFx6f and kept, after
  its slew reached 362 ps at SS against 320 ps (run N7).

How the repair sees the scan modes
----------------------------------

The router's timer keeps several modes in one session, each with its own
constraints and its own scenes (a mode at a corner). ``set_mode NAME`` makes
a mode current and creates it if it is new, ``define_scene`` gives it a
corner's libraries, and every report and repair then covers all scenes of
all modes. The first ``set_mode`` drops every constraint read before it
(STA-3451), so the flow's constraints must be read again under a mode of
their own. A mode without a scene is not timed (STA-3373).

We checked that repair acts on a mode that is not the current one. On the
partition's clock tree database, with a shift mode whose hold uncertainty
was raised to 60 ps and the flow mode current, ``repair_timing -hold``
found 11,217 endpoints, and its worst (-30.4 ps) came from the shift scene
at FF. That test is not kept.

``flow/scan_modes.tcl`` sets up three modes after the tree and again after
global route, at both levels:

- ``flow``, from the level's ``flow.sdc``, read again with the trees
  built, so that the port delays count from the registers' mean arrival,
- ``shift`` and ``capture``, from the sign-off SDCs of the same names,
  each at the slow and the fast corner.

After the tree, ``repair_design`` and the flow's ``repair_timing`` run once
over all six scenes. Hold repair takes no setup slack that setup repair
cannot win back, so functional setup is kept within the same call. After
global route, the flow's own repair (flow mode alone) is followed by the
same two commands on global-route parasitics, then detailed placement and
an incremental global route. The flow mode is left current, so each stage
writes the flow's constraints with its database. Hold repair covers the
removal checks too. In run TM1 the reset synchronisers' removal in shift
at FF came to +22.8 ps after the tree step, against its 20 ps margin.

Both hand fixes are gone from ``flow/cascavel/cts.tcl``.

Test mode net
-------------

``test_mode`` is a constant in every mode, but sign-off still judges its
slew. On TM1's global-route database we cut its tree down to one BUFx2
driving all 12 loads, which read 249 ps at SS there, and ran
``repair_design`` alone. It rebuilt the tree with three buffers at
94.5 ps, with or without the router's own option for nets of ports under
case analysis, so the flow does not use that option. TM1 was made with
the option, and neither of its two ``repair_design`` calls changed a net.
Without the sizing, the placement of TM1 to TM4 gave the tree five
buffers from BUFx2 to BUFx5, and it read 102 to 110 ps at SS. In TM5 the
port still drove its 12 loads alone after the tree step. The flow's own
``repair_design`` after global route, in the flow mode, found that net
over the limit on global-route parasitics and put two buffers on it, and
sign-off read 195.9 ps.

AXI inputs in shift and capture (TM3, TM4)
------------------------------------------

On the 51.84 um notch, TM3 failed sign-off on two endpoints:

.. code-block:: text

   FAIL  slack   88 of 90 items passed
           fail hold/shift/FF: -0.00113 ns (at least 0), s_axi_wdata[7] to u_axi_lite_slave.w_data[7]$_DFFE_PP_/D; 2 of 9664 endpoints miss, by 0.00207 ns in all

In the scan modes the AXI inputs count from the core registers' mean
arrival, while the test clock multiplexer clocks the AXI registers about
45 ps later:

.. code-block:: text

   0.2162 ^ u_param_engine.param_target[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   0.2500 v input68/Y (BUFx2_ASAP7_75t_R)
   0.2755 v u_axi_lite_slave.w_data[7]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
   0.2608 ^ u_axi_lite_slave.w_data[7]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
  -0.0011   slack (VIOLATED)

The flow's global-route timing of the same path in ``shift_fast`` read
+27.9 ps, mostly because it took the input buffer ``input68`` at 43.2 ps
where extraction gives 20.6 ps. The top's hold margin went from 20 to
30 ps (TM4). That passed, at a cost of 2,379 more hold buffers: the hold
repair after the tree stopped at its buffer limit (RSZ-0508, 4,504
buffers) and global route finished the rest. Functional setup at SS fell
from +101.2 to +38.6 ps.

Results
-------

TM0 and TM2 are the flow before this change, at commit ``c6855aa`` (43.2 um
notch) and at commit ``3947843`` (51.84 um notch). TM1 and TM3 are the same
floorplans with the repair in the scan modes, TM4 is TM3 with the top's
30 ps hold margin, and TM5 is TM4 with the clock tree's leaves formed
from the scan chains and the views timed with OpenROAD's extraction
(commit ``ec66ccd``). TM4 reuses TM3's partition.
Hold, removal and setup come from ``signoff run ... --only
slack,electrical`` on the routed layouts (``build/signoff/tm_*``), and
every one of these runs passed both groups except TM3. The slew of the
``test_mode`` tree is the highest at any of its pins, read from the same
run's SS extraction with ``func.sdc``. Buffer counts after the tree and
after global route are from the flow's logs, and hold buffers in the
final netlist are the cells named ``hold*``.

.. list-table:: Partition (``echo_partition``)
   :header-rows: 1

   * - figure
     - TM0
     - TM1
     - TM2
     - TM3, TM4
     - TM5
   * - hold buffers after the tree
     - 2,328
     - 2,337
     - 2,460
     - 2,472
     - 1,033
   * - setup buffers after the tree
     - 479
     - 633
     - 205
     - 260
     - 474
   * - hold buffers after global route, flow mode
     - 152
     - 165
     - 187
     - 208
     - 97
   * - hold buffers after global route, scan modes
     -
     - 6
     -
     - 19
     - 5
   * - hold buffers in the final netlist
     - 2,480
     - 2,508
     - 2,647
     - 2,699
     - 1,135
   * - hold at FF, shift and capture
     - +18.1 ps
     - +18.2 ps
     - +16.5 ps
     - +17.6 ps
     - +17.1 ps
   * - ``test_mode`` slew at SS
     - 68.2 ps
     - 67.6 ps
     - 84.0 ps
     - 40.0 ps
     - 59.0 ps
   * - setup at SS, ``func``
     - +34.5 ps
     - +55.0 ps
     - +40.9 ps
     - +43.4 ps
     - +49.8 ps

.. list-table:: Top (``cascavel``)
   :header-rows: 1

   * - figure
     - TM0
     - TM1
     - TM2
     - TM3
     - TM4
     - TM5
   * - buffers by hand
     - 20 delay, 3 sized
     - none
     - 20 delay, 3 sized
     - none
     - none
     - none
   * - hold margin
     - 20 ps
     - 20 ps
     - 20 ps
     - 20 ps
     - 30 ps
     - 30 ps
   * - hold buffers after the tree
     - 2,580
     - 2,707
     - 1,955
     - 2,398
     - 4,504
     - 4,484
   * - setup buffers after the tree
     - 0
     - 40
     - 41
     - 53
     - 53
     - 62
   * - hold buffers after global route, flow mode
     - 1,249
     - 942
     - 1,056
     - 1,273
     - 1,631
     - 760
   * - hold buffers after global route, scan modes
     -
     - 174
     -
     - 150
     - 65
     - 41
   * - hold buffers in the final netlist
     - 3,829
     - 3,823
     - 3,011
     - 3,821
     - 6,200
     - 5,285
   * - hold at FF, shift and capture
     - +16.8 ps
     - +8.8 ps
     - +8.5 ps
     - -1.1 ps
     - +10.6 ps
     - +13.8 ps
   * - reset removal at FF, shift and capture
     - +58.3 ps
     - +34.5 ps
     - +71.2 ps
     - +20.1 ps
     - +7.5 ps
     - +25.4 ps
   * - ``test_mode`` slew at SS
     - 165.0 ps
     - 107.6 ps
     - 109.1 ps
     - 110.0 ps
     - 102.0 ps
     - 195.9 ps
   * - setup at SS, ``func``
     - +66.4 ps
     - +123.8 ps
     - +53.4 ps
     - +101.2 ps
     - +38.6 ps
     - +74.0 ps

TM0's global route also added 9 buffers for slew and 89 for setup, and
TM5's added 2 for slew, on the ``test_mode`` net.

With its leaves formed from the scan chains (TM5) the partition needs
less than half the hold buffers of TM3, and both levels pass with the
scan modes in the repair and no hand fix. The top still pays for its
30 ps margin, with 4,484 hold buffers after the tree.

Not checked
-----------

- Only the slack and electrical groups of sign-off were run on TM0 to TM5.
  No other sign-off group, flat timing, scan shift simulation or
  equivalence check was run on them.
- The reset removal at FF fell to +7.5 ps in TM4 and stood at +25.4 ps
  in TM5. Nothing holds it beyond the common hold margin.
- A larger hold margin in the scan modes or after global route alone,
  which might cost fewer buffers than TM4's, was not tried.
