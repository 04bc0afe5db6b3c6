#!/usr/bin/env python3
"""Outline, pins and supply straps of a layout, written as a table or compared with one."""

import argparse
import re
import sys

SUPPLY_LAYERS = ("M8", "M9")


def fail(message):
    print(f"compare_pins: {message}", file=sys.stderr)
    sys.exit(1)


def statements(path, section):
    """The statements of one DEF section, each as one string."""
    inside = False
    text = []
    with open(path) as handle:
        for line in handle:
            if line.startswith(f"{section} "):
                inside = True
                continue
            if line.startswith(f"END {section}"):
                break
            if inside:
                text.append(line.strip())
                if line.rstrip().endswith(";"):
                    yield " ".join(text)
                    text = []
    if not inside:
        fail(f"{path}: no {section} section")


def def_rows(path):
    units = None
    rows = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
            if match:
                rows.append(("outline", "die", "", "", *match.groups()))
    if units is None or not rows:
        fail(f"{path}: no units or die area")
    scale = 1.0 / units

    def um(value):
        return f"{int(value) * scale:.3f}"

    rows = [row[:4] + tuple(um(value) for value in row[4:]) for row in rows]

    # PINS
    pins = 0
    for text in statements(path, "PINS"):
        name = re.match(r"- (\S+)", text).group(1)
        direction = re.search(r"\+ DIRECTION (\S+)", text).group(1)
        ports = text.split("+ PORT")[1:] or [text]
        for port in ports:
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not layer or not place:
                fail(f"{path}: pin {name} has no shape or place")
            if place.group(3) != "N":
                fail(f"{path}: pin {name} is placed {place.group(3)}, which this script does not turn")
            x, y = int(place.group(1)), int(place.group(2))
            x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
            rows.append(("pin", name.replace("\\", ""), direction, layer.group(1),
                         um(x + x0), um(y + y0), um(x + x1), um(y + y1)))
            pins += 1
    if pins == 0:
        fail(f"{path}: no pins")

    # SUPPLY STRAPS
    for text in statements(path, "SPECIALNETS"):
        net = re.match(r"- (\S+)", text).group(1)
        for segment in re.split(r"\+ ROUTED | NEW ", text)[1:]:
            match = re.match(r"(\S+) (\d+) .*?\( (-?\d+) (-?\d+) \)(?: \( (\S+) (\S+) \))?(?: (\S+))?", segment)
            if not match or match.group(1) not in SUPPLY_LAYERS:
                continue
            layer, width, x0, y0, x1, y1, via = match.groups()
            x1 = x0 if x1 in (None, "*") else x1
            y1 = y0 if y1 in (None, "*") else y1
            shape = via if via and via != ";" else f"width {um(width)}"
            rows.append(("strap", net, shape, layer, um(x0), um(y0), um(x1), um(y1)))
    return rows


def lef_rows(path):
    rows = []
    pin = direction = layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                rows.append(("outline", "size", "", "", "0.000", "0.000", f"{float(words[1]):.3f}", f"{float(words[3]):.3f}"))
            elif words[0] == "PIN":
                pin, direction, layer = words[1], None, None
            elif words[0] == "DIRECTION" and pin:
                direction = words[1]
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin:
                rows.append(("lef-pin", pin, direction, layer, *(f"{float(value):.3f}" for value in words[1:5])))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if not rows:
        fail(f"{path}: no size or pins")
    return rows


def read_table(path):
    with open(path) as handle:
        return [tuple(line.rstrip("\n").split("\t")) for line in handle if line.strip() and not line.startswith("#")]


def contains(outer, inner):
    x0, y0, x1, y1 = (float(value) for value in outer)
    a0, b0, a1, b1 = (float(value) for value in inner)
    return x0 <= a0 + 1e-6 and y0 <= b0 + 1e-6 and x1 >= a1 - 1e-6 and y1 >= b1 - 1e-6


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", help="the level's abstract, for a partition")
    parser.add_argument("--label", default="", help="the run that made the layout, for the table's first line")
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--write", help="write the table of this layout")
    group.add_argument("--check", help="compare this layout with a table")
    arguments = parser.parse_args()

    rows = def_rows(arguments.def_path)
    lef = lef_rows(arguments.lef) if arguments.lef else []

    if arguments.write:
        with open(arguments.write, "w") as handle:
            handle.write(f"# Written by scripts/compare_pins.py from {arguments.label or arguments.def_path}; regenerate, never edit.\n")
            for row in rows:
                handle.write("\t".join(row) + "\n")
        print(f"compare_pins: {len(rows)} rows written")
        return

    reference = read_table(arguments.check)
    faults = []
    new = set(rows)
    for row in reference:
        if row not in new:
            faults.append(f"missing or changed: {' '.join(row)}")
    old = set(reference)
    for row in rows:
        if row not in old:
            faults.append(f"new: {' '.join(row)}")

    # The abstract lengthens a pin over its own wire, so its pin must hold
    # the layout's pin on the same layer, with the same direction.
    if lef:
        die = [row for row in reference if row[0] == "outline"][0]
        size = [row for row in lef if row[0] == "outline"][0]
        if size[6:] != die[6:]:
            faults.append(f"abstract size {size[6]} x {size[7]}, the outline is {die[6]} x {die[7]}")
        by_name = {}
        for row in lef:
            if row[0] == "lef-pin":
                by_name.setdefault(row[1], []).append(row)
        for row in reference:
            if row[0] != "pin" or row[3] in SUPPLY_LAYERS:
                continue
            shapes = by_name.get(row[1], [])
            if not any(shape[2] == row[2] and shape[3] == row[3] and contains(shape[4:], row[4:]) for shape in shapes):
                faults.append(f"abstract pin {row[1]} does not hold the layout's {row[3]} pin at {' '.join(row[4:])}")
    for fault in faults[:40]:
        print(f"compare_pins: {fault}")
    if faults:
        fail(f"{len(faults)} differences from {arguments.check}")
    print(f"compare_pins: {len(rows)} rows equal to {arguments.check}" + (", abstract pins hold them" if lef else ""))


if __name__ == "__main__":
    main()
