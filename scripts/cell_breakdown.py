#!/usr/bin/env python3
"""Cell breakdown of a routed level"""

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_layout import LayoutError, read_def  # noqa: E402

# Units of the top by place: the bank stack between the partitions and the north strip
BANK_UNITS = re.compile(r"^(u_bank_c|u_bank_reader_c|u_bank_writer_c)")
NORTH_UNITS = re.compile(r"^(u_out_stage|u_cfg_port|u_align_ctrl|u_ref_timer)$")

# Cells that the layout adds, by the name that each step gives them
REPAIR_NAME = re.compile(r"^(rebuffer|fanout|load_slew|max_length|max_cap|split|wire)\d+$")
PORT_BUFFER_NAME = re.compile(r"^(input\d+|output\d+|\w+_buffer\d*)$")
HOLD_NAME = re.compile(r"^hold\d+$")
CLOCK_KINDS = [
    (re.compile(r"^clkbuf_"), "clock tree buffers"),
    (re.compile(r"_(launch|macro)_hook$"), "clock hooks at the banks' clock cells"),
    (re.compile(r"_(launch|macro|test)_pad\d*$"), "delay buffers at the banks' clock cells"),
    (re.compile(r"_balance\d*$"), "clock family balance buffers"),
    (re.compile(r"_bypass_delay\d*$"), "divider bypass delay buffers"),
]

START = time.monotonic()


def progress(message):
    print(f"[cells {time.monotonic() - START:5.1f} s] {message}", flush=True)


# Instance names of a synthesized netlist, flattened from its top module
def netlist_cells(path, top):
    try:
        text = open(path).read()
    except OSError as error:
        raise LayoutError(f"cannot read netlist {path}: {error.strerror}") from error
    modules = {}
    for match in re.finditer(r"^module\s+(\S+?)\s*\((.*?)^endmodule", text, re.S | re.M):
        instances = re.findall(r"^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", match.group(2), re.M)
        modules[match.group(1)] = [(kind, name.lstrip("\\")) for kind, name in instances
                                   if kind not in ("module", "input", "output", "inout", "wire", "assign")]
    if top not in modules:
        raise LayoutError(f"{path}: no module {top}")
    cells = {}
    stack = [(top, "")]
    while stack:
        module, prefix = stack.pop()
        for kind, name in modules[module]:
            if kind in modules:
                stack.append((kind, f"{prefix}{name}/"))
            else:
                cells[prefix + name] = kind
    return cells


def unit_of(name):
    unit = name.split("/")[0] if "/" in name else name
    return re.sub(r"^u_carrier\d+$", "u_carrier*", re.sub(r"_c\d+_\d+$", "_c*_*", unit))


# Source and sink units of a repair buffer, traced through the layout's own one-input cells
def route_of(name, layout, cells, added, drivers, loads):
    def one_input(component):
        master = layout.master_of(cells[component])
        return sum(1 for d in master.directions.values() if d == "INPUT") == 1

    component = name
    for _ in range(200):
        master = layout.master_of(cells[component])
        input_pins = [pin for pin, d in master.directions.items() if d == "INPUT"]
        net = loads.get((component, input_pins[0])) if input_pins else None
        driver = drivers.get(net)
        if driver is None:
            source = "none"
            break
        if driver[0] == "PIN":
            source = "port"
            break
        if layout.master_of(cells[driver[0]]).name.startswith(("sg13g2_tiehi", "sg13g2_tielo")):
            source = "constant"
            break
        if driver[0] in added and one_input(driver[0]):
            component = driver[0]
            continue
        source = unit_of(driver[0])
        break
    else:
        raise LayoutError(f"no source found for {name} after 200 cells")

    sinks = set()
    frontier = [name]
    seen = set()
    while frontier:
        component = frontier.pop()
        if component in seen:
            continue
        seen.add(component)
        master = layout.master_of(cells[component])
        for pin, direction in master.directions.items():
            if direction != "OUTPUT":
                continue
            for load, load_pin in layout.nets.get(loads.get((component, pin)), []):
                if (load, load_pin) == (component, pin):
                    continue
                if load == "PIN":
                    sinks.add("port")
                elif load in added and one_input(load):
                    frontier.append(load)
                else:
                    sinks.add(unit_of(load))
    return source, sinks


def place_of(unit):
    if unit in ("port", "constant", "none"):
        return {"none": "undriven"}.get(unit, unit)
    if unit == "u_carrier*":
        return "partition"
    if BANK_UNITS.match(unit):
        return "bank stack"
    if NORTH_UNITS.match(unit):
        return "north strip"
    return "other top logic"


def route_kind(source, sinks):
    if sinks == {source} and source not in ("port", "constant"):
        return f"within one unit ({place_of(source)})"
    places = {place_of(sink) for sink in sinks - {source}} or {place_of(source)}
    if len(places) > 1:
        return f"{place_of(source)} to several places"
    return f"{place_of(source)} to {places.pop()}"


# Zone of a cell by height: the port band, beside the partitions, the bank stack, the north strip
def zone_of(box, partition_bottom, partition_top, north_bottom):
    middle = (box[1] + box[3]) / 2
    if middle < partition_bottom:
        return "port band"
    if middle < partition_top:
        return "beside the partitions"
    if middle < north_bottom:
        return "bank stack"
    return "north strip"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=DEF",
                        help="an earlier stage's DEF, in flow order, to date the hold cells")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--north-region", default="north_hubs")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        progress(f"{args.level}: reading {args.netlist}")
        synthesized = netlist_cells(args.netlist, args.level)
        progress(f"{len(synthesized)} synthesized instances; reading {args.def_file}")
        layout = read_def(args.def_file, args.lef, nets=True)
        stages = []
        for entry in args.stage:
            name, _, path = entry.partition("=")
            if not path:
                raise LayoutError(f"--stage {entry}: expected NAME=DEF")
            progress(f"reading stage {name} from {path}")
            stage = read_def(path, args.lef)
            standard = [c.name for c in stage.components if stage.master_of(c).kind[:1] == ["CORE"]
                        and "SPACER" not in stage.master_of(c).kind]
            stages.append((name, set(standard), len(standard)))
        report = write_breakdown(args, layout, synthesized, stages)
    except (LayoutError, KeyError, IndexError) as error:
        print(f"cells: FAILED: {type(error).__name__}: {error}", flush=True)
        return 1
    progress(f"wrote {report}")
    return 0


# First stage whose layout holds a cell, or the ECO for a cell that only the final layout holds
def first_stage(name, stages):
    return next((stage for stage, names, _ in stages if name in names), "ECO")


def write_breakdown(args, layout, synthesized, stages):
    cells = {component.name: component for component in layout.components}
    blocks = [c for c in layout.components if layout.master_of(c).kind[0] == "BLOCK"]
    partitions = [layout.box(c) for c in blocks if not c.master.startswith("RM_")]
    if args.north_region in layout.regions and partitions:
        partition_bottom = min(box[1] for box in partitions)
        partition_top = max(box[3] for box in partitions)
        north_bottom = min(box[1] for box in layout.regions[args.north_region])
    else:
        partition_bottom = partition_top = north_bottom = None

    # Sort every component into its kind
    kinds = {}
    unknown = []
    added = set()
    added_kinds = {}
    for component in layout.components:
        master = layout.master_of(component)
        name = component.name
        # The repairs inside a unit name their cells in its hierarchy
        leaf = name.rsplit("/", 1)[-1]
        kind_words = master.kind
        if kind_words[0] == "BLOCK":
            kind = "SRAM macros" if master.name.startswith("RM_") else "partitions"
        elif kind_words[0] != "CORE":
            unknown.append(f"{name} ({master.name}, class {' '.join(kind_words)})")
            continue
        elif "SPACER" in kind_words:
            kind = "decap cells" if "decap" in master.name else "fillers"
        elif "WELLTAP" in kind_words:
            kind = "taps"
        elif "ANTENNACELL" in kind_words:
            kind = "antenna diodes at partition pins" if name.startswith("partition_diode") \
                else "antenna diodes from antenna repair"
        elif master.name.startswith(("sg13g2_tiehi", "sg13g2_tielo")):
            if name in synthesized:
                kind = "tie cells, synthesized"
            elif leaf.startswith("scan_lockup_"):
                kind = "tie cells at scan lockups"
            elif re.search(r"_share\d+$", leaf):
                kind = "tie cells shared among neighbouring loads"
            else:
                kind = "tie cells split off by repair"
        elif name in synthesized:
            kind = "synthesized logic"
        elif leaf.startswith("scan_lockup_"):
            kind = "scan lockup latches"
        elif PORT_BUFFER_NAME.match(leaf):
            kind = "port buffers"
        elif HOLD_NAME.match(leaf):
            kind = f"hold cells, {first_stage(name, stages)}"
        elif REPAIR_NAME.match(leaf):
            kind = "repair buffers"
        elif re.match(r"^remap\d+$", leaf):
            kind = "logic remapped by timing repair"
        else:
            kind = next((label for pattern, label in CLOCK_KINDS if pattern.search(name)), None)
            if kind is None:
                unknown.append(f"{name} ({master.name})")
                continue
        if kind not in ("partitions", "SRAM macros", "synthesized logic", "tie cells, synthesized", "fillers",
                        "decap cells"):
            added.add(name)
            row = "hold cells" if kind.startswith("hold cells") else kind
            added_kinds.setdefault(row, {}).setdefault(first_stage(name, stages), 0)
            added_kinds[row][first_stage(name, stages)] += 1
        entry = kinds.setdefault(kind, [0, 0.0])
        entry[0] += 1
        entry[1] += master.area
    if unknown:
        for line in unknown[:20]:
            print(f"unclassified: {line}", flush=True)
        raise LayoutError(f"{len(unknown)} components fit no kind")
    progress(f"{len(layout.components)} components in {len(kinds)} kinds")

    # Trace each repair buffer to the units it joins, and note where it stands
    drivers = {}
    loads = {}
    for net, pins in layout.nets.items():
        for component, pin in pins:
            loads[(component, pin)] = net
            if component == "PIN":
                if any(p.name == pin and p.direction == "INPUT" for p in layout.pins):
                    drivers[net] = ("PIN", pin)
                continue
            if component not in cells:
                raise LayoutError(f"net {net} names {component}, which is not a component")
            if layout.master_of(cells[component]).directions.get(pin) == "OUTPUT":
                drivers[net] = (component, pin)
    routes = {}
    zones = {}
    for name in sorted(added):
        if not REPAIR_NAME.match(name.rsplit("/", 1)[-1]):
            continue
        source, sinks = route_of(name, layout, cells, added, drivers, loads)
        kind = route_kind(source, sinks)
        area = layout.master_of(cells[name]).area
        entry = routes.setdefault(kind, [0, 0.0])
        entry[0] += 1
        entry[1] += area
        if partition_bottom is not None:
            zone = zone_of(layout.box(cells[name]), partition_bottom, partition_top, north_bottom)
            zones.setdefault((kind, zone), 0)
            zones[(kind, zone)] += 1
    progress(f"{sum(v[0] for v in routes.values())} repair buffers traced")

    missing = [name for name in synthesized if name not in cells]
    standard = {kind: value for kind, value in kinds.items() if kind not in ("partitions", "SRAM macros")}
    placed = {kind: value for kind, value in standard.items() if kind not in ("fillers", "decap cells")}
    placed_count = sum(v[0] for v in placed.values())
    placed_area = sum(v[1] for v in placed.values())

    lines = [f"Cells of {args.level} in {args.def_file}", ""]
    lines += table(["kind", "cells", "area um2", "share of cell area"],
                   [[kind, f"{count:,}", f"{area:,.0f}",
                     "" if kind in ("fillers", "decap cells") else f"{100 * area / placed_area:.1f}%"]
                    for kind, (count, area) in sorted(standard.items(), key=lambda item: -item[1][1])]
                   + [["placed cells, without fillers", f"{placed_count:,}", f"{placed_area:,.0f}", "100.0%"]])
    lines += ["", f"{len(synthesized):,} instances in the synthesized netlist, {len(missing):,} of them not in the "
              f"layout; blocks: " + ", ".join(f"{kinds[k][0]} {k}" for k in ("partitions", "SRAM macros")
                                               if k in kinds), ""]
    if "taps" not in kinds:
        lines += ["No tap cells: the kit's cells carry their own well ties.", ""]
    if routes:
        lines += ["Repair buffers by the units they join", ""]
        zone_names = [zone for zone in ["port band", "beside the partitions", "bank stack", "north strip"]
                      if any(z == zone and count for (_, z), count in zones.items())]
        header = ["route", "cells", "area um2"] + (zone_names if zones else [])
        rows = []
        for kind, (count, area) in sorted(routes.items(), key=lambda item: -item[1][0]):
            rows.append([kind, f"{count:,}", f"{area:,.0f}"]
                        + ([f"{zones.get((kind, zone), 0):,}" for zone in zone_names] if zones else []))
        lines += table(header, rows) + [""]
    if stages:
        lines += ["Standard cells without fillers after each stage", ""]
        lines += table(["stage", "cells"],
                       [["synthesis", f"{sum(1 for k in synthesized.values() if k.startswith('sg13g2_')):,}"]]
                       + [[name, f"{count:,}"] for name, _, count in stages]
                       + [["final", f"{placed_count:,}"]]) + [""]
        columns = [name for name, _, _ in stages] + ["ECO"]
        columns = [column for column in columns if any(column in row for row in added_kinds.values())]
        lines += ["Cells that the layout adds, by the stage that first holds them", ""]
        lines += table(["kind"] + columns,
                       [[kind] + [f"{counts.get(column, 0):,}" for column in columns]
                        for kind, counts in sorted(added_kinds.items(), key=lambda item: -sum(item[1].values()))])
        lines += [""]
    with open(args.report, "w") as channel:
        channel.write("\n".join(lines))
    print("\n".join(lines), flush=True)
    return args.report


# Table as reStructuredText
def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    def line(row):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


if __name__ == "__main__":
    sys.exit(main())
