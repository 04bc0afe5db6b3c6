Revision 2 bench and proofs (runs EB1 to EB3 and MP1)
=====================================================

The revision 2 bench's ``dac_format`` run checked the field's timing
against every response distance, but with the field set its samples showed
only one of the four codes that matter in offset binary: 0xFFFF on
``dac_q``. It also applied an AXI reset only while stopped, and the mutant
proofs had run on release 1.0's RTL alone. These runs cover the rest. All of
them ran on the patched copy in ``build/eco/src``, on the bench's Verilator
build through the sign-off command (``--only design,bench``, 2 jobs), and on
the installed prover.

Codes in offset binary
----------------------

A sample is ``sat16((total + 8) >>> 4)`` with bit 15 inverted, so each code
needs the total below. The rails take any sum past them, and the two codes
either side of zero need a sum in a window 16 wide.

.. list-table::
   :header-rows: 1

   * - code
     - two's complement value
     - total
     - stimulus in the case
   * - 0x0000
     - -32768
     - -524,281 or less
     - clutter at full scale, the filter at its lower rail and noise not above 0
   * - 0x7FFF
     - -1
     - -24 to -9
     - one target alone, step 0, gain 180, theta 640: cosine -1443 and sine -1452 give -16 on both parts
   * - 0x8000
     - 0
     - -8 to 7
     - no source at all: every target past its code, clutter and noise off
   * - 0xFFFF
     - 32767
     - 524,264 or more
     - clutter at full scale, the filter at its upper rail (32766) and noise of 1 or more

The second pulse now plays 280 samples, with the profile at full scale from
bin 64. The filter's rails first reach 0x0000 on ``dac_i`` at sample 275,
so the pulse runs that long. Clutter and noise must then be off, but a
change of the enables takes effect anywhere up to 40 cycles after its
response, and the generator lets a write land up to 200 cycles late. A
train of 33 triggers 7 edges apart cuts every window, so no sample comes
while the ``CONTROL`` write lands. The last pulse then plays the targets
alone, with samples 51 to 59 at 0 and sample 60 at -1 on both parts. The
generator and the model's tests fail unless each code is seen on both
outputs in offset binary, and so does the bench, which counts the codes in
the format that its own replay of the ``CONTROL`` writes sets.

.. list-table::
   :header-rows: 1

   * - ``dac_format`` case
     - release 1.1 (run EB3)
     - now (run EB1)
   * - samples, triggers, last cycle
     - 152, 2, 17,185
     - 424, 35, 21,210
   * - offset-binary samples of 0x0000, 0x7FFF, 0x8000, 0xFFFF on ``dac_i``
     - 0, 0, 0, 0
     - 3, 3, 9, 6
   * - the same on ``dac_q``
     - 0, 0, 0, 2
     - 5, 1, 10, 7

Run EB3 is the new bench on release 1.1's case, and it fails as it must:

.. code-block:: text

   BENCH FAIL cycle 17185: no offset-binary sample showed 0000 on dac_i
   ...
   dac_format: offset-binary samples of each code on dac_i/dac_q: 0000 0/0 7fff 0/0 8000 0/0 ffff 0/2
   BENCH FAIL dac_format with 7 errors

AXI reset in mid-pulse
----------------------

The field clears at the third ``axi_clk`` edge after ``axi_rst_n`` falls:
the reset synchroniser's two plain stages, then the register file's
synchronous reset. The DAC register reads the field directly, so the
sample whose ``dac_valid`` rises at that edge keeps offset binary and the
next one is two's complement (Interface of cascavel-rtg, Output format).
The bench keeps the field's history by edge, from the ``CONTROL`` writes
and from every AXI reset, and judges each static-scene sample in its
format. The ``dac_format`` run adds 16 AXI resets in mid-pulse. The
clearing edge falls at each of the eight offsets from the sample grid, with
``axi_rst_n`` falling 5 and 6 cycles before it, and the run fails unless the
last sample at or before that edge was judged in offset binary and the
first after it in two's complement.

Samples due more than 16 cycles after the fall are not judged. A probe of
the bench (not kept) printed them: one or two came after every reset, up
to 29 cycles after the fall. Some held the scene's value in two's
complement, and others had lost part of the target sum (sample 15 as
``ff74 014e`` against the scene's ``fe3d ff86``), because ``CODE_LENGTH``
had cleared.

Run EB2 plants ``eco/faults/format_reset_late.patch``, which clears the
field one AXI edge late. Only the ``dac_format`` run fails, at the four
resets whose clearing edge lies 1 or 2 cycles before a sample:

.. code-block:: text

   BENCH FAIL cycle 28340: sample 13 at cycle 28340 is 7f6d 7e16, expected ff6d fe16
   fail run/test=dac_format ... bench 16 of 17 items passed

Run EB1, the patched model's tests and the bench as ``make function-eco``
runs them: 25 model tests passed, and the bench passed 17 of 17 items, all
twelve runs, in 1.99 s of simulation against 1.92 s before:

.. code-block:: text

   dac_format: 424 samples checked, 35 triggers, latency 33 to 33 cycles, longest interval in a pulse 8
   dac_format: offset-binary samples of each code on dac_i/dac_q: 0000 3/5 7fff 3/1 8000 9/10 ffff 6/7
   dac_format: 16 AXI resets in mid-pulse, last sample in offset binary judged 16 times, first in two's complement 16 times
   BENCH PASS

The command's coverage and mutant checks on the same configuration
(``--only coverage,mutants``, 14 minutes on 2 jobs) passed with the new
bench: lines 99.4% and branches 95.8%, 28 of 30 mutants caught and 19 of
20 in control logic, with the three survivors of release 1.0's RTL
(``param_engine.sv`` line 230, ``lane.sv`` line 242 and ``march_c.sv``
line 36).

Mutant proofs on the patched RTL
--------------------------------

``make mutant-proofs`` proved release 1.0's RTL and ``make
eco-mutant-proofs`` the patched copy, which is the RTL that ships. Each
takes its file list from its design description. Run MP1:

.. list-table::
   :header-rows: 1

   * - proof
     - release 1.0's RTL
     - patched copy
   * - ``shadow_reset``, k-induction to depth 40, smtbmc with z3
     - PASS, 36 s
     - PASS, 35 s
   * - ``bist_fail``, abc pdr
     - PASS, 4 s
     - PASS, 4 s

On the patched copy with ``bist_done`` loaded from the March controllers
during reset, ``bist_fail`` failed at step 1, as it did on release 1.0's RTL
(Mutants).

Not run
-------

- ``make signoff``, which now ends with ``eco-mutant-proofs`` and the
  hand-off steps. ``make -n signoff`` listed the steps in order, the ECO's
  ten, then ``handoff``, ``handoff-check`` and ``handoff-check-broken``.
- The sign-off command's gate-level bench on the ECO'd netlists with the
  new bench.
- The lock check, which had no lock to compare in the working copy of these
  runs. ``tb/`` is unchanged.
