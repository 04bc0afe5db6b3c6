Synthesis warnings (run W1)
===========================

Two warnings of synthesis had been left open. W1 synthesized both levels
again at ``c6855aa`` (top 18,508 cells, partition 19,945, as before) and ran
the reset checks and a new test-mode check on those netlists. Neither
warning is an RTL fault. The first is closed by a rule on when
``test_mode`` may change, now in the specification and the integration
notes. The second needs no change.

.. list-table::
   :header-rows: 1

   * - warning
     - where
     - what it is
     - verdict
   * - a change of ``test_mode`` reaches the clock of 31 registers by two opposed paths
     - top
     - the test clock multiplexer, for every register on the AXI side
     - protocol: ``test_mode`` changes only under reset
   * - the equivalence reference holds unknown constants that the check lets pass
     - both levels
     - default arms of 15 selections, none of which reaches a register
     - no fault

``test_mode`` and the AXI registers' clock
------------------------------------------

Synthesis warns that a change of ``test_mode`` reaches a clock, set or reset
of 31 registers in two ways that act against each other. They are exactly
the registers on the AXI side: both stages of the AXI reset synchroniser,
the ten of the register file and the nineteen of the AXI slave, 226 flops in
the netlist, whose clock pins all hang on the multiplexer's output. The
warning names ``reset_sync`` by file, so it reads as if it meant all three
synchronisers, but the core and access synchronisers run on ``core_clk`` and
are not concerned. The name used so far, a race with the synchroniser's
plain stages, does not fit either. The bypass in ``reset_sync`` drives only
the data pin of ``plain_stage[0]``, and synthesis built it with a consensus
term, so it stays steady while the reset pin and the synchronised value
agree. The two ways are both in the clock multiplexer:

.. code-block:: text

   AO22x2_ASAP7_75t_R \u_axi_clock_mux.u_select  (
     .Y(_2339_), .A1(axi_clk), .A2(\u_axi_clock_mux._01_ ), .B1(core_clk), .B2(test_mode) );
   INVx1_ASAP7_75t_R \u_axi_clock_mux.u_select_invert  (
     .Y(\u_axi_clock_mux._01_ ), .A(test_mode) );
   OA222x2_ASAP7_75t_R \u_axi_reset_sync._07_  (
     .Y(\u_axi_reset_sync._04_ ), .A1(_3377_), .A2(axi_rst_n), .B1(test_mode),
     .B2(\u_axi_reset_sync._03_ ), .C1(axi_rst_n), .C2(\u_axi_reset_sync._03_ ) );

What a change of ``test_mode`` can do to those registers:

- With the two clocks at unlike levels, running or stopped, the output
  changes level at once. That is a rising edge unrelated to either clock, or
  a pulse shorter than a clock phase, so the registers take one step more,
  possibly with a runt pulse below their minimum width, and the paths from
  them into the core domain, which are timed as synchronous, launch at an
  arbitrary time.
- With both clocks high and ``test_mode`` falling, the direct term falls one
  inverter delay before the other rises, which gives a short low pulse and
  another rising edge. The simulator's zero-delay cell models do not show
  this one, so it rests on the cell's structure.
- With ``test_mode`` high and ``core_clk`` at 1 GHz, the AXI registers run
  at 1 ns, which no mode times.

The test-mode check (``make test-mode-check``, on the synthesized netlists)
plays a power-up, writes three registers, asserts both resets, raises
``test_mode`` while ``core_clk`` is high and ``axi_clk`` low, runs 40 cycles
at 100 MHz with the resets released, asserts the resets again, stops the
clocks with ``core_clk`` low and ``axi_clk`` high, lowers ``test_mode``,
and restarts the clocks with the resets held for 16 core cycles. It counts
the edges at the multiplexer's output against those of the selected clock,
requires one of their own at each change, and then checks that every AXI
and DAC output is known, that the registers read their reset values, and
that a write reads back. ``make test-mode-check-outside`` passes only if the
same bench fails when a 0.1 ns pulse on ``test_mode`` falls in the cycle
after RVALID rose, with the block running:

.. code-block:: text

   protocol:  edges of their own on the AXI registers' clock: 1 at entry, 1 at exit, 2 in all
              TEST MODE CHECK PASS
   outside:   TEST MODE CHECK ERROR cycle 484 (outside the protocol): read of 000c: no response
              edges of their own on the AXI registers' clock: 1 at entry, 1 at exit, 3 in all
              TEST MODE CHECK FAIL with 1 errors

The extra edge clocked the slave before the master sampled RVALID, so the
slave took the response as accepted and the master never saw it.

Verdict: a constraint of the protocol, not an RTL fault. ``test_mode`` is a
static pin, and the hazard needs a change. Under the reset the extra edge
takes only reset values, and the registers without reset are loaded before
they are read. A glitch-free multiplexer would remove the edge but not the
reset that exit from test mode needs anyway, since scan leaves scan data in
every flop. The integration notes had asked only for stopped clocks. The
exit of the check shows that clocks stopped at unlike levels still give the
edge, and that rule asked for no reset after test mode. The specification
(Changing ``test_mode``) and the integration notes (Scan) now ask for both
resets asserted across every change and held for their minimum lengths with
the clocks running, and for ``core_clk`` at the scan rate while
``test_mode`` is 1.

Unknown constants in the reference
----------------------------------

Synthesis warns at both levels that the reference written for the
equivalence check drops start values or leaves values open that the check
lets pass. The findings list no start value and one kind of open value, an
unknown constant, in each level. There are 15, all default arms of
selections that the reference writes where an ``if`` or ``case`` leaves a
register unassigned:

.. list-table::
   :header-rows: 1

   * - level
     - registers fed by an unknown arm
   * - top
     - ``u_axi_lite_slave``: ``s_axi_bresp``, ``s_axi_rdata``, ``s_axi_rresp``, ``core_request``, ``state``, ``b_valid``, ``r_valid``; ``u_core_access``: ``acknowledge``, ``state``, ``rdata``; ``u_jtag_tap``: ``instruction``, ``instruction_shift``, ``idcode_shift``, ``bypass_shift``
   * - partition
     - ``u_timer.active``

``dac_i`` and ``dac_q`` are not among them. The DAC register has a
synchronous reset to 0, as the Interface of cascavel-rtg (Output)
promises, and loads under ``saturated_valid`` after it, so the name used so
far for this warning does not fit.

An unknown arm is harmless unless it can reach a register. We checked that
with Yosys on two copies of each level's reference, one with every unknown
bit set to 0 and one to 1, with every register cut into an input and an
output and the memories and partitions cut at their pins. SAT proved the
two copies equal at all 20 register inputs in the forward cone of the top's
arms and at every register input and output of the partition. Since the
registers are free inputs, this covers every state, reachable or not. A
copy of the top's reference with one select of ``bypass_shift``'s arm tied
low failed at ``bypass_shift`` alone, so the comparison can fail. The
equivalence check therefore gets no freedom from these constants.

The reset checks on the same netlists watch ``dac_valid``, ``dac_i``,
``dac_q`` from the fourth core cycle and every AXI output from the fourth
AXI cycle, with playback off and on, and the partition's control outputs
and sums:

.. code-block:: text

   top:       DAC samples 44, IDCODE 1ca5c001, first cycle with an unknown DAC output none, AXI output none, tdo none
              RESET CHECK PASS
   partition: sums 26, code reads 6, first cycle with an unknown control output none, with an unknown sum none
              RESET CHECK PASS

Verdict: no fault and no change. No port that the Interface gives a reset
value for is unknown after reset.

Not checked
-----------

- Every run here is on the synthesized netlists. No layout was built, and
  the final netlists, with their scan flops and clock trees, were not run
  through the test-mode check.
- The low pulse with both clocks high, metastability from a runt pulse and
  the setup of the crossing into the core domain at the extra edge are
  argued from the netlist, not simulated.
- The Yosys comparison was run by hand on the cell names of this synthesis
  and is not kept as a script.
- ``make signoff`` does not yet run the test-mode check.
