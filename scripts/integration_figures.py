#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import os
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_ir import LIMIT_PCT, LOAD_SCALE, PEAK_OVER_WORKLOAD, RAILS, Unreadable, level_drops  # noqa: E402

PARTITION = "echo_partition"
TOP = "cascavel"
ORIENTATIONS = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}
EDGE_ORDER = ["west", "east", "south", "north", "notch west", "notch south"]


def number(value, digits=0):
    return f"{value:,.{digits}f}"


def um(value):
    return f"{value:.3f}"


def digest(path):
    with open(path, "rb") as source:
        return hashlib.sha256(source.read()).hexdigest()[:12]


def newer_than(path, inputs):
    if not os.path.exists(path):
        raise SystemExit(f"{path} is missing")
    for other in inputs:
        if os.path.getmtime(path) < os.path.getmtime(other):
            raise SystemExit(f"{path} is older than {other}: run it again on this layout")


def config_value(path, name):
    match = re.search(rf"^export {name}\s*=\s*(\S+)", Path(path).read_text(), re.M)
    if match is None:
        raise SystemExit(f"{path} sets no {name}")
    return float(match.group(1))


def bus(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# DEF
def def_sections(path):
    sections = {}
    current = None
    lines = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if current is None and words[0] in ("PINS", "COMPONENTS", "SPECIALNETS", "NETS"):
                current = words[0]
                lines = []
            elif current is not None and words[0] == "END" and len(words) > 1 and words[1] == current:
                sections[current] = lines
                current = None
            elif current is not None:
                lines.append(line.rstrip("\n"))
            elif words[0] in ("DIEAREA", "UNITS"):
                sections[words[0]] = line
    for name in ("DIEAREA", "UNITS", "PINS", "COMPONENTS", "SPECIALNETS", "NETS"):
        if name not in sections:
            raise SystemExit(f"{path} has no {name} section")
    return sections


def statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def def_pins(sections, path):
    scale = float(sections["UNITS"].split()[3])
    pins = []
    for statement in statements(sections["PINS"]):
        name = statement.split()[1]
        direction = re.search(r"\+ DIRECTION (\S+)", statement).group(1)
        use = re.search(r"\+ USE (\S+)", statement)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        places = re.findall(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if len(layers) != 1 or len(places) != 1:
            raise SystemExit(f"{path}: pin {name} has {len(layers)} shapes and {len(places)} places, not one each")
        layer, x0, y0, x1, y1 = layers[0]
        x, y, orientation = places[0]
        if orientation != "N":
            raise SystemExit(f"{path}: pin {name} is placed {orientation}, and only N is read")
        box = [(int(x) + int(x0)) / scale, (int(y) + int(y0)) / scale,
               (int(x) + int(x1)) / scale, (int(y) + int(y1)) / scale]
        pins.append({"name": name, "direction": direction.lower(), "layer": layer, "box": box})
    return pins


def die_size(sections):
    scale = float(sections["UNITS"].split()[3])
    values = [int(value) for value in re.findall(r"-?\d+", sections["DIEAREA"])]
    return (values[2] - values[0]) / scale, (values[3] - values[1]) / scale


POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


# Wire length by layer from the ROUTED and NEW parts of each net. A part with
# one point is a via or a patch, and the grid builder's fill between stacked
# vias is no strap, so neither counts.
def wiring(lines, scale):
    length = {}
    for statement in statements(lines):
        for part in re.split(r"\+ ROUTED |\+ FIXED |\+ COVER |\bNEW ", statement)[1:]:
            words = part.split()
            layer = words[0]
            if "+ SHAPE DRCFILL" in part:
                continue
            points = POINT.findall(part.split("RECT")[0])
            total = 0.0
            previous = None
            for x, y in points:
                if previous is not None:
                    x = previous[0] if x == "*" else int(x)
                    y = previous[1] if y == "*" else int(y)
                    total += abs(x - previous[0]) + abs(y - previous[1])
                else:
                    x, y = int(x), int(y)
                previous = (x, y)
            if len(points) > 1:
                length[layer] = length.get(layer, 0.0) + total / scale
    return length


def partitions(sections, scale):
    placed = []
    for statement in statements(sections["COMPONENTS"]):
        match = re.match(rf"- (\S+) {PARTITION} .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if match:
            name, x, y, orientation = match.groups()
            placed.append((name, int(x) / scale, int(y) / scale, orientation))
    return sorted(placed)


# LEF
def lef_macro(path, name):
    text = Path(path).read_text()
    match = re.search(rf"^MACRO {name}\n(.*?)^END {name}", text, re.M | re.S)
    if match is None:
        raise SystemExit(f"{path} has no macro {name}")
    body = match.group(1)
    size = re.search(r"SIZE (\S+) BY (\S+) ;", body)
    pins = {}
    obstructions = []
    section = None
    layer = None
    for line in body.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            section = {"name": words[1], "shapes": []}
            pins[words[1]] = section
        elif words[0] == "OBS":
            section = "OBS"
        elif words[0] == "END" and section not in (None, "OBS") and len(words) > 1 and words[1] == section["name"]:
            section = None
        elif words[0] == "DIRECTION" and isinstance(section, dict):
            section["direction"] = words[1].lower()
        elif words[0] == "USE" and isinstance(section, dict):
            section["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = [float(value) for value in words[1:5]]
            if section == "OBS":
                obstructions.append((layer, box))
            elif isinstance(section, dict):
                section["shapes"].append((layer, box))
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


# PIN MAPS
def top_edges(pins, width, height):
    for pin in pins:
        x0, y0, x1, y1 = pin["box"]
        if x0 <= 0.001:
            pin["edge"], pin["at"] = "west", (y0 + y1) / 2
        elif x1 >= width - 0.001:
            pin["edge"], pin["at"] = "east", (y0 + y1) / 2
        elif y0 <= 0.001:
            pin["edge"], pin["at"] = "south", (x0 + x1) / 2
        elif y1 >= height - 0.001:
            pin["edge"], pin["at"] = "north", (x0 + x1) / 2
        else:
            raise SystemExit(f"top pin {pin['name']} touches no die edge")
        pin["length"] = (x1 - x0) if pin["edge"] in ("west", "east") else (y1 - y0)
        pin["width"] = (y1 - y0) if pin["edge"] in ("west", "east") else (x1 - x0)
    return pins


# A partition pin ends on a notch edge, or runs on past it by no more than
# its wire's end. Every signal pin must lie on one of the two.
def partition_edges(lef_pins, notch_x, notch_y, width, height):
    pins = []
    for name, pin in lef_pins.items():
        if pin.get("use") in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            raise SystemExit(f"partition pin {name} has {len(pin['shapes'])} shapes, not one")
        layer, (x0, y0, x1, y1) = pin["shapes"][0]
        entry = {"name": name, "direction": pin.get("direction", "?"), "layer": layer, "box": [x0, y0, x1, y1]}
        if abs(x1 - notch_x) <= 0.2 and y0 >= notch_y:
            entry.update(edge="notch west", at=(y0 + y1) / 2, length=x1 - x0, width=y1 - y0, beyond=x1 - notch_x)
        elif abs(y1 - notch_y) <= 0.2 and x0 >= notch_x:
            entry.update(edge="notch south", at=(x0 + x1) / 2, length=y1 - y0, width=x1 - x0, beyond=y1 - notch_y)
        else:
            raise SystemExit(f"partition pin {name} at {um(x0)} {um(y0)} lies on neither notch edge")
        pins.append(entry)
    return pins


def groups(pins):
    found = {}
    for pin in pins:
        base, bit = bus(pin["name"])
        key = (pin["edge"], pin["layer"], base)
        found.setdefault(key, []).append((bit, pin))
    rows = []
    for (edge, layer, base), members in found.items():
        members.sort(key=lambda member: -1 if member[0] is None else member[0])
        bits = [bit for bit, _ in members if bit is not None]
        label = f"``{base}[{max(bits)}:{min(bits)}]``" if bits else f"``{base}``"
        directions = {pin["direction"] for _, pin in members}
        first, last = members[0][1]["at"], members[-1][1]["at"]
        place = um(first) if len(members) == 1 else f"{um(first)} to {um(last)}"
        rows.append(((EDGE_ORDER.index(edge), layer, min(first, last)),
                     [edge, layer, label, "/".join(sorted(directions)), str(len(members)), place]))
    return [row for _, row in sorted(rows, key=lambda row: row[0])]


def edge_summary(pins):
    found = {}
    for pin in pins:
        found.setdefault((pin["edge"], pin["layer"]), []).append(pin)
    rows = []
    for (edge, layer), members in sorted(found.items(), key=lambda item: (EDGE_ORDER.index(item[0][0]), item[0][1])):
        places = sorted(pin["at"] for pin in members)
        pitch = min((b - a for a, b in zip(places, places[1:])), default=0.0)
        lengths = sorted({round(pin["length"], 3) for pin in members})
        widths = sorted({round(pin["width"], 3) for pin in members})
        length = um(lengths[0]) if len(lengths) == 1 else f"{um(lengths[0])} to {um(lengths[-1])}"
        rows.append([edge, layer, str(len(members)), f"{um(places[0])} to {um(places[-1])}",
                     um(pitch), f"{length} x {'/'.join(um(width) for width in widths)}"])
    return rows


# NOTCH
# The depth to which the abstract's shapes reach into the notch, past either
# edge, by kind and layer.
def notch_depth(lef_pins, obstructions, notch_x, notch_y):
    deepest = 0.0
    layers = set()
    shapes = [(layer, box) for layer, box in obstructions]
    for pin in lef_pins.values():
        shapes.extend(pin["shapes"])
    for layer, (x0, y0, x1, y1) in shapes:
        depth = min(x1 - notch_x, y1 - notch_y)
        if depth > 1e-6:
            deepest = max(deepest, depth)
            layers.add(layer)
    return deepest, sorted(layers)


# The abstract closes each arm of the L with large rectangles on every layer
# that the partition routes on, up to the band along the notch edges. The
# band is the gap between the notch edges and the nearest large rectangle.
def closed_layers(obstructions, notch_x, notch_y):
    closed = {}
    for layer, (x0, y0, x1, y1) in obstructions:
        if not re.match(r"^M\d+$", layer) or x1 - x0 < 20.0 or y1 - y0 < 20.0:
            continue
        arms = closed.setdefault(layer, {})
        if x1 > notch_x and y1 <= notch_y:
            arms["south"] = min(arms.get("south", notch_y), round(notch_y - y1, 3))
        if y1 > notch_y and x1 <= notch_x:
            arms["west"] = min(arms.get("west", notch_x), round(notch_x - x1, 3))
    bands = {band for arms in closed.values() for band in arms.values()}
    if not closed or len(bands) != 1 or any(len(arms) != 2 for arms in closed.values()):
        raise SystemExit(f"the abstract does not close both arms of the L with one band on every layer: {closed}")
    return sorted(closed, key=lambda layer: int(layer[1:])), bands.pop()


# LAYOUT CHECK LOGS
CLOCK_LINES = {
    "registers": re.compile(r"^clock (\S+): (\d+) registers at (\S+) min, (\S+) mean, (\S+) max ps, skew (\S+) ps, limit (\S+) ps$", re.M),
    "insertion": re.compile(r"^clock (\S+): port at (\S+) ps, insertion from the port (\S+) ps mean$", re.M),
    "memories": re.compile(r"^clock (\S+): (\d+) memory clock pins at (\S+) min, (\S+) mean, (\S+) max ps$", re.M),
}
PARTITION_PIN = re.compile(r"^partition (u_part_\w+): core_clk pin at (\S+) ps$", re.M)
PARTITION_PINS = re.compile(r"^partition pins: (\S+) min, (\S+) mean, (\S+) max ps, spread (\S+) ps, limit (\S+) ps$", re.M)
PARTITION_REGISTERS = re.compile(r"^partition registers: (\S+) to (\S+) ps \(pins plus the partition's (\S+) ps\), "
                                 r"top core_clk registers (\S+) ps mean, difference (\S+) ps, limit (\S+) ps$", re.M)
AXI_BALANCE = re.compile(r"^axi balance: axi_clk registers (\S+) ps mean, core_clk registers (\S+) ps mean, "
                         r"difference (\S+) ps, both together over (\S+) ps, limit (\S+) ps$", re.M)


def read_layout_check(path, inputs):
    newer_than(path, inputs)
    text = Path(path).read_text()
    verdict = text.rstrip().splitlines()[-1] if text.strip() else ""
    if not verdict.startswith("check_layout: "):
        raise SystemExit(f"{path} has no verdict: the check did not finish")
    if "clocks propagated over the extracted parasitics" not in text:
        raise SystemExit(f"{path} was not timed on extracted parasitics")
    clocks = {}
    for kind, pattern in CLOCK_LINES.items():
        for match in pattern.finditer(text):
            clocks.setdefault(match.group(1), {})[kind] = [float(value) for value in match.groups()[1:]]
    result = {"verdict": verdict.split(": ", 1)[1], "clocks": clocks}
    pins = PARTITION_PIN.findall(text)
    if pins:
        result["pins"] = {name: float(value) for name, value in pins}
        for key, pattern in (("pin_spread", PARTITION_PINS), ("offset", PARTITION_REGISTERS), ("axi", AXI_BALANCE)):
            match = pattern.search(text)
            if match is None:
                raise SystemExit(f"{path} lacks its {key.replace('_', ' ')} line")
            result[key] = [float(value) for value in match.groups()]
    return result


# SIGN-OFF RUNS
def read_signoff(folder, inputs):
    report = Path(folder) / "report.json"
    newer_than(report, inputs)
    data = json.loads(report.read_text())
    checks = {name: check.get("status", "").upper() for name, check in data.get("checks", {}).items()}
    for name in ("power", "ir"):
        if name not in checks:
            raise SystemExit(f"{report} has no {name} check")
    figures = data.get("figures", {})
    for name in ("power_mw", "ir_drop_pct"):
        if name not in figures:
            raise SystemExit(f"{report} has no figure {name}")
    try:
        drops = level_drops(Path(folder) / "ir")
    except Unreadable as error:
        raise SystemExit(str(error))
    notes = data["checks"]["power"].get("notes", [])
    return {"folder": str(folder), "verdict": data.get("verdict"), "checks": checks, "figures": figures, "drops": drops,
            "notes": notes}


def drop_limit(folder, name):
    path = Path(folder) / f"{name}.limits.toml"
    with path.open("rb") as source:
        limit = tomllib.load(source).get("limits", {}).get("ir_drop_pct")
    if limit is None:
        raise SystemExit(f"{path} sets no ir_drop_pct")
    return float(limit)


# OUTPUT
def table(header, rows, widths=None, title=""):
    lines = [f".. list-table:: {title}".rstrip(), "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append("   * - " + row[0])
        lines.extend("     - " + cell for cell in row[1:])
    return "\n".join(lines) + "\n"


# Files are written only once every input has been read, so that a refused
# input leaves the previous set whole.
pending = []


def write(path, source_note, body):
    pending.append((path, f".. Generated by scripts/integration_figures.py (make integration-figures) from {source_note}.\n"
                          ".. Regenerate it after every layout, and edit the generator rather than this file.\n\n" + body))


def flush():
    for path, text in pending:
        os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
        with open(path, "w") as target:
            target.write(text)
        print(f"wrote {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", default="build/flow")
    parser.add_argument("--top", default=None, help="the top's layout folder, if not the flow's")
    parser.add_argument("--layout-checks", default="build/layout_checks")
    parser.add_argument("--power", nargs=2, metavar=("PARTITION", "TOP"),
                        default=["build/signoff/echo_partition", "build/signoff/cascavel"])
    parser.add_argument("--bumps", default="flow/cascavel/bumps.csv")
    parser.add_argument("--partition-config", default="flow/echo_partition/config.mk")
    parser.add_argument("--limits", default="signoff")
    parser.add_argument("--out", default="doc/generated")
    arguments = parser.parse_args()

    partition_dir = os.path.join(arguments.flow, PARTITION)
    top_dir = arguments.top or os.path.join(arguments.flow, TOP)
    partition_def = os.path.join(partition_dir, "final.def")
    partition_lef = os.path.join(partition_dir, "views", f"{PARTITION}.lef")
    top_def = os.path.join(top_dir, "final.def")
    for path in (partition_def, partition_lef, top_def):
        if not os.path.exists(path):
            raise SystemExit(f"{path} is missing: lay out both levels first")
    newer_than(partition_lef, [partition_def])

    # PIN MAPS
    top_sections = def_sections(top_def)
    scale = float(top_sections["UNITS"].split()[3])
    width, height = die_size(top_sections)
    top_pins = top_edges(def_pins(top_sections, top_def), width, height)

    (part_width, part_height), lef_pins, obstructions = lef_macro(partition_lef, PARTITION)
    partition_sections = def_sections(partition_def)
    if die_size(partition_sections) != (part_width, part_height):
        raise SystemExit(f"{partition_lef} and {partition_def} give different outlines")
    notch = config_value(arguments.partition_config, "PARTITION_NOTCH")
    notch_x, notch_y = part_width - notch, part_height - notch
    partition_pins = partition_edges(lef_pins, notch_x, notch_y, part_width, part_height)
    if len(partition_pins) != len(def_pins(partition_sections, partition_def)):
        raise SystemExit(f"{partition_lef} and {partition_def} have different signal pins")

    edge_header = ["edge", "layer", "pins", "centres from, to (um)", "least pitch (um)", "pin length x width (um)"]
    write(os.path.join(arguments.out, "integration_top_edges.inc"), f"{top_def} ({digest(top_def)})",
          table(edge_header, edge_summary(top_pins), [14, 8, 8, 26, 16, 28]))
    write(os.path.join(arguments.out, "integration_partition_edges.inc"), f"{partition_lef} ({digest(partition_lef)})",
          table(edge_header, edge_summary(partition_pins), [14, 8, 8, 26, 16, 28]))
    header = ["edge", "layer", "port", "dir", "pins", "centre of bit 0, of the last bit (um)"]
    write(os.path.join(arguments.out, "integration_top_pins.inc"), f"{top_def} ({digest(top_def)})",
          table(header, groups(top_pins), [12, 8, 30, 10, 8, 32]))
    write(os.path.join(arguments.out, "integration_partition_pins.inc"), f"{partition_lef} ({digest(partition_lef)})",
          table(header, groups(partition_pins), [12, 8, 30, 10, 8, 32]))

    # COPIES
    copies = partitions(top_sections, scale)
    if len(copies) != 4:
        raise SystemExit(f"{top_def} places {len(copies)} partitions, not 4")
    copy_rows = []
    for name, x, y, orientation in copies:
        if orientation not in ORIENTATIONS:
            raise SystemExit(f"{name} is placed {orientation}")
        copy_rows.append([f"``{name}``", ORIENTATIONS[orientation], f"{um(x)}, {um(y)}"])
    write(os.path.join(arguments.out, "integration_copies.inc"), f"{top_def} ({digest(top_def)})",
          table(["instance", "orientation", "placement origin (um)"], copy_rows, [30, 20, 50]))

    # LAYERS
    partition_signal = wiring(partition_sections["NETS"], scale)
    partition_supply = wiring(partition_sections["SPECIALNETS"], scale)
    top_signal = wiring(top_sections["NETS"], scale)
    top_supply = wiring(top_sections["SPECIALNETS"], scale)
    used = set(partition_signal) | set(partition_supply) | set(top_signal) | set(top_supply)
    layer_rows = []
    for layer in sorted(used, key=lambda name: int(name[1:]) if re.match(r"^M\d+$", name) else 99):
        cells = [number(lengths[layer]) if lengths.get(layer) else "none"
                 for lengths in (partition_signal, partition_supply, top_signal, top_supply)]
        layer_rows.append([layer] + cells)
    write(os.path.join(arguments.out, "integration_layers.inc"),
          f"the wiring of {partition_def} ({digest(partition_def)}) and {top_def} ({digest(top_def)})",
          table(["layer", f"``{PARTITION}`` signal (um)", f"``{PARTITION}`` supply (um)",
                 f"``{TOP}`` signal (um)", f"``{TOP}`` supply (um)"], layer_rows, [12, 22, 22, 22, 22]))

    # BUMPS
    with open(arguments.bumps, newline="") as source:
        bumps = [(row["net"], float(row["x"]), float(row["y"])) for row in csv.DictReader(source)]
    pads = {}
    for statement in statements(top_sections["PINS"]):
        rail = statement.split()[1]
        if rail not in RAILS:
            continue
        for layer, x0, y0, x1, y1, x, y in re.findall(
                r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N", statement):
            box = ((int(x) + int(x0)) / scale, (int(y) + int(y0)) / scale, (int(x) + int(x1)) / scale, (int(y) + int(y1)) / scale)
            owner = [bump for bump in bumps if abs((box[0] + box[2]) / 2 - bump[1]) <= 8.0 and abs((box[1] + box[3]) / 2 - bump[2]) <= 8.0]
            if len(owner) != 1 or owner[0][0] != rail:
                raise SystemExit(f"{top_def}: a {rail} pad shape at {um(box[0])}, {um(box[1])} lies on no {rail} bump of {arguments.bumps}")
            pads.setdefault(owner[0], []).append((layer, box))
    if set(pads) != set(bumps):
        raise SystemExit(f"{len(set(bumps) - set(pads))} bumps of {arguments.bumps} have no pad in {top_def}")
    pad_layers = sorted({layer for shapes in pads.values() for layer, _ in shapes})
    pad_boxes = set()
    for (net, x, y), shapes in pads.items():
        pad_boxes.add((len(shapes), round(max(box[2] for _, box in shapes) - min(box[0] for _, box in shapes), 3),
                       round(max(box[3] for _, box in shapes) - min(box[1] for _, box in shapes), 3)))
    if len(pad_boxes) != 1:
        raise SystemExit(f"{top_def}: the bump pads differ in shape: {sorted(pad_boxes)}")
    strips, pad_width, pad_height = pad_boxes.pop()
    columns = sorted({x for _, x, _ in bumps})
    rows = sorted({y for _, _, y in bumps}, reverse=True)
    place = {(x, y): net for net, x, y in bumps}
    bump_rows = [[f"y = {um(y)}"] + [place.get((x, y), "") for x in columns] for y in rows]
    write(os.path.join(arguments.out, "integration_bumps.inc"), f"{arguments.bumps} and the pads in {top_def} ({digest(top_def)})",
          table([""] + [f"x = {um(x)}" for x in columns], bump_rows))

    # CLOCKS
    partition_results = os.path.join(partition_dir, "results", "asap7", PARTITION, "base")
    top_results = os.path.join(top_dir, "results", "asap7", TOP, "base")
    partition_check = read_layout_check(os.path.join(arguments.layout_checks, f"{PARTITION}.log"),
                                        [os.path.join(partition_results, "6_final.odb")])
    top_check = read_layout_check(os.path.join(arguments.layout_checks, f"{TOP}.log"),
                                  [os.path.join(top_results, "6_final.odb"), os.path.join(arguments.layout_checks, f"{PARTITION}.log")])
    for level, check in ((PARTITION, partition_check), (TOP, top_check)):
        if "core_clk" not in check["clocks"] or "insertion" not in check["clocks"]["core_clk"]:
            raise SystemExit(f"the layout check of {level} gives no core_clk insertion")
    if "pins" not in top_check:
        raise SystemExit(f"the layout check of {TOP} gives no partition clock pins")

    def clock(check, name, kind, index):
        values = check["clocks"].get(name, {}).get(kind)
        if values is None:
            raise SystemExit(f"the layout check gives no {kind} figure for {name}")
        return values[index]

    def ps(value, sign=False):
        return f"{value:+.1f} ps" if sign else f"{value:.1f} ps"

    inside = clock(partition_check, "core_clk", "insertion", 1)
    top_core = clock(top_check, "core_clk", "registers", 2)
    pin_low, pin_mean, pin_high, pin_spread, pin_limit = top_check["pin_spread"]
    offset, offset_limit = top_check["offset"][4], top_check["offset"][5]
    axi_mean, core_mean, axi_difference, together, together_limit = top_check["axi"]
    if abs(top_check["offset"][2] - inside) > 0.05:
        raise SystemExit(f"the top's layout check took the partition's insertion as {top_check['offset'][2]} ps, "
                         f"and the partition's check gives {inside} ps: run both again")
    clock_rows = [
        ["``core_clk`` insertion, port to the registers' mean", ps(inside), ps(clock(top_check, "core_clk", "insertion", 1)), ""],
        ["``core_clk`` register spread", ps(clock(partition_check, "core_clk", "registers", 4)),
         ps(clock(top_check, "core_clk", "registers", 4)), ps(clock(top_check, "core_clk", "registers", 5))],
        ["``axi_clk`` insertion, port to the registers' mean", "", ps(clock(top_check, "axi_clk", "insertion", 1)), ""],
        ["``axi_clk`` register spread", "", ps(clock(top_check, "axi_clk", "registers", 4)), ps(clock(top_check, "axi_clk", "registers", 5))],
        ["``axi_clk`` registers' mean less ``core_clk``'s", "", ps(axi_difference, True), ""],
        ["``axi_clk`` and ``core_clk`` registers together, spread", "", ps(together), ps(together_limit)],
        ["``tck`` insertion, port to the registers' mean", "", ps(clock(top_check, "tck", "insertion", 1)), ""],
        ["``core_clk`` at the four partition clock pins", "", f"{pin_low:.1f} to {pin_high:.1f} ps, spread {pin_spread:.1f} ps", ps(pin_limit)],
        ["pin arrival that puts the partition's registers on the top's mean", "", ps(top_core - inside), ""],
        ["partition registers' mean less the top's ``core_clk`` registers' mean", "", ps(offset, True), ps(offset_limit)],
    ]
    for level, check in ((PARTITION, partition_check), (TOP, top_check)):
        if "memories" in check["clocks"].get("core_clk", {}):
            low, mean, high = check["clocks"]["core_clk"]["memories"][1:4]
            row = [f"``core_clk`` at the memory clock pins, ``{level}``", "", "", ""]
            row[1 if level == PARTITION else 2] = f"{low:.1f} to {high:.1f} ps"
            clock_rows.append(row)
    clock_rows.append(["layout check", partition_check["verdict"], top_check["verdict"], ""])
    write(os.path.join(arguments.out, "integration_clocks.inc"),
          f"{arguments.layout_checks}/{PARTITION}.log ({partition_check['verdict']}) and "
          f"{arguments.layout_checks}/{TOP}.log ({top_check['verdict']}), the layout checks of the final databases",
          table(["figure, SS, ``func``, extracted", f"``{PARTITION}``", f"``{TOP}``", "limit"], clock_rows, [46, 16, 24, 14]))

    # POWER AND DROP
    partition_power = read_signoff(arguments.power[0], [partition_def])
    # The top's run counts each copy at the power of the partition's run in
    # build/signoff, but only of a run that covered the partition's GDS. It
    # counts the copies as nothing otherwise, which the check below catches.
    top_power = read_signoff(arguments.power[1], [top_def, partition_def, Path(arguments.power[0]) / "report.json"])
    copies_power = len(copies) * partition_power["figures"]["power_mw"]
    if top_power["figures"]["power_mw"] < copies_power:
        raise SystemExit(f"{arguments.power[1]} gives {top_power['figures']['power_mw']:.1f} mW for the block, less than its "
                         f"four copies' {copies_power:.1f} mW, so it counted no partition power: run the partition's "
                         f"power, ir and drc checks into build/signoff/{PARTITION} and the top's after it")
    counted = [float(value) for note in top_power["notes"]
               for value in re.findall(rf"^each {PARTITION} counts with the (\S+) mW of its own run$", note)]
    if counted != [round(partition_power["figures"]["power_mw"], 2)]:
        raise SystemExit(f"{arguments.power[1]} counts the copies at {counted or 'no'} mW, not at the "
                         f"{partition_power['figures']['power_mw']:.2f} mW of {arguments.power[0]}")
    limits = {PARTITION: partition_power, TOP: top_power}
    scale_peak = LOAD_SCALE * PEAK_OVER_WORKLOAD
    power_rows = []
    for level, run in limits.items():
        figures = run["figures"]
        copies_share = copies_power if level == TOP else 0.0
        power_rows.append([f"``{level}``", f"``{run['folder']}``", number(figures["power_mw"], 1),
                           number(LOAD_SCALE * figures["power_mw"], 1),
                           number(copies_share, 1) if copies_share else "",
                           number(figures.get("macro_power_mw", 0.0) - copies_share, 1),
                           number(figures.get("clock_power_mw", 0.0), 1),
                           number(figures.get("leakage_power_mw", 0.0), 2), run["checks"]["power"]])
    write(os.path.join(arguments.out, "integration_power.inc"),
          f"the power check of the sign-off runs {arguments.power[0]} and {arguments.power[1]}",
          table(["level", "run", "workload (mW)", "1.25 x peak (mW)", "of it, partition copies (mW)", "memories (mW)",
                 "clock network (mW)", "leakage (mW)", "check"],
                power_rows, [14, 22, 9, 9, 10, 9, 9, 9, 9], "Power at TT, estimates"))

    drop_rows = []
    sums = {}
    for rail in RAILS:
        partition_mv, partition_pct = partition_power["drops"][rail]
        top_mv, top_pct = top_power["drops"][rail]
        total = partition_pct + top_pct
        sums[rail] = total
        drop_rows.append([rail, f"{partition_mv * 1e3:.2f} mV, {partition_pct:.3f}%", f"{top_mv * 1e3:.2f} mV, {top_pct:.3f}%",
                          f"{total:.3f}%", f"{scale_peak * total:.3f}%", f"{LIMIT_PCT:.1f}%"])
    shares = [drop_limit(arguments.limits, level) for level in (PARTITION, TOP)]
    drop_rows.append(["limit at workload power", f"{shares[0]:.1f}%", f"{shares[1]:.1f}%",
                      f"{sum(shares):.1f}%", f"{scale_peak * sum(shares):.1f}%", ""])
    drop_rows.append(["ir check", partition_power["checks"]["ir"], top_power["checks"]["ir"], "", "", ""])
    write(os.path.join(arguments.out, "integration_drop.inc"),
          f"the ir folders of the sign-off runs {arguments.power[0]} and {arguments.power[1]}, read as make ir-check reads them",
          table(["rail", f"``{PARTITION}``", f"``{TOP}``", "sum at workload", "sum at 1.25 x peak", "limit"],
                drop_rows, [20, 18, 18, 14, 16, 14], "Static drop, estimates"))

    # VALUES FOR THE TEXT
    depth, depth_layers = notch_depth(lef_pins, obstructions, notch_x, notch_y)
    layers, band = closed_layers(obstructions, notch_x, notch_y)
    supply = {}
    for name in RAILS:
        pin = lef_pins.get(name)
        if pin is None or not pin["shapes"]:
            raise SystemExit(f"{partition_lef} has no {name} pin")
        supply[name] = (len(pin["shapes"]), sorted({layer for layer, _ in pin["shapes"]}))
    volts = float(re.search(r"Supply voltage\s*:\s*(\S+)", (Path(arguments.power[1]) / "ir" / "VDD.log").read_text()).group(1))
    values = {
        "die": f"{um(width)} x {um(height)} um",
        "partition_size": f"{um(part_width)} x {um(part_height)} um",
        "notch": f"{um(notch)} um",
        "inner_corner": f"({um(notch_x)}, {um(notch_y)})",
        "top_pins": str(len(top_pins)),
        "partition_pins": str(len(partition_pins)),
        "notch_depth": f"{um(depth)} um",
        "notch_depth_layers": ", ".join(depth_layers),
        "closed_layers": f"{layers[0]} to {layers[-1]}",
        "band": f"{um(band)} um",
        "partition_supply_pins": f"{supply['VDD'][0]} VDD and {supply['VSS'][0]} VSS straps on {', '.join(sorted(set(supply['VDD'][1] + supply['VSS'][1])))}",
        "bumps": f"{len(bumps)} ({sum(1 for net, _, _ in bumps if net == 'VDD')} VDD, {sum(1 for net, _, _ in bumps if net == 'VSS')} VSS)",
        "bump_pad": f"{um(pad_width)} x {um(pad_height)} um on {', '.join(pad_layers)}, {strips} strips",
        "block_power": f"{number(top_power['figures']['power_mw'], 1)} mW",
        "block_peak_power": f"{number(scale_peak * top_power['figures']['power_mw'], 1)} mW",
        "block_current": f"{number(top_power['figures']['power_mw'] / volts, 0)} mA",
        "block_peak_current": f"{number(scale_peak * top_power['figures']['power_mw'] / volts, 0)} mA",
        "vdd_drop_peak": f"{scale_peak * sums['VDD']:.2f}%",
        "vss_drop_peak": f"{scale_peak * sums['VSS']:.2f}%",
        "partition_insertion": ps(inside),
        "expected_pin_arrival": ps(top_core - inside),
    }
    write(os.path.join(arguments.out, "integration_values.inc"),
          f"{top_def}, {partition_lef}, {partition_def}, {arguments.bumps}, the layout check logs in {arguments.layout_checks} "
          f"and the sign-off runs {arguments.power[0]} and {arguments.power[1]}",
          "".join(f".. |{name}| replace:: {value}\n" for name, value in values.items()))
    flush()


if __name__ == "__main__":
    main()
