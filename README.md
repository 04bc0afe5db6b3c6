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
layout, release 1.0's in release 1.1 and the new base in release 1.2
([eco/](eco/), [runs/eco.rst](runs/eco.rst)).

![cascavel routed](doc/images/cascavel_routed.png)

*The routed block of revision 2 on the new base (run E4, the ECO on run
NT7): the four mirrored L-shaped partitions at the corners, the top's logic
and three memories in the central square that their 51.84 um notches and
the channels' crossing form, the M7 to M9 grid with its bump pads over all.
Made by `flow/picture.tcl` (`save_image`) from `build/eco/layout/final.def`,
reduced to 800 pixels and 256 colours.
`doc/images/echo_partition_routed.png` shows the new base's partition (run
NP4) the same way.*

**Release 1.2 is commit `4051e56` (tag `v1.2`, run RE2). Release 1.1 is
commit `f324443` and release 1.0 commit `00b5214`.** Each release
rebuilds from its commit: check it out into a clean clone and run `make
signoff RUN=NAME` there (release 1.0 and 1.1 then take `make handoff
RUN=NAME` as well). The block is not signed off: the top's placement and
macro checks stay open on faults of the sign-off command (see What is
open).

Release 1.2 is a new base layout of both levels that draws less power,
holds far fewer hold buffers and carries spare cells for metal-only ECOs,
with release 1.0's outlines, pins, bumps and M8/M9 grid (checked by
`make pin-compare-partition pin-compare-top`), and revision 2 carried onto
it by the same ECO. Its figures below come from runs NP4, NT7 and E4
([runs/new_base.rst](runs/new_base.rst)) and their sign-off runs SO20,
SO21 and SO22. The release run RE2 ([runs/release.rst](runs/release.rst))
rebuilt all three byte for byte from a clean checkout with one `make
signoff`, hand-off included, and gave the same verdicts: SIGNOFF PASS for
the partition, and SIGNOFF OPEN on the two 'tool:' rows alone for the top
and the ECO'd top. Later commits change no layout: they add partition
bench runs and tidy two flow scripts, rebuilt byte for byte in run RF1.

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
247.104 x 233.28 um die. Figures of the new base come from the runs named
in each row; release 1.1's are given beside them where they moved. Runs are
recorded in [runs/](runs/runs.rst), and the sign-off figures in
[runs/signoff.csv](runs/signoff.csv).

| target | limit | release 1.2 base, measured | run |
|---|---|---|---|
| power at the workload, TT | at most 123.1 mW (10% under release 1.1's 136.8 mW); neither share higher | block 104.6 mW: partition 22.08 mW (was 28.28), top's own share 16.3 mW (was 23.7) | SO20, SO21 |
| hold buffers in the final netlist | top at most 1,369 (half of 2,738); partition not more than release 1.1 | top 466 (461 after the ECO); partition 1,117 (P5's final netlist holds 1,135; the 1,046 given for P5 before counted the repair after the tree alone) | NT7, E4, NP4 |
| spare cells | in both levels, a few percent of the logic cells | partition 25 groups, 275 cells (1.18%); top 21 groups, 231 cells (1.09%), 15 taken by the ECO | layout checks on NP4, NT7, E4 |
| setup, every mode, SS, extracted | no negative slack | partition +23.7 ps, top +25.7 ps, ECO'd top +25.7 ps, flat +11.4 ps | SO20, SO21, SO22, `make eco-flat-timing` |
| hold, every mode, FF, extracted | no negative slack | partition +15.2 ps, top +6.0 ps, ECO'd top +5.7 ps, flat +6.1 ps | SO20, SO21, SO22, `make eco-flat-timing` |
| SLVT share | at most 35% per level | partition 1.4%, top 0.9% | layout checks on NP4, NT7 |
| static IR drop at 1.25 x peak power | 3% per rail over both levels | VDD 1.58%, VSS 1.29% (0.13% + 1.13% on VDD and 0.14% + 0.89% on VSS at workload power, against 0.6% and 1.8%); release 1.1 2.06% and 1.71% | SO20, SO22, `make eco-ir-check` |
| scan chains | 32: 6 per partition copy, 8 in the top, each within 5% of its level's mean | partition 6 x 1,000 to 1,001 flops, top 8 x 540 to 541 (542 in chain 29 with the ECO's spare flop); every chain shifts in final-netlist simulation | NP4, E4, `make eco-scan-shift` |
| lockup latches | at every domain change and partition chain end | 6 per partition, 4 in the top, plus 24 end flops ahead of the partition chains' `scan_out` | NP4, NT7 |
| March C- BIST through the TAP | within 20,000 core cycles in final-netlist simulation | 7,351 cycles in sign-off's gate-level bench; 3,620 cycles for the tester's TAP sequence on both final netlists | SO21, `make eco-bist-tap` |
| no unknown control output after reset | four-state, playback off and on | none unknown | `make eco-reset-check` |
| trigger latency | at most 40 core cycles | 33 from the trigger pin | SO21 bench `+test=workload` |
| trigger latency spread | at most 1 cycle | 0 | SO21 bench `+test=latency` |
| cycles per sample within a pulse | exactly 8 | 8 | SO21 bench `+test=workload` |
| partition utilization | 54% of the L at the start | 54.3% at the floorplan (release 1.0's outline kept) | NP4 |
| channels between partitions | at most 10 um | 8.616 um; every top cell and memory in the central square | NT7, E4, floorplan checks |
| die area (goals) | partition 13,600 um2, top 58,500 um2 | 13,392 and 57,644 um2 | SO20, SO21 |
| clock trees (specification's targets) | register spread 25 ps, partition pins 10 ps, partition registers within 20 ps of the top's, AXI with core 25 ps | partition 23.6 ps; top 11.1 ps, pins 4.8 ps, -4.2 ps, 20.9 ps | layout checks on NP4, NT7 |
| ECO (own goals) | no released cell moved; cells removed only in the replaced cones | 0 moved, 26 removed, 102 added and 15 spares wired in, 223 by pins (270 by wiring) nets rerouted | SO22 |

Figures that involve the SRAMs are estimates, because the kit's memories
have typical timing only (10% derate) and their power is the Liberty view's
plus the specification's allowance.

## What is open

- Sign-off's placement and macro checks at the top (`signoff/pending`,
  faults of the command, tried again with version 1.6d in runs V2 and RE2,
  [runs/signoff_tool_rows.rst](runs/signoff_tool_rows.rst)). They read a
  hardened partition as its bounding box, so every top cell and memory in a
  notch counts as an overlap (689 and 51,345 on the new base).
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
- The partition's own bench at its pins was first written together with
  the clock gates. Its code access, playback and BIST runs were then
  written from the specification apart from the RTL (run PT1,
  [runs/partition_bench.rst](runs/partition_bench.rst)). They pass on the
  RTL and on NP4's netlist and fail on eight planted faults. Their
  `reset_requests` run fails: the partition performs a code write that is
  presented at its pins during its reset (`make partition-bench-misses`,
  listed in `signoff/pending`). The top forwards no request while the
  partitions are in reset, so the block's ports are not affected.
- A stuck-at-0 on a memory gate's chip-enable term would stop the macro in
  mission mode while March C- still passes, since BIST holds the gate open
  (design review CG-3). No change was made.
- The power recovery stage gains little at TT (leakage is 0.4 mW a level)
  and spends the setup slack above the 10 ps margin: the partition's least
  setup went from +46.6 to +23.7 ps.
- Hold at the top is thin at FF: +6.0 ps on the base, +5.7 ps on the
  ECO'd top (in `shift` and `capture`) and +6.1 ps in flat timing.
- The partition's hold buffers are 1,117 in the final netlist. Release
  1.1's final netlist holds 1,135 by the same count; the 1,046 given for
  it before counted the repair after the tree alone.
- The block holds 96 targets and 15 macros (`LANES = 3`), where the
  headline figures speak of 64 and 11.
- The SRAM figures are estimates, and the supply netlist has not been
  through LVS.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file: release 1.0's with the clock gates added since; `cascavel_pkg.sv` sets `LANES` |
| `eco/` | revision 2: the patches to the RTL, model, cases and benches, the ECO script and its make rules, and the faults that the patched bench must catch |
| `models/` | our simulation models of the kit's memories (a write replaces the word) |
| `tb/` | the self-checking top-level bench with its eleven runs (twelve with the ECO's patch), and the scan shift, reset, BIST and test-mode benches |
| `model/`, `tests/` | the bit-exact reference model, its tests and the vectors that it writes (`tests/cases/`), and the partition's bench at its own pins |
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
| `make ci` | the same without the installs: model tests, the partition's own bench, bench with coverage and mutants at both levels, partition through global placement with its placed, floorplan and scan checks, the placed netlist proved equal to the RTL, early sign-off of both levels, and the patched model's tests and bench of revision 2 |
| `make signoff` | both levels from RTL to GDS, the sign-off command on each, then flat timing, the floorplan, layout (clock-tree targets, SLVT, spares), drop and pin checks, the scan shift, reset, BIST-through-TAP and test-mode simulations, each with a broken copy that must fail, and the mutant and clock gate proofs; then the ECO on the routed top, its sign-off and the same checks of the ECO'd top (`eco-*` steps); last the hand-off, its check and its broken copy |
| `make eco-route` | the ECO on the base's routed top: the patched copy, its synthesis, the changed registers, the ECO script and the final database, GDS and views in `build/eco/layout` |
| `make eco-pin-slack` | hold at FF and setup at SS at the ECO's patched data pins under sign-off's extraction (`ECO_PIN_SIGNOFF`, its run folder), beside the ECO script's own figures |
| `make handoff RUN=NAME` | GDS, LEF, Liberty, netlists, SPEF, SDC, chain order, spare-cell list and bump list of the partition and the ECO'd top in `build/handoff`, with a manifest of the run and commit |
| `make handoff-check` | each hand-off SDC (one for each mode and corner) read alone in OpenSTA against sign-off's slack, and the partition's Liberty against flat timing ([runs/handoff.rst](runs/handoff.rst)) |
| `make test-figures integration-figures` | the layout's tables in the test and integration notes, from the final layouts and the sign-off runs |
| `make partition-bench` | the partition's bench at its own pins, in the simulator from X; `make partition-bench-misses` runs its listed miss, which fails |
| `make synth-partition synth-top` | synthesis of both levels |
| `make route-partition route-top` | both levels to GDS and timing views |
| `python3 model/gen_cases.py` | writes the bench's vectors again |

`build/` holds every output and is never committed.
