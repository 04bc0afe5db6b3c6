#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")
LIMIT_PCT = 3.0
LOAD_SCALE = 1.25

# The bench's workload run is the peak load (every target at full gain, with
# clutter and noise on), so sign-off's drop needs no scaling to peak.
PEAK_OVER_WORKLOAD = 1.0

LOG_FIGURES = {
    "supply": r"Supply voltage\s*:\s*(\S+)\s*V",
    "worst": r"Worstcase IR drop\s*:\s*(\S+)\s*V",
    "percent": r"Percentage drop\s*:\s*(\S+)\s*%",
    "current": r"Maximum current\s*:\s*(\S+)\s*A",
}


class Unreadable(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise Unreadable(f"{where}: '{text}' is not finite")
    return value


def read_log(path):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    text = path.read_text()
    if "SCRIPT FINISHED" not in text:
        raise Unreadable(f"{path} has no end of run")
    figures = {}
    for name, pattern in LOG_FIGURES.items():
        found = re.findall(pattern, text)
        if len(found) != 1:
            raise Unreadable(f"{path}: {len(found)} lines match '{pattern}', not one")
        figures[name] = number(found[0], path)
    return figures


def read_column(path, column):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    values = []
    with path.open(newline="") as source:
        reader = csv.DictReader(source)
        if reader.fieldnames is None or column not in reader.fieldnames:
            raise Unreadable(f"{path} has no column '{column}'")
        for row in reader:
            values.append(number(row[column], f"{path} line {reader.line_num}"))
    if not values:
        raise Unreadable(f"{path} has no rows")
    return values


# The log gives three significant digits, so its figures are matched to that.
def agrees(exact, printed):
    return abs(exact - printed) <= 0.006 * abs(exact) + 1e-6


def rail_drop(folder, rail, vdd):
    log = read_log(folder / f"{rail}.log")
    voltages = read_column(folder / f"{rail}.voltage.csv", "Voltage")
    currents = read_column(folder / f"{rail}.current.csv", "Current")
    if log["supply"] > 0:
        worst = log["supply"] - min(voltages)
    else:
        worst = max(voltages) - log["supply"]
    largest = max(abs(value) for value in currents)
    if not agrees(worst, log["worst"]):
        raise Unreadable(f"{folder}/{rail}: the voltages give {worst * 1e3:.3f} mV, the log {log['worst'] * 1e3:.3f} mV")
    if not agrees(largest, log["current"]):
        raise Unreadable(f"{folder}/{rail}: the currents give {largest:.3e} A, the log {log['current']:.3e} A")
    percent = 100.0 * worst / vdd
    if abs(percent - log["percent"]) > 0.006:
        raise Unreadable(f"{folder}/{rail}: {percent:.3f}% from the voltages, the log {log['percent']:.2f}%")
    return worst, percent


def level_drops(folder):
    vdd = read_log(folder / "VDD.log")["supply"]
    if vdd <= 0:
        raise Unreadable(f"{folder}/VDD.log gives a supply of {vdd} V")
    return {rail: rail_drop(folder, rail, vdd) for rail in RAILS}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+", type=Path, help="sign-off ir folders, one per level")
    parser.add_argument("--peak-over-workload", type=float, default=PEAK_OVER_WORKLOAD)
    arguments = parser.parse_args()

    failures = []
    drops = {}
    for folder in arguments.levels:
        try:
            drops[folder] = level_drops(folder)
        except Unreadable as error:
            failures.append(str(error))
            print(f"FAIL {error}")

    scale = LOAD_SCALE * arguments.peak_over_workload
    if len(drops) == len(arguments.levels):
        names = [folder.parent.name for folder in arguments.levels]
        print(f"{'rail':6}" + "".join(f"{name:>22}" for name in names) + f"{'sum':>10}{'x' + format(scale, '.2f'):>10}{'limit':>8}")
        for rail in RAILS:
            total = sum(drops[folder][rail][1] for folder in arguments.levels)
            cells = "".join(f"{drops[folder][rail][0] * 1e3:>11.3f} mV {drops[folder][rail][1]:>6.3f}%" for folder in arguments.levels)
            scaled = scale * total
            print(f"{rail:6}{cells}{total:>9.3f}%{scaled:>9.3f}%{LIMIT_PCT:>7.1f}%")
            if scaled > LIMIT_PCT:
                failures.append(f"{rail} drop {scaled:.3f}% at {scale:.2f} times the workload's power, over {LIMIT_PCT}%")

    if failures:
        print("ir-check: FAIL " + "; ".join(failures))
        sys.exit(1)
    print("ir-check: PASS")


if __name__ == "__main__":
    main()
