Clock gates for the next base layout (runs S3, F1, M8 to M10, T6)
=================================================================

The power reports of release 1.1 (sign-off runs SO13 and SO16, workload
run, typical corner) charge each of the 15 memory macros 2.69 mW of
clock-pin power whatever its chip enable does, and clock the 560 shadow
flops of every lane and the 287 capture registers of the core access logic
in every cycle, although they load in a few percent of the cycles. The RTL
now gates all three (RTL changes after release 1.1). These runs check the
new RTL without a layout. All ran on 3 cores.

Function and mutants
--------------------

M8 and M9 ran the sign-off command's ``lock``, ``design``, ``bench``,
``coverage`` and ``mutants`` checks on each level. Every bench run passed
at both levels, unchanged, and so did the four bench figures (8 cycles per
sample, trigger latency 33 cycles with no spread, 7,351 cycles of BIST).
``lock`` had nothing to compare in the work tree that ran it, so ``tb/``
and both limits files were compared with the locked copies by hand and are
identical.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 359 s
           note: survivor 104 (control): rtl/lane.sv:77: 'shadow[slot] <= '0' inverted, in the logic of g_lane[1].u_lane.shadow
   PASS  mutants      2 of 2 items passed, 1027 s
           note: survivor 91 (control): rtl/echo_partition.sv:193: u_part_se.g_lane[0].u_lane.u_code_memory.bist_active inverted
           note: survivor 95 (control): rtl/lane.sv:65: '!rst_n' inverted, in the logic of u_part_sw.g_lane[0].u_lane.shadow_enable

.. list-table::
   :header-rows: 1

   * - level
     - release 1.1
     - this RTL
   * - partition, top's bench (M8)
     - 26 of 30, 20 of 20 in control
     - 26 of 30, 19 of 20
   * - partition, with its own bench (M10)
     - not run
     - 30 of 30, 20 of 20 (the top's bench alone 26 and 19)
   * - top (M9)
     - 28 of 30, 19 of 20
     - 28 of 30, 17 of 20
   * - coverage, partition and top
     - 100% and 100%, 99.4% and 95.8%
     - 100% and 100%, 99.4% and 95.8%

Mutant 104 of the partition enables the reset write of lane 1's shadow slot
7 outside reset, so that the slot is cleared at every clock edge of the
shadow set. Release 1.1 caught it, because that clock then ran in every
cycle. With the gate it runs only at a write, and the load engine writes
slot 7 of each lane last, so the mutant no longer shows at the top. The new
partition bench (``tests/echo_partition_tb.sv``, an extra bench of the
partition's configuration, run M10) drives the partition's own pins and
catches it, with the four survivors of release 1.1 (6, 15, 25 and 32). It
failed, as it must, on copies of ``lane.sv`` with slot 7 cleared outside
reset and with one slot left out of the reset.

The top's two new survivors change no output of the top, and no test can
catch them there.

- 91 inverts the BIST-active bit at one code memory's gate. The gate's
  enable still holds the macro's ``ce_in``, so the macro sees every edge at
  which it acts and more edges with ``ce_in`` low, where our models do
  nothing. The ``sram_256x64`` task of ``make gate-proofs`` passes on a
  copy with the bit inverted.
- 95 inverts the reset term of one lane's shadow gate, so the set keeps its
  contents through a partition reset and is clocked in every other cycle,
  in which it loads only at a write. Only slots not written since the reset
  differ, and the ``shadow_reset`` proof of ``make mutant-proofs`` shows
  that no lane commits such a slot. It passed on this RTL in run F1. The
  partition bench catches the same change at the partition's pins.

Both are listed here as misses of the top's draw. The top's control score is
therefore two lower than release 1.1's, at 85% against a bar of 70%.

Proofs (F1)
-----------

``make gate-proofs`` passed its five tasks (``sram_256x64``, ``sram_256x32``,
``sram_256x128``, ``shadow``, ``capture``), each a k-induction on smtbmc
with z3 in a few seconds. ``make gate-proofs-broken`` passed, both broken
copies failing at the first clock edge of the base case::

  Assert failed in sram_256x64.u_macro_clock_check: gate_edge_check.v:30.7-30.26
  Assert failed in lane.u_shadow_clock_check: gate_edge_check.v:30.7-30.26

``make mutant-proofs`` passed on this RTL (``shadow_reset`` and
``bist_fail``, 36 s together), so the hierarchical names that it binds to
are unchanged.

Synthesis and equivalence (S3)
------------------------------

.. list-table::
   :header-rows: 1

   * - level
     - release 1.1 cells
     - this RTL
     - estimated slack
     - equivalence with the RTL
   * - partition
     - 19,942
     - 20,370 (+2.1%)
     - +4 ps
     - equivalent
   * - top
     - 18,536 (18,541 before the ECO)
     - 18,624 (+0.5%)
     - +2 ps
     - equivalent

Every clock gate is in the netlists: nine ``ICGx1`` cells in the partition
(three lane, three memory and three shadow gates) and six in the top (clutter,
noise, three memories and the capture registers). The partition's lanes grew
by about 130 cells each, in their shadow and datapath logic, with the same
6,001 registers. The top keeps its 4,407 registers.

Simulations (T6)
----------------

- ``make sim-rtl``: all eleven bench runs pass in the simulator from X,
  with the kit's clock gate model.
- ``make model-tests``: 19 passed.
- The four-state reset check, the test mode check and BIST through the TAP
  need netlists, and ran on the synthesized netlists of both levels in place
  of the final ones. ``reset-check-partition`` and ``reset-check-top``
  passed with no unknown control, sum, DAC, AXI or ``tdo`` output.
  ``test-mode-check`` passed and ``test-mode-check-outside`` failed as it
  must. ``bist-tap`` passed, BIST at 1.0 GHz through the memory gates
  taking 3,620 core cycles with the tester's TAP sequence, as before, and
  ``bist-tap-broken`` failed on memories 10 and 12 as it must.
- The sign-off command's ``gatesim`` check on the partition ran every bench
  run on the synthesized partition netlist, from three random starts and
  from all ones, and all 44 passed. Its final netlist part, and the whole
  check at the top, could not run, since they need the partition's layout
  and views.
- ``reset-check-broken-partition`` reads instance names as the final
  netlist writes them, escaped, and found no reset flop in the synthesized
  netlist, whose 15 simple names with a ``$`` are not escaped. On a copy
  with those names escaped it failed as it must, with the first unknown
  sum in cycle 355 (152 errors).

Not run
-------

No layout, timing, scan shift or power run was made on this RTL, and the
gate-level bench ran on the synthesized partition alone. The power savings in the RTL changes are estimates from the
release 1.1 reports.
