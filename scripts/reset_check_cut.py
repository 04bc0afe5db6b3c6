import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
DEPTH = 5
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
INSTANCE = re.compile(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.S)


def parse(text):
    cells = []
    start = 0
    for end in [match.start() for match in re.finditer(";", text)]:
        statement = text[start:end]
        match = INSTANCE.match(statement)
        if match and not statement.lstrip().startswith(("input", "output", "wire", "module", "assign")):
            pins = dict(PIN.findall(statement))
            cells.append({"type": match.group(1), "name": match.group(2).lstrip("\\"), "pins": pins, "start": start, "end": end})
        start = end + 1
    return cells


def is_logic(cell):
    return not cell["type"].startswith(("SDF", "DFF", "DHL", "DLL", "ICG", "fakeram", "TIE"))


def reset_nets(cells, reset_flop):
    # The flop's QN is high while the reset is asserted. Buffers keep that
    # polarity and inverters turn it.
    by_input = {}
    for cell in cells:
        if cell["type"].startswith(("BUF", "INV")) and "A" in cell["pins"]:
            by_input.setdefault(cell["pins"]["A"], []).append(cell)
    flop = next((cell for cell in cells if cell["name"] == reset_flop), None)
    if flop is None:
        sys.exit(f"no register {reset_flop} in the netlist")
    nets = {flop["pins"]["QN"]: True}
    pending = [flop["pins"]["QN"]]
    while pending:
        net = pending.pop()
        for cell in by_input.get(net, []):
            output = cell["pins"]["Y"]
            if output not in nets:
                nets[output] = nets[net] ^ cell["type"].startswith("INV")
                pending.append(output)
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--reset-flop", required=True)
    parser.add_argument("--flops", required=True, action="append", help="part of the instance names of the registers to cut")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    cells = parse(text)
    nets = reset_nets(cells, arguments.reset_flop)
    drivers = {}
    for cell in cells:
        for pin, net in cell["pins"].items():
            if pin in OUTPUT_PINS:
                drivers[net] = cell

    flops = [cell for cell in cells if any(part in cell["name"] for part in arguments.flops) and "D" in cell["pins"]]
    if not flops:
        sys.exit(f"no register matches {', '.join(arguments.flops)}")

    # The synchronous reset term may sit a few gates before the data pin, so
    # the cone of each data pin is searched up to DEPTH gates back, with
    # buffers and inverters passed through, and every reset input found there
    # is tied to the inactive level.
    edits = {}
    missed = []
    for flop in flops:
        found = 0
        frontier = [flop["pins"]["D"]]
        level = 0
        while frontier and level < DEPTH:
            gates = [drivers[net] for net in frontier if net in drivers and net not in nets]
            frontier = []
            for gate in gates:
                if not is_logic(gate):
                    continue
                for pin, net in gate["pins"].items():
                    if pin in OUTPUT_PINS:
                        continue
                    if net in nets:
                        edits[(gate["start"], pin)] = (gate, pin, "1'b0" if nets[net] else "1'b1")
                        found += 1
                    else:
                        frontier.append(net)
            if not all(gate["type"].startswith(("BUF", "INV")) for gate in gates):
                level += 1
        if found == 0:
            missed.append(flop["name"])

    if missed:
        sys.exit(f"{len(missed)} registers have no reset term within {DEPTH} gates of their data pin, first {missed[0]}")

    # A cut gate must feed no register outside the group, or the copy would
    # lose more resets than it names.
    readers = {}
    for cell in cells:
        for pin, net in cell["pins"].items():
            if pin not in OUTPUT_PINS:
                readers.setdefault(net, []).append(cell)
    group = {flop["name"] for flop in flops}
    seen = set()
    pending = [net for gate, _, _ in edits.values() for pin, net in gate["pins"].items() if pin in OUTPUT_PINS]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for cell in readers.get(net, []):
            if is_logic(cell):
                pending.extend(output for pin, output in cell["pins"].items() if pin in OUTPUT_PINS)
            elif cell["name"] not in group:
                sys.exit(f"a cut gate also feeds {cell['name']}")

    pieces = []
    position = 0
    by_gate = {}
    for gate, pin, inactive in edits.values():
        by_gate.setdefault(gate["start"], (gate, []))[1].append((pin, inactive))
    for start in sorted(by_gate):
        gate, ties = by_gate[start]
        statement = text[gate["start"]:gate["end"]]
        for pin, inactive in ties:
            net = re.escape(gate["pins"][pin])
            statement = re.sub(r"\." + pin + r"\(\s*" + net + r"\s*\)", f".{pin}({inactive})", statement, count=1)
        pieces.append(text[position:gate["start"]])
        pieces.append(statement)
        position = gate["end"]
    pieces.append(text[position:])
    open(arguments.output, "w").write("".join(pieces))
    print(f"cut the reset of {len(flops)} registers matching {', '.join(arguments.flops)} at {len(edits)} gate inputs")


if __name__ == "__main__":
    main()
