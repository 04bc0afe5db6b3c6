#!/usr/bin/env python3
import re
import sys


def netlist_cells(path):
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w[\w.$\[\]]*)\s+\(")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match:
                name = match.group(2)
                if name.startswith("\\"):
                    name = name[1:]
                cells[name] = match.group(1)
    return cells


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: chain_cells.py CHAINS.tsv LEVEL.v PARTITION.v|- OUT.tsv")
    chains, level_netlist, partition_netlist, target = sys.argv[1:]
    level = netlist_cells(level_netlist)
    partition = netlist_cells(partition_netlist) if partition_netlist != "-" else {}
    rows = []
    missing = []
    with open(chains) as source:
        header = source.readline()
        for line in source:
            chain, position, instance, cell, inverted = line.rstrip("\n").split("\t")
            name = instance.replace("\\", "")
            if "/" in name:
                scope, inner = name.split("/", 1)
                found = partition.get(inner)
            else:
                found = level.get(name)
            if found is None:
                missing.append(instance)
                continue
            rows.append("\t".join([chain, position, instance, found, inverted]))
    if missing:
        sys.exit(f"{len(missing)} chain elements are not in the netlists, first {missing[0]}")
    with open(target, "w") as out:
        out.write(header)
        out.write("\n".join(rows) + "\n")
    print(f"{len(rows)} chain elements written to {target}")


if __name__ == "__main__":
    main()
