#!/usr/bin/env python3
"""Hold-buffer share and utilization of a routed level"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from check_floorplan import read_settings  # noqa: E402

# Instances that hold repair inserts are named hold<N>; delay cells count wherever they stand,
# except a spare delay cell whose output is still open
HOLD_NAME = re.compile(r"(^|/)hold\d+$")
HOLD_MASTER = re.compile(r"^sg13g2_dlygate")
SPARE_NAME = re.compile(r"(^|/)spare_\d+_")
HOLD_LIMIT = 0.10

# The top and its derivative are also held to the project's own goal, which release 1.1 met at
# 2.01%, because hold buffers find little room in a core started at 56%
HOLD_GOAL = {"rxa_top": 0.025, "rxa_top_b1k": 0.025}

UTILIZATION_START = 0.56
UTILIZATION_TOLERANCE = 0.01


def read_masters(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([\w ]+?)\s*;", body)
            if not size or not kind:
                raise ValueError(f"{path}: macro {name} has no SIZE or CLASS")
            masters[name] = (kind.group(1).split(), float(size.group(1)) * float(size.group(2)))
    return masters


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")
    components = re.findall(r"^\s*- (\S+) (\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        raise ValueError(f"{path}: {len(components)} components read, {section.group(1)} declared")
    # Nets only tell a spare delay cell in use from an idle one
    nets = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.S | re.M)
    spare_delays = [n for n, m in components if SPARE_NAME.search(n) and HOLD_MASTER.match(m)]
    if not nets and spare_delays:
        raise ValueError(f"{path}: no NETS section to tell whether {spare_delays[0]} is in use")
    connected = set(re.findall(r"\( (\S+) X \)", nets.group(2))) if nets else set()
    return die, components, connected


def cell_areas(components, masters, connected):
    totals = {"cells": 0.0, "spacers": 0.0, "blocks": {}, "hold": 0.0, "hold_count": 0, "count": 0}
    for name, master in components:
        if master not in masters:
            raise ValueError(f"no LEF for {master} of {name}")
        kind, area = masters[master]
        if kind[0] == "BLOCK":
            totals["blocks"].setdefault(master, [0, 0.0])
            totals["blocks"][master][0] += 1
            totals["blocks"][master][1] += area
        elif kind[0] == "CORE" and "SPACER" in kind:
            totals["spacers"] += area
        elif kind[0] == "CORE":
            totals["cells"] += area
            totals["count"] += 1
            spare = SPARE_NAME.search(name.replace("\\", "")) and name not in connected
            if HOLD_NAME.search(name.replace("\\", "")) or (HOLD_MASTER.match(master) and not spare):
                totals["hold"] += area
                totals["hold_count"] += 1
        else:
            raise ValueError(f"{name} is a {' '.join(kind)} cell ({master}), which neither check counts")
    return totals


# Core as the floorplan makes it: the die less the level's margins
def core_area(die, settings):
    width = die[2] - die[0] - 2 * float(settings["core_margin_x"])
    height = die[3] - die[1] - 2 * float(settings["core_margin_y"])
    return width * height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", required=True, choices=["hold", "utilization"])
    parser.add_argument("--level", required=True, choices=["rxa_carrier", *HOLD_GOAL])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--partition", help="master of the partition, whose outline leaves the core")
    parser.add_argument("--carrier-lef", help="the partition's abstract, which the top's settings name")
    parser.add_argument("--report", help="file for the result line")
    args = parser.parse_args()

    print(f"{args.level}: {args.check} from {args.def_file}", flush=True)
    lines = []
    try:
        masters = read_masters(args.lef)
        die, components, connected = read_def(args.def_file)
        totals = cell_areas(components, masters, connected)
        if totals["count"] == 0:
            raise ValueError("no standard cells")
        if args.check == "hold":
            share = totals["hold"] / totals["cells"]
            passed = share < HOLD_LIMIT
            line = (f"{args.level} hold buffers {totals['hold_count']} cells, {totals['hold']:.0f} um2 of "
                    f"{totals['cells']:.0f} um2 standard-cell area: {100 * share:.2f}% (specification's limit "
                    f"under {100 * HOLD_LIMIT:.0f}%)")

            # Judge the top against the goal as well, on a line of its own
            goal = HOLD_GOAL.get(args.level)
            if goal is not None:
                lines.append((share <= goal, f"{args.level} hold buffers {100 * share:.2f}% of standard-cell "
                                            f"area (project's goal at most {100 * goal:.1f}%)"))
        else:
            partition_area = 0.0
            own_blocks = 0.0
            for master, (count, area) in totals["blocks"].items():
                if master == args.partition:
                    partition_area += area
                else:
                    own_blocks += area
            if args.partition and partition_area == 0.0:
                raise ValueError(f"no instance of the partition {args.partition}")
            settings = read_settings(args.level, args.carrier_lef)
            free = core_area(die, settings) - partition_area
            utilization = (totals["cells"] + own_blocks) / free
            passed = utilization >= UTILIZATION_START - UTILIZATION_TOLERANCE
            line = (f"{args.level} utilization {100 * utilization:.1f}%: {totals['cells']:.0f} um2 of cells and "
                    f"{own_blocks:.0f} um2 of SRAM over {free:.0f} um2 of core"
                    + (f" outside {partition_area:.0f} um2 of partitions" if args.partition else "")
                    + f" (start {100 * UTILIZATION_START:.0f}%, at least "
                    f"{100 * (UTILIZATION_START - UTILIZATION_TOLERANCE):.0f}% in the final layout)")
    except (OSError, ValueError, AttributeError, KeyError, RuntimeError) as error:
        passed = False
        line = f"{args.level} {args.check} check could not run: {type(error).__name__}: {error}"
        lines = []
    lines.insert(0, (passed, line))
    results = [f"{'PASS' if ok else 'FAIL'}  {text}" for ok, text in lines]
    print("\n".join(results), flush=True)
    if args.report:
        with open(args.report, "w") as channel:
            channel.write("\n".join(results) + "\n")
    return 0 if all(ok for ok, _ in lines) else 1


if __name__ == "__main__":
    sys.exit(main())
