#!/usr/bin/env python3
"""Lists the compare points that eqcheck's register-by-register run found different."""
import json
import sys

report = json.load(open(sys.argv[1]))
diagnosis = report.get("diagnosis") or {}
failing = diagnosis.get("failing")

# An answer counts only where every point is decided: the verdict is
# NOT-EQUIVALENT or INCONCLUSIVE with points-left, every pair is made, and
# each different point comes with the values that show it.
reasons = [reason["code"] for reason in report.get("reasons", [])]
if report.get("verdict") == "EQUIVALENT":
    failing = []
elif report.get("verdict") == "NOT-EQUIVALENT" or reasons == ["points-left"]:
    if failing is None:
        raise SystemExit("eqcheck: the report lists no points")
else:
    raise SystemExit(f"eqcheck: {report.get('verdict')} {reasons}: {report.get('why')}")
if diagnosis.get("undecided", 0) or diagnosis.get("open") or diagnosis.get("unmatched"):
    unmatched = [entry["register"] for entry in diagnosis.get("unmatched") or []]
    raise SystemExit(f"eqcheck: {diagnosis.get('undecided', 0)} points undecided, {len(diagnosis.get('open') or [])} open, "
                     f"{len(unmatched)} registers unpaired ({' '.join(unmatched[:8])})")
if report["comparison"].get("differences_truncated") or diagnosis.get("failing_found", 0) != len(failing):
    raise SystemExit(f"eqcheck: {diagnosis.get('failing_found')} points differ and {len(failing)} are listed")

for point in failing:
    if point["golden"] != point["candidate"] or len(point.get("values", [])) != 2:
        raise SystemExit(f"eqcheck: point {point}")
    print(f"differs {point['candidate']}")
