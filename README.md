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

![echo_partition routed](doc/images/echo_partition_routed.png)

*The routed L-shaped partition (run R1): three code memories along the
notch edges, the notch at the north-east corner, pins on the notch edges
only. Made by `save_image` from `build/flow/echo_partition/final.def`.*

**Status: not signed off.** The partition `echo_partition` is routed to
GDS and its whole sign-off run gives SIGNOFF PASS (run SO2). The top is
placed at 1.0 GHz and meets setup at the slow corner there. Its clock tree
and global route are built, but detailed routing ends with 2,268
violations, so the top has no final layout and no sign-off run, and its
channels are 25.92 um wide against the 10 um required.

## Targets

Figures come from the runs named in each row, at commit `1357ae7`. The
top's placement runs (T5, R2) predate one small change of the parameter
engine in that commit, which refuses a trigger in the cycle in which `RUN`
rises. Runs are recorded in [runs/](runs/runs.rst).

| target | limit | measured | run |
|---|---|---|---|
| setup, partition, every mode at SS | no negative slack | +43.3 ps routed, extracted (shift +1,833.5 ps) | SO2 |
| setup, top, func at SS | no negative slack | +18.1 ps after placement, ideal clocks; -202 ps at global route, of which all but -3.2 ps is `scan_en` timed at 1.0 GHz in the flow's own constraints | T5, R2 |
| hold, partition, every mode at FF | no negative slack | +15.3 ps routed, extracted | SO2 |
| hold, top | no negative slack | +17.1 ps at FF at global route, not extracted | R2 |
| SLVT share | at most 35% per level | 3.6% partition routed, 6.2% top at synthesis | SO2, S2 |
| static IR drop at 1.25 x peak power | 3% over both levels (0.6% partition, 1.8% top at workload power) | partition 0.29% at workload power; top not measured yet | SO2 |
| scan chains | 32: 6 per partition copy, 8 in the top, each within 5% of its level's mean | partition 6 x 1,000 to 1,001 flops (0.08%), top 8 x 540 to 541 (0.14%), after placement | P2, T5 |
| lockup latches | at every domain change and partition chain end | 6 per partition, 2 in the top, plus 24 end flops ahead of the partition chains' `scan_out` | P2, T5 |
| March C- BIST through the TAP | within 20,000 core cycles in final-netlist simulation | 7,351 cycles in RTL simulation, no fail; final netlist not simulated yet | bench `+test=bist` |
| trigger latency | at most 40 core cycles | 33 from the trigger pin (32 from the sampling edge) | bench `+test=workload` |
| trigger latency spread | at most 1 cycle | 0 | bench `+test=latency` |
| cycles per sample within a pulse | exactly 8 | 8 | bench `+test=workload` |
| partition utilization | 54% of the L at the start | 54.8% after placement | P2 |
| channels between partitions | at most 10 um | 25.92 um (open) | T5 |
| cells per partition and in the top | 24,000 and 16,000 planned | 19,945 and 18,635 at synthesis | S2, T5 |

## What is open

- The top's placed setup margin is thin (+18.1 ps) and has moved by 100 ps
  with small netlist changes.
- The top's channels: the placement tools take a hardened partition as its
  bounding box, so the top's logic cannot stand in the notches as the
  specification plans, and sits in 25.92 um channels instead. This changes
  the floorplan and is listed in the design review.
- The top's detailed routing (2,268 violations: supply via spacing where
  the top's grid meets the partitions' edges, and congestion where the west
  arm meets the crossing), its GDS and its sign-off run.
- Flat timing across the levels, the top's IR drop, the scan shift
  simulation through every chain, the four-state reset check on the final
  netlists and BIST on the final netlist.
- `signoff/pending` lists every open sign-off item of the top and each of
  the project's own checks that is missing, with its figure where one
  exists.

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
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the runs table and a record of each run that decided something |
| `tools/` | which tool runs each step, their versions and their own scripts |

## Building and testing

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`),
the tools named in [tools/README.rst](tools/README.rst), and the machine's
`signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `bash .ci/run` | the landing checks, the project's test command |
| `make ci` | the same without the installs: model tests, bench with mutants at both levels, partition through global placement with its placed, floorplan and scan checks, the placed netlist proved equal to the RTL, early sign-off of both levels |
| `make synth-partition synth-top` | synthesis of both levels |
| `make place-partition place-top` | both levels through global placement |
| `python3 model/gen_cases.py` | writes the bench's vectors again |

`build/` holds every output and is never committed.
