Hold buffers of the top (runs TH0 to TH3)
=========================================

Release 1.0's top (run N13) holds 2,744 hold buffers, and the ECO'd top of
release 1.1 keeps 2,738 of them: 1,789 from the repair after the tree, 861
from the flow's repair after global route and 94 from our repair of the
scan modes there. The partition holds 1,046 after its tree. These runs
read every one of the top's buffers back to the path that it serves,
before anything was changed, and then changed the two causes that held
the most.

Where the buffers went (N13)
----------------------------

Each buffer (a cell named ``hold*``) was traced forward through other hold
buffers to the pins that it feeds. Each such pin was timed at FF in the four
sign-off modes on N13's final database and extraction, in the router's
timer with the kit's libraries as sign-off reads them, and the buffer was
counted once, at the pin with the least slack. A scan input counts in
shift. Any other pin counts in the mode where its slack is least. A pin
that is no endpoint (a buffer before a gate) counts at the endpoint of its
worst path. For each pair of launch and capture clock pins the tree was
followed up to the last cell that the two share.

.. list-table:: Hold buffers in N13 by the path that they serve
   :header-rows: 1

   * - path
     - buffers
     - endpoints
     - capture against launch (FF, ps)
     - unshared insertion (FF, ps)
     - sign-off slack, median (ps)
   * - AXI register to core register, ``axi_clk`` to ``core_clk`` (``func``)
     - 897
     - 218
     - +2.1
     - all (two ports)
     - 56.9
   * - scan link between two leaves (shift)
     - 614
     - 574
     - +0.2
     - 63.6
     - 29.5
   * - scan link on one leaf (shift)
     - 453
     - 383
     - 0.0
     - 2.6
     - 31.8
   * - register to memory input (``func``, ``bist``)
     - 243
     - 172
     - +1.1
     - 112.3
     - 32.8
   * - partition output pin to top register (``func``)
     - 186
     - 117
     - pin at 100, register at 250
     - 210.6
     - 56.9
   * - register to register on one clock (``func``)
     - 120
     - 84
     - +6.0
     - 284.4
     - 36.4
   * - AXI input port to AXI register (shift)
     - 112
     - 73
     -
     -
     - 34.0
   * - core register to AXI register (``func``)
     - 93
     - 39
     - -3.6
     - all (two ports)
     - 52.0
   * - resets, scan ports, lockup latch, other
     - 26
     - 22
     -
     -
     -

Unshared insertion adds the launch's and the capture's clock arrival
below their last common cell, each taken midway between early and late.
Sign-off slack is the hold slack of the same endpoint in sign-off's run
SO15 (``func`` or ``shift`` at FF), against the repair's margin of 20 ps.

Of the 4,322 links of the top's eight chains, 3,050 join two flops on one
leaf of the tree and 1,272 join two leaves. 13% of the first kind took a
buffer and 46% of the second.

Cause
-----

The tree reaches the partitions' clock pins at about 190 ps at SS and the
top's registers at 474 ps, so that both levels' registers meet. It splits
the top's 4,371 sinks into four branches at 182 ps (``clkbuf_2_0__f``) and
builds the 290 ps that remain in each branch on its own. Two top registers
therefore share at most 182 ps of their insertion, and the scan chains,
which were stitched at placement, cross between the tree builder's leaves
1,272 times.

The largest classes are not short paths, however. The 218 AXI to core
endpoints, the 117 partition pin endpoints and the 39 core to AXI endpoints
end with 41 to 57 ps of hold slack at sign-off, two to three buffers more
than the 20 ps margin asks. Their buffers were put in by the repair at
both steps on endpoints that already met the margin by its own timing. In
N13's global route step, for example, ``u_noise_gen.level_copy[1]`` read
+24.0 ps at FF before the flow's repair and took two more buffers in it,
and it ended at +49.8 ps in sign-off. The flow's repair logged 203
endpoints under the margin and inserted 861 buffers. The router's repair
keeps slack in hand beyond the margin unless it is told not to.

We compared the repair's own estimate after global route with sign-off's
extraction on the same netlist (N13 added no buffers after that step),
endpoint by endpoint, in ``func`` and shift at FF:

.. code-block:: text

   sign-off minus global route estimate     endpoints  min    1%     5%   median
   all                                         9,608  -26.5  -13.4  -6.7   -0.8
   estimate under 40 ps                        4,859  -20.2   -6.4  -3.4   -0.6
   scan inputs, estimate under 40 ps           3,997  -11.2   -5.0  -2.6   -0.6
   memory inputs                                 254  -12.8  -11.8  -8.1   -2.3

The worst of these are the AXI registers' inputs (``w_data[5]``: 46.0 ps
estimated, 23.1 ps in sign-off), whose input delay counts from a reference
register that the flow's session and sign-off choose apart by 10 ps. The
20 ps margin covers every other endpoint under 40 ps, so it stays as it
is. What it does not need is slack kept in hand beyond it.

Changes
-------

- TH1 orders each of the top's chains by clock leaf once the tree stands
  (``scan_order_by_leaf`` in the scan script, called from the tree step).
  Between two lockup latches a chain takes the flops of each leaf together,
  the leaves in the order in which the stitched chain first reached them,
  and each next flop nearest to the last one. Flops, latches and chain ends
  stay, so the lengths and clock domains are those of the stitching, and
  the tree builder's own leaves and balance are not touched. The chain file
  is written again with the new order. Links between two leaves fell from
  1,264 to 314.
- TH2 keeps the 20 ps margin and lets the repair pad only the endpoints
  that miss it (``-hold_missed_only``), after the tree and after global
  route. The flow's own repair after global route, which timed the flow
  mode alone, is skipped, and ours times the flow mode, shift and capture
  together.
- TH3 repaired hold after global route alone, since the placement estimate
  after the tree reads the core tree about 10 ps later at FF against the
  AXI tree than global route and sign-off do (median capture against
  launch of the AXI to core pairs +12.2 ps at the tree step of N13, +2.1 ps
  in the final layout). It took more buffers than TH2 and 20 ps of setup,
  and was dropped.

Results
-------

TH0 is release 1.0's scripts rerun in this clone from the tree step on
N13's placement. Its counts, slacks and tree equal N13's. TH1 to TH3 start
from the same placement, which the flow rebuilt byte for byte from the
same inputs. Slacks after global route are the flow's, on global-route
parasitics (flow mode at SS and FF, and the scan modes at FF).

.. list-table::
   :header-rows: 1

   * - figure
     - TH0 (N13)
     - TH1
     - TH2
     - TH3
   * - hold buffers after the tree
     - 1,789
     - 1,346
     - 1,308
     - 10
   * - hold buffers after global route
     - 861 + 94
     - 873 + 75
     - 123
     - 1,456
   * - hold buffers in all
     - 2,744
     - 2,294
     - 1,431
     - 1,466
   * - setup at SS, flow mode, global route
     - +49.0 ps
     - +44.5 ps
     - +33.2 ps
     - +13.0 ps
   * - hold at FF, every mode, global route
     - +20.0 ps
     - +20.0 ps
     - +20.0 ps
     - +20.0 ps

.. list-table:: Hold buffers by path at global route
   :header-rows: 1

   * - path
     - TH0 (N13)
     - TH1
     - TH2
   * - AXI register to core register
     - 897
     - 904
     - 630
   * - scan link on one leaf
     - 453
     - 433
     - 385
   * - register to memory input
     - 243
     - 267
     - 157
   * - scan link between two leaves
     - 614
     - 117
     - 95
   * - AXI input port to AXI register
     - 112
     - 90
     - 72
   * - register to register on one clock
     - 120
     - 140
     - 38
   * - core register to AXI register
     - 93
     - 94
     - 34
   * - partition output pin to top register
     - 186
     - 222
     - 0
   * - other
     - 26
     - 27
     - 20

After TH2 the AXI to core endpoints keep +29.4 ps at the median on
global-route parasitics (+24.7 ps at the tenth percentile), so about one
buffer each still comes from the placement estimate after the tree. TH3
shows that moving their repair later does not recover it.

TH2 routed
----------

TH2 was routed to the final database (0 router faults) against release
1.1's routed partition views, with 1,431 hold buffers in the final netlist
against N13's 2,744 and the partition's 1,046 unchanged. Sign-off's
timing alone (``signoff run signoff/cascavel.toml --only
slack,electrical,clocks --out build/so_hold``) passed every item:

.. code-block:: text

   PASS  electrical   25 of 25 items passed, 118 s
   PASS  slack        90 of 90 items passed, 118 s
   figures: period_ns=1 setup_slack_ns=0.058145 hold_slack_ns=0.00136

.. list-table:: TH2 against N13 (sign-off, layout check and flat timing)
   :header-rows: 1

   * - figure
     - N13 (SO15)
     - TH2
   * - hold buffers in the final netlist
     - 2,744
     - 1,431
   * - logic cells, routed
     - 23,421
     - 22,120
   * - setup at SS, ``func`` and ``bist``
     - +66.1 ps
     - +58.1 ps
   * - hold at FF, ``func`` and ``bist``
     - +17.3 ps
     - +4.7 ps
   * - hold at FF, shift and capture
     - +12.6 ps
     - +1.4 ps
   * - hold at SS, ``func`` / shift
     - +40.6 / +40.6 ps
     - +25.5 / +17.5 ps
   * - ``core_clk`` registers, spread (limit 25 ps)
     - 16.5 ps
     - 15.2 ps
   * - partition clock pins, spread (limit 10 ps)
     - 8.6 ps
     - 9.4 ps
   * - partition registers against the top's (limit 20 ps)
     - +11.5 ps
     - +9.9 ps
   * - AXI and core registers together (limit 25 ps)
     - 16.5 ps
     - 15.2 ps (AXI mean +3.9 ps)
   * - flat timing, worst setup / hold
     - +39.3 / +13.2 ps
     - +39.3 / +2.7 ps
   * - chains, lengths and step
     - 540 to 541, 4.3 um
     - 540 to 541, 2.9 um

The clock tree is the tree builder's as in N13, so the layout check's
figures move only by the repair's cells. The floorplan check on the routed
top passed, with every chain as the chain file lists it.

The worst hold endpoints in sign-off are the two groups whose global-route
estimate reads too well, as the comparison above showed:

.. code-block:: text

   shift FF   +1.36 ps  u_axi_lite_slave.aw_address[0]$_DFFE_PP_/D from s_axi_awaddr[0]
   shift FF   +4.92 ps  u_axi_lite_slave.w_data[15]$_DFFE_PP_/D from s_axi_wdata[15]
   func FF    +4.75 ps  part_code_length[30]$_DFF_P_/D from u_register_file.code_length[6]

In N13 both groups kept 12 ps or more only because the repair had padded
them beyond the margin. The AXI inputs count from a reference register
that the flow's session and sign-off pick apart, and the ``part_*``
registers beside the partitions' pins read 20 to 26 ps worse in sign-off
than on global-route parasitics. Neither cause was mended here, and
nothing holds these endpoints beyond the common margin now.

What did not work, and what was not checked
-------------------------------------------

- TH3 (hold repaired after global route alone) took 1,466 buffers and
  left +13.0 ps of setup at global route, against TH2's 1,431 and
  +33.2 ps. It was not routed.
- The target of 1,369 buffers was missed by 62. About one buffer on each
  of the 159 AXI to core endpoints still comes from the placement estimate
  after the tree (TH2's median of +29.4 ps at global route against the
  20 ps margin).
- Leaves formed from the chains, and a shared trunk for the top's
  registers, were not tried. The one-leaf scan links (385 buffers in TH2)
  and the memory inputs (157) now hold the most after the AXI to core paths.
- The ECO of revision 2 was not applied to TH2, so these figures are those
  of release 1.0's top with the new scripts. No scan shift simulation,
  equivalence check, gate-level bench or other sign-off group was run on
  TH2, and the partition was not touched.
