#!/usr/bin/env python3
# Compare two files of endpoint hold slacks from scripts/endpoint_hold.tcl: the first view
# less the second at each endpoint that both list

import argparse
import statistics
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 2:
                raise SystemExit(f"FAIL  {path}:{number}: expected a pin and a slack, read '{line.strip()}'")
            try:
                slacks[fields[0]] = float(fields[1])
            except ValueError:
                raise SystemExit(f"FAIL  {path}:{number}: '{fields[1]}' is not a slack")
    if not slacks:
        raise SystemExit(f"FAIL  {path}: no endpoint")
    return slacks


def summary(label, pins, first, second):
    if not pins:
        return f"{label}: no endpoint"
    differences = [first[pin] - second[pin] for pin in pins]
    return (f"{label}: {len(pins)} endpoints, first less second {statistics.mean(differences):+.4f} ns "
            f"on the mean, {min(differences):+.4f} to {max(differences):+.4f} ns")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--near", type=float, action="append", default=[],
                        help="also summarize the endpoints under this slack in the first file, in ns")
    parser.add_argument("--show", type=int, default=3, help="endpoints listed at each end of the spread")
    args = parser.parse_args()

    first = read_slacks(args.first)
    second = read_slacks(args.second)
    common = sorted(pin for pin in first if pin in second)
    print(f"{args.first}: {len(first)} endpoints; {args.second}: {len(second)}; in both: {len(common)}")
    if not common:
        print("FAIL  no endpoint in both files")
        return 1
    print(summary("all", common, first, second))
    for bound in args.near:
        print(summary(f"under {bound} ns in the first", [pin for pin in common if first[pin] < bound],
                      first, second))
    ordered = sorted(common, key=lambda pin: first[pin] - second[pin])
    for pin in ordered[:args.show] + ordered[-args.show:]:
        print(f"  {pin}: {first[pin]:+.4f} against {second[pin]:+.4f} ns")
    print(f"worst: first {min(first.values()):+.4f} ns, second {min(second.values()):+.4f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
