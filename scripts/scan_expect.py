#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


# CHAIN ORDER FILE
def read_chains(path):
    chains = {}
    with open(path, newline="") as source:
        for row in csv.DictReader(source, delimiter="\t"):
            chains.setdefault(int(row["chain"]), []).append(
                (int(row["position"]), row["instance"], row["cell"], int(row["inverted"])))
    for chain, elements in chains.items():
        elements.sort()
        positions = [element[0] for element in elements]
        if positions != list(range(1, len(elements) + 1)):
            raise SystemExit(f"chain {chain}: positions are not 1 to {len(elements)}")
    return chains


def is_latch(cell):
    return cell.startswith(("DLL", "DHL"))


def output_pin(cell):
    return "Q" if is_latch(cell) else "QN"


# Every flop of the kit's scan and end cells has QN only, so each one
# complements the bit it takes, and a lockup latch passes it unchanged.
def check_parity(chain, elements):
    parity = 0
    for position, instance, cell, inverted in elements:
        if not is_latch(cell):
            parity ^= 1
        if inverted != parity:
            raise SystemExit(f"chain {chain} position {position} ({instance}): inverted is {inverted}, its cells give {parity}")


# NAMES
# The order file keeps the database's names, with brackets escaped and a
# slash between a partition instance and its own cells.
def unescape(segment):
    return re.sub(r"\\(.)", r"\1", segment)


def verilog_segment(segment):
    name = unescape(segment)
    return name if SIMPLE_NAME.match(name) else f"\\{name} "


def hierarchical_path(scope, instance):
    return ".".join([scope] + [verilog_segment(segment) for segment in instance.split("/")])


# EXPECTATIONS
def write_expectations(arguments):
    chains = read_chains(arguments.chains)
    os.makedirs(arguments.out, exist_ok=True)

    # Each word is packed as the bench's chain_t and tap_t.
    summary = []
    taps = []
    longest = 0
    with open(os.path.join(arguments.out, "chains.memh"), "w") as table:
        for chain in range(max(chains) + 1):
            elements = chains.get(chain, [])
            if not elements:
                table.write("00000000\n")
                continue
            check_parity(chain, elements)
            flops = 0
            for position, instance, cell, inverted in elements:
                if not is_latch(cell):
                    flops += 1
                taps.append((chain, flops, inverted, hierarchical_path(arguments.scope, instance), output_pin(cell), position))
            latches = len(elements) - flops
            longest = max(longest, flops)
            inversion = elements[-1][3]
            table.write(f"{(1 << 31) | (len(elements) << 17) | (flops << 1) | inversion:08x}\n")
            summary.append(f"chain {chain}: {len(elements)} elements, {flops} flops, {latches} lockup latches, inversion {inversion}")

    # A latch is sampled while its clock is low, when it shows the flop ahead of it.
    with open(os.path.join(arguments.out, "taps.memh"), "w") as table, open(os.path.join(arguments.out, "taps.txt"), "w") as names:
        for number, (chain, index, inverted, path, pin, position) in enumerate(taps):
            table.write(f"{(chain << 24) | (index << 1) | inverted:08x}\n")
            names.write(f"{number}\t{chain}\t{position}\t{path}.{pin}\n")

    with open(os.path.join(arguments.out, "taps.svh"), "w") as include:
        include.write(f"localparam int CHAIN_COUNT = {max(chains) + 1};\n")
        include.write(f"localparam int TAP_COUNT = {len(taps)};\n")
        include.write(f"localparam int LONGEST = {longest};\n")
        include.write("\nwire tap [TAP_COUNT];\n")
        for number, (chain, index, inverted, path, pin, position) in enumerate(taps):
            include.write(f"assign tap[{number}] = {path}.{pin};\n")

    with open(os.path.join(arguments.out, "chains.txt"), "w") as report:
        report.write("\n".join(summary) + "\n")
    print("\n".join(summary))


# BROKEN COPY
# Rewires one chain of a netlist copy, so that the bench can be seen to fail.
# bypass: the element after the chosen flop takes the flop's own scan input.
# swap: the chosen flop and the next change places in the shift order, which
# keeps the chain's length and end-to-end inversion.
# extend: a non-inverting flop on the same clock is added ahead of the chosen
# flop, which keeps the end-to-end inversion.
# invert: an inverter is added ahead of the chosen flop.
# open: the chosen flop's scan input is left unconnected.
def instance_span(text, instance):
    name = unescape(instance)
    written = re.escape(name) if SIMPLE_NAME.match(name) else re.escape("\\" + name) + " "
    match = re.search(r"^\s*\w+\s+" + written + r"\s*\(", text, flags=re.M)
    if match is None:
        raise SystemExit(f"instance {name} not in the netlist")
    return match.start(), text.index(");", match.end()) + 2


def input_net(text, instance, pin):
    start, end = instance_span(text, instance)
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if match is None:
        raise SystemExit(f"instance {instance} has no pin {pin}")
    return match.group(1)


def connect(text, instance, pin, net):
    start, end = instance_span(text, instance)
    block, count = re.subn(r"\." + pin + r"\([^()]*\)", lambda match: f".{pin}({net})", text[start:end])
    if count != 1:
        raise SystemExit(f"instance {instance} has pin {pin} {count} times")
    return text[:start] + block + text[end:]


def insert_ahead(text, instance, added):
    start, end = instance_span(text, instance)
    return text[:start] + added + text[start:]


def scan_pin(cell):
    return "SI" if cell.startswith("SDF") else "D"


def write_broken(arguments):
    chains = read_chains(arguments.chains)
    elements = chains[arguments.chain]
    start = len(elements) // 2
    while start + 2 < len(elements) and any(is_latch(element[2]) for element in elements[start:start + 3]):
        start += 1
    first, second, after = elements[start:start + 3]
    with open(arguments.netlist) as source:
        text = source.read()

    if arguments.mode == "bypass":
        net = input_net(text, second[1], scan_pin(second[2]))
        text = connect(text, after[1], scan_pin(after[2]), net)
        change = f"{unescape(second[1])} bypassed"
    elif arguments.mode == "swap":
        into_first = input_net(text, first[1], scan_pin(first[2]))
        into_second = input_net(text, second[1], scan_pin(second[2]))
        into_after = input_net(text, after[1], scan_pin(after[2]))
        text = connect(text, second[1], scan_pin(second[2]), into_first)
        text = connect(text, first[1], scan_pin(first[2]), into_after)
        text = connect(text, after[1], scan_pin(after[2]), into_second)
        change = f"{unescape(first[1])} and {unescape(second[1])} swapped"
    elif arguments.mode == "extend":
        net = input_net(text, first[1], scan_pin(first[2]))
        clock = input_net(text, first[1], "CLK")
        text = connect(text, first[1], scan_pin(first[2]), "scan_break_delayed")
        text = insert_ahead(text, first[1], f" wire scan_break_delayed;\n DFFHQx4_ASAP7_75t_R scan_break_flop (.CLK({clock}),\n    .D({net}),\n    .Q(scan_break_delayed));\n")
        change = f"flop added ahead of {unescape(first[1])}"
    elif arguments.mode == "invert":
        net = input_net(text, first[1], scan_pin(first[2]))
        text = connect(text, first[1], scan_pin(first[2]), "scan_break_inverted")
        text = insert_ahead(text, first[1], f" wire scan_break_inverted;\n INVx1_ASAP7_75t_R scan_break_inverter (.A({net}),\n    .Y(scan_break_inverted));\n")
        change = f"inverter added ahead of {unescape(first[1])}"
    else:
        text = connect(text, first[1], scan_pin(first[2]), "")
        change = f"scan input of {unescape(first[1])} left open"

    with open(arguments.out, "w") as target:
        target.write(text)
    print(f"chain {arguments.chain}, positions {first[0]} to {after[0]}: {change}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    expect = commands.add_parser("expect")
    expect.add_argument("chains")
    expect.add_argument("out")
    expect.add_argument("--scope", default="dut")
    expect.set_defaults(run=write_expectations)

    broken = commands.add_parser("break")
    broken.add_argument("chains")
    broken.add_argument("netlist")
    broken.add_argument("out")
    broken.add_argument("--chain", type=int, default=2)
    broken.add_argument("--mode", choices=["bypass", "extend", "swap", "invert", "open"], default="bypass")
    broken.set_defaults(run=write_broken)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())
