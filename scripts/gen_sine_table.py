#!/usr/bin/env python3
"""Writes rtl/cascavel_sine_pkg.sv, the quarter-wave sine table of the lanes."""
import math
import sys

ENTRIES = 256
AMPLITUDE = 2047


def table():
    return [math.floor(AMPLITUDE * math.sin(2 * math.pi * (j + 0.5) / 1024) + 0.5) for j in range(ENTRIES)]


def main(path):
    lines = [
        "// Quarter-wave sine table, written by scripts/gen_sine_table.py.",
        "package cascavel_sine_pkg;",
        "",
        "  localparam logic [10:0] QUARTER_SINE [256] = '{",
    ]
    values = [f"11'd{value}" for value in table()]
    for start in range(0, ENTRIES, 8):
        tail = "," if start + 8 < ENTRIES else ""
        lines.append("    " + ", ".join(values[start:start + 8]) + tail)
    lines += [
        "  };",
        "",
        "endpackage",
        "",
    ]
    with open(path, "w") as out:
        out.write("\n".join(lines))


if __name__ == "__main__":
    main(sys.argv[1] if len(sys.argv) > 1 else "rtl/cascavel_sine_pkg.sv")
