#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

SIGNOFF_CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}


def results(path):
    """{(check, paths): value in ps or None} from a session's result.tsv."""
    found = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack":
            value = fields[3]
            found[(fields[1], fields[2])] = None if value == "none" else float(value)
    return found


def judge(rows, tolerance, title, labels):
    """Prints the table and returns the number of faults."""
    faults = 0
    print(title)
    print("".join(f"{label:<16}" for label in labels[:-3]) + "".join(f"{label:>14}" for label in labels[-3:]))
    for row in rows:
        *names, reference, measured = row
        if reference is None or measured is None:
            verdict = "MISSING"
        else:
            difference = measured - reference
            verdict = f"{difference:+.2f}" + ("" if abs(difference) <= tolerance else " FAIL")
        if verdict == "MISSING" or verdict.endswith("FAIL"):
            faults += 1
        shown = ["-" if value is None else f"{value:.2f}" for value in (reference, measured)]
        print("".join(f"{name:<16}" for name in names) + "".join(f"{value:>14}" for value in shown) + f"{verdict:>14}")
    return faults


def signoff_figures(argument):
    level, _, path = argument.partition("=")
    report = Path(path)
    if not report.is_file():
        sys.exit(f"{level}: no sign-off report at {path}")
    return level, json.loads(report.read_text())["figures"]


def compare_sdc(options):
    rows = []
    for level, figures in map(signoff_figures, options.report):
        for mode in options.modes.split():
            for corner in options.corners.split():
                session = options.results / level / f"{mode}_{corner}" / "result.tsv"
                found = results(session) if session.is_file() else {}
                for check in ("setup", "hold"):
                    name = f"{check}_slack_{mode}_{SIGNOFF_CORNERS[corner]}_ns"
                    reference = figures[name] * 1000 if name in figures else None
                    rows.append((level, mode, corner, check, reference, found.get((check, "all"))))
    faults = judge(rows, options.tolerance, f"Worst slack in ps, sign-off against the hand-off SDC alone (tolerance {options.tolerance} ps)",
                   ["level", "mode", "corner", "check", "sign-off", "hand-off", "difference"])
    print("HANDOFF SDC FAIL" if faults else "HANDOFF SDC PASS")
    return faults


def compare_flat(options):
    rows = []
    for mode in options.modes.split():
        for corner in options.corners.split():
            flat = options.flat / f"{mode}_{SIGNOFF_CORNERS[corner]}" / "result.tsv"
            top = options.results / "cascavel" / f"{mode}_{corner}" / "result.tsv"
            flat_found = results(flat) if flat.is_file() else {}
            top_found = results(top) if top.is_file() else {}
            for check in ("setup", "hold"):
                rows.append((mode, corner, check, flat_found.get((check, "boundary")), top_found.get((check, "boundary"))))
    faults = judge(rows, options.tolerance, f"Worst slack in ps of paths across the partitions' pins, flat against the partition's Liberty (tolerance {options.tolerance} ps)",
                   ["mode", "corner", "check", "flat", "Liberty", "difference"])
    print("HANDOFF LIBERTY FAIL" if faults else "HANDOFF LIBERTY PASS")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["sdc", "flat"])
    parser.add_argument("--results", type=Path, required=True, help="folder of the hand-off timing sessions")
    parser.add_argument("--report", action="append", default=[], help="LEVEL=report.json of sign-off's slack check")
    parser.add_argument("--flat", type=Path, help="folder of the flat timing sessions")
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    options = parser.parse_args()
    if options.kind == "sdc" and not options.report:
        parser.error("sdc needs a --report for each level")
    if options.kind == "flat" and not options.flat:
        parser.error("flat needs --flat")
    faults = compare_sdc(options) if options.kind == "sdc" else compare_flat(options)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
