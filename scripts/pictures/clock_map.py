#!/usr/bin/env python3
"""Clock arrival map of the top"""

import argparse
import math
import os
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from def_layout import LayoutError, read_def, unescape  # noqa: E402
from pictures.canvas import Canvas, text_width  # noqa: E402
from pictures.floorplan import draw_outlines, label_styles, outline_styles  # noqa: E402

CLOCKS = ["clk_ref", "clk_div2", "clk_div4"]
MARKERS = {"clk_ref": "square", "clk_div2": "triangle", "clk_div4": "diamond"}
# Colour scale from early (dark blue) to late (yellow), as in common heat maps
SCALE_ANCHORS = [(0.0, (0x30, 0x12, 0x8c)), (0.25, (0x2a, 0x6f, 0xd8)), (0.5, (0x1f, 0xb0, 0x9a)),
                 (0.75, (0x9b, 0xd2, 0x3a)), (1.0, (0xf5, 0xd0, 0x1e))]
SCALE_STEP = 0.1
# Share of the pins left under the scale, so that a few early clock-generation registers
# do not stretch it
SCALE_FLOOR_SHARE = 0.01

START = time.monotonic()


def progress(message):
    print(f"[clock map {time.monotonic() - START:5.1f} s] {message}", flush=True)


def colour_at(fraction):
    for (low, low_colour), (high, high_colour) in zip(SCALE_ANCHORS, SCALE_ANCHORS[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            channels = [round(a + share * (b - a)) for a, b in zip(low_colour, high_colour)]
            return (channels[0] << 16) | (channels[1] << 8) | channels[2]
    return colour_at(1.0)


def read_arrivals(path):
    arrivals = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise LayoutError(f"cannot read arrivals {path}: {error.strerror}") from error
    for number, line in enumerate(lines, 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 3 or fields[1] not in CLOCKS:
            raise LayoutError(f"{path}:{number}: unread line: {line}")
        arrivals.append((unescape(fields[0]), fields[1], float(fields[2])))
    if not arrivals:
        raise LayoutError(f"{path}: no arrivals")
    return arrivals


# Place each clock pin: the top's own cells from its DEF, the partitions' from theirs
def place_pins(arrivals, top, carrier):
    top_cells = {component.name: component for component in top.components}
    carrier_cells = {component.name: component for component in carrier.components}
    placed = []
    for pin, clock, arrival in arrivals:
        instance, pin_name = pin.rsplit("/", 1)
        layout, component, offset = top, top_cells.get(instance), (0.0, 0.0)
        head, _, rest = instance.partition("/")
        if component is None and head in top_cells and rest in carrier_cells:
            partition = top_cells[head]
            if partition.orient != "N":
                raise LayoutError(f"{head} is placed {partition.orient}, and only N is handled")
            layout, component, offset = carrier, carrier_cells[rest], (partition.x, partition.y)
        if component is None:
            raise LayoutError(f"no component for clock pin {pin} in either DEF")
        if layout.master_of(component).kind[0] == "BLOCK":
            x, y = layout.pin_position(component, pin_name)
        else:
            box = layout.box(component)
            x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        placed.append((pin, x + offset[0], y + offset[1], clock, arrival))
    return placed


def marker(shape, x, y, size):
    half = size / 2
    if shape == "square":
        return [(x - half, y - half), (x + half, y - half), (x + half, y + half), (x - half, y + half)]
    if shape == "triangle":
        return [(x - half, y - half), (x + half, y - half), (x, y + half)]
    return [(x, y - half), (x + half, y), (x, y + half), (x - half, y)]


def draw(top, placed, text_size):
    values = sorted(point[4] for point in placed)
    low = math.floor(values[int(SCALE_FLOOR_SHARE * len(values))] / SCALE_STEP) * SCALE_STEP
    high = math.ceil(values[-1] / SCALE_STEP) * SCALE_STEP
    bins = max(1, round((high - low) / SCALE_STEP))
    below = [point for point in placed if point[4] < low]
    progress(f"scale {low:.1f} to {high:.1f} ns in {bins} steps, {len(below)} pins below it")

    canvas = Canvas()
    outline_styles(canvas, top, faint=True)
    for index in range(bins):
        canvas.style(f"bin {index}", colour_at(index / max(bins - 1, 1)))
    canvas.style("below", 0x000000)
    label_styles(canvas, top)
    draw_outlines(canvas, top, text_size, label_background=True)

    # Draw the late pins last, over the early ones
    size = 0.45 * text_size
    for pin, x, y, clock, arrival in sorted(placed, key=lambda point: point[4]):
        if arrival < low:
            style = "below"
        else:
            style = f"bin {min(bins - 1, int((arrival - low) / SCALE_STEP + 1e-9))}"
        canvas.polygon(style, marker(MARKERS[clock], x, y, size))

    # Add the colour scale, the marker legend and the figures of each clock
    die = top.die
    y = canvas.extent.bottom - 1.5 * text_size
    step_width = min(4.0 * text_size, (die[2] - die[0]) / 2 / bins)
    x = die[0]
    canvas.text("label", "late arrival, ns", x, y - 0.5 * text_size, text_size, "left", "center")
    x += text_width("late arrival, ns", text_size) + text_size
    for index in range(bins):
        canvas.box(f"bin {index}", (x + index * step_width, y - text_size, x + (index + 1) * step_width, y))
    for index in range(0, bins + 1, 2 if bins > 10 else 1):
        canvas.text("label", f"{low + index * SCALE_STEP:.1f}", x + index * step_width, y - 1.2 * text_size,
                    0.8 * text_size, "center", "top")
    x += bins * step_width + 2 * text_size
    for clock in CLOCKS:
        canvas.polygon("bin 0", marker(MARKERS[clock], x + 0.5 * text_size, y - 0.5 * text_size, text_size))
        canvas.text("label", clock, x + 1.4 * text_size, y - 0.5 * text_size, text_size, "left", "center")
        x += 2.5 * text_size + text_width(clock, text_size)
    if below:
        canvas.polygon("below", marker("square", x + 0.5 * text_size, y - 0.5 * text_size, text_size))
        canvas.text("label", f"{len(below)} pins under the scale, {min(p[4] for p in below):.2f} to "
                    f"{max(p[4] for p in below):.2f} ns", x + 1.4 * text_size, y - 0.5 * text_size, text_size,
                    "left", "center")

    y -= 3.2 * text_size
    figures = []
    for clock in CLOCKS:
        arrivals = [point[4] for point in placed if point[3] == clock]
        figures.append(f"{clock} {len(arrivals)} pins, {min(arrivals):.2f} to {max(arrivals):.2f} ns")
    canvas.text("label", "; ".join(figures), die[0], y, text_size, "left", "top")
    canvas.text("label", "Late clock arrival at every flop and SRAM clock pin of the reference family, slow corner, "
                "function mode, flat timing on extracted parasitics", die[0], y - 1.6 * text_size, text_size,
                "left", "top")
    return canvas


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--arrivals", required=True, help="pin, clock and late arrival from the timer")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--carrier-def", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--points", required=True, help="file for pin, x, y, clock and arrival")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=2400)
    args = parser.parse_args()

    try:
        progress(f"reading {args.arrivals}")
        arrivals = read_arrivals(args.arrivals)
        progress(f"{len(arrivals)} clock pins; reading {args.top_def} and {args.carrier_def}")
        top = read_def(args.top_def, args.lef)
        carrier = read_def(args.carrier_def, args.lef)
        placed = place_pins(arrivals, top, carrier)
        with open(args.points, "w") as channel:
            channel.write("# pin x_um y_um clock late_arrival_ns\n")
            for pin, x, y, clock, arrival in placed:
                channel.write(f"{pin} {x:.2f} {y:.2f} {clock} {arrival:.4f}\n")
        progress(f"wrote {args.points}")
        text_size = 16.0 * (top.die[2] - top.die[0]) / (0.8 * args.width)
        canvas = draw(top, placed, text_size)
        width, height = canvas.save(args.out, args.width, 2 * text_size)
    except (LayoutError, KeyError) as error:
        print(f"clock map: FAILED: {error}", flush=True)
        return 1
    if not os.path.isfile(args.out) or os.path.getsize(args.out) == 0:
        print(f"clock map: FAILED: no picture written to {args.out}", flush=True)
        return 1
    progress(f"wrote {args.out}, {width} x {height} px")
    return 0


if __name__ == "__main__":
    sys.exit(main())
