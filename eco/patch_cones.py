#!/usr/bin/env python3
"""Finds the logic that the patched netlist adds, and writes it for the ECO script."""
import argparse
import re
import sys

sys.setrecursionlimit(100000)

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}
REGISTER = re.compile(r"^(DFF|SDF|DLL|DHL)")
BOX = re.compile(r"^(fakeram|echo_partition|ICG)")
CELL = re.compile(r"^(\w+?)(x\d+(p\d+)?|xp\d+)_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s+(\w+)\s+(\\\S+|\w+)\s+\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:wire\s+)?(\[\d+:\d+\]\s+)?([^;]+);", re.M)


# NETLIST
def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    instances = {}
    for cell, name, body in INSTANCE.findall(text):
        instances[plain(name)] = (cell, {pin: plain(net) for pin, net in CONNECTION.findall(body)})
    ports = {}
    for direction, width, names in PORT.findall(text):
        for name in names.split(","):
            name = plain(name.strip())
            if width:
                high, low = (int(value) for value in width.strip()[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return instances, ports


def function(cell):
    match = CELL.match(cell)
    return match.group(1) if match else cell


class Netlist:
    def __init__(self, path):
        self.instances, self.ports = read_netlist(path)
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS and not BOX.match(cell):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.keys = {}

    def is_register(self, name):
        return bool(REGISTER.match(self.instances[name][0]))

    # A net's key names its logic from registers, boxes and ports up, so equal
    # keys in two netlists carry the same function.
    def key(self, net):
        if net in self.keys:
            return self.keys[net]
        if net in self.driver:
            name, pin = self.driver[net]
            cell, pins = self.instances[name]
            if self.is_register(name):
                value = ("register", name, pin)
            else:
                inputs = {input_pin: self.key(input_net) for input_pin, input_net in pins.items()
                          if input_pin not in OUTPUT_PINS}
                value = (function(cell), pin, canonical(function(cell), inputs))
        elif self.ports.get(net) == "input":
            value = ("port", net)
        else:
            value = ("box", tuple(sorted(self.loads.get(net, []))))
        self.keys[net] = value
        return value


# Inputs that a cell's function treats alike are compared as sets: every
# input of the plain gates, full adder and majority, and in the AND-OR and
# OR-AND families the inputs of one group (A1, A2) and groups of one size.
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR)\d$|^(MAJ|FA)$")
GROUPED = re.compile(r"^(AO|OA|AOI|OAI)\d+$")


def canonical(cell_function, inputs):
    if SYMMETRIC.match(cell_function):
        return ("set", tuple(sorted(inputs.values(), key=repr)))
    if GROUPED.match(cell_function):
        groups = {}
        for pin, key in inputs.items():
            groups.setdefault(pin.rstrip("0123456789"), []).append(key)
        return ("groups", tuple(sorted((tuple(sorted(keys, key=repr)) for keys in groups.values()), key=repr)))
    return ("pins", tuple(sorted(inputs.items(), key=repr)))


def tcl_word(text):
    return "{" + text + "}"


# SCAN TWINS
# Every flop of the layout is the scan flop of the same drive and flavour.
def scan_twin(cell):
    match = re.match(r"^DFFHQNx([1-3])_ASAP7_75t_(\w+)$", cell)
    if not match:
        raise SystemExit(f"no scan twin for {cell}")
    return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist of the released synthesis")
    parser.add_argument("--patched", required=True, help="netlist of the patched synthesis")
    parser.add_argument("--layout", required=True, help="DEF of the released layout")
    parser.add_argument("--registers", required=True, nargs="+", help="registers whose next state the patch changes")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    base = Netlist(arguments.base)
    patched = Netlist(arguments.patched)
    placed = set()
    with open(arguments.layout) as layout:
        for line in layout:
            match = re.match(r"^\s+- (\S+) \S+ \+ (PLACED|FIXED|FIRM)", line)
            if match:
                placed.add(match.group(1).replace("\\", ""))

    # LOGIC THAT THE LAYOUT ALREADY HOLDS
    # A base net serves when its driver, a gate, register or input port, is
    # still in the layout under its name.
    reusable = {}
    for net in sorted(set(base.driver) | set(base.loads)):
        if net in base.driver:
            name, pin = base.driver[net]
            if name not in placed:
                continue
            source = ("pin", name, pin)
        elif base.ports.get(net) == "input":
            source = ("port", net)
        else:
            continue
        reusable.setdefault(base.key(net), source)

    # REGISTERS TO PATCH
    targets = []
    for pattern in arguments.registers:
        found = [name for name in patched.instances
                 if patched.is_register(name) and name.split("$")[0] == pattern]
        if len(found) != 1:
            raise SystemExit(f"register {pattern}: {len(found)} matches in the patched netlist")
        targets.append(found[0])

    new_registers = [name for name in targets if name not in base.instances]
    cells = {}
    nets = {}

    def net_id(net):
        return nets.setdefault(net, f"eco_net_{len(nets)}")

    def source_of(net):
        key = patched.key(net)
        driver = patched.driver.get(net)
        if driver and driver[0] in new_registers:
            return ("net", net_id(net))
        if key in reusable:
            return reusable[key]
        if driver is None:
            raise SystemExit(f"net {net} has no driver that the layout holds")
        name, pin = driver
        if patched.is_register(name):
            if name not in placed:
                raise SystemExit(f"register {name} is not in the layout")
            return ("pin", name, pin)
        if name not in cells:
            cell, pins = patched.instances[name]
            cells[name] = None
            connections = {}
            for cell_pin, cell_net in pins.items():
                if cell_pin in OUTPUT_PINS:
                    connections[cell_pin] = ("net", net_id(cell_net))
                else:
                    connections[cell_pin] = source_of(cell_net)
            cells[name] = (cell, connections)
        return ("net", net_id(net))

    patches = []
    for name in targets:
        data = patched.instances[name][1]["D"]
        if name in base.instances and base.key(base.instances[name][1]["D"]) == patched.key(data):
            print(f"{name}: unchanged", file=sys.stderr)
            continue
        patches.append((name, source_of(data)))

    # OUTPUT
    def connection(source):
        return "{" + " ".join(tcl_word(part) for part in source) + "}"

    with open(arguments.out, "w") as out:
        out.write("# Written by eco/patch_cones.py from the released and patched netlists.\n")
        out.write("set eco_cells {\n")
        for name, (cell, connections) in sorted(cells.items()):
            pins = " ".join("{" + pin + " " + connection(source) + "}" for pin, source in sorted(connections.items()))
            out.write(f"    {{{tcl_word('eco_' + name)} {cell} {{{pins}}}}}\n")
        out.write("}\n")
        out.write("set eco_registers {\n")
        for name in new_registers:
            cell, pins = patched.instances[name]
            clock = patched.key(pins["CLK"])
            siblings = sorted(other for other, (other_cell, other_pins) in base.instances.items()
                              if base.is_register(other) and other in placed and "CLK" in other_pins
                              and base.key(other_pins["CLK"]) == clock
                              and other.split(".")[0] == name.split(".")[0])
            if not siblings:
                raise SystemExit(f"no register of {name}'s unit shares its clock")
            output = connection(("net", net_id(pins["QN"])))
            out.write(f"    {{{tcl_word(name)} {scan_twin(cell)} {output} {{{' '.join(tcl_word(s) for s in siblings)}}}}}\n")
        out.write("}\n")
        out.write("set eco_data_pins {\n")
        for name, source in patches:
            out.write(f"    {{{tcl_word(name)} {connection(source)}}}\n")
        out.write("}\n")
    print(f"{len(cells)} new cells, {len(new_registers)} new registers, {len(patches)} data pins", file=sys.stderr)


if __name__ == "__main__":
    main()
