#!/usr/bin/env python3
"""Writes the ECO's sign-off configuration with the frozen check's exceptions of the run."""
import argparse
import re
import sys
import tomllib
from pathlib import Path

EXCEPT = re.compile(r"^except = \[\n(.*?)^\]\n", re.M | re.S)
START = re.compile(r"^start = .*\n", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--record", required=True, help="the ECO script's record")
    parser.add_argument("--config", required=True, help="the committed configuration")
    parser.add_argument("--start", required=True, help="the base layout's final DEF")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # EXCEPTIONS OF THE RUN
    # Every new clock sink, and every released cell that the ECO removed.
    sinks = []
    removed = []
    for line in Path(arguments.record).read_text().splitlines():
        kind, _, rest = line.partition(" ")
        if kind == "sink":
            sinks.append(rest)
        elif kind == "removed":
            removed.append(rest)
    counts = dict(line.split() for line in Path(arguments.record).read_text().splitlines()
                  if line.startswith("cells_removed "))
    if len(removed) != int(counts.get("cells_removed", -1)):
        raise SystemExit(f"{arguments.record}: {len(removed)} removed cells listed, {counts.get('cells_removed')} counted")
    if not sinks:
        raise SystemExit(f"{arguments.record}: no new clock sink, where the patch adds a register")
    names = [name.replace("\\", "") for name in sinks + sorted(removed)]

    # The committed list must hold exactly these names.
    text = Path(arguments.config).read_text()
    committed = tomllib.loads(text)["frozen"].get("except", [])
    missing = sorted(set(names) - set(committed))
    extra = sorted(set(committed) - set(names))
    if missing or extra:
        print(f"{arguments.config}: the frozen exceptions differ from the ECO's record", file=sys.stderr)
        for name in missing:
            print(f"  in the record, not committed: {name}", file=sys.stderr)
        for name in extra:
            print(f"  committed, not in the record: {name}", file=sys.stderr)
        raise SystemExit(1)

    # The written configuration takes its list from the record alone, and
    # its start from the base that the ECO ran on.
    if len(EXCEPT.findall(text)) != 1 or len(START.findall(text)) != 1:
        raise SystemExit(f"{arguments.config}: [frozen] needs one start line and one multi-line except list")
    lines = "".join(f'    "{name}",\n' for name in names)
    text = EXCEPT.sub(lambda match: "except = [\n" + lines + "]\n", text)
    text = START.sub(lambda match: f'start = "{arguments.start}"\n', text)
    Path(arguments.out).write_text(text)
    print(f"frozen exceptions: {len(sinks)} new clock sinks, {len(removed)} removed cells, as committed")


if __name__ == "__main__":
    main()
