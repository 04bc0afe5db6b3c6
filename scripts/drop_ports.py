#!/usr/bin/env python3
"""Turns output ports of a flat netlist into inner wires, for an equivalence check that leaves them out."""
import re
import sys


def drop_ports(text, ports):
    header_end = text.index(");")
    header = text[:header_end]
    for port in ports:
        header, count = re.subn(rf"\n\s*{re.escape(port)},", "", header)
        if count == 0:
            header, count = re.subn(rf",\n\s*{re.escape(port)}\s*$", "", header)
        if count != 1:
            raise SystemExit(f"port {port} not found once in the port list")
    body = text[header_end:]
    for port in ports:
        body, count = re.subn(rf"^(\s*)output(\s+(\[[^\]]+\]\s*)?{re.escape(port)}\s*;)", r"\1wire\2", body, flags=re.M)
        if count != 1:
            raise SystemExit(f"output {port} not declared once")
    return header + body


if __name__ == "__main__":
    if len(sys.argv) < 4:
        raise SystemExit("usage: drop_ports.py IN.v OUT.v PORT...")
    with open(sys.argv[1]) as source:
        text = source.read()
    with open(sys.argv[2], "w") as target:
        target.write(drop_ports(text, sys.argv[3:]))
