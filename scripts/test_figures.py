#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import hashlib
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from chain_cells import netlist_cells  # noqa: E402

PARTITIONS = ["u_part_sw", "u_part_se", "u_part_nw", "u_part_ne"]
PARTITION_CHAINS = 6
TOP_CHAINS = 8
SHIFT_PERIOD_NS = 10.0

SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|fakeram)")

# Sequential cells that stay off the chains, by instance name. Every one in
# a final netlist must match a group, so that the note gives each a reason.
OFF_CHAIN_GROUPS = [
    ("TAP controller, instruction, identification and bypass registers, ``tdo`` (``tck``)", ["u_jtag_tap.*"]),
    ("BIST start bit and the control and status shift registers (``tck``)",
     ["u_bist_control.control_shift*", "u_bist_control.start_bit*", "u_bist_control.status_shift*"]),
    ("BIST done synchroniser (``tck``)", ["u_bist_control.u_done_sync.*"]),
    ("reset synchronisers, release and plain stages", ["u_*_reset_sync.*"]),
    ("first flop of the trigger and BIST start synchronisers", ["*.first_stage*"]),
    ("spare flops for metal-only changes, clock tied low", ["spare_*"]),
]


def number(value):
    return f"{value:,}"


def span(values):
    low, high = min(values), max(values)
    return number(low) if low == high else f"{number(low)} to {number(high)}"


def digest(path):
    with open(path, "rb") as source:
        return hashlib.sha256(source.read()).hexdigest()[:12]


def plain(instance):
    return instance.replace("\\", "")


# CHAIN ORDER FILES
def read_chains(path):
    chains = {}
    with open(path, newline="") as source:
        for row in csv.DictReader(source, delimiter="\t"):
            chains.setdefault(int(row["chain"]), []).append(
                (int(row["position"]), plain(row["instance"]), row["cell"], int(row["inverted"])))
    for chain, elements in chains.items():
        elements.sort()
        if [element[0] for element in elements] != list(range(1, len(elements) + 1)):
            raise SystemExit(f"{path}: chain {chain} positions are not 1 to {len(elements)}")
    return chains


def is_latch(cell):
    return cell.startswith(("DLL", "DHL"))


def describe(chains, top_cells, partition_cells):
    rows = []
    for chain in sorted(chains):
        elements = chains[chain]
        flops = 0
        latches = []
        end_flops = []
        for position, instance, cell, inverted in elements:
            scope, _, inner = instance.rpartition("/")
            found = (partition_cells if scope else top_cells).get(inner)
            if found is None:
                raise SystemExit(f"chain {chain} position {position}: {instance} is not in the final netlist")
            if is_latch(found):
                latches.append((position, instance))
            else:
                flops += 1
            if instance.startswith("scan_end_"):
                end_flops.append((position, instance))
        if chain < len(PARTITIONS) * PARTITION_CHAINS:
            owner = f"``{PARTITIONS[chain // PARTITION_CHAINS]}`` chain {chain % PARTITION_CHAINS}"
        else:
            owner = f"top chain {chain - len(PARTITIONS) * PARTITION_CHAINS}"
        rows.append({
            "chain": chain, "owner": owner, "elements": len(elements), "flops": flops,
            "latches": latches, "end_flops": end_flops, "inverted": elements[-1][3],
        })
    return rows


# SEQUENTIAL CELLS OFF THE CHAINS
def off_chain(cells, on_chain, level):
    groups = {label: [] for label, _ in OFF_CHAIN_GROUPS}
    memories = []
    gates = []
    unknown = []
    for name, cell in cells.items():
        if not SEQUENTIAL.match(cell) or name in on_chain:
            continue
        if cell.startswith("fakeram"):
            memories.append(name)
            continue
        if cell.startswith("ICG"):
            gates.append(name)
            continue
        for label, patterns in OFF_CHAIN_GROUPS:
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                groups[label].append(name)
                break
        else:
            unknown.append(f"{name} ({cell})")
    if unknown:
        raise SystemExit(f"{level}: {len(unknown)} sequential cells off the chains in no group, first {unknown[0]}")
    return groups, memories, gates


# SIMULATION LOGS
def newer_than(log, inputs):
    if not os.path.exists(log):
        raise SystemExit(f"{log} is missing")
    for path in inputs:
        if os.path.getmtime(log) < os.path.getmtime(path):
            raise SystemExit(f"{log} is older than {path}: run it again on this layout")


def read_shift_log(path, netlists):
    newer_than(path, netlists)
    text = open(path).read()
    if "SCAN SHIFT PASS" not in text.splitlines():
        raise SystemExit(f"{path}: no SCAN SHIFT PASS")
    results = {}
    pattern = re.compile(r"^chain\s+(\d+): (\d+) elements, (\d+) flops, inversion (\d), (\d+) bits compared, "
                         r"(\d+) unknown, (\d+) wrong, (\d+) element mismatches$", re.M)
    for match in pattern.finditer(text):
        chain, elements, flops, inversion, compared, unknown, wrong, mismatches = map(int, match.groups())
        results[chain] = {"elements": elements, "flops": flops, "compared": compared,
                          "errors": unknown + wrong + mismatches}
    return results


def read_bist_log(path, netlists):
    newer_than(path, netlists)
    text = open(path).read()
    if "BIST TAP PASS" not in text.splitlines():
        raise SystemExit(f"{path}: no BIST TAP PASS")
    polled = re.search(r"^polled: done captured (\d+) core cycles after the start bit's update, (\d+) polls, status (\d+)$", text, re.M)
    trst = re.search(r"^trst_n sequence: (\d+) tck cycles of wait, (\d+) core cycles in all, status (\d+)$", text, re.M)
    tms = re.search(r"^tms sequence: (\d+) tck cycles of wait, (\d+) core cycles in all, status (\d+)$", text, re.M)
    if not (polled and trst and tms):
        raise SystemExit(f"{path}: a result line is missing")
    return {"done": int(polled.group(1)), "polls": int(polled.group(2)), "wait": int(trst.group(1)),
            "trst": int(trst.group(2)), "tms": int(tms.group(2)),
            "status": f"0x{int(trst.group(3), 2):05X}", "tms_status": f"0x{int(tms.group(3), 2):05X}"}


# BROKEN COPIES
# The checks above must fail on the copies that the Makefile breaks on purpose.
BREAK_MODES = ["bypass", "extend", "swap", "invert", "open"]


def read_broken_scan(folder, netlist):
    for mode in BREAK_MODES:
        log = os.path.join(folder, f"{mode}.log")
        newer_than(log, [netlist])
        lines = open(log).read().splitlines()
        if "SCAN SHIFT FAIL" not in lines or "chain 2 FAIL" not in lines:
            raise SystemExit(f"{log}: the broken copy did not fail on chain 2")
    return len(BREAK_MODES)


def read_broken_bist(path, netlists):
    newer_than(path, netlists)
    text = open(path).read()
    if "BIST TAP FAIL" not in text.splitlines():
        raise SystemExit(f"{path}: the stuck read bits did not fail BIST")
    memories = [int(memory) for memory in re.findall(r"^trst_n sequence: fail bit of memory (\d+)", text, re.M)]
    status = re.search(r"^trst_n sequence: \d+ tck cycles of wait, \d+ core cycles in all, status (\d+)$", text, re.M)
    if memories != [10, 12] or status is None:
        raise SystemExit(f"{path}: fail bits of memories {memories}, expected 10 and 12")
    return f"0x{int(status.group(1), 2):05X}"


# The sign-off command keeps each gate-level run's log under its output
# folder, and the bench prints the figure in the bist run.
def read_gatesim(folder, netlist):
    logs = []
    for root, _, files in os.walk(folder):
        for name in files:
            if name.endswith(".log") and "bist" in name and "final" in os.path.join(root, name):
                logs.append(os.path.join(root, name))
    if not logs:
        raise SystemExit(f"{folder}: no gate-level log of the bist run on the final netlist")
    if not any(".ones." in os.path.basename(log) for log in logs) or len(logs) < 2:
        raise SystemExit(f"{folder}: the bist run on the final netlist lacks its start from all ones or a random start")
    figures = []
    for log in sorted(logs):
        newer_than(log, [netlist])
        text = open(log).read()
        match = re.search(r"^FIGURE bist_cycles (\d+)$", text, re.M)
        if match is None or "BENCH PASS" not in text.splitlines():
            raise SystemExit(f"{log}: no passing bist run with its figure")
        figures.append(int(match.group(1)))
    return figures


# OUTPUT
def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append("   * - " + row[0])
        lines.extend("     - " + cell for cell in row[1:])
    return "\n".join(lines) + "\n"


# Files are written only once every input has been read, so that a refused
# log leaves the previous set whole.
pending = []


def write(path, source_note, body):
    pending.append((path, f".. Generated by scripts/test_figures.py (make test-figures) from {source_note}.\n"
                          ".. Regenerate it after every layout, and edit the generator rather than this file.\n\n" + body))


def flush():
    for path, text in pending:
        with open(path, "w") as target:
            target.write(text)
        print(f"wrote {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", default="build/flow")
    parser.add_argument("--top", default=None, help="the top's layout folder, if not the flow's")
    parser.add_argument("--scan-shift", default="build/scan_shift")
    parser.add_argument("--top-scan-shift", default=None, help="the top's scan shift folder, if not --scan-shift")
    parser.add_argument("--bist-tap", default="build/bist_tap/final/sim.log")
    parser.add_argument("--gatesim", nargs=2, metavar=("PARTITION", "TOP"),
                        default=["build/signoff/echo_partition", "build/signoff/cascavel"])
    parser.add_argument("--out", default="doc/generated")
    arguments = parser.parse_args()

    partition_dir = os.path.join(arguments.flow, "echo_partition")
    top_dir = arguments.top or os.path.join(arguments.flow, "cascavel")
    partition_netlist = os.path.join(partition_dir, "final.v")
    top_netlist = os.path.join(top_dir, "final.v")
    partition_cells = netlist_cells(partition_netlist)
    top_cells = netlist_cells(top_netlist)

    partition_rows = describe(read_chains(os.path.join(partition_dir, "scan_chains.tsv")), partition_cells, {})
    top_chains = read_chains(os.path.join(top_dir, "scan_chains.tsv"))
    rows = describe(top_chains, top_cells, partition_cells)
    if len(partition_rows) != PARTITION_CHAINS or len(rows) != len(PARTITIONS) * PARTITION_CHAINS + TOP_CHAINS:
        raise SystemExit(f"{len(partition_rows)} partition chains and {len(rows)} chains at the top")

    source_note = (f"the chain order files and final netlists in {partition_dir} and {top_dir} "
                   f"(echo_partition final.v {digest(partition_netlist)}, cascavel final.v {digest(top_netlist)})")
    os.makedirs(arguments.out, exist_ok=True)

    # Chain table
    body_rows = []
    for row in rows:
        latches = ", ".join(f"``{name.rpartition('/')[2]}`` ({number(position)})" for position, name in row["latches"]) or "none"
        ends = ", ".join(f"``{name}`` ({number(position)})" for position, name in row["end_flops"]) or "none"
        body_rows.append([str(row["chain"]), row["owner"], number(row["flops"]), latches, ends,
                          "inverted" if row["inverted"] else "true"])
    write(os.path.join(arguments.out, "scan_chains.inc"), source_note, table(
        ["``scan_in`` and ``scan_out`` bit", "chain", "flops", "lockup latches (position)", "end flop (position)", "``scan_out``"],
        body_rows, [10, 22, 8, 30, 20, 10]))

    # Cells off the chains
    partition_on = {row[1] for elements in read_chains(os.path.join(partition_dir, "scan_chains.tsv")).values() for row in elements}
    top_on = {element[1] for elements in top_chains.values() for element in elements if "/" not in element[1]}
    partition_groups, partition_memories, partition_gates = off_chain(partition_cells, partition_on, "echo_partition")
    top_groups, top_memories, top_gates = off_chain(top_cells, top_on, "cascavel")
    off_rows = []
    for label, _ in OFF_CHAIN_GROUPS:
        count = len(top_groups[label]) + len(PARTITIONS) * len(partition_groups[label])
        if count:
            off_rows.append([label, number(count)])
    off_rows.append(["memory macros", number(len(top_memories) + len(PARTITIONS) * len(partition_memories))])
    off_rows.append(["clock gates, forced on by ``test_mode``", number(len(top_gates) + len(PARTITIONS) * len(partition_gates))])
    write(os.path.join(arguments.out, "scan_off_chain.inc"), source_note,
          table(["cells", "count in the block"], off_rows, [70, 30]))

    # Results
    scan_partition = read_shift_log(os.path.join(arguments.scan_shift, "partition", "shift.log"), [partition_netlist])
    scan_top = read_shift_log(os.path.join(arguments.top_scan_shift or arguments.scan_shift, "top", "shift.log"),
                              [partition_netlist, top_netlist])
    for results, expected, level in ((scan_partition, partition_rows, "partition"), (scan_top, rows, "top")):
        for row in expected:
            result = results.get(row["chain"])
            if result is None or result["flops"] != row["flops"] or result["errors"]:
                raise SystemExit(f"scan shift {level}: chain {row['chain']} has no clean result for {row['flops']} flops")
    bist = read_bist_log(arguments.bist_tap, [partition_netlist, top_netlist])
    broken_scan = read_broken_scan(os.path.join(arguments.scan_shift, "broken"), partition_netlist)
    broken_status = read_broken_bist(os.path.join(os.path.dirname(os.path.dirname(arguments.bist_tap)), "broken", "sim.log"),
                                     [partition_netlist, top_netlist])
    gatesim_partition = read_gatesim(arguments.gatesim[0], partition_netlist)
    gatesim_top = read_gatesim(arguments.gatesim[1], top_netlist)

    def starts(figures):
        return f"{len(figures) - 1} random starts and all ones"

    def compared(results):
        return span([result["compared"] for result in results.values()])

    result_rows = [
        ["scan shift, partition netlist alone", "``make scan-shift-partition``",
         f"6 chains, {compared(scan_partition)} bits compared on each, none wrong or unknown"],
        ["scan shift, block with both netlists", "``make scan-shift-top``",
         f"32 chains, {compared(scan_top)} bits compared on each, none wrong or unknown"],
        ["scan shift, partition netlist with chain 2 broken", "``make scan-shift-broken-partition``",
         f"failed on chain 2 in each of the {broken_scan} broken copies, as it must"],
        ["BIST, tester's sequence after ``trst_n``", "``make bist-tap``",
         f"{number(bist['trst'])} core cycles, status ``{bist['status']}``"],
        ["BIST, tester's sequence after five ``tms`` high cycles", "``make bist-tap``",
         f"{number(bist['tms'])} core cycles, status ``{bist['tms_status']}``"],
        ["BIST start bit update to done captured", "``make bist-tap``",
         f"{number(bist['done'])} core cycles (polled every 6 ``tck`` cycles)"],
        ["BIST with a stuck read bit in memories 10 and 12", "``make bist-tap-broken``",
         f"failed as it must, status ``{broken_status}``, fail bits of memories 10 and 12 alone"],
        ["sign-off bench ``bist`` run, partition netlist in the RTL top", "sign-off ``gatesim``, ``echo_partition``",
         f"``bist_cycles`` {span(gatesim_partition)}, passing from {starts(gatesim_partition)}"],
        ["sign-off bench ``bist`` run, top netlist with the partitions' RTL", "sign-off ``gatesim``, ``cascavel``",
         f"``bist_cycles`` {span(gatesim_top)}, passing from {starts(gatesim_top)}"],
    ]
    write(os.path.join(arguments.out, "test_results.inc"),
          source_note + f", the logs in {' and '.join(sorted({arguments.scan_shift, arguments.top_scan_shift or arguments.scan_shift}))} "
          f"and {os.path.dirname(os.path.dirname(arguments.bist_tap))}, "
          f"and sign-off's gate-level logs in {' and '.join(arguments.gatesim)}",
          table(["check", "command", "result"], result_rows, [40, 25, 35]))

    # Values for the text
    partition_flops = [row["flops"] for row in partition_rows]
    own_flops = [row["flops"] for row in rows if row["chain"] >= len(PARTITIONS) * PARTITION_CHAINS]
    part_at_top = [row["flops"] for row in rows if row["chain"] < len(PARTITIONS) * PARTITION_CHAINS]
    longest = max(row["flops"] for row in rows)
    top_latches = sum(len(row["latches"]) for row in rows if row["chain"] >= len(PARTITIONS) * PARTITION_CHAINS)
    top_latch_chains = sum(1 for row in rows if row["chain"] >= len(PARTITIONS) * PARTITION_CHAINS and row["latches"])
    values = {
        "partition_chain_flops": span(partition_flops),
        "partition_chain_flops_at_top": span(part_at_top),
        "top_chain_flops": span(own_flops),
        "longest_chain": number(longest),
        "load_time": f"{longest * SHIFT_PERIOD_NS / 1000:.2f} us",
        "scan_flops": number(sum(row["flops"] for row in rows)),
        "top_lockup_latches": number(top_latches),
        "top_lockup_chains": number(top_latch_chains),
        "bist_done_cycles": number(bist["done"]),
        "bist_wait_tck": number(bist["wait"]),
        "bist_sequence_cycles": number(bist["trst"]),
        "bist_tms_sequence_cycles": number(bist["tms"]),
        "bist_bench_cycles": span(gatesim_partition + gatesim_top),
    }
    write(os.path.join(arguments.out, "test_values.inc"), source_note + " and the same logs",
          "".join(f".. |{name}| replace:: {value}\n" for name, value in values.items()))
    flush()


if __name__ == "__main__":
    main()
