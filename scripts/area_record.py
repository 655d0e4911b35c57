#!/usr/bin/env python3
"""Cell area by kind and stage"""

import argparse
import math
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_breakdown import netlist_cells  # noqa: E402
from def_layout import LayoutError, read_def  # noqa: E402

# Stage databases of a level, in flow order, and the group that each stage's growth counts to
STAGES = [
    ("floorplan", "1_floorplan", "synthesis"),
    ("scan swap", "2_scan_swap", "scan flops and lockups"),
    ("global placement", "3_global_place", "placement repair"),
    ("scan stitch", "4_scan_stitch", "scan flops and lockups"),
    ("detailed placement", "5_detail_place", "placement repair"),
    ("clock tree", "6_clock_tree", "repair at the clock tree"),
    ("global route", "7_global_route", "routing repair"),
    ("detailed route", "8_detail_route", "routing repair"),
    ("ECO stage", "9_eco", "routing repair"),
]
GROUPS = ["synthesis", "scan flops and lockups", "placement repair", "clock tree", "repair at the clock tree",
          "hold repair", "routing repair", "functional ECO"]

KINDS = ["logic", "registers", "clock gates", "clock tree", "hold buffers", "repair buffers", "tie cells",
         "antenna diodes"]
KIND_LABELS = {
    "logic": "logic",
    "registers": "registers (flops, latches)",
    "clock gates": "clock gates",
    "clock tree": "clock tree (cells on clock nets)",
    "hold buffers": "hold buffers and delay cells",
    "repair buffers": "repair, port and tree buffers",
    "tie cells": "tie cells",
    "antenna diodes": "antenna diodes",
}

REGISTER_MASTER = re.compile(r"^sg13g2_(s?df|dl[lh])")
GATE_MASTER = re.compile(r"^sg13g2_s?lgcp")
TIE_MASTER = re.compile(r"^sg13g2_tie(hi|lo)$")
DELAY_MASTER = re.compile(r"^sg13g2_dlygate")
HOLD_NAME = re.compile(r"^hold\d+$")
LOGIC_NAME = re.compile(r"^(remap\d+|eco\d+_c\d+)$")
REPAIR_NAME = re.compile(r"^(rebuffer|fanout|load_slew|max_length|max_cap|split|wire|input|output)\d+$"
                         r"|_buffer\d*$|_tree_\d+$|^eco\d+_(isolate|fanout)\d+$")

# Pins that take a clock, by master, and the inputs that a clock passes through
CLOCK_PINS = [
    (re.compile(r"^sg13g2_(s?df|s?lgcp)"), {"CLK"}),
    (re.compile(r"^sg13g2_dlh"), {"GATE"}),
    (re.compile(r"^sg13g2_dll"), {"GATE_N"}),
    (re.compile(r"^RM_"), {"A_CLK", "B_CLK"}),
    (re.compile(r"^rxa_carrier$"), {"clk_ref", "clk_div2", "clk_div4", "rx_clk"}),
]
CLOCK_PATH = [
    (re.compile(r"^sg13g2_(buf|inv|dlygate)"), ["A"]),
    (re.compile(r"^sg13g2_mux2"), ["A0", "A1"]),
]

START = time.monotonic()


def progress(message):
    print(f"[area {time.monotonic() - START:5.1f} s] {message}", flush=True)


# Cells on clock nets: back from every clock pin through buffers, inverters,
# delay cells and muxes, and on from each net found through the same cells, which
# also takes in clock outputs and tree buffers left without loads
def clock_cells(layout):
    cells = {component.name: component for component in layout.components}
    net_of = {}
    driver = {}
    inputs = {pin.name for pin in layout.pins if pin.direction == "INPUT"}
    for net, pins in layout.nets.items():
        for component, pin in pins:
            net_of[(component, pin)] = net
            if component == "PIN":
                if pin in inputs:
                    driver[net] = None
            elif layout.master_of(cells[component]).directions.get(pin) == "OUTPUT":
                driver[net] = component

    def path_pins(name):
        return next((pins for pattern, pins in CLOCK_PATH if pattern.match(cells[name].master)), [])

    def output_net(name):
        master = layout.master_of(cells[name])
        return [net_of[(name, pin)] for pin, way in master.directions.items()
                if way == "OUTPUT" and (name, pin) in net_of]

    pending = []
    for component in layout.components:
        for pattern, pins in CLOCK_PINS:
            if pattern.match(component.master):
                pending += [net_of[(component.name, pin)] for pin in pins if (component.name, pin) in net_of]
    found = set()
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        name = driver.get(net)
        if name is not None and path_pins(name):
            found.add(name)
            pending += [net_of[(name, pin)] for pin in path_pins(name) if (name, pin) in net_of]
        for load, pin in layout.nets[net]:
            if load != "PIN" and pin in path_pins(load):
                found.add(load)
                pending += output_net(load)
    return found


def kind_of(component, master, synthesized, on_clock):
    name = component.name
    leaf = name.rsplit("/", 1)[-1]
    kind = master.kind
    if kind[0] == "BLOCK":
        return "SRAMs" if master.name.startswith("RM_") else "partitions"
    if kind[0] != "CORE":
        return None
    if "SPACER" in kind:
        return "fill"
    if "WELLTAP" in kind:
        return "taps"
    if "ANTENNACELL" in kind:
        return "antenna diodes"
    if TIE_MASTER.match(master.name):
        return "tie cells"
    if REGISTER_MASTER.match(master.name):
        return "registers"
    if GATE_MASTER.match(master.name):
        return "clock gates"
    if name in on_clock:
        return "clock tree"
    if HOLD_NAME.match(leaf) or DELAY_MASTER.match(master.name):
        return "hold buffers"
    if name in synthesized or LOGIC_NAME.match(leaf):
        return "logic"
    if REPAIR_NAME.search(leaf):
        return "repair buffers"
    return None


# Count and area of each kind in one database, with die and blocks for the utilization
def measure(path, lefs, synthesized):
    layout = read_def(path, lefs, nets=True)
    on_clock = clock_cells(layout)
    totals = {}
    unknown = []
    for component in layout.components:
        master = layout.master_of(component)
        kind = kind_of(component, master, synthesized, on_clock)
        if kind is None:
            unknown.append(f"{component.name} ({master.name})")
            continue
        entry = totals.setdefault(kind, [0, 0.0])
        entry[0] += 1
        entry[1] += master.area
    if unknown:
        for line in unknown[:20]:
            print(f"unclassified: {line}", flush=True)
        raise LayoutError(f"{path}: {len(unknown)} cells fit no kind")
    return layout.die, totals


def cell_total(totals):
    return [sum(totals.get(kind, [0, 0.0])[i] for kind in KINDS + ["taps"]) for i in (0, 1)]


def utilization(die, totals, margins):
    core = (die[2] - die[0] - 2 * margins[0]) * (die[3] - die[1] - 2 * margins[1])
    free = core - totals.get("partitions", [0, 0.0])[1]
    return (cell_total(totals)[1] + totals.get("SRAMs", [0, 0.0])[1]) / free, free


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(f"{cell:<{width}}" if i == 0 else f"{cell:>{width}}"
                               for i, (cell, width) in enumerate(zip(row, widths))))
    return lines + [rule, ""]


def stages_report(args):
    progress(f"{args.level}: reading {args.netlist}")
    synthesized = netlist_cells(args.netlist, args.level)
    steps = [(label, os.path.join(args.build, args.level, f"{stem}.def"), group) for label, stem, group in STAGES]
    if args.eco:
        steps.append(("functional ECO", args.eco, "functional ECO"))

    measured = []
    for label, path, group in steps:
        die, totals = measure(path, args.lef, synthesized)
        count, area = cell_total(totals)
        progress(f"{label}: {count:,} cells, {area:,.0f} um2 from {path}")
        measured.append((label, group, die, totals))

    # Check that the floorplan holds the netlist's cells as they are
    first = measured[0][3]
    standard = sum(1 for master in synthesized.values() if master.startswith("sg13g2_"))
    if cell_total(first)[0] != standard:
        raise LayoutError(f"the floorplan holds {cell_total(first)[0]} cells, the netlist {standard}")

    # Kinds at the final database
    final = measured[-1][3]
    final_count, final_area = cell_total(final)
    lines = [f"Cell area of {args.level} by kind in {steps[-1][1]}", ""]
    rows = [[KIND_LABELS[kind], f"{final.get(kind, [0])[0]:,}", f"{final.get(kind, [0, 0.0])[1]:,.0f}",
             f"{100 * final.get(kind, [0, 0.0])[1] / final_area:.1f}%"] for kind in KINDS]
    rows.append(["standard cells", f"{final_count:,}", f"{final_area:,.0f}", "100.0%"])
    for kind in ("SRAMs", "partitions", "taps", "fill"):
        if kind in final:
            rows.append([f"{kind} (not in the cell area)" if kind != "taps" else kind,
                         f"{final[kind][0]:,}", f"{final[kind][1]:,.0f}", ""])
    lines += table(["kind", "cells", "area um2", "share"], rows)

    # Growth of each step, split into clock, hold and other cells
    lines += [f"Cell area of {args.level} after each stage, and what it added", ""]
    groups = {group: [0, 0.0] for group in GROUPS}
    rows = []
    previous = {}
    for label, group, die, totals in measured:
        count, area = cell_total(totals)
        added = {kind: [totals.get(kind, [0, 0.0])[i] - previous.get(kind, [0, 0.0])[i] for i in (0, 1)]
                 for kind in KINDS}
        clock = [added["clock tree"][i] for i in (0, 1)]
        hold = [added["hold buffers"][i] for i in (0, 1)]
        rest = [sum(added[kind][i] for kind in KINDS) - clock[i] - hold[i] for i in (0, 1)]
        clock_group = group if group in ("synthesis", "functional ECO") else "clock tree"
        for name, (cells, part_area) in [(group, rest), ("hold repair", hold), (clock_group, clock)]:
            groups[name][0] += cells
            groups[name][1] += part_area
        rows.append([label, f"{count:,}", f"{area:,.0f}", f"{area - cell_total(previous)[1]:+,.0f}",
                     f"{clock[1]:+,.0f}", f"{hold[0]:+,}", f"{hold[1]:+,.0f}", f"{rest[1]:+,.0f}"])
        previous = totals
    lines += table(["stage", "cells", "area um2", "added", "clock", "hold cells", "hold", "other"], rows)

    lines += [f"Growth of {args.level} by step, against the final cell area", ""]
    rows = [[group, f"{cells:+,}", f"{area:+,.0f}", f"{100 * area / final_area:.1f}%"]
            for group, (cells, area) in groups.items() if cells or abs(area) > 0.5]
    rows.append(["final", f"{final_count:,}", f"{final_area:,.0f}", "100.0%"])
    lines += table(["step", "cells", "area um2", "share"], rows)

    margins = (args.margins[0], args.margins[1])
    lines += [f"Utilization of {args.level}: cells and own SRAMs over the core"
              + (" less the partition outlines" if "partitions" in final else ""), ""]
    rows = []
    for label, (_, _, die, totals) in (("floorplan", measured[0]), ("final", measured[-1])):
        share, free = utilization(die, totals, margins)
        rows.append([label, f"{die[2] - die[0]:.2f} x {die[3] - die[1]:.2f}", f"{free:,.0f}",
                     f"{cell_total(totals)[1]:,.0f}", f"{totals.get('SRAMs', [0, 0.0])[1]:,.0f}",
                     f"{100 * share:.1f}%"])
    lines += table(["database", "die um", "core um2", "cells um2", "SRAMs um2", "utilization"], rows)
    if first.get("SRAMs", [0])[0] != final.get("SRAMs", [0])[0]:
        raise LayoutError("the floorplan and the final database hold different SRAMs")
    return lines


# Rows of the core that give a utilization nearest the target, with their neighbours
def outline_report(args):
    partitions = args.partitions[0] * args.partitions[1] * args.partitions[2] if args.partitions else 0.0
    lines = [f"Outline of {args.level} at {100 * args.target:.0f}%: {args.cells:,.0f} um2 of cells and "
             f"{args.srams:,.0f} um2 of SRAMs over a core {args.core_width:.2f} um wide"
             + (f" less {partitions:,.0f} um2 of partitions" if partitions else ""), ""]
    placed = args.cells + args.srams
    needed = placed / args.target + partitions
    exact = needed / args.core_width / args.row_height
    best = min(range(math.floor(exact) - 1, math.ceil(exact) + 2),
               key=lambda rows: abs(placed / (args.core_width * rows * args.row_height - partitions)
                                    - args.target))
    progress(f"{args.level}: {exact:.2f} rows would give {100 * args.target:.0f}%, nearest is {best}")
    table_rows = []
    for rows in range(best - 2, best + 3):
        core_height = rows * args.row_height
        free = args.core_width * core_height - partitions
        die_height = core_height + 2 * args.margin_y
        mark = " (taken)" if rows == best else ""
        table_rows.append([f"{rows}{mark}", f"{core_height:.2f}", f"{die_height:.2f}", f"{free:,.0f}",
                           f"{100 * placed / free:.2f}%"])
    lines += table(["rows", "core height um", "die height um", "free core um2", "utilization"], table_rows)
    core_height = best * args.row_height
    free = args.core_width * core_height - partitions
    die = (args.core_width + 2 * args.margin_x, core_height + 2 * args.margin_y)
    lines += [f"die {die[0]:.2f} x {die[1]:.2f} um ({die[0] * die[1]:,.0f} um2), core {args.core_width:.2f} x "
              f"{core_height:.2f} um, {100 * placed / free:.1f}%"]
    if args.stack:
        strip = core_height - sum(args.stack)
        lines += [f"column stack {sum(args.stack):.2f} um, north strip {strip:.2f} um"]
    if args.grown_from:
        synthesized, final = args.grown_from
        grown = args.cells * final / synthesized
        lines += [f"estimate at the final database: {grown:,.0f} um2 of cells (x {final / synthesized:.4f}), "
                  f"{100 * (grown + args.srams) / free:.1f}%"]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    stages = commands.add_parser("stages", help="kinds and stage growth of a built level")
    stages.add_argument("--level", required=True)
    stages.add_argument("--build", required=True, help="build directory with LEVEL/N_stage.def")
    stages.add_argument("--netlist", required=True, help="synthesized netlist")
    stages.add_argument("--eco", help="DEF of a functional ECO on the final database")
    stages.add_argument("--margins", type=float, nargs=2, required=True, metavar=("X", "Y"))
    stages.add_argument("--lef", action="append", default=[])
    outline = commands.add_parser("outline", help="rows of a core at a target utilization")
    outline.add_argument("--level", required=True)
    outline.add_argument("--cells", type=float, required=True, help="standard-cell area, um2")
    outline.add_argument("--srams", type=float, required=True, help="area of the level's own SRAMs, um2")
    outline.add_argument("--partitions", type=float, nargs=3, metavar=("COUNT", "WIDTH", "HEIGHT"),
                         help="partition outlines that the core leaves out")
    outline.add_argument("--core-width", type=float, required=True)
    outline.add_argument("--margin-x", type=float, required=True)
    outline.add_argument("--margin-y", type=float, required=True)
    outline.add_argument("--row-height", type=float, default=3.78)
    outline.add_argument("--target", type=float, default=0.56)
    outline.add_argument("--stack", type=float, nargs="*", help="heights of a column below the north strip")
    outline.add_argument("--grown-from", type=float, nargs=2, metavar=("SYNTHESIZED", "FINAL"),
                         help="cell areas of an earlier release, to estimate the final area")
    for command in (stages, outline):
        command.add_argument("--report", help="file for the tables")
    args = parser.parse_args()

    try:
        lines = stages_report(args) if args.command == "stages" else outline_report(args)
    except (LayoutError, KeyError, OSError) as error:
        print(f"area: FAILED: {type(error).__name__}: {error}", flush=True)
        return 1
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as channel:
            channel.write(text)
        progress(f"wrote {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
