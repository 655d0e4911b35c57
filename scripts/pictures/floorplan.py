#!/usr/bin/env python3
"""Floorplan picture of a placed level"""

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from def_layout import LayoutError, read_def  # noqa: E402
from pictures.canvas import HATCHED, HOLLOW, Canvas, text_width  # noqa: E402

# Pin groups of each level: pattern on the pin name, and the label that the group gets
PIN_GROUPS = {
    "rxa_carrier": [
        (r"^rx_", "receive port"),
        (r"^(cfg_sel|cfg_write|cfg_addr|cfg_wdata)", "configuration write"),
        (r"^cfg_rdata", "configuration read data"),
        (r"^ref_time_gray", "reference time, Gray code"),
        (r"^(clk_|rst_)", "clocks and resets"),
        (r"^smp_", "samples out"),
        (r"^scan_", "scan"),
    ],
    "rxa_top": [
        (r"^rx(\d)_", "receive port {0}"),
        (r"^cfg_in_", "configuration in"),
        (r"^cfg_out_", "configuration out"),
        (r"^out_data\[(\d+)\]", "out_data lane {lane}"),
        (r"^out_timestamp\[(\d+)\]", "out_timestamp"),
        (r"^(out_valid|out_ready|out_frame|rst_n|clk_ref|clk_div4_out)$", "clocks, reset, output handshake"),
        (r"^frame_sync$", "frame_sync"),
        (r"^scan_(mode|en|in)", "scan in"),
        (r"^scan_out", "scan out"),
    ],
}

# Cell colours by unit, in the order of the legend; other cells are the flow's own
UNIT_COLOURS = [0x4e79a7, 0xf28e2b, 0x59a14f, 0xb07aa1, 0xe15759, 0x76b7b2, 0xedc948, 0x9c755f, 0xff9da7,
                0x86bc86]
FLOW_CELL_COLOUR = 0x9a9a9a
PARTITION_COLOUR = 0x1f4e9a
SRAM_COLOUR = 0xc0620a
REGION_COLOURS = [0x008000, 0xb00060, 0x6000c0]
PIN_COLOURS = {"INPUT": 0xc00000, "OUTPUT": 0x0040c0, "INOUT": 0x606060}


START = time.monotonic()


def progress(message):
    print(f"[floorplan {time.monotonic() - START:5.1f} s] {message}", flush=True)


# Unit of a cell: its first hierarchy level with carrier and bank numbers folded
def unit_of(name):
    if "/" not in name:
        return None
    unit = name.split("/")[0]
    unit = re.sub(r"_c\d+_\d+$", "_c*_*", unit)
    return re.sub(r"^u_carrier\d+$", "u_carrier*", unit)


def pin_side(pin, die):
    distances = {"west": pin.x - die[0], "east": die[2] - pin.x, "south": pin.y - die[1], "north": die[3] - pin.y}
    return min(distances, key=distances.get)


def pin_group(level, name):
    for pattern, label in PIN_GROUPS[level]:
        match = re.match(pattern, name)
        if match:
            if "{lane}" in label:
                return label.format(lane=int(match.group(1)) // 32)
            return label.format(*match.groups())
    return re.sub(r"\[\d+\]$", "", name)


# Runs of pins of one group along one side, split where a gap exceeds a fortieth of the side
def pin_runs(pins, die):
    runs = {}
    for side, group, pin in pins:
        along = pin.x if side in ("south", "north") else pin.y
        runs.setdefault((side, group), []).append((along, pin))
    split = []
    for (side, group), members in runs.items():
        members.sort(key=lambda item: item[0])
        length = (die[2] - die[0]) if side in ("south", "north") else (die[3] - die[1])
        current = [members[0]]
        for item in members[1:]:
            if item[0] - current[-1][0] > length / 40:
                split.append((side, group, current))
                current = []
            current.append(item)
        split.append((side, group, current))
    return split


def bus_range(pins):
    bases = {re.sub(r"\[\d+\]$", "", pin.name) for _, pin in pins}
    bits = [int(m.group(1)) for _, pin in pins for m in [re.search(r"\[(\d+)\]$", pin.name)] if m]
    if len(bases) == 1 and len(bits) == len(pins) and len(bits) > 1:
        return f"[{max(bits)}:{min(bits)}]"
    return ""


# Stack labels along a side in tiers so that none overlaps its neighbour
def tiers(labels, gap):
    ends = []
    placed = []
    for start, end, label in sorted(labels, key=lambda item: item[0]):
        for tier, last in enumerate(ends):
            if start > last + gap:
                ends[tier] = end
                break
        else:
            tier = len(ends)
            ends.append(end)
        placed.append((tier, start, end, label))
    return placed


def outline_styles(canvas, layout, faint=False):
    canvas.style("partition", PARTITION_COLOUR, fill=0xe0e8f8 if faint else 0xc8d8f0,
                 pattern=HOLLOW if faint else HATCHED, width=2)
    canvas.style("sram", SRAM_COLOUR, fill=0xf5c89a, pattern=HOLLOW if faint else HATCHED, width=2)
    for index, name in enumerate(sorted(layout.regions)):
        canvas.style(f"region {name}", REGION_COLOURS[index % len(REGION_COLOURS)], pattern=HOLLOW, width=3,
                     line_style=2)
    canvas.style("core", 0x404040, pattern=HOLLOW, width=1, line_style=1)
    canvas.style("die", 0x000000, pattern=HOLLOW, width=2)


def label_styles(canvas, layout):
    canvas.style("background", 0xffffff)
    for index, name in enumerate(sorted(layout.regions)):
        canvas.style(f"region label {name}", REGION_COLOURS[index % len(REGION_COLOURS)])
    canvas.style("block label", 0x102040, width=2)
    canvas.style("label", 0x000000, width=1)


# Die, core, blocks and placement regions, each named
def draw_outlines(canvas, layout, text_size, label_background=False):
    canvas.box("core", layout.core())
    canvas.box("die", layout.die)
    for component in layout.components:
        master = layout.master_of(component)
        if master.kind[0] != "BLOCK":
            continue
        box = layout.box(component)
        canvas.box("sram" if master.name.startswith("RM_") else "partition", box)
        name = component.name.split("/")[0]
        size = min(2.0 * text_size, (box[3] - box[1]) / 4, (box[2] - box[0]) / max(len(name), 1) / 0.8)
        canvas.text("block label", name, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, size, "center", "center",
                    background=label_background)
        canvas.text("label", master.name, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2 - 1.2 * size,
                    0.6 * size, "center", "center", background=label_background)

    for name in sorted(layout.regions):
        for box in layout.regions[name]:
            canvas.box(f"region {name}", box)
        box = layout.regions[name][0]
        label = f"{name} region"
        if box[2] - box[0] > text_width(label, text_size) + 2 * text_size:
            canvas.text(f"region label {name}", label, box[0] + text_size, box[3] - 0.5 * text_size, text_size,
                        "left", "top", background=True)
        else:
            canvas.text(f"region label {name}", label, (box[0] + box[2]) / 2, box[3] + 0.5 * text_size, text_size,
                        "center", "bottom", background=True)


def draw(level, layout, text_size):
    die = layout.die
    core = layout.core()
    canvas = Canvas()

    # Sort the cells into units, blocks and the flow's own cells
    units = {}
    flow_cells = []
    blocks = []
    for component in layout.components:
        master = layout.master_of(component)
        if master.kind[0] == "BLOCK":
            blocks.append(component)
            continue
        if master.kind[0] == "CORE" and "SPACER" in master.kind:
            continue
        unit = unit_of(component.name)
        if unit is None:
            flow_cells.append(layout.box(component))
        else:
            units.setdefault(unit, []).append(layout.box(component))
    ranked = sorted(units, key=lambda unit: -len(units[unit]))
    if len(ranked) > len(UNIT_COLOURS):
        for unit in ranked[len(UNIT_COLOURS):]:
            flow_cells.extend(units.pop(unit))
        progress(f"{len(ranked) - len(UNIT_COLOURS)} small units drawn with the flow's cells")
        ranked = ranked[:len(UNIT_COLOURS)]
    progress(f"{sum(len(v) for v in units.values())} cells in {len(units)} units, {len(flow_cells)} flow cells, "
             f"{len(blocks)} blocks")

    # Make the styles, bottom to top
    canvas.style("flow cells", FLOW_CELL_COLOUR)
    for unit, colour in zip(ranked, UNIT_COLOURS):
        canvas.style(unit, colour)
    outline_styles(canvas, layout)
    for direction, colour in PIN_COLOURS.items():
        canvas.style(f"pin {direction}", colour)
    label_styles(canvas, layout)

    # Draw the cells, then the blocks and outlines over them
    canvas.boxes("flow cells", flow_cells)
    for unit in ranked:
        canvas.boxes(unit, units[unit])
    draw_outlines(canvas, layout, text_size)

    # Draw each signal pin as a tick out of its edge, and name each group of pins
    signal_pins = [pin for pin in layout.pins if pin.use not in ("POWER", "GROUND")]
    tick = 0.8 * text_size
    sided = [(pin_side(pin, die), pin_group(level, pin.name), pin) for pin in signal_pins]
    for side, _, pin in sided:
        half = max(pin.shape[2] - pin.shape[0], 0.25 * text_size / 2) / 2
        style = f"pin {pin.direction if pin.direction in PIN_COLOURS else 'INOUT'}"
        if side == "south":
            canvas.box(style, (pin.x - half, die[1] - tick, pin.x + half, die[1]))
        elif side == "north":
            canvas.box(style, (pin.x - half, die[3], pin.x + half, die[3] + tick))
        elif side == "west":
            canvas.box(style, (die[0] - tick, pin.y - half, die[0], pin.y + half))
        else:
            canvas.box(style, (die[2], pin.y - half, die[2] + tick, pin.y + half))
    runs = pin_runs(sided, die)
    progress(f"{len(signal_pins)} signal pins in {len(runs)} labelled groups")

    by_side = {}
    for side, group, members in runs:
        first, last = members[0][0], members[-1][0]
        label = f"{group}{bus_range(members) if group.startswith(('out_timestamp',)) else ''}, {side}"
        by_side.setdefault(side, []).append((first, last, label, len(members)))
    for side, labels in by_side.items():
        if side in ("south", "north"):
            spans = []
            for first, last, label, count in labels:
                middle = (first + last) / 2
                width = text_width(label, text_size)
                spans.append((middle - width / 2, middle + width / 2, (first, last, label, count)))
            for tier, start, end, (first, last, label, count) in tiers(spans, text_size):
                offset = tick + 0.6 * text_size + tier * 1.4 * text_size
                if side == "south":
                    y = die[1] - offset
                    valign = "top"
                    bracket = die[1] - tick - 0.2 * text_size
                else:
                    y = die[3] + offset
                    valign = "bottom"
                    bracket = die[3] + tick + 0.2 * text_size
                canvas.text("label", label, (start + end) / 2, y, text_size, "center", valign)
                if count > 1:
                    canvas.line("label", [(first, bracket), (last, bracket)], 0.15 * text_size)
        else:
            for first, last, label, count in labels:
                middle = (first + last) / 2
                x = die[0] - tick - 0.4 * text_size if side == "west" else die[2] + tick + 0.4 * text_size
                canvas.text("label", label, x, middle, text_size, "right" if side == "west" else "left", "center")
                if count > 1:
                    bracket = die[0] - tick - 0.2 * text_size if side == "west" else die[2] + tick + 0.2 * text_size
                    canvas.line("label", [(bracket, first), (bracket, last)], 0.15 * text_size)

    # Add the legend and the outline's sizes below the picture
    legend_y = canvas.extent.bottom - 1.5 * text_size
    x = die[0]
    entries = [(unit, unit) for unit in ranked] + [("flow cells", "cells outside the units (repair, clock tree, ports)")]
    for style, label in entries:
        width = text_width(label, text_size)
        if x + 1.5 * text_size + width > die[2]:
            x = die[0]
            legend_y -= 1.6 * text_size
        canvas.box(style, (x, legend_y - text_size, x + text_size, legend_y))
        canvas.text("label", label, x + 1.4 * text_size, legend_y - text_size / 2, text_size, "left", "center")
        x += 2.5 * text_size + width
    legend_y -= 2.2 * text_size
    canvas.text("label", f"{level}: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, core "
                f"{core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um (dashed), "
                f"{len(signal_pins)} signal pins (red in, blue out)", die[0], legend_y, text_size, "left", "top")
    return canvas


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(PIN_GROUPS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=2400)
    args = parser.parse_args()

    try:
        progress(f"{args.level}: reading {args.def_file}")
        layout = read_def(args.def_file, args.lef)
        progress(f"{len(layout.components)} components, {len(layout.pins)} pins, {len(layout.regions)} regions")
        die_width = layout.die[2] - layout.die[0]
        text_size = 16.0 * die_width / (0.8 * args.width)
        canvas = draw(args.level, layout, text_size)
        width, height = canvas.save(args.out, args.width, 2 * text_size)
    except (LayoutError, KeyError) as error:
        print(f"floorplan: FAILED: {error}", flush=True)
        return 1
    if not os.path.isfile(args.out) or os.path.getsize(args.out) == 0:
        print(f"floorplan: FAILED: no picture written to {args.out}", flush=True)
        return 1
    progress(f"wrote {args.out}, {width} x {height} px")
    return 0


if __name__ == "__main__":
    sys.exit(main())
