#!/usr/bin/env python3
"""Power at the workload by unit and by class, from the sign-off power check's per-instance report."""

import argparse
import csv
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF|SDFL|SDFH)")
MACRO = re.compile(r"^fakeram")
CLOCK_CELL = re.compile(r"^(BUF|INV|ICG|CKINV|CKBUF|AND|OR|NAND|NOR)")
# Cells that the flow inserts carry names of their own and join no unit.
INSERTED = (
    ("hold", "hold buffers"),
    ("clkbuf", "clock tree"),
    ("clkload", "clock tree"),
    ("chain_leaf", "clock tree"),
    ("axi_clk_balance", "clock tree"),
    ("core_clk_balance", "clock tree"),
    ("rebuffer", "repair"),
    ("split", "repair"),
    ("wire", "repair"),
    ("max_cap", "repair"),
    ("max_length", "repair"),
    ("input", "port buffers"),
    ("output", "port buffers"),
    ("load_slew", "repair"),
    ("remap", "repair"),
    ("sizeup", "repair"),
    ("spare_", "spare cells"),
    ("eco_", "ECO"),
)
CLASSES = ("memories", "clock network", "registers", "combinational logic", "hold buffers", "leakage")


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def clock_drivers(def_path):
    """Instances whose output drives a net that the layout marks USE CLOCK."""
    drivers = set()
    in_nets = False
    statement = []
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if "USE CLOCK" not in text:
                continue
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                if instance != "PIN" and pin in ("Y", "GCLK", "Z", "Q"):
                    drivers.add(instance.replace("\\", ""))
    if not drivers:
        fail(f"{def_path}: no clock net found")
    return drivers


def unit_of(name):
    for prefix, unit in INSERTED:
        if name.startswith(prefix):
            return f"({unit})"
    if "." in name:
        return name.split(".")[0]
    return "(top-level registers and glue)"


def class_of(name, cell, clock_cells):
    if MACRO.match(cell):
        return "memories"
    if name.startswith("hold"):
        return "hold buffers"
    if name in clock_cells and not SEQUENTIAL.match(cell):
        return "clock network"
    if SEQUENTIAL.match(cell):
        return "registers"
    return "combinational logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off output folder of the level")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the level")
    parser.add_argument("--limits", required=True, help="the level's limits file, for the memory allowance")
    parser.add_argument("--partition", help="sign-off output folder of the partition, for a top")
    parser.add_argument("--copies", type=int, default=4)
    parser.add_argument("--groups", type=int, default=12, help="register groups listed")
    parser.add_argument("--title", required=True)
    arguments = parser.parse_args()

    folder = Path(arguments.signoff)
    report = json.loads((folder / "report.json").read_text())
    total_mw = report.get("figures", {}).get("power_mw")
    if total_mw is None:
        fail(f"{folder}/report.json has no power_mw")
    allowance = tomllib.loads(Path(arguments.limits).read_text()).get("power", {}).get("macro_mw", {})

    clock_cells = clock_drivers(arguments.def_path)
    by_unit = defaultdict(lambda: defaultdict(float))
    by_class = defaultdict(float)
    by_group = defaultdict(float)
    group_size = defaultdict(int)
    counts = defaultdict(int)
    macro_count = defaultdict(int)
    rows = 0
    with open(folder / "power" / "instances.tsv") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows += 1
            name = row["instance"].replace("\\", "")
            cell = row["cell"]
            try:
                dynamic = 1e3 * (float(row["internal_w"]) + float(row["switching_w"]))
                leakage = 1e3 * float(row["leakage_w"])
            except ValueError:
                fail(f"unreadable power row for {name}")
            kind = class_of(name, cell, clock_cells)
            unit = unit_of(name)
            by_class[kind] += dynamic
            by_class["leakage"] += leakage
            by_unit[unit][kind] += dynamic
            by_unit[unit]["leakage"] += leakage
            counts[kind] += 1
            if kind == "registers":
                group = re.sub(r"(\[[0-9]+\])+", "", name.split("$")[0])
                group = re.sub(r"_[0-9]+_$", "", group)
                by_group[group] += dynamic + leakage
                group_size[group] += 1
            if MACRO.match(cell):
                macro_count[cell] += 1
    if rows == 0:
        fail("empty per-instance report")

    allowance_mw = 0.0
    for cell, count in macro_count.items():
        if cell not in allowance:
            fail(f"no allowance for {cell} in {arguments.limits}")
        allowance_mw += count * allowance[cell]

    partition_mw = 0.0
    if arguments.partition:
        partition = json.loads((Path(arguments.partition) / "report.json").read_text())
        partition_mw = partition.get("figures", {}).get("power_mw")
        if partition_mw is None:
            fail(f"{arguments.partition}/report.json has no power_mw")

    own_mw = sum(by_class.values())
    rebuilt = own_mw + allowance_mw + arguments.copies * partition_mw * bool(arguments.partition)
    if abs(rebuilt - total_mw) > 0.001 * total_mw:
        fail(f"the rows add to {rebuilt:.3f} mW, the report gives {total_mw:.3f} mW")

    def table(header, body):
        widths = [max(len(str(cell)) for cell in column) for column in zip(header, *body)]
        rule = "  ".join("=" * width for width in widths)
        lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
        lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)) for line in body]
        lines.append(rule)
        return "\n".join(lines)

    print(arguments.title)
    print("~" * len(arguments.title))
    print()
    body = []
    if arguments.partition:
        body.append([f"partitions ({arguments.copies} copies at their own run's figure)", "", f"{arguments.copies * partition_mw:.2f}"])
    for kind in CLASSES:
        body.append([kind, counts[kind] if kind != "leakage" else "", f"{by_class[kind]:.2f}"])
    body.append(["memory allowance of the specification", sum(macro_count.values()), f"{allowance_mw:.2f}"])
    body.append(["total (sign-off's power_mw)", "", f"{total_mw:.2f}"])
    print(table(["class", "cells", "mW"], body))
    print()
    body = []
    for unit, values in sorted(by_unit.items(), key=lambda item: -sum(item[1].values())):
        body.append([unit] + [f"{values[kind]:.3f}" for kind in CLASSES] + [f"{sum(values.values()):.3f}"])
    print(table(["unit"] + list(CLASSES) + ["total"], body))
    print()
    body = [[group, group_size[group], f"{power:.3f}"]
            for group, power in sorted(by_group.items(), key=lambda item: -item[1])[:arguments.groups]]
    print(table(["register group", "flops", "mW"], body))
    print()


if __name__ == "__main__":
    main()
