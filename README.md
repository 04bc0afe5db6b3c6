# cascavel-rtg

cascavel-rtg is the echo block of a radar test set's signal ASIC. It plays
back the echoes of up to 96 point targets, with clutter and receiver noise,
as 16-bit complex baseband at 125 MS/s, from a 1.0 GHz core clock in ASAP7.
Four hardened copies of `echo_partition` (three lanes of eight targets
each, with a 256x64 code memory per lane) stand at the corners of the top
`cascavel`, which holds the AXI4-Lite registers, the parameter engine with
its target and antenna-pattern tables, the clutter generator with its
profile memory, the noise source, the adder tree and the DAC outputs. Scan,
March C- memory BIST on all 15 macros and an IEEE 1149.1 TAP are built in.
Revision 2 (`ID` `0xCA5C0002`) adds a register field that switches the DAC
outputs to offset binary. It is made as an ECO on the routed top of a base
layout: release 1.0's in release 1.1, the new base in release 1.2, and now
the repaired base ([eco/](eco/), [runs/eco.rst](runs/eco.rst)).

![cascavel routed](doc/images/cascavel_routed.png)

*The routed block of revision 2 on the repaired base (run E5, the ECO on
run NT8): the four mirrored L-shaped partitions at the corners, the top's logic
and three memories in the central square that their 51.84 um notches and
the channels' crossing form, the M7 to M9 grid with its bump pads over all.
Made by `flow/picture.tcl` (`save_image`) from `build/eco/layout/final.def`,
reduced to 800 pixels and 256 colours.
`doc/images/echo_partition_routed.png` shows the repaired base's partition
(run NP5) the same way.*

**Release 1.2 is commit `4051e56` (tag `v1.2`, run RE2). Release 1.1 is
commit `f324443` and release 1.0 commit `00b5214`.** Each release
rebuilds from its commit: check it out into a clean clone and run `make
signoff RUN=NAME` there (release 1.0 and 1.1 then take `make handoff
RUN=NAME` as well). The block is not signed off: the top's placement and
macro checks stay open on faults of the sign-off command (see What is
open).

After release 1.2 the RTL was repaired at both levels, and both levels
were laid out again from it with release 1.2's flow, with revision 2
carried onto the new top by the same ECO. This is the repaired base
([runs/repaired_base.rst](runs/repaired_base.rst)). Its runs read the
files of commit `abe0c03`, and later commits change only documents,
records, a comment of the ECO script and the block's port bench, which no
layout or sign-off run reads. Run RB2 rebuilt it with `make
signoff` on a clean clone of `5de2d19`: every step passed, and the final
layouts, netlists and generated tables came out the same. It is not a
release. The clutter filter now stores the value that
it scales, so a coefficient change no longer splits a sample from the
state that it leaves. Clutter and noise take every `CONTROL` value through
one fixed delay, so they switch at the same sample, and the profile row is
read whenever the scale loads. A partition drops a code request that meets
its reset, and the access logic sends none as the core reset reaches the
partitions. `scan_en` is timed in `capture` mode at both levels. The ECO
now puts a load of the patch that lies more than 50 um from its net's
driver behind a buffer beside the driver, which two far taps on the
repaired base needed. The block's port bench (`make port-bench`) drives
each of the RTL's cases, and fails on release 1.2's RTL. The figures below
come from runs NP5, NT8 and E5 and their sign-off runs SO24, SO27 and
SO28. Release 1.2's figures are in [runs/new_base.rst](runs/new_base.rst)
and [runs/release.rst](runs/release.rst).

Release 1.2 is a new base layout of both levels that draws less power,
holds far fewer hold buffers and carries spare cells for metal-only ECOs,
with release 1.0's outlines, pins, bumps and M8/M9 grid (checked by
`make pin-compare-partition pin-compare-top`), and revision 2 carried onto
it by the same ECO, from runs NP4, NT7 and E4. The release run RE2
rebuilt all three byte for byte from a clean checkout with one `make
signoff`, hand-off included, and gave SIGNOFF PASS for the partition, and
SIGNOFF OPEN on the two 'tool:' rows alone for the top and the ECO'd top.
The repaired base gives the same verdicts.

The changes, each measured against release 1.1:

- Clock gates on every memory macro, opened by the macro's own chip enable,
  on each lane's shadow set and on the access logic's capture registers
  ([doc/rtl_changes.rst](doc/rtl_changes.rst)), with proofs that every
  gate passes each edge that its macro or registers act on (`make
  gate-proofs`), and the locked bench passing unchanged. Power at the
  workload fell from 136.8 mW to 104.6 mW
  ([runs/power.rst](runs/power.rst)).
- The top's hold buffers fell from 2,738 to 466: chains ordered by
  clock leaf after the tree, no padding beyond the margin, an AXI and
  partition-pin balance judged on estimates that foretell the router's
  extraction, the kit's hold cells, and a hold step after the detailed
  route that times the routed layout on sign-off's extraction
  ([runs/top_hold.rst](runs/top_hold.rst),
  [runs/top_balance.rst](runs/top_balance.rst),
  [runs/hold_stage.rst](runs/hold_stage.rst)).
- Spare cells in both levels, in groups of eight gates and a flop on a
  17.28 um grid ([runs/spares.rst](runs/spares.rst)), listed with their
  places in the hand-off. The revision 2 ECO took 15 of them.
- A power and leakage recovery stage after global route, which swaps
  thresholds and downsizes on the slack above the setup margin.
- The ECO now derives its changed registers by an equivalence check of the
  two syntheses, writes its frozen exceptions from its own record, times
  hold on the routed layout with extracted parasitics, and takes spare
  cells of the same function within 20 um ([runs/eco.rst](runs/eco.rst)).

## Targets

Both levels stand on the outline that the specification's sizing rule gave
at RTL freeze: a 51.84 um notch, a 119.232 x 112.32 um partition and a
247.104 x 233.28 um die. Figures of the repaired base come from the runs
named in each row; release 1.1's are given beside them where the target
is set against them. Runs are
recorded in [runs/](runs/runs.rst), and the sign-off figures in
[runs/signoff.csv](runs/signoff.csv).

| target | limit | repaired base, measured | run |
|---|---|---|---|
| power at the workload, TT | at most 123.1 mW (10% under release 1.1's 136.8 mW); neither share higher | block 104.4 mW: partition 21.99 mW (release 1.1 28.28), top's own share 16.4 mW (release 1.1 23.7) | SO24, SO28 |
| hold buffers in the final netlist | top at most 1,369 (half of release 1.1's 2,738); partition not more than release 1.1's 1,135 | top 445 (439 after the ECO, beside its own 12); partition 1,074 | NT8, E5, NP5 |
| spare cells | in both levels, a few percent of the logic cells | partition 25 groups, 275 cells (1.22%); top 21 groups, 231 cells (1.08%), 10 taken by the ECO | layout checks on NP5, NT8, E5 |
| setup, every mode, SS, extracted | no negative slack | partition +20.3 ps, top +23.4 ps, ECO'd top +23.4 ps, flat +12.3 ps | SO24, SO27, SO28, `make eco-flat-timing` |
| hold, every mode, FF, extracted | no negative slack | partition +16.0 ps, top +5.4 ps, ECO'd top +5.4 ps, flat +5.9 ps | SO24, SO27, SO28, `make eco-flat-timing` |
| `scan_en` in `capture`, extracted | no negative slack | partition +3,625 ps at SS and +21.4 ps at FF; top +1,927 ps at SS (at `u_part_ne`'s pin) and +38.3 ps at FF | SO23, SO25 ([runs/repaired_base.rst](runs/repaired_base.rst)) |
| SLVT share | at most 35% per level | partition 1.6%, top 1.2% | layout checks on NP5, NT8 |
| static IR drop at 1.25 x peak power | 3% per rail over both levels | VDD 1.57%, VSS 1.49% (0.13% + 1.13% on VDD and 0.13% + 1.06% on VSS at workload power, against 0.6% and 1.8%); release 1.1 2.06% and 1.71% | SO24, SO28, `make eco-ir-check` |
| scan chains | 32: 6 per partition copy, 8 in the top, each within 5% of its level's mean | partition 6 x 1,000 to 1,001 flops, top 8 x 549 to 550 (550 in chain 29 with the ECO's spare flop); every chain shifts in final-netlist simulation | NP5, E5, `make eco-scan-shift` |
| lockup latches | at every domain change and partition chain end | 6 per partition, 4 in the top, plus 24 end flops ahead of the partition chains' `scan_out` | NP5, NT8 |
| March C- BIST through the TAP | within 20,000 core cycles in final-netlist simulation | 7,351 cycles in sign-off's gate-level bench; 3,620 cycles for the tester's TAP sequence on both final netlists | SO27, `make eco-bist-tap` |
| no unknown control output after reset | four-state, playback off and on | none unknown | `make eco-reset-check` |
| trigger latency | at most 40 core cycles | 33 from the trigger pin | SO27 bench `+test=workload` |
| trigger latency spread | at most 1 cycle | 0 | SO27 bench `+test=latency` |
| cycles per sample within a pulse | exactly 8 | 8 | SO27 bench `+test=workload` |
| partition utilization | 54% of the L at the start | 53.9% at the floorplan, on release 1.0's outline, which the sizing rule gives again | NP5 |
| channels between partitions | at most 10 um | 8.616 um; every top cell and memory in the central square | NT8, E5, floorplan checks |
| die area (goals) | partition 13,600 um2, top 58,500 um2 | 13,392 and 57,644 um2 | SO24, SO27 |
| clock trees (specification's targets) | register spread 25 ps, partition pins 10 ps, partition registers within 20 ps of the top's, AXI with core 25 ps | partition 20.8 ps; top 15.4 ps, pins 4.8 ps, -5.9 ps, 21.1 ps | layout checks on NP5, NT8 |
| ECO (own goals) | no released cell moved; cells removed only in the replaced cones | 0 moved, 21 removed, 36 added (2 buffers for far loads, 12 hold buffers) and 10 spares wired in, 133 nets rerouted | SO28 |

Figures that involve the SRAMs are estimates, because the kit's memories
have typical timing only (10% derate) and their power is the Liberty view's
plus the specification's allowance.

## What is open

- Sign-off's placement and macro checks at the top (`signoff/pending`,
  faults of the command, tried again with version 1.6d in runs V2, RE2,
  SO27, V3 and RB2, [runs/signoff_tool_rows.rst](runs/signoff_tool_rows.rst)). They read
  a hardened partition as its bounding box, so every top cell and memory in
  a notch counts as an overlap (801 and 52,107 on the repaired base).
  `scripts/check_floorplan.tcl` (`make floorplan-checks`,
  `make eco-floorplan-check`) stands in.
- The partition's die is its bounding box, and its L is made by keeping the
  notch free of rows, cells and wires ([runs/partition_die.rst](runs/partition_die.rst)).
- The clock-tree check's partition figure was 46 ps late in releases 1.0
  and 1.1, since it counted the partition's insertion through a driving
  cell on its clock port; it now counts it from the pin at the top tree's
  50 ps slew limit ([runs/new_base.rst](runs/new_base.rst)).
- The top's mutant draw on the clock-gated RTL scores 28 of 30 as release
  1.1 did, with 17 of 20 control mutants against 19: mutant 91 (a memory
  gate's BIST-active term inverted) changes no output, and mutant 95 (the
  shadow gate's reset term inverted) is shown harmless by the
  `shadow_reset` proof ([runs/clock_gates.rst](runs/clock_gates.rst)).
- The block's port bench reads the partitions' `code_req` and
  `core_rst_n` pins inside the block, which sign-off's bench rules do not
  allow, so it runs in CI (`make port-bench`) and not as an extra bench of
  sign-off. Its `enables` run drives two cases, and only the first (four
  `CONTROL` writes 14 to 16 cycles apart) fails on release 1.2's RTL; the
  second is allowed by the Interface's timing of a change.
- A stuck-at-0 on a memory gate's chip-enable term would stop the macro in
  mission mode while March C- still passes, since BIST holds the gate open
  (design review CG-3). No change was made.
- The power recovery stage gains little at TT (leakage is 0.4 mW a level)
  and spends the setup slack above the 10 ps margin: on release 1.2's base
  it took the partition's least setup from +46.6 to +23.7 ps, and the
  repaired base's partition has +20.3 ps.
- Hold at the top is thin at FF: +5.4 ps on the repaired base, +5.4 ps
  on the ECO'd top and +5.9 ps in flat timing.
- In `capture`, `scan_en` takes 1.65 ns at SS from the top's port to
  `u_part_ne`'s pin, through a tree built for slew and fanout, on top of
  the 6.0 ns outside the block. The partition's own constraints give it
  6.0 ns outside the partition, so the two budgets do not add up. The top's
  sign-off and flat timing time the whole path and meet it by 1.9 ns.
- Release 1.1's partition holds 1,135 hold buffers in its final netlist
  by the count used here (instances named `hold*`); the 1,046 given for it
  once counted the repair after the tree alone.
- The block holds 96 targets and 15 macros (`LANES = 3`), where the
  headline figures speak of 64 and 11.
- The SRAM figures are estimates, and the supply netlist has not been
  through LVS.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file: release 1.0's with the clock gates and the repairs added since; `cascavel_pkg.sv` sets `LANES` |
| `eco/` | revision 2: the patches to the RTL, model, cases and benches, the ECO script and its make rules, and the faults that the patched bench must catch |
| `models/` | our simulation models of the kit's memories (a write replaces the word) |
| `tb/` | the self-checking top-level bench with its eleven runs (twelve with the ECO's patch), and the scan shift, reset, BIST and test-mode benches |
| `model/`, `tests/` | the bit-exact reference model, its tests and the vectors that it writes (`tests/cases/`), the partition's bench at its own pins, and the block's port bench |
| `formal/` | the proofs that the partition's mutant survivors change no output of the top, and that every clock gate passes each edge that its macro or registers act on |
| `constraints/` | SDC by level and mode (`func`, `shift`, `capture`, `bist`) |
| `flow/` | floorplan, pin, macro, power-grid, scan, repair, hand-off and check scripts, by level |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `doc/` | specification, interface, design review, [integration](doc/integration.rst) and [test](doc/test.rst) notes, with the tables generated from the layouts in `doc/generated/` |
| `runs/` | the runs table and a record of each run that decided something |
| `tools/` | which tool runs each step, their versions and their own scripts |

## Building and testing

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`),
the tools named in [tools/README.rst](tools/README.rst), and the machine's
`signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `bash .ci/run` | the landing checks, the project's test command |
| `make ci` | the same without the installs: model tests, the partition's own bench, the block's port bench, bench with coverage and mutants at both levels, partition through global placement with its placed, floorplan and scan checks, the placed netlist proved equal to the RTL, early sign-off of both levels, and the patched model's tests and bench of revision 2 |
| `make signoff` | both levels from RTL to GDS, the sign-off command on each, then flat timing, the floorplan, layout (clock-tree targets, SLVT, spares), drop and pin checks, the scan shift, reset, BIST-through-TAP and test-mode simulations, each with a broken copy that must fail, and the mutant and clock gate proofs; then the ECO on the routed top, its sign-off and the same checks of the ECO'd top (`eco-*` steps); last the hand-off, its check and its broken copy |
| `make eco-route` | the ECO on the base's routed top: the patched copy, its synthesis, the changed registers, the ECO script and the final database, GDS and views in `build/eco/layout` |
| `make eco-pin-slack` | hold at FF and setup at SS at the ECO's patched data pins under sign-off's extraction (`ECO_PIN_SIGNOFF`, its run folder), beside the ECO script's own figures |
| `make handoff RUN=NAME` | GDS, LEF, Liberty, netlists, SPEF, SDC, chain order, spare-cell list and bump list of the partition and the ECO'd top in `build/handoff`, with a manifest of the run and commit |
| `make handoff-check` | each hand-off SDC (one for each mode and corner) read alone in OpenSTA against sign-off's slack, and the partition's Liberty against flat timing ([runs/handoff.rst](runs/handoff.rst)) |
| `make test-figures integration-figures` | the layout's tables in the test and integration notes, from the final layouts and the sign-off runs |
| `make partition-bench` | the partition's bench at its own pins, in the simulator from X |
| `make port-bench` | the block's port bench: clutter coefficient and enable changes during playback, a short clutter enable, clutter profile reads with clutter on, and code writes around a core reset, in the simulator from X |
| `make synth-partition synth-top` | synthesis of both levels |
| `make route-partition route-top` | both levels to GDS and timing views |
| `python3 model/gen_cases.py` | writes the bench's vectors again |

`build/` holds every output and is never committed.
