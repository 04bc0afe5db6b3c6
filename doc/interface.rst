Interface of cascavel-rtg
=========================

cascavel-rtg plays back the radar echoes of up to ``8 * 4 * LANES`` point
targets (96 with ``LANES = 3``), with clutter and receiver noise, as 16-bit
complex baseband at 125 MS/s. This note gives everything that is seen at the
block's ports and registers. The bench and the reference model are written
from it, so every number that they need is stated here once.

Numbers are exact. Signed values are two's complement, ``>>>`` is an
arithmetic shift right (it rounds towards minus infinity) and ``sat16(x)``
clamps ``x`` to -32768 .. 32767.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz (100 MHz in the scan modes)
   * - ``axi_clk``
     - in
     - 1
     -
     - AXI clock, 500 MHz, rising with every second ``core_clk`` rising edge
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - AXI reset, active low
   * - ``trigger``
     - in
     - 1
     - async
     - a rising edge starts a pulse
   * - ``s_axi_awaddr``, ``s_axi_araddr``
     - in
     - 16
     - ``axi_clk``
     - byte address
   * - ``s_axi_awvalid``, ``s_axi_wvalid``, ``s_axi_bready``, ``s_axi_arvalid``, ``s_axi_rready``
     - in
     - 1
     - ``axi_clk``
     - AXI4-Lite handshakes
   * - ``s_axi_wdata``
     - in
     - 32
     - ``axi_clk``
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``axi_clk``
     - write strobes, all four must be set
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready``, ``s_axi_rvalid``
     - out
     - 1
     - ``axi_clk``
     - AXI4-Lite handshakes
   * - ``s_axi_bresp``, ``s_axi_rresp``
     - out
     - 2
     - ``axi_clk``
     - ``00`` OKAY, ``10`` SLVERR, ``11`` DECERR
   * - ``s_axi_rdata``
     - out
     - 32
     - ``axi_clk``
     - read data
   * - ``dac_i``, ``dac_q``
     - out
     - 16
     - ``core_clk``
     - sample, held until the next one
   * - ``dac_valid``
     - out
     - 1
     - ``core_clk``
     - high for one cycle with each new sample
   * - ``tck``
     - in
     - 1
     -
     - test clock, 50 MHz, asynchronous to the others
   * - ``trst_n``
     - in
     - 1
     - async
     - TAP reset, active low
   * - ``tms``, ``tdi``
     - in
     - 1
     - ``tck`` rising
     - IEEE 1149.1
   * - ``tdo``
     - out
     - 1
     - ``tck`` falling
     - IEEE 1149.1, driven 0 outside Shift-IR and Shift-DR
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in the scan modes, 0 otherwise, changed only while both resets are asserted (Specification of cascavel-rtg, Changing ``test_mode``)
   * - ``scan_en``
     - in
     - 1
     - ``core_clk``
     - 1 shifts the chains
   * - ``scan_in``, ``scan_out``
     - in, out
     - 32
     - ``core_clk``
     - chain ends (Specification of cascavel-rtg, Scan chains)

Target numbering
----------------

Target ``k`` (0 .. ``32*LANES-1``) is served by partition ``p = k / (8*LANES)``,
lane ``l = (k / 8) % LANES`` and ring slot ``s = k % 8``. The partitions are
numbered 0 ``u_part_sw``, 1 ``u_part_se``, 2 ``u_part_nw`` and 3
``u_part_ne``. The code memory of partition ``p``, lane ``l`` is code memory
``g = p*LANES + l``, and it serves targets ``8g`` to ``8g+7``.

Registers
---------

All registers are 32 bits wide and lie on the AXI side unless marked core.
A write whose ``s_axi_wstrb`` is not ``1111``, or whose address is not a
multiple of four, is not performed and gets SLVERR, also at an address that
the tables below do not name. So does a read of an address that is not a
multiple of four. Any other access to an address that the tables do not
name gets DECERR, and a read then returns 0. Bits not named read 0 and
ignore writes.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0xCA5C0002``
     - part and revision
   * - ``0x0004``
     - ``CONTROL``
     - RW
     - 0
     - [0] ``RUN``, [1] ``BANK``, [2] ``CLUTTER_EN``, [3] ``NOISE_EN``, [4] ``DAC_FORMAT``
   * - ``0x0008``
     - ``STATUS``
     - core
     - 0
     - [0] ``LOAD_BUSY`` (RO), [1] ``LATCHED_BANK`` (RO), [2] ``OVERRUN`` (write 1 to clear), [3] ``CORE_RESET`` (RO)
   * - ``0x000C``
     - ``CODE_LENGTH``
     - RW
     - 0
     - [11:0] number of valid code phases
   * - ``0x0010``
     - ``SCAN_STEP``
     - RW
     - 0
     - [7:0] scan position step per pulse
   * - ``0x0014``
     - ``SCAN_POS``
     - core, RO
     - 0
     - [7:0] scan position of the last load
   * - ``0x0018``
     - ``CLUTTER_A1``
     - RW
     - 0
     - [15:0] real, [31:16] imaginary part of ``a1``, signed, scaled by 2^14
   * - ``0x001C``
     - ``CLUTTER_A2``
     - RW
     - 0
     - [15:0] real, [31:16] imaginary part of ``a2``, signed, scaled by 2^14
   * - ``0x0020``
     - ``NOISE_LEVEL``
     - RW
     - 0
     - [15:0] noise amplitude, unsigned

This note describes revision 2, whose ``ID`` reads ``0xCA5C0002``. Revision
1 read ``0xCA5C0001`` and had no ``DAC_FORMAT``, so ``CONTROL`` bit 4 read 0
and ignored writes. Nothing else differs between the two.

``STATUS`` and ``SCAN_POS`` are kept in the core domain. A write to ``ID`` or
``SCAN_POS`` is ignored and gets OKAY. While the core side is in reset
``STATUS`` reads ``0x8`` (only ``CORE_RESET`` set), and ``SCAN_POS`` gets
SLVERR like every other core-side address.

Memory windows
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - range
     - memory
     - entry ``e`` at
     - layout
   * - ``0x1000`` .. ``0x17FF``
     - target table, 256 x 64
     - ``0x1000 + 8e``
     - low word (+0): Doppler step [31:0]. High word (+4): [11:0] delay, [23:12] gain, [31:24] beam index
   * - ``0x2000`` .. ``0x23FF``
     - antenna-pattern table, 256 x 32
     - ``0x2000 + 4e``
     - [15:0] amplitude (unsigned), [31:16] phase
   * - ``0x4000`` .. ``0x4FFF``
     - clutter profile, 256 x 128
     - ``0x4000 + 16e``
     - word ``w`` (+4w) holds the scale of bin ``8e + 2w`` in [15:0] and of bin ``8e + 2w + 1`` in [31:16]
   * - ``0x8000`` .. ``0x8000 + 0x800*4*LANES - 1`` (``0xDFFF`` with ``LANES = 3``)
     - code memory ``g``, 256 x 64 each
     - ``0x8000 + 0x800g + 8e``
     - low word (+0): code phases ``8e`` .. ``8e+3``, phase ``8e+i`` in bits [8i+7:8i]; high word (+4): phases ``8e+4`` .. ``8e+7``

An entry wider than 32 bits is written whole. A write to a low word (the
target table's or a code memory's +0, or clutter words 0 to 2) only fills a
write buffer of that memory region, and the write to the last word (+4, or
clutter word 3) writes the entry from that buffer and the last word
together. Software writes the words of an entry in ascending order. Reads
read the entry from the memory and return the addressed word.

Bank ``b`` of the target table is entries ``128b`` to ``128b + 127``, and
target ``k`` takes entry ``128b + k``.

Outcomes where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The AXI slave serves one access at a time, and the order of its responses
is the order in which it accepted the accesses. When a read and a write are
both waiting as it becomes idle, the write is served first. A write address
and its data may arrive in either order.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - AXI access to the target or antenna table while ``LOAD_BUSY``
     - waits while the load reads the tables, in its first ``32*LANES + 6`` cycles, then completes OKAY, so it may complete while ``LOAD_BUSY`` still reads 1. A write of a word that is not an entry's last only fills the buffer and does not wait. This covers writes to the latched bank. Loads never overlap, so the wait is at most one load. A table write answered before a load's first cycle is in that load's parameters, and one answered after its eighth cycle is not.
   * - AXI access to the clutter profile during playback
     - completes OKAY within 16 core cycles. The clutter generator reads a whole row, so a sample uses the row either before or after the write, never part of each. Sample ``n`` of the pulse of edge ``T`` reads its row in cycle ``T + 22 + 8n``, and whether it gets the row before or after the write is free when that cycle falls between the write's acceptance and its response.
   * - AXI access to a code memory while ``RUN`` is 1 or after it is cleared
     - SLVERR, not performed, for an access accepted while ``RUN`` is 1. One accepted 40 or more core cycles after the response of the write that clears ``RUN`` is performed, and in between either may happen. Software waits 40 core cycles after clearing ``RUN``.
   * - AXI access to any memory while BIST runs
     - SLVERR, not performed
   * - AXI access to a core-side address while the core side is in reset
     - SLVERR, not performed. An access in flight when the core reset asserts ends with SLVERR unless it is answered within four core cycles of the assertion, and then it was performed. After SLVERR a write's word may or may not have been written.
   * - trigger during a load that a pulse started
     - a pulse starts, the lanes keep their active parameter set and ``OVERRUN`` is set. The load is not restarted, its bank and scan position do not change, and no new load starts.
   * - bank select while ``RUN`` is 0
     - starts a load of the selected bank, unless a load is running. A select during a load is taken by the next load.
   * - bank select while ``RUN`` is 1
     - taken by the next load, which starts at the next accepted pulse, so it plays from the trigger after that
   * - ``RUN`` rising
     - starts a load with scan position 0. Triggers are accepted from the cycle after the load ends, and earlier ones are ignored and do not set ``OVERRUN``.

Playback
--------

Loads
~~~~~

A load copies the parameters of every target into the lanes' shadow
registers. It latches ``BANK`` and the scan position as it starts, and takes
exactly ``LOAD_CYCLES = 32*LANES + 32`` core cycles (128 with ``LANES = 3``),
during which ``LOAD_BUSY`` reads 1. A load starts when ``RUN`` rises, when
a ``CONTROL`` write changes ``BANK`` while ``RUN`` is 0 and stays 0, and at
every accepted pulse that does not fall in a load. A pulse whose trigger is
sampled at edge ``T'`` falls in the load started by the pulse of edge ``T``
when ``T' - T < LOAD_CYCLES``.

The load of a pulse whose trigger is sampled at edge ``T`` runs in cycles
``T + 3`` to ``T + 2 + LOAD_CYCLES``. A load that ``RUN`` starts begins in
cycle ``r + 3`` after the response edge ``r`` of its write, one that a bank
select starts in cycle ``r + 1``, and one that waits for a running load in
the second cycle after that load's last. ``LATCHED_BANK`` and ``SCAN_POS``
change in a load's first cycle, and a trigger sampled at ``T'`` that falls
in a load sets ``OVERRUN`` in cycle ``T' + 2``. ``STATUS`` and ``SCAN_POS``
return the state of one core cycle between a read's acceptance and its
response.

For target ``k`` the load reads entry ``128b + k`` of the target table and
entry ``(beam + P) mod 256`` of the antenna table, with ``P`` the load's scan
position, and gives the lane:

- Doppler step ``step = entry[31:0]``,
- delay ``delay = entry[43:32]``, in samples,
- effective gain ``gain = (entry[55:44] * amplitude) >> 12``, 16 bits unsigned,
- pattern phase ``phase = antenna[31:16]``.

The scan position is 0 after a core reset and for the load that ``RUN``
starts. A load started by a pulse uses ``P + SCAN_STEP`` (mod 256), where
``P`` is the position of the previous load, and ``SCAN_POS`` then shows it.
A load started by a bank select keeps ``P``.

Pulses
~~~~~~

While ``RUN`` is 1 and the load that its rise started has ended, a rising
edge on ``trigger`` starts a pulse. The trigger must stay high, and then low,
for at least two core cycles each. Let ``T`` be the first ``core_clk`` rising
edge at which the trigger is seen high, counted as in the timing reference
below. The pulse's sample ``n`` (``n = 0, 1, 2 ...``) has its accumulation
window in cycles ``T + 5 + 8n`` to ``T + 12 + 8n``, and is output with
``dac_valid`` high in cycle ``T + 32 + 8n``. The trigger latency is
therefore 32 cycles from the edge that samples the trigger, and 32 or 33
cycles from the trigger pin, depending on its phase. A new pulse ends the
previous one, and stopping ends it too. Samples go on until then. The sample
number saturates at 8191, where no target and no clutter contribute.

At the start of every pulse whose trigger did not fall in a load, each
lane copies the shadow set into its active set. A target takes its new
parameters at its first ring pass in window 0, so its Doppler phase runs on
across the change. The copy takes the eight cycles from ``T + 5``, and
neither a new trigger nor a stop in them cuts it short.

The sample whose window was cut short by a pulse start is discarded: it has
no ``dac_valid``, and the clutter filter and noise source do not advance on
it. All samples whose window ended before ``T + 5`` are still output. So
``dac_valid`` comes every 8 cycles within a pulse, and the interval that
spans a trigger ``T'`` following trigger ``T`` is ``8 + ((T' - T) mod 8)``
cycles, 8 to 15. That interval depends on the trigger's phase against the
sample window, not on the ring phase.

``RUN`` cleared ends the pulse. ``dac_valid`` stays low from 40 cycles after
the write's response until the next pulse. Whether the samples whose
windows end within those 40 cycles are output is free.

Timing reference
~~~~~~~~~~~~~~~~

Cycles are counted at ``core_clk`` rising edges. Cycle ``c`` is the period
after edge ``c``. Let ``R`` be the first edge at which ``core_rst_n`` is
seen high after a reset. Each lane's ring holds its eight targets and passes
slot ``(c - R - 5) mod 8`` in cycle ``c``, from cycle ``R + 5`` on. Target
``k`` passes in the cycles where that value equals ``k % 8``, in every lane
at once.

Per target, the lane keeps a 32-bit Doppler phase ``phi``, which is 0 after
a core reset. At each pass, ``phi`` takes the value ``phi + step`` at the
end of that cycle, with the active step, whether or not a pulse runs. The
sum of a pass uses ``phi`` before that addition.

A pass in cycle ``c`` inside window ``n`` contributes, for the target's lane
and its code memory ``g``:

- code index ``i = n - delay``, with the contribution 0 unless
  ``0 <= i < min(CODE_LENGTH, 2048)``,
- code phase ``q`` = byte ``i[2:0]`` of word ``i[10:3]`` of code memory ``g``,
- phase ``theta = (phi[31:22] + 4*q + phase[15:6]) mod 1024``,
- ``I = (C(theta) * gain) >>> 14`` and ``Q = (S(theta) * gain) >>> 14``.

A ``CODE_LENGTH`` write during playback takes effect at a pass within 8
cycles of its response, so the sample in progress may sum passes under
either value.

Sine and cosine
~~~~~~~~~~~~~~~

With ``W[j] = floor(2047 * sin(2 * pi * (j + 0.5) / 1024) + 0.5)`` for
``j = 0 .. 255``, ``a = theta[9:8]`` and ``j = theta[7:0]``:

- ``S(theta)`` is ``W[j]``, ``W[255-j]``, ``-W[j]`` and ``-W[255-j]`` for
  ``a = 0, 1, 2, 3``,
- ``C(theta) = S((theta + 256) mod 1024)``.

Both are 12-bit signed, -2047 to 2047. ``rtl/cascavel_sine_pkg.sv`` holds
``W`` as made by ``scripts/gen_sine_table.py``.

Clutter and noise
~~~~~~~~~~~~~~~~~

Each source draws from 32-bit xorshift generators: a draw sets
``s = s ^ (s << 13)``, then ``s = s ^ (s >> 17)``, then ``s = s ^ (s << 5)``
(32 bits, logical shifts), and gives ``g = s[7:0] + s[15:8] + s[23:16] +
s[31:24] - 510``, from -510 to 510. The four generators start after a core
reset at ``0x2545F491`` (clutter I), ``0x9E3779B9`` (clutter Q),
``0x6A09E667`` (noise I) and ``0xBB67AE85`` (noise Q).

For each output sample ``n`` of a pulse, while ``CLUTTER_EN`` is 1, the
clutter generators draw once each, giving ``x``, and the filter state
``y1 = y[n-1]``, ``y2 = y[n-2]`` (complex, 16-bit signed parts, 0 after a
core reset) advances:

- ``y = sat16(((a1*y1 + a2*y2) >>> 14) + 16*x)``, on the real and imaginary
  parts separately, with the complex products summed exactly before the
  shift,
- clutter ``c = (y * scale) >>> 16`` on each part, with ``scale`` the profile
  entry of bin ``n``, or 0 for ``n >= 2048``.

While ``NOISE_EN`` is 1 the noise generators draw once each for each output
sample, giving ``v``, and noise ``w = (v * NOISE_LEVEL) >>> 12``. A disabled
source contributes 0 and keeps its state.

A change of an enable, a coefficient or the level takes effect at one
sample, and every later sample has it. A sample whose window begins 40 or
more cycles after the write's response has the change, and one whose window
began 20 or more cycles before the response does not. One ``CONTROL`` write
switches clutter and noise at the same sample.

Output
~~~~~~

With ``I_k`` and ``Q_k`` the contributions of target ``k``'s pass in the
window of sample ``n``:

- ``total_i = sum_k I_k + 16 * c_i + 16 * w_i``, and the same for Q,
- ``dac_i = sat16((total_i + 8) >>> 4)``, and the same for Q.

``dac_i`` and ``dac_q`` hold their value between samples, and are 0 after a
core reset.

Output format
~~~~~~~~~~~~~

With ``DAC_FORMAT`` at 0, its reset value, ``dac_i`` and ``dac_q`` are two's
complement as above. With ``DAC_FORMAT`` at 1 they are offset binary: bit 15
of both is inverted, and no other bit changes. The field may be written at
any time, also during playback.

A sample is registered in the format that ``DAC_FORMAT`` holds at the core
clock edge that raises its ``dac_valid``, so I and Q of one sample always
share a format, and a value held between samples keeps the format that it
was registered in. A ``CONTROL`` write changes the field at the AXI clock
edge that raises the write's ``BVALID``. A sample whose ``dac_valid`` rises
at that edge or earlier has the old format, and a sample whose ``dac_valid``
rises at a later edge has the new one. After a core reset alone the outputs
are 0 whatever the field holds, and the next sample takes the field's
current value.

An AXI reset clears the field at the third ``axi_clk`` rising edge after
``axi_rst_n`` falls. The reset passes the two plain stages of its
synchroniser, and the register takes its synchronous reset at the next
edge. As at a write's response edge, a sample whose ``dac_valid`` rises at
that edge or earlier keeps the old format, and the first sample whose
``dac_valid`` rises after it is in two's complement. With ``axi_rst_n``
falling after ``core_clk`` edge ``c``, the clearing edge is ``c + 5`` or
``c + 6``, whichever ``axi_clk`` rises with. The same reset clears ``RUN`` and
``CODE_LENGTH``, so a pulse in flight ends. With the field at 1 the samples
around the reset are as follows.

.. list-table::
   :header-rows: 1

   * - ``dac_valid`` rises at edge
     - sample
   * - up to the clearing edge
     - value as in Output, offset binary
   * - after the clearing edge, up to ``c + 16``
     - value as in Output, two's complement
   * - ``c + 17`` to ``c + 39``
     - may be left out. Its target sum may lack the passes after ``CODE_LENGTH`` cleared. Two's complement.
   * - ``c + 40`` and later
     - none until the next pulse

The revision 2 bench checks the first, second and last rows in its
``dac_format`` run. It places the clearing edge at each of the eight offsets
from the sample grid, once with ``axi_rst_n`` falling 5 and once 6 cycles
before it, and judges the last sample at or before the edge and the first
after it at every offset. Its scene model cannot predict a sum that the cleared
``CODE_LENGTH`` has cut, so it does not judge the samples of the third row.

Resets
------

Each reset may be asserted at any time and on its own. Assertion reaches
every port of its domain within four cycles of that domain's clock. The
release of the core and AXI resets is synchronised to their clocks. No port
accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - seen from the other domains
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - rings, Doppler phases, active and shadow sets, pulse and sample counters, load engine, scan position, ``OVERRUN``, clutter and noise state, BIST controllers and results, the adder tree, ``dac_*``, and pending core-side accesses. Memory contents are kept.
     - ``CORE_RESET`` reads 1 from at most 8 ``axi_clk`` cycles after assertion until at most 8 ``axi_clk`` cycles after release. Core-side AXI accesses end with SLVERR meanwhile. AXI registers keep their values, and since the core's copy of ``RUN`` restarts at 0, a ``RUN`` that is still 1 starts a load at release.
   * - ``axi_rst_n``
     - 8 ``axi_clk`` cycles
     - AXI slave, registers on the AXI side (``RUN`` falls, so playback stops), write buffers, and every pending core-side access, which is cancelled.
     - the core side sees ``RUN`` low. The slave accepts no transfer until both its reset and the core side's copy of it have ended.
   * - ``trst_n``
     - 20 ns, with ``tck`` running or stopped
     - TAP controller (to Test-Logic-Reset), instruction register (to ``IDCODE``), BIST control register (start bit 0)
     - a BIST that runs goes on to its end. The core side sees the start bit low.

The minimum lengths cover the reset synchronisers (two stages and two
stages more), the two registers that carry the core reset to the partitions,
and the synchroniser that carries the AXI reset to the core-side access
logic. ``tdo`` is 0 while ``trst_n`` is low.

The AXI slave closes its handshakes one stage ahead of its synchronous
reset. From the second ``axi_clk`` rising edge after ``axi_rst_n`` falls,
``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and
``s_axi_rvalid`` are low until the slave accepts transfers again, so no
transfer is taken at that edge or later. A transfer taken at the first edge
is cancelled with the other pending accesses and gets no response.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which
captures ``0101``. It has no boundary-scan register, since the block is
embedded in a larger die.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - ``IDCODE``
     - ``0001``, after reset
     - 32 bits, ``0x1CA5C001`` (version 1, part ``0xCA5C``, manufacturer field left 0 for the integrator, bit 0 set)
   * - ``BIST_CTRL``
     - ``1000``
     - 1 bit, start. Update-DR writes it, Capture-DR loads its current value.
   * - ``BIST_STATUS``
     - ``1001``
     - ``4*LANES + 5`` bits (17 with ``LANES = 3``): [0] done, [1] pass (done and no fail), [2 + m] fail of memory ``m``
   * - ``BYPASS``
     - ``1111`` and every other code
     - 1 bit, captures 0

``IDCODE`` keeps version 1 in revision 2 of the registers, since the TAP is
unchanged.

Memory ``m`` is code memory ``g = m`` for ``m < 4*LANES``, then the target
table, the antenna-pattern table and the clutter profile (memories 12, 13
and 14 with ``LANES = 3``).

A rising start bit runs March C- on every memory at once, at the core clock.
BIST is run with ``RUN`` at 0. Data registers shift out bit 0 first.
Done is set when all have finished and holds, with the fail bits, until the
next start or a core reset. A BIST destroys the memories' contents. From the
first TAP reset to the read of a passing status, TAP access included, BIST
must take at most 20,000 core cycles.
