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
