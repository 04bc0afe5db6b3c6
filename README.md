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

![cascavel routed](doc/images/cascavel_routed.png)

*The routed block (run N10): the four mirrored partitions at the corners,
the top's logic and three memories in the central square that their
notches and the channels' crossing form, the M7 to M9 grid with its bump
pads over all. Made by `flow/picture.tcl` (`save_image`) from
`build/flow/cascavel/final.def`, reduced to 800 pixels.
`doc/images/echo_partition_routed.png` shows the routed partition (run R6)
the same way.*

**Status: not signed off.** The partition gives SIGNOFF PASS (run SO6).
The top gives SIGNOFF OPEN (run SO10) on two items alone, both listed in
`signoff/pending` as faults of the sign-off command: its placement and
macro checks read a hardened partition as its bounding box, so every top
cell and memory in a partition's notch counts as an overlap. The
project's floorplan check stands in for them on the placed and the routed
top. Every other check of the command, and every project check of what
the command does not measure, passes.
A `make signoff` from a clean clone of `e471f69` (55 minutes) rebuilt both
levels from their RTL, with final DEFs and netlists byte-identical to those
of SO6 and SO10, gave the same two verdicts and passed every project step.

## Targets

Figures come from the runs named in each row. The partition's are at
commit `88e2a81`, and its layout rebuilt at `aec1ed1` is byte-identical.
The top's are at commit `3b9cf77`. Later commits change documents and
comments, and drop the run-time OVERLAP outline, which the stand-ins made
needless. The top rebuilt at `7cc97de` has a byte-identical final DEF,
netlist and views.
Runs are recorded in [runs/](runs/runs.rst), and the sign-off figures in
[runs/signoff.csv](runs/signoff.csv).

| target | limit | measured | run |
|---|---|---|---|
| setup, every mode, SS, extracted | no negative slack | partition +34.5 ps, top +66.4 ps, flat +25.1 ps | SO6, SO10, flat timing |
| hold, every mode, FF, extracted | no negative slack | partition +18.1 ps, top +16.8 ps, flat +16.2 ps | SO6, SO10, flat timing |
| SLVT share | at most 35% per level | partition 4.7%, top 4.0% | layout checks on R6, N10 |
| static IR drop at 1.25 x peak power | 3% per rail over both levels | VDD 1.86%, VSS 1.95% (0.21% + 1.28% on VDD and 0.20% + 1.36% on VSS at workload power, against 0.6% and 1.8%) | SO6, SO10, `make ir-check` |
| scan chains | 32: 6 per partition copy, 8 in the top, each within 5% of its level's mean | partition 6 x 1,000 to 1,001 flops, top 8 x 540 to 541; every chain shifts in final-netlist simulation | R6, N10, `make scan-shift-partition scan-shift-top` |
| lockup latches | at every domain change and partition chain end | 6 per partition, 4 in the top, plus 24 end flops ahead of the partition chains' `scan_out` | R6, N10 |
| March C- BIST through the TAP | within 20,000 core cycles in final-netlist simulation | 7,351 cycles, no fail, on both levels' final netlists | SO6 and SO10 gatesim, `+test=bist` |
| no unknown control output after reset | four-state, playback off and on | none unknown at either level | `make reset-check-partition reset-check-top` |
| trigger latency | at most 40 core cycles | 33 from the trigger pin (32 from the sampling edge) | SO10 bench `+test=workload` |
| trigger latency spread | at most 1 cycle | 0 | SO10 bench `+test=latency` |
| cycles per sample within a pulse | exactly 8 | 8 | SO10 bench `+test=workload` |
| partition utilization | 54% of the L at the start | 54.8% after placement | P2 |
| channels between partitions | at most 10 um | 8.616 um, the top's logic and memories in the central square | N10, floorplan check |
| cells per partition and in the top | 24,000 and 16,000 planned | 19,942 and 18,501 at synthesis; 24,269 and 24,621 placed and routed | SO6, SO10, layout checks |

Figures that involve the SRAMs are estimates, because the kit's memories
have typical timing only (10% derate) and their power is the specification's
allowance.

## What is open

- Sign-off's placement and macro checks at the top (`signoff/pending`,
  faults of the command). They read the delivered abstract, which has no
  L outline, with the kit's technology LEF, which has no OVERLAP layer to
  give one, so each partition counts as its bounding box and the top's
  cells and memories in the notches as overlaps (858 and 35,179 in SO10).
  `scripts/check_floorplan.tcl` (`make floorplan-checks`) stands in: no top
  cell or memory reaches into a partition's L, and the legality check
  passes with each partition placed as the square at the outer corner of
  its L, as the flow places it
  ([runs/top_notch.rst](runs/top_notch.rst)).
- The notch is 43.2 um, below the 51.84 um that the specification's sizing
  rule gives for the synthesized top, so 17% of the top's cell area stands
  in the east and west channel arms (part of the clutter generator east,
  parts of the parameter engine, the AXI slave, the BIST control and the
  TAP west). A larger notch grows the
  partition and the die by one grid step each.
- The partition's die is its bounding box, and its L is made by keeping
  the notch free of rows, cells and wires. With the L as a polygonal die
  (run P3), the router counted the die's notch as an obstruction against
  the 300 pins on the notch edges, 600 faults that no wire mends
  ([runs/partition_die.rst](runs/partition_die.rst)).
- The block holds 96 targets and 15 macros (`LANES = 3`, chosen for the
  planned partition size), where the headline figures speak of 64 and 11.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `cascavel_pkg.sv` sets `LANES` |
| `models/` | our simulation models of the kit's memories (a write replaces the word) |
| `tb/` | the self-checking top-level bench, eleven runs |
| `model/`, `tests/` | the bit-exact reference model, its tests and the vectors that it writes (`tests/cases/`) |
| `constraints/` | SDC by level and mode (`func`, `shift`, `capture`, `bist`) |
| `flow/` | floorplan, pin, macro, power-grid, scan and check scripts, by level |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `doc/` | specification, interface, design review, integration and [test](doc/test.rst) notes |
| `runs/` | the runs table and a record of each run that decided something |
| `tools/` | which tool runs each step, their versions and their own scripts |

## Building and testing

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`),
the tools named in [tools/README.rst](tools/README.rst), and the machine's
`signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `bash .ci/run` | the landing checks, the project's test command |
| `make ci` | the same without the installs: model tests, bench with coverage and mutants at both levels, partition through global placement with its placed, floorplan and scan checks, the placed netlist proved equal to the RTL, early sign-off of both levels |
| `make signoff` | both levels from RTL to GDS, the sign-off command on each, then flat timing and the floorplan, layout, drop, scan shift and reset checks, with broken netlist copies on which the scan and reset checks must fail |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, SDC, chain order and bump list of both levels in `build/handoff`, with a manifest of the run and commit |
| `make handoff-check` | each hand-off SDC read alone in OpenSTA against sign-off's slack, and the partition's Liberty against flat timing ([runs/handoff.rst](runs/handoff.rst)) |
| `make synth-partition synth-top` | synthesis of both levels |
| `make route-partition route-top` | both levels to GDS and timing views |
| `python3 model/gen_cases.py` | writes the bench's vectors again |

`build/` holds every output and is never committed.
