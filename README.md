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
outputs to offset binary. It is made as an ECO on release 1.0's routed top,
with the partition as released ([eco/](eco/), [runs/eco.rst](runs/eco.rst)).

![cascavel routed](doc/images/cascavel_routed.png)

*The routed block of revision 2 (run E2, the ECO on run N13): the four
mirrored L-shaped partitions at the corners, the top's logic and three
memories in the central square that their 51.84 um notches and the
channels' crossing form, the M7 to M9 grid with its bump pads over all.
Made by `flow/picture.tcl` (`save_image`) from `build/eco/layout/final.def`,
reduced to 800 pixels.
`doc/images/echo_partition_routed.png` shows the routed partition (run P5)
the same way.*

**Release 1.1 is commit `f324443`, revision 2 (release 1.0 is commit
`00b5214`). The top is not signed off.** The partition gives SIGNOFF
PASS. The top, released and ECO'd, gives SIGNOFF OPEN on two items alone,
both listed in `signoff/pending` as faults of the sign-off command: its
placement and macro checks read a hardened partition as its bounding box,
so every top cell and memory in a partition's notch counts as an overlap.
The project's floorplan check stands in for them on the placed, the routed
and the ECO'd top. Every other check of the command, and every project
check of what the command does not measure, passes.

The release run RE1 ([runs/release.rst](runs/release.rst)) took a clean
clone of `f324443` through `make signoff` (144 minutes), which rebuilt
release 1.0 and then the ECO with final DEFs and netlists byte-identical
to runs P5, N13 and E2, gave the three verdicts above with the recorded
figures matched, and passed every project step on both tops. `make
handoff RUN=RE1` then built every view of release 1.0's partition and the
ECO'd top, `make handoff-check` passed on them, and CI passed on the same
code.
The commits after it change the README, the documents and the run
records, and add clock gates to the RTL for the next base layout: on every
memory macro, on each lane's shadow set and on the core access logic's
capture registers ([doc/rtl_changes.rst](doc/rtl_changes.rst), runs S3,
F1, M8 to M10 and T6 in [runs/clock_gates.rst](runs/clock_gates.rst)).
They are estimated to take the workload's power from 136.8 mW to about
104 mW. No layout has been made of that RTL yet, so `make signoff` on
those commits builds new layouts rather than release 1.0's.

The ECO (runs E2 and SO16, [runs/eco.rst](runs/eco.rst)) keeps release
1.0's RTL, scripts, bench and constraints as they are and works on a
patched copy. It added 34 cells and removed 27 in the central square,
moved or resized none, and rerouted 158 nets. Its own sign-off
configuration (`signoff/cascavel_eco.toml`) holds the ports, pins, outline,
clock tree, placement and the M8 and M9 supply layers to release 1.0's,
with the new flop's clock sink and the replaced cones' cells listed as
exceptions. `make signoff` rebuilds release 1.0 and then the ECO, and
`make handoff` ships the ECO'd top with release 1.0's partition.

Release 1.0's run R1 took a clean clone of `00b5214` through the same
targets, all passing, with layouts byte-identical to runs P5 and N13.

## Targets

Both levels stand on the outline that the specification's sizing rule
gives for the synthesized RTL: a 51.84 um notch, a 119.232 x 112.32 um
partition and a 247.104 x 233.28 um die. Figures come from the runs named
in each row: the partition's from its layout of commit `107af8c` (runs P5
and SO13), which releases 1.0 and 1.1 share, and the top's from the ECO'd
layout of revision 2 (runs E2 and SO16, made with the scripts and patches
of commit `a580ff5`; the release run RE1 at `f324443` gave the same
layouts and figures). Release 1.0's top (runs N13 and SO15) gave the
same figures where the table does not name it. Runs are recorded in
[runs/](runs/runs.rst), and the sign-off figures in
[runs/signoff.csv](runs/signoff.csv).

| target | limit | measured | run |
|---|---|---|---|
| setup, every mode, SS, extracted | no negative slack | partition +49.8 ps, top +66.1 ps, flat +39.3 ps | SO13, SO16, `make eco-flat-timing` |
| hold, every mode, FF, extracted | no negative slack | partition +17.1 ps, top +12.5 ps, flat +12.4 ps (release 1.0: top +12.6 ps, flat +13.2 ps) | SO13, SO16, `make eco-flat-timing` |
| SLVT share | at most 35% per level | partition 4.8%, top 3.7% | layout checks on P5, E2 |
| static IR drop at 1.25 x peak power | 3% per rail over both levels | VDD 2.06%, VSS 1.71% (0.20% + 1.45% on VDD and 0.22% + 1.14% on VSS at workload power, against 0.6% and 1.8%) | SO13, SO16, `make eco-ir-check` |
| scan chains | 32: 6 per partition copy, 8 in the top, each within 5% of its level's mean | partition 6 x 1,000 to 1,001 flops, top 8 x 540 to 541 (chain 28 holds the new flop); every chain shifts in final-netlist simulation | P5, E2, `make scan-shift-partition eco-scan-shift` |
| lockup latches | at every domain change and partition chain end | 6 per partition, 4 in the top, plus 24 end flops ahead of the partition chains' `scan_out` | P5, E2 |
| March C- BIST through the TAP | within 20,000 core cycles in final-netlist simulation | 7,351 cycles in sign-off's gate-level bench; 3,620 cycles for the tester's TAP sequence on both final netlists together | SO13, SO16, `make eco-bist-tap` |
| no unknown control output after reset | four-state, playback off and on | none unknown at either level | `make reset-check-partition eco-reset-check` |
| trigger latency | at most 40 core cycles | 33 from the trigger pin (32 from the sampling edge) | SO16 bench `+test=workload` |
| trigger latency spread | at most 1 cycle | 0 | SO16 bench `+test=latency` |
| cycles per sample within a pulse | exactly 8 | 8 | SO16 bench `+test=workload` |
| partition utilization | 54% of the L at the start | 53.9% at the floorplan, 55.0% after placement | P5, floorplan check |
| channels between partitions | at most 10 um | 8.616 um; every top cell and memory in the central square | E2, `make eco-floorplan-check` |
| die area (goals) | partition 13,600 um2, top 58,500 um2 | 13,392 and 57,644 um2 | SO13, SO16 |
| clock trees (specification's targets) | register spread 25 ps, partition pins 10 ps, partition registers within 20 ps of the top's, AXI with core 25 ps | partition 19.8 ps; top 16.5 ps, pins 8.6 ps, +11.5 ps, 16.5 ps | layout checks on P5, E2 |
| cells per partition and in the top | 24,000 and 16,000 planned | 19,942 and 18,536 at synthesis; 22,844 and 23,428 logic cells placed and routed | SO13, SO16, layout checks |
| ECO (own goals) | no released cell moved; cells removed only in the replaced cones | 0 moved, 0 resized, 27 removed (all in the replaced cones), 34 added, 158 nets rerouted | SO16 |

Figures that involve the SRAMs are estimates, because the kit's memories
have typical timing only (10% derate) and their power is the specification's
allowance.

## What is open

- Sign-off's placement and macro checks at the top (`signoff/pending`,
  faults of the command). The macro check compares bounding boxes, and the
  placement check runs its legality check on a database in which the
  partition's master is its bounding box, so every top cell and memory in
  a notch counts as an overlap (730 and 52,694 in SO15, and the same again
  with the command's version 1.6d in run V1,
  [runs/signoff_tool_rows.rst](runs/signoff_tool_rows.rst); 731 and 52,700
  on the ECO'd top in SO16).
  `scripts/check_floorplan.tcl` (`make floorplan-checks`, and
  `make eco-floorplan-check` on the ECO'd top) stands in:
  every top cell and memory stands in the central square, none reaches
  into a partition's L, and the legality check passes with each partition
  placed as the rectangle at the outer corner of its L, as the flow places
  it ([runs/outline.rst](runs/outline.rst)).
- The partition's die is its bounding box, and its L is made by keeping
  the notch free of rows, cells and wires. With the L as a polygonal die
  (run P3), the router counted the die's notch as an obstruction against
  the 300 pins on the notch edges, 600 faults that no wire mends
  ([runs/partition_die.rst](runs/partition_die.rst)).
- Hold buffers. Leaves formed from the scan chains took the partition's
  buffers after the tree from 2,460 to 1,046 (runs C4 and C6), but the
  same leaves at the top broke the clock-tree targets, so the top keeps the
  tree builder's own leaves and 2,744 hold buffers in its final netlist (run N13;
  2,738 after the ECO, which removed nine with the replaced cones and added three)
  ([runs/clock_trees.rst](runs/clock_trees.rst),
  [runs/axi_clock_scan.rst](runs/axi_clock_scan.rst)).
- The least hold slack at the top is +12.6 ps at FF in shift and capture
  (`scan_in[31]` to `u_param_engine.param_phase[1]`, run SO15), held by the
  common 20 ps repair margin alone. The AXI registers' clock arrives
  +3.5 ps after the core registers' mean at FF in shift under sign-off's
  extraction (run A3,
  [runs/axi_clock_extraction.rst](runs/axi_clock_extraction.rst)); the
  13 ps read earlier was one hold pair's late-against-early figure, not a
  difference between extractions.
- The block holds 96 targets and 15 macros (`LANES = 3`, chosen for the
  planned partition size), where the headline figures speak of 64 and 11.
- The ECO's list of changed registers (the new field, the two DAC sign
  bits and read data bits 0, 1 and 4) now comes from a register-by-register
  equivalence check of the released and the patched synthesis, and must
  equal the list that `eco/eco.mk` gives from the RTL change (run E3). The
  command's `equiv` check proves the ECO'd netlist equal to the patched
  synthesis at every register.
- The clock-gated RTL after release 1.1 has no layout yet, and its power
  figures are estimates from release 1.1's reports. What the flow needs to
  look at is listed in [doc/rtl_changes.rst](doc/rtl_changes.rst), Layout.
  The top's mutant draw on it keeps two survivors that change no output of
  the top (91 and 95), so its control score is 17 of 20, against 19 in
  release 1.1 ([runs/clock_gates.rst](runs/clock_gates.rst)).
- The proofs of the partition's mutant survivors pass on release 1.0's RTL
  (`make mutant-proofs`) and on the patched copy that ships
  (`make eco-mutant-proofs`, run MP1,
  [runs/eco_bench.rst](runs/eco_bench.rst)). The command's mutants on the
  patched RTL keep release 1.0's score, 28 of 30, with the same three
  survivors; they were not run again with the bench of run EB1.
- On the released ECO'd top (E2) the least hold at FF in `func` and `bist`
  is a patched read data pin (`s_axi_rdata[1]`, +13.8 ps, SO16), where
  the ECO's estimate over placement read +24.7 ps. The ECO script now
  times the patched pins on the routed layout with OpenROAD's extraction,
  within 1 ps of sign-off's, and buffers them to the 20 ps margin (run E3:
  +19.5 ps or more at every patched pin, with four more hold buffers).
  Release 1.1 ships E2. E3, which the scripts now make, passed the
  command's slack, frozen, equiv, structure, electrical and routing checks
  and the project's floorplan, scan shift, reset, BIST and test-mode
  checks, but has not been through the whole sign-off.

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
| `make ci` | the same without the installs: model tests, bench with coverage and mutants at both levels, partition through global placement with its placed, floorplan and scan checks, the placed netlist proved equal to the RTL, early sign-off of both levels, and the patched model's tests and bench of revision 2 |
| `make signoff` | both levels from RTL to GDS, the sign-off command on each, then flat timing, the floorplan, layout (clock-tree targets, SLVT) and drop checks, the scan shift, reset, BIST-through-TAP and test-mode simulations, each with a broken copy that must fail, and the mutant and clock gate proofs; then the ECO on the routed top, its sign-off and the same checks of the ECO'd top (`eco-*` steps) |
| `make eco-route` | the ECO on release 1.0's routed top: the patched copy, its synthesis, the ECO script and the final database, GDS and views in `build/eco/layout` |
| `make eco-pin-slack` | hold at FF and setup at SS at the ECO's patched data pins under sign-off's extraction (`ECO_PIN_SIGNOFF`, its run folder), beside the ECO script's own figures |
| `make handoff RUN=NAME` | GDS, LEF, Liberty, netlists, SPEF, SDC, chain order and bump list of the partition and the ECO'd top in `build/handoff`, with a manifest of the run and commit |
| `make handoff-check` | each hand-off SDC (one for each mode and corner) read alone in OpenSTA against sign-off's slack, and the partition's Liberty against flat timing ([runs/handoff.rst](runs/handoff.rst)) |
| `make test-figures integration-figures` | the layout's tables in the test and integration notes, from the final layouts and the sign-off runs |
| `make synth-partition synth-top` | synthesis of both levels |
| `make route-partition route-top` | both levels to GDS and timing views |
| `python3 model/gen_cases.py` | writes the bench's vectors again |

`build/` holds every output and is never committed.
