Specification of cascavel-rtg
=============================

.. This section is the contract between the partition and the top. The rest
   of the specification is written around it.

Partition interface
-------------------

``echo_partition`` has no parameters: ``LANES`` and every width come from
``cascavel_pkg``. Every input is registered next to its pin, and every
output leaves a register. The reset arrives already synchronised and is
sampled like data.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - synchronous reset, active low, from a register of the top
   * - ``pulse_start``
     - in
     - 1
     - one-cycle pulse, starts a pulse
   * - ``pulse_commit``
     - in
     - 1
     - with ``pulse_start``: the shadow sets are complete, copy them
   * - ``cfg_run``
     - in
     - 1
     - playback enabled
   * - ``cfg_code_length``
     - in
     - 12
     - ``CODE_LENGTH``
   * - ``param_valid``
     - in
     - 1
     - writes one target's shadow set
   * - ``param_target``
     - in
     - ``TARGET_BITS``
     - local target, lane ``[TARGET_BITS-1:3]``, slot ``[2:0]``
   * - ``param_delay``, ``param_step``, ``param_gain``, ``param_phase``
     - in
     - 12, 32, 16, 16
     - the target's delay, Doppler step, effective gain and pattern phase
   * - ``code_req``, ``code_write``
     - in
     - 1
     - one-cycle request to a code memory, and its direction
   * - ``code_lane``, ``code_addr``, ``code_wdata``
     - in
     - ``LANE_BITS``, 8, 64
     - lane, word and write data
   * - ``code_rvalid``, ``code_rdata``
     - out
     - 1, 64
     - read data, a fixed number of cycles after the request
   * - ``bist_start``
     - in
     - 1
     - one-cycle pulse, starts March C- on the partition's memories
   * - ``bist_done``, ``bist_fail``
     - out
     - 1, ``LANES``
     - done (cleared by the next start), and one fail bit per code memory
   * - ``sum_valid``, ``sum_i``, ``sum_q``
     - out
     - 1, ``SUM_WIDTH``, ``SUM_WIDTH``
     - the partition's sum of one sample, signed
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - in
     - 1, 1, 6
     - scan controls and chain inputs
   * - ``scan_out``
     - out
     - 6
     - chain outputs, tied low until the chains are stitched

Partition timing
~~~~~~~~~~~~~~~~

All counts are in core cycles, where cycle ``c`` is the period after rising
edge ``c``.

- The ring index of every lane is 0 in the first cycle in which the
  partition's input reset register reads released, and then counts up by one
  each cycle, modulo 8. The slot at the ring's head is the ring index.
- If the partition's ``pulse_start`` input register is high in cycle ``t``,
  window 0 of the new pulse is cycles ``t+1`` to ``t+8``, window ``n`` is
  cycles ``t+1+8n`` to ``t+8+8n``, and the sample counter saturates at 8191.
- The sum of window ``n`` leaves the partition's output register
  ``PART_LATENCY = 14`` cycles after the window's last cycle, so
  ``sum_valid`` is high in cycle ``t+22+8n``.
- A window that a ``pulse_start`` cuts short gives no ``sum_valid``. With
  ``cfg_run`` low no window starts, and a window in progress is dropped.
- With ``pulse_commit`` high beside ``pulse_start``, each slot takes its
  shadow set into its active set at its head pass in window 0. A shadow
  write for a target that arrives before that pass would be lost, so the
  top sends the first parameter of a load no earlier than 10 cycles after
  the ``pulse_start`` that started it.
- Code memory requests come only while the lanes are stopped.

The top registers ``pulse_start`` and ``core_rst_n`` once before the
partition pins and once more inside the partition, so the head slot in
cycle ``c`` is ``(c - R - 5) mod 8`` and window ``n`` starts in cycle
``T + 5 + 8n`` in the terms of the interface note. The top's six stages from
the partition pins to the DAC pins (input register, three adder stages,
saturation and the DAC register) bring sample ``n`` to the DAC in cycle
``T + 32 + 8n``.
