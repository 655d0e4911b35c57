#!/usr/bin/env python3
"""Spare cell table"""

import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_floorplan import SPARE, Netlist, read_def, read_lef  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Write the spare cells of a layout as CSV")
    parser.add_argument("--def", dest="layout", required=True, help="the level's final DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Drop an old table first, so that a failed run leaves none behind
    if os.path.exists(args.out):
        os.remove(args.out)
    print(f"spare table: reading {args.layout}", flush=True)
    masters = {}
    for path in args.lef:
        read_lef(path, masters)
    design = read_def(args.layout)
    name = re.search(r"^DESIGN (\S+) ;", open(args.layout).read(), re.M)
    level = name.group(1) if name else "unnamed design"

    # Collect the spare cells by cluster
    spares = sorted((SPARE.match(n).group(1), n, c) for n, c in design["components"].items() if SPARE.match(n))
    if not spares:
        print(f"spare table: FAIL {args.layout} holds no spare cells")
        return 1
    unplaced = [n for _, n, c in spares if c[1] is None]
    unknown = sorted({c[0] for _, _, c in spares if c[0] not in masters})
    if unplaced or unknown:
        print(f"spare table: FAIL {len(unplaced)} spare cells unplaced, no LEF for {', '.join(unknown) or 'none'}")
        return 1
    netlist = Netlist(design, masters)

    # Write one row a cell, with the net on each input and output
    rows = []
    for index, inst, (master, x, y, orient) in spares:
        pins = masters[master]["pins"]
        connected = netlist.pins_of.get(inst, {})
        nets = []
        for direction in ("INPUT", "OUTPUT"):
            names = sorted(p for p, pin in pins.items() if pin["direction"] == direction and pin["use"] == "SIGNAL")
            nets.append(" ".join(f"{p}={connected.get(p, 'unconnected')}" for p in names))
        rows.append([f"spare_{index}", inst, master, f"{x:.3f}", f"{y:.3f}", orient] + nets)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    source = os.path.relpath(args.layout) if os.path.abspath(args.layout).startswith(os.getcwd()) else args.layout
    with open(args.out + ".part", "w", newline="") as handle:
        handle.write(f"# Spare cells of {level}, written by scripts/spare_table.py from {source}\n")
        writer = csv.writer(handle)
        writer.writerow(["cluster", "instance", "master", "x_um", "y_um", "orientation", "input_nets", "output_nets"])
        writer.writerows(rows)
    os.replace(args.out + ".part", args.out)
    clusters = len({r[0] for r in rows})
    print(f"spare table: {clusters} clusters, {len(rows)} cells of {level}, wrote {args.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, AttributeError) as error:
        print(f"spare table: FAIL {type(error).__name__}: {error}")
        sys.exit(1)
