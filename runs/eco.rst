DAC format ECO (runs E1, E2 and SO16)
=====================================

Revision 2 adds ``CONTROL[4]`` ``DAC_FORMAT``, which inverts bit 15 of
``dac_i`` and ``dac_q``, and reads ``0xCA5C0002`` from ``ID`` (Specification
of cascavel-rtg, Revision 2). It was made as an ECO on release 1.0's routed
top (run N13), with the RTL, model, bench and cases as patches in ``eco/``
and the partition left as released. ``make signoff`` rebuilds release 1.0
first, byte for byte, and then runs the ECO on it (``eco/eco.mk``).

How the patch is found
----------------------

The patched RTL is synthesized with the released script and constraints.
Synthesis is global, so the two netlists differ in many units that the
patch does not touch, and a structural comparison of every register's
data cone flagged 2,691 registers. From run E3 on, the equivalence checker
compares the two syntheses register by register instead, with registers
paired by name and every point either proved equal or shown different by
a pair of values. A register that only the patched netlist has (the new
field) gets a stand-in of its name in a copy of the released netlist,
which holds its state, so that the pairs are one to one, and its own next
state and that of every register that reads it come out as different
(``eco/changed_registers.py``). The list must equal the one that
``eco/eco.mk`` names from the RTL change (the new field, the two DAC sign
bits, and read data bits 0 and 1 of the ``ID`` value and 4 of
``CONTROL[4]``), or the ECO stops. The sign-off command's ``equiv`` check
then proves the ECO'd netlist equal to the patched synthesis at every
register.

For each named register, ``eco/patch_cones.py`` walks the patched data cone
back from the register's data pin and stops at every net whose logic the
released netlist already holds. It compares nets by structure from the
registers, ports and blocks up, with the inputs that a cell treats alike
(all inputs of an AND, OR, XOR or full adder, one group of an AND-OR)
compared as sets, and it takes a released net only where its driver still
stands in the layout under its name. Without the sets, the read data cones
needed 137 to 143 new cells each; with them the whole patch is 30 cells
and the new flop.

The ECO
-------

``eco/eco.tcl`` runs in the router's session on the released fill-stage
database, where the partitions are still their rectangular stand-ins, so
that the legalizer sees the notch as free. It locks every released cell,
removes the fill, adds the cells, moves the six data pins to their new
logic, and removes the cells of each old cone that then drive nothing. A
new cell starts at the mean of the cells that it drives, so each one lands
beside its loads: the XOR and AND-OR of each sign bit beside its DAC
register at x = 178 um, the read data logic beside the AXI slave's read
data registers at x = 69 to 77 um, and the field's own logic beside the
register file.

The new flop takes the clock leaf and scan enable of the register-file flop
on ``axi_clk`` nearest the centre of its connections,
``u_register_file.clutter_a1[23]``, and enters chain 28 right after it, so
the chain order file is written again with the later elements' polarity
flipped. The legalizer moves only the new cells, the touched nets lose
their wires, and the router's incremental global and detailed route and
the fill follow. The flow then writes the final database with the
partitions' own masters, the GDS, the picture and the views, as for the
released top.

.. list-table::
   :header-rows: 1

   * - change
     - count
     - where
   * - cells added
     - 34: 30 logic cells, the ``DAC_FORMAT`` flop and 3 hold buffers
     - central square, x = 69 to 85 um and 178 um
   * - cells removed
     - 27: the two sign bits' old data logic (4), the read data logic of bits 0, 1 and 4 (14) and its hold buffers (9)
     - the same places
   * - cells moved or resized
     - 0
     -
   * - nets rerouted
     - 116 whose pins changed, among them one clock leaf of ``axi_clk``; sign-off's frozen check counts 158 whose wiring differs (SO16), since the router also moves neighbouring wires
     -
   * - router faults after the detailed route
     - 0 (35 in its first pass, none after the third)
     -

What failed on the way
----------------------

- Run E1, the first ECO, had no hold step. The replaced cones took nine
  hold buffers with them, and sign-off found ``s_axi_rdata[0]`` 3.4 ps
  short of hold at FF in ``func`` and ``bist`` (from
  ``u_core_access.rdata[0]``). Run E2 timed the patched data pins at
  both corners after legalization, on the placement estimate, and put a
  ``BUFx2`` in front of each one that held less than the flow's 20 ps
  margin, one at a time (run E3 times them after the route instead). It added
  two on bit 0 and one on bit 4, and the least hold among the patched pins
  went to +21.7 ps in the ECO's own estimate.
- The first try at writing the final views called the flow's make with the
  ECO's folder. Its stage stamps name the stand-in LEF by path, so every
  stage from the macro placement on counted as out of date and was run
  again, over the ECO's database. That run reproduced release 1.0's
  database byte for byte, which showed the flow repeatable, but it lost
  the ECO. The ECO now copies the released stages and stamps, passes the
  released stand-in LEF's path, and fails unless its database comes out of
  the flow with the same checksum.
- The four-state reset check and the test-mode check expected the
  revision 1 ``ID`` on the ECO'd netlist. Their benches take the revision
  2 value from ``eco/checks.patch``.
- The patched bench first included its headers by their ``tb/`` paths,
  which found the frozen copies through the project's root. It now
  includes them by name.

Timing before and after
-----------------------

Sign-off's worst slack of the released top (run SO15) and of the ECO'd top
(run SO16), extracted, at each mode:

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS, SO15
     - setup at SS, SO16
     - hold at FF, SO15
     - hold at FF, SO16
   * - ``func``
     - +66.1 ps
     - +66.1 ps
     - +17.3 ps
     - +13.8 ps
   * - ``bist``
     - +66.1 ps
     - +66.1 ps
     - +17.3 ps
     - +13.8 ps
   * - ``shift``
     - +770.5 ps
     - +770.5 ps
     - +12.6 ps
     - +12.5 ps
   * - ``capture``
     - +770.5 ps
     - +770.5 ps
     - +12.6 ps
     - +12.5 ps

Setup did not change in any mode. The top's worst setup path is still the
clutter generator's (``u_clutter_gen.u_source_q.state[8]`` to ``draw[8]``,
+66.1 ps), and no setup path through the ECO's cells comes near it (the
ECO's own estimate gave the patched pins 419 ps or more).

Hold at FF in ``func`` and ``bist`` moved into the ECO. Its worst path is
now read data bit 1, from ``u_core_access.rdata[1]`` to
``u_axi_lite_slave.s_axi_rdata[1]``, at +13.8 ps, where release 1.0's was
the clutter generator's multiplier scan input at +17.3 ps. That pin got no
hold buffer, because the ECO's estimate over placement read +24.7 ps, above
the 20 ps margin, and the extraction gives 11 ps less. It still holds. In
``shift`` and ``capture`` the worst hold is still ``scan_in[31]`` to
``u_param_engine.param_phase[1]``, +12.5 ps.

Flat timing across both levels (``make eco-flat-timing``) gave +39.3 ps of
setup, as before, on a lane's multiplier path in ``u_part_se``
(``cosine_high_8`` to ``contribution_i_9``). The partition's own worst
setup path, the ripple chain of 19 full adders in a lane's sine
interpolation from ``sine_nibble_7`` to ``sine_high_8[19]`` (run SO13), is
unchanged, since the partition is release 1.0's. Flat hold at FF moved to
the same read data bit in ``func`` and ``bist`` (+14.9 ps, from +17.3 ps on
a partition's Doppler path), and in ``shift`` and ``capture`` went from
+13.2 ps to +12.4 ps on ``scan_in[31]``.

Drop and checks
---------------

The ECO added 0.002 mW to the top's 136.8 mW at the workload, and the top's
drop at the workload's power (sign-off's ir check) did not change at the
reported precision:

.. list-table::
   :header-rows: 1

   * - rail
     - top, SO15
     - top, SO16
     - both levels at 1.25 times peak, ECO'd (``make eco-ir-check``)
   * - VDD
     - 1.450%
     - 1.450%
     - 2.06% (limit 3%)
   * - VSS
     - 1.144%
     - 1.144%
     - 1.71%

Every project check of the top ran on the ECO'd layout and netlist: the
floorplan check (chains of 540 and 541 flops, within 0.16% of their mean,
and the new flop on the chain that the order file gives), the layout check
(top skew 16.5 ps, AXI with core 7.8 ps apart, SLVT 3.7%), the scan shift
through all 32 chains, the four-state reset check, BIST through the TAP
(passing, with its broken copy failing on memories 10 and 12), and the
test-mode check (passing, with its outside-the-protocol copy failing).

Not checked
-----------

- The RTL mutant proofs covered release 1.0's RTL alone in these runs.
  Run MP1 later proved both on the patched RTL (``make
  eco-mutant-proofs``, the revision 2 bench and proofs record). The sign-off
  command's mutants on the patched RTL kept release 1.0's score, 28 of 30.
- The netlist with supplies is not run through LVS or simulation, as in
  release 1.0.

Run E3: the ECO on a base it was not written for
------------------------------------------------

Release 1.2 brings a new top (clock gates in the RTL, spare cells, another
netlist, placement and tree), and revision 2 must be carried onto it with
the same patches and script. Run E3 made the ECO take all that depended on
release 1.0's netlist from the run itself, and reran it with ``make
eco-route`` on release 1.1's base, copied into a build folder of its own
(``ECO_BASE_TARGET`` empty, so that the base is taken as built):

- The changed registers come from the equivalence check described above.
  On release 1.1 it found exactly the six that ``eco/eco.mk`` expects, in
  5 s. With a copy of the patched netlist in which one gate of the clutter
  generator had two inputs swapped, it also found
  ``u_clutter_gen.fetch_bin[0]`` and the ECO stopped. A shortened expected
  list stopped it too, as did the report of an earlier comparison with
  unpaired registers.
- The frozen check's exceptions come from the ECO's record (the new clock
  sinks and the removed cells), and make writes the sign-off configuration
  from the committed one with that list and the base's start DEF. It stops
  where the committed list differs: a record without ``hold5473`` and the
  spare test's record below both stopped it.
- The hold step no longer reads the placement estimate. After each route
  the script writes a DEF, OpenROAD extracts it as sign-off does, and the
  patched pins are timed on that SPEF. A pin under the 20 ps margin gets a
  ``BUFx2`` beside its register, and the touched nets are routed and
  extracted again, for up to four rounds.
- A new cell takes a spare cell (prefix ``spare_``) of the same function
  and signal pins within 20 um of its place, and the record counts them.
- The flow's final step adopts the base's stages (``ADOPT_STAGES``). Before
  that, a base copied from another checkout had stamps with other paths and
  files older than the scripts, and the flow began to rebuild it from the
  global route, over the ECO's database.

The hold rounds on release 1.1, in ps at FF, with the placement estimate of
run E2 and sign-off's extraction of E2 (SO16) and of E3 (``make
eco-pin-slack``, which times sign-off's own copy of the layout on its
SPEF):

.. list-table::
   :header-rows: 1

   * - data pin
     - E2 estimate
     - E2 sign-off
     - E3 round 1
     - E3 round 3
     - E3 sign-off
   * - ``dac_i[15]``
     - +40.8
     - +16.0
     - +16.3
     - +27.3
     - +27.2
   * - ``dac_q[15]``
     - +43.8
     - +17.1
     - +17.4
     - +28.9
     - +28.8
   * - ``s_axi_rdata[0]``
     - +21.7
     - +19.5
     - -2.4
     - +20.4
     - +19.5
   * - ``s_axi_rdata[1]``
     - +24.7
     - +13.8
     - +14.9
     - +25.3
     - +24.4
   * - ``s_axi_rdata[4]``
     - +30.6
     - +19.0
     - +8.7
     - +31.3
     - +30.4
   * - ``dac_format``
     - +65.5
     - +64.3
     - +64.5
     - +64.5
     - +64.6

Round 1 has none of the replaced cones' hold buffers, so it starts below
E2. The script's extraction reads within 0.9 ps of sign-off's at every
patched pin, where the estimate read up to 27 ps too much hold. Setup at
SS under sign-off's extraction is +407.5 ps or more at the patched pins.

.. list-table::
   :header-rows: 1

   * - figure
     - E2 (SO16)
     - E3
   * - cells added
     - 34 (30 logic cells, the flop, 3 hold buffers)
     - 38 (30 logic cells, the flop, 7 hold buffers)
   * - cells from spares
     - none
     - 0 (the base has none)
   * - cells removed, moved, resized
     - 27, 0, 0
     - 27, 0, 0
   * - nets rerouted, by pins and by wiring
     - 116 and 158
     - 120 and 165
   * - router faults after the last route
     - 0
     - 0
   * - least hold, ``func`` and ``bist``, FF
     - +13.8 (``s_axi_rdata[1]``)
     - +17.3 (the clutter multiplier's, as in release 1.0)
   * - least hold, ``shift`` and ``capture``, FF
     - +12.5 (``scan_in[31]``)
     - +13.0 (``scan_in[31]``)
   * - least setup, SS
     - +66.1
     - +66.1

Sign-off on E3 ran ``slack``, ``frozen``, ``equiv``, ``structure``,
``electrical`` and ``routing``, and each passed (``antenna`` is not
applicable in the kit). ``goals`` in that partial run had no bench or die
figures to judge and failed on those five, while ``cells_moved`` (0) and
``cells_removed`` (27) met their bounds. The project's checks that were
run on E3 passed: the floorplan check (``make eco-final-check``), the scan
shift through all 32 chains, the four-state reset check, BIST through the
TAP (3,620 core cycles, with the broken copy failing on memories 10 and
12) and the test-mode check. The whole sign-off, flat timing, the layout
checks and the drop check were not run on E3.

The spare path was tested on a scratch copy of release 1.1's fill-stage
database, not kept, with three groups of spare cells (``INVx1``,
``NAND2x1``, ``NOR2x1``, ``AOI21x1``, ``OAI21x1``, ``XOR2x1``, ``BUFx2``,
``SDFHx1``, inputs on a ``TIELOx1``) placed by the legalizer near the two
patch areas and in the middle of the square. Five new cells took spares,
3.9 to 8.5 um away: the new flop (``spare_b_sdfh``, which then entered
chain 28 and the frozen list as the new clock sink), an ``INV``, an
``XOR2``, an ``AOI21`` and a ``NOR2``. The second sign bit's ``XOR2`` stayed
a new cell, since the only other free ``XOR2`` was about 100 um away. The
run added 32 cells and 6 hold buffers and routed with no fault. Its netlist,
without fill and with the scan outputs off, was proved equal to the patched
synthesis with ``scan_en`` and ``test_mode`` at 0, and a copy with the
spare ``AOI21``'s A1 and B swapped was found different.
