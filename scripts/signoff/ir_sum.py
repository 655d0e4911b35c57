#!/usr/bin/env python3
"""Static IR drop of both levels added per rail"""

import argparse
import hashlib
import json
import os
import re
import sys

LIMIT_PCT = 3.0
RAILS = ["VDD", "VSS"]
PARTITION = "rxa_carrier"
WINDOW_NOTE = re.compile(r"activity is counted from ([\d.]+) to ([\d.]+) ns of the run's")
PARTITION_NOTE = re.compile(rf"each {PARTITION} counts with the ([\d.]+) mW of its own run")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Worst drop of one rail from the power grid analysis log of a sign-off run
def rail_drop(run, rail):
    path = os.path.join(run, "ir", f"{rail}.log")
    text = open(path).read()
    drop = re.search(r"^Worstcase IR drop:\s*([-\d.eE+]+) V", text, re.M)
    if not drop:
        raise ValueError(f"{path}: no worst-case IR drop line")
    return float(drop.group(1))


def supply_voltage(run):
    path = os.path.join(run, "ir", "VDD.log")
    supply = re.search(r"^Supply voltage\s*:\s*([-\d.eE+]+) V", open(path).read(), re.M)
    if not supply or float(supply.group(1)) <= 0:
        raise ValueError(f"{path}: no supply voltage line")
    return float(supply.group(1))


# The run must have judged the layout that is there now
def check_run(run, layout):
    report = json.load(open(os.path.join(run, "report.json")))
    recorded = {os.path.normpath(path): value for path, value in report.get("inputs", {}).items()}
    key = os.path.normpath(os.path.relpath(layout))
    if key not in recorded:
        raise ValueError(f"{run}/report.json lists no {key}")
    if recorded[key] != sha256(layout):
        raise ValueError(f"{run} judged another {key} than the one in the work tree")
    status = report.get("checks", {}).get("ir", {}).get("status")
    if status is None:
        raise ValueError(f"{run}/report.json has no ir check")
    return status, report


# The drops must rest on the power over the bench's workload window, which the goals judge
def power_basis(run, report):
    power = report.get("checks", {}).get("power")
    if not power or "figures" not in power:
        raise ValueError(f"{run}/report.json has no power check")
    window, partition = None, None
    for note in power.get("notes", []):
        found = WINDOW_NOTE.search(note)
        if found:
            window = (float(found.group(1)), float(found.group(2)))
        found = PARTITION_NOTE.search(note)
        if found:
            partition = float(found.group(1))
    if window is None:
        raise ValueError(f"{run}: the power averages the whole workload run, not the bench's workload window")
    return power["figures"]["power_mw"]["value"], window, partition


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", action="append", required=True, metavar="LEVEL=RUN:DEF",
                        help="a level, its sign-off run folder and the DEF that the run judged")
    parser.add_argument("--report", help="file for the result lines")
    args = parser.parse_args()

    lines = []
    passed = True
    try:
        totals = {rail: 0.0 for rail in RAILS}
        parts = {rail: [] for rail in RAILS}
        bases = {}
        for entry in args.run:
            level, _, rest = entry.partition("=")
            run, _, layout = rest.partition(":")
            if not level or not run or not layout:
                raise ValueError(f"cannot read --run {entry}")
            print(f"IR drop: {level} from {run}", flush=True)
            status, report = check_run(run, layout)
            power, window, partition = power_basis(run, report)
            bases[level] = (power, window, partition)
            supply = supply_voltage(run)
            for rail in RAILS:
                drop = rail_drop(run, rail)
                share = 100.0 * drop / supply
                totals[rail] += share
                parts[rail].append(f"{level} {1000 * drop:.3f} mV ({share:.3f}%)")
            counted = f", each {PARTITION} at {partition:.2f} mW" if partition is not None else ""
            lines.append(f"  {level}: sign-off ir check {status}, supply {supply:.2f} V, power {power:.3f} mW "
                         f"over {window[0] / 1e3:.3f} to {window[1] / 1e3:.3f} us{counted}")

        # Every level on one window, and each top on its partition's own figure
        if len({window for _, window, _ in bases.values()}) != 1:
            raise ValueError("the runs average different windows: " +
                             ", ".join(f"{level} {window}" for level, (_, window, _) in bases.items()))
        if PARTITION in bases:
            for level, (_, _, partition) in bases.items():
                if level != PARTITION and (partition is None or abs(partition - bases[PARTITION][0]) > 0.0051):
                    raise ValueError(f"{level} counted each {PARTITION} at {partition} mW, "
                                     f"its run draws {bases[PARTITION][0]:.3f} mW")
        results = []
        for rail in RAILS:
            rail_passed = totals[rail] <= LIMIT_PCT
            passed = passed and rail_passed
            results.append(f"{'PASS' if rail_passed else 'FAIL'}  IR drop {rail} summed {totals[rail]:.3f}% "
                           f"(limit {LIMIT_PCT:g}%): {' + '.join(parts[rail])}")
        lines = results + lines
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        passed = False
        lines = [f"FAIL  IR drop check could not run: {type(error).__name__}: {error}"]
    print("\n".join(lines), flush=True)
    if args.report:
        with open(args.report, "w") as channel:
            channel.write("\n".join(lines) + "\n")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
