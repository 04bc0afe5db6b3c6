#!/usr/bin/env python3
"""Finds the registers whose next state the patch changes, from the released and patched synthesis."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from patch_cones import Netlist  # noqa: E402


def rtl_name(instance):
    return instance.split("$")[0]


def registers(netlist):
    return {rtl_name(name): name for name in netlist.instances if netlist.is_register(name)}


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


# STAND-INS
# The equivalence checker pairs registers one to one. A register that only
# the patched netlist has gets a stand-in of its name and cell in a copy of
# the released netlist, on the released net of the same clock, that holds
# its state. Its own next state then differs, and so does every register
# that reads it in the patched logic.
def stand_in(arguments):
    base = Netlist(arguments.base)
    patched = Netlist(arguments.patched)
    base_registers = registers(base)
    patched_registers = registers(patched)

    removed = sorted(set(base_registers) - set(patched_registers))
    if removed:
        raise SystemExit("the patch removes registers, which the ECO script cannot do: " + " ".join(removed))

    clock_nets = {}
    for name in base_registers.values():
        net = base.instances[name][1].get("CLK")
        if net is not None:
            clock_nets.setdefault(base.key(net), net)

    added = sorted(set(patched_registers) - set(base_registers))
    lines = []
    for number, register in enumerate(added):
        name = patched_registers[register]
        cell, pins = patched.instances[name]
        if set(pins) != {"D", "CLK", "QN"}:
            raise SystemExit(f"{name}: a stand-in is written for a D, CLK, QN flop only, not {cell}")
        clock = clock_nets.get(patched.key(pins["CLK"]))
        if clock is None:
            raise SystemExit(f"{name}: the released netlist has no net of its clock")
        state = f"eco_stand_in_{number}"
        lines += [
            f"  wire {state}_qn;",
            f"  wire {state}_d;",
            f"  {cell} {escaped(name)} (",
            f"    .QN({state}_qn),",
            f"    .CLK({escaped(clock)}),",
            f"    .D({state}_d)",
            "  );",
            f"  INVx1_ASAP7_75t_R {state}_hold (",
            f"    .A({state}_qn),",
            f"    .Y({state}_d)",
            "  );",
        ]
        print(f"stand-in {register} on {clock}", file=sys.stderr)

    text = Path(arguments.base).read_text()
    end = text.rindex("endmodule")
    Path(arguments.out).write_text(text[:end] + "\n".join(lines) + "\n" + text[end:])
    Path(arguments.added).write_text("".join(f"{register}\n" for register in added))


# CHANGED REGISTERS
# Every point that the checker found different must be a register's data
# pin. Each such register, and each register that only the patched netlist
# has, is in the list, and the list must equal the expected one.
def changed(arguments):
    names = []
    for line in Path(arguments.points).read_text().splitlines():
        kind, point = line.split()
        if kind != "differs":
            raise SystemExit(f"equivalence: {line}")
        if not point.endswith(":data"):
            raise SystemExit(f"the patch changes {point}, which is no register's data pin")
        names.append(rtl_name(point[: -len(":data")]))
    names += Path(arguments.added).read_text().split()
    names = sorted(set(names))
    if not names:
        raise SystemExit("the equivalence check found no register that the patch changes")

    Path(arguments.out).write_text("".join(f"{name}\n" for name in names))
    for name in names:
        print(f"changed {name}")
    if arguments.expect is not None:
        expected = sorted(set(arguments.expect))
        missing = [name for name in expected if name not in names]
        extra = [name for name in names if name not in expected]
        if missing or extra:
            print("changed registers differ from the expected list", file=sys.stderr)
            for name in missing:
                print(f"  expected, not changed: {name}", file=sys.stderr)
            for name in extra:
                print(f"  changed, not expected: {name}", file=sys.stderr)
            raise SystemExit(1)
        print(f"{len(names)} changed registers, as expected")


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("stand-in")
    step.add_argument("--base", required=True, help="netlist of the released synthesis")
    step.add_argument("--patched", required=True, help="netlist of the patched synthesis")
    step.add_argument("--out", required=True, help="copy of the released netlist with the stand-ins")
    step.add_argument("--added", required=True, help="list of the registers that only the patched netlist has")
    step.set_defaults(run=stand_in)
    step = steps.add_parser("changed")
    step.add_argument("--points", required=True, help="points that the equivalence check found different")
    step.add_argument("--added", required=True)
    step.add_argument("--expect", nargs="*", help="the expected list; any difference fails")
    step.add_argument("--out", required=True)
    step.set_defaults(run=changed)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
