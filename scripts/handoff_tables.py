#!/usr/bin/env python3
# Hand-off figures for the integration notes

import argparse
import bisect
import csv
import re
import subprocess
import sys
from pathlib import Path

CORNERS = ("slow", "typ", "fast")
LEVELS = ("rxa_carrier", "rxa_top", "rxa_top_b1k")
DERIVATIVE = "rxa_top_b1k"
TOP_CLOCKS = ("clk_ref", "rx0_clk")
CARRIER_CLOCKS = ("clk_ref", "clk_div2", "clk_div4", "rx_clk")
CARRIER_CHAIN_OFFSET = 8
OUTPUT_BUS = r"out_(data|valid|frame|timestamp)(\[\d+\])?"
STITCH_LINE = re.compile(r"chain (\d+): (\d+) flops, (\d+) lockup latches, from (\S+) to (\S+)")


class FigureError(Exception):
    pass


def read_liberty(path):
    """Timing groups of a one-cell Liberty file: pin, attributes and tables."""
    if not path.is_file():
        raise FigureError(f"cannot read {path}")
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S).replace("\\\n", " ")
    token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*(\{|;)|(\w+)\s*:\s*([^;]*);|(\}))')
    templates, groups, stack = {}, [], []
    pin = template = timing = None
    position = 0
    while position < len(text):
        match = token.match(text, position)
        if not match:
            if text[position:].strip():
                raise FigureError(f"{path}: cannot parse near {text[position:position + 60]!r}")
            break
        position = match.end()
        if match.group(6):
            kind, _ = stack.pop()
            if kind == "timing":
                groups.append(timing)
                timing = None
            continue
        if match.group(1):
            kind, argument, end = match.group(1), match.group(2).strip().strip('"'), match.group(3)
            if end == "{":
                stack.append((kind, argument))
                if kind == "pin":
                    pin = argument
                elif kind == "timing":
                    timing = {"pin": pin, "tables": {}}
                elif kind == "lu_table_template":
                    template = templates.setdefault(argument, {})
                elif timing is not None:
                    timing["tables"][kind] = {"template": argument}
                continue
            numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", argument)]
            if kind.startswith("index_") and stack and stack[-1][0] == "lu_table_template":
                template[kind] = numbers
            elif kind.startswith("index_") and timing is not None:
                timing["tables"][stack[-1][0]][kind] = numbers
            elif kind == "values" and timing is not None:
                timing["tables"][stack[-1][0]]["values"] = numbers
            continue
        if timing is not None and len(stack) and stack[-1][0] == "timing":
            timing[match.group(4)] = match.group(5).strip().strip('"')
        elif template is not None and stack and stack[-1][0] == "lu_table_template":
            template[match.group(4)] = match.group(5).strip()
    for group in groups:
        for table in group["tables"].values():
            table.setdefault("index_1", templates.get(table["template"], {}).get("index_1", [0.0]))
            table.setdefault("index_2", templates.get(table["template"], {}).get("index_2", [0.0]))
    return groups


def interpolate(table, first, second=0.0):
    """Value of a one- or two-index table, linear between its points."""
    rows, columns, values = table["index_1"], table["index_2"], table["values"]
    if len(values) == 1:
        return values[0]

    def bracket(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        upper = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
        span = axis[upper] - axis[upper - 1]
        return upper - 1, upper, (value - axis[upper - 1]) / span

    if len(values) == len(rows):
        low, high, weight = bracket(rows, first)
        return values[low] + weight * (values[high] - values[low])
    row_low, row_high, row_weight = bracket(rows, first)
    column_low, column_high, column_weight = bracket(columns, second)
    width = len(columns)

    def at(row, column):
        return values[row * width + column]

    low = at(row_low, column_low) + column_weight * (at(row_low, column_high) - at(row_low, column_low))
    high = at(row_high, column_low) + column_weight * (at(row_high, column_high) - at(row_high, column_low))
    return low + row_weight * (high - low)


def arcs(groups, pin=None, related=None, kind=None):
    found = [group for group in groups
             if (pin is None or re.fullmatch(pin, group["pin"]))
             and (related is None or group.get("related_pin") == related)
             and (kind is None or group.get("timing_type") == kind)]
    return found


def latency(groups, clock, kind, sense):
    tables = [group["tables"][edge] for group in arcs(groups, clock, None, kind)
              if group.get("timing_sense", "positive_unate") == sense for edge in ("cell_rise", "cell_fall")]
    if not tables:
        return None
    values = [interpolate(table, 0.0) for table in tables]
    return min(values) if kind.startswith("min") else max(values)


def output_delay(groups, pins, clock, load):
    """Earliest and latest clock-to-output of some pins at a load, from a clock pin at zero slew."""
    values = []
    for group in arcs(groups, pins, clock):
        if group.get("timing_type") not in ("rising_edge", "combinational"):
            continue
        for edge in ("cell_rise", "cell_fall"):
            if edge in group["tables"]:
                values.append(interpolate(group["tables"][edge], 0.0, load))
    if not values:
        raise FigureError(f"no arcs from {clock} to {pins}")
    return min(values), max(values)


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def chains(build, level):
    log = build / level / "logs" / "scan_stitch.log"
    if not log.is_file():
        raise FigureError(f"cannot read {log}")
    found = [match.groups() for match in STITCH_LINE.finditer(log.read_text())]
    if not found:
        raise FigureError(f"{log} lists no chains")
    return [(int(index), int(flops), int(lockups), first.replace("\\", ""), last.replace("\\", ""))
            for index, flops, lockups, first, last in found]


def pin_sides(path):
    if not path.is_file():
        raise FigureError(f"cannot read {path}")
    counts = {}
    for line in path.read_text().splitlines()[1:]:
        fields = line.split()
        if len(fields) == 8:
            key = (fields[3], fields[5])
            counts[key] = counts.get(key, 0) + 1
        elif not fields:
            break
    return counts


def latency_rows(views, levels):
    rows = []
    for level, clocks in levels:
        for clock in clocks:
            cells = []
            for corner in CORNERS:
                groups = read_liberty(views[level] / f"{level}_{corner}.lib")
                early = latency(groups, clock, "min_clock_tree_path", "positive_unate")
                late = latency(groups, clock, "max_clock_tree_path", "positive_unate")
                inverted = latency(groups, clock, "max_clock_tree_path", "negative_unate")
                if early is None or late is None:
                    raise FigureError(f"{level}_{corner}.lib has no clock tree arcs of {clock}")
                cell = f"{early:.3f} to {late:.3f}"
                if inverted is not None:
                    cell += f" ({inverted:.3f})"
                cells.append(cell)
            rows.append([f"``{level}``", f"``{clock}``"] + cells)
    return rows


def bus_rows(views, level, load):
    rows = []
    for corner in CORNERS:
        groups = read_liberty(views[level] / f"{level}_{corner}.lib")
        clock_early, clock_late = output_delay(groups, "clk_div4_out", "clk_ref", load)
        data_early, data_late = output_delay(groups, OUTPUT_BUS, "clk_ref", load)
        rows.append([corner, f"{clock_early:.3f} to {clock_late:.3f}", f"{data_early:.3f} to {data_late:.3f}",
                     f"{data_early - clock_late:.3f} to {data_late - clock_early:.3f}"])
    return rows


def chain_rows(build, level):
    rows = []
    for index, flops, lockups, first, last in chains(build, level):
        port = f"{index}" if level != "rxa_carrier" else f"{CARRIER_CHAIN_OFFSET + index} + 4c"
        rows.append([f"``{level}``", port, str(flops), str(lockups), f"``{first}``", f"``{last}``"])
    return rows


def pin_rows(views, levels):
    rows = []
    for level in levels:
        for (edge, layer), count in sorted(pin_sides(views[level] / f"{level}.pins").items()):
            rows.append([f"``{level}``", edge, layer, str(count)])
    return rows


def spare_rows(path):
    """Spare cells of a level's table by master, and its clusters."""
    if not path.is_file():
        raise FigureError(f"cannot read {path}")
    lines = [line for line in path.read_text().splitlines() if line and not line.startswith("#")]
    cells = list(csv.DictReader(lines))
    if not cells:
        raise FigureError(f"{path} lists no spare cells")
    clusters = {cell["cluster"] for cell in cells}
    masters = {}
    for cell in cells:
        masters[cell["master"]] = masters.get(cell["master"], 0) + 1
    rows = [[f"``{master}``", str(count)] for master, count in sorted(masters.items())]
    return len(clusters), len(cells), rows


def check_handoff(handoff, levels):
    missing = []
    for level in levels:
        names = [f"{level}.gds", f"{level}.v", f"{level}.lef", f"{level}.pins", f"{level}.func.sdc",
                 f"{level}.shift.sdc", f"{level}_spares.csv"]
        for corner in CORNERS:
            names += [f"{level}_{corner}.lib", f"{level}_shift_{corner}.lib", f"{level}_{corner}.spef"]
        missing += [name for name in names if not (handoff / name).is_file() or (handoff / name).stat().st_size == 0]
    if missing:
        raise FigureError(f"{handoff} lacks {', '.join(missing)}")


def git(arguments):
    result = subprocess.run(["git"] + arguments, capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout.strip():
        raise FigureError(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout.strip()


def checkout_commit():
    """Short commit of the checkout, marked dirty for changes outside doc/, which no figure reads."""
    commit = git(["rev-parse", "--short", "HEAD"])
    changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no", "--", ":/", ":(top,exclude)doc"],
                             capture_output=True, text=True)
    if changes.returncode != 0:
        raise FigureError(f"git status failed: {changes.stderr.strip()}")
    return commit + ("-dirty" if changes.stdout.strip() else "")

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build", type=Path)
    parser.add_argument("--load", default=0.015, type=float, help="output load in pF, as the SDC sets")
    parser.add_argument("--layout-commit", help="commit of the layouts in the build folder, if not the checkout's")
    parser.add_argument("--out", type=Path, help="file to write, left as it was if a figure is missing")
    args = parser.parse_args()
    build = args.build
    views = {level: build / level / "views" for level in LEVELS}
    handoff = build / "handoff"

    commit = checkout_commit()
    layouts = git(["rev-parse", "--short", f"{args.layout_commit}^{{commit}}"]) if args.layout_commit else commit
    out = [".. Generated by scripts/handoff_tables.py at commit " + commit + " from build/, on the layouts",
           f"   of commit {layouts}. Do not edit. Regenerate after a rebuild with",
           "   make handoff spare-tables",
           "   python3 scripts/handoff_tables.py --out doc/handoff_figures.rst",
           "   and add --layout-commit COMMIT if the layouts were built at another commit than the checkout's.",
           "", "Hand-off figures", "----------------", ""]
    out.append(f"The figures below come from the views of `make handoff` on the layouts of commit {layouts}.\n")
    print(f"handoff tables: reading {build}, layouts of commit {layouts}", file=sys.stderr)
    check_handoff(handoff, LEVELS)

    # Clock latency of both levels
    rows = latency_rows(views, (("rxa_top", TOP_CLOCKS), ("rxa_carrier", CARRIER_CLOCKS)))
    out.append("Clock latency from the pin at zero input slew, earliest to latest register, in ns. The figure"
               " in parentheses is the latest falling-edge register.\n")
    out.append(table(["Level", "Clock pin", "slow", "typ", "fast"], rows))

    # Forwarded clock and the output bus
    out.append(f"\nDelays from the ``clk_ref`` pin at zero slew and {1000 * args.load:.0f} fF, in ns.\n")
    out.append(table(["Corner", "``clk_div4_out``", "output bus", "bus after ``clk_div4_out``"],
                     bus_rows(views, "rxa_top", args.load)))

    # Scan chains
    rows = chain_rows(build, "rxa_top") + chain_rows(build, "rxa_carrier")
    out.append("\nScan chains as the flow stitched them. Partition c's chain k runs from ``scan_in[8 + 4c + k]``"
               " to ``scan_out[8 + 4c + k]``.\n")
    out.append(table(["Level", "Chain", "Flops", "Lockup latches", "Head", "Tail"], rows))

    # Pin sides
    out.append("\nSignal pins by edge and layer, from the pin order files.\n")
    out.append(table(["Level", "Edge", "Layer", "Pins"], pin_rows(views, ("rxa_top", "rxa_carrier"))))

    # Derivative top
    print(f"handoff tables: derivative {DERIVATIVE}", file=sys.stderr)
    out.append(f"\nDerivative {DERIVATIVE}\n{'~' * (11 + len(DERIVATIVE))}\n")
    out.append(f"The derivative's views are named ``{DERIVATIVE}`` and hold the cell ``rxa_top`` around the same"
               " four partitions, whose figures are those above. The figures below come from the derivative's own"
               " views.\n")
    out.append("Clock latency from the pin at zero input slew, earliest to latest register, in ns. The figure"
               " in parentheses is the latest falling-edge register.\n")
    out.append(table(["Level", "Clock pin", "slow", "typ", "fast"], latency_rows(views, ((DERIVATIVE, TOP_CLOCKS),))))
    out.append(f"\nDelays from the ``clk_ref`` pin at zero slew and {1000 * args.load:.0f} fF, in ns.\n")
    out.append(table(["Corner", "``clk_div4_out``", "output bus", "bus after ``clk_div4_out``"],
                     bus_rows(views, DERIVATIVE, args.load)))
    out.append("\nScan chains of the derivative's own cells as the flow stitched them. The partitions' chains"
               " are those of the partition above.\n")
    out.append(table(["Level", "Chain", "Flops", "Lockup latches", "Head", "Tail"], chain_rows(build, DERIVATIVE)))
    out.append("\nSignal pins by edge and layer, from the pin order file.\n")
    out.append(table(["Level", "Edge", "Layer", "Pins"], pin_rows(views, (DERIVATIVE,))))
    clusters, cells, rows = spare_rows(handoff / f"{DERIVATIVE}_spares.csv")
    out.append(f"\nSpare cells by master, from ``{DERIVATIVE}_spares.csv``: {cells:,} cells in {clusters}"
               " clusters.\n")
    out.append(table(["Master", "Cells"], rows))

    # Hand-off files
    files = sorted(handoff.glob("*")) if handoff.is_dir() else []
    if not files:
        raise FigureError(f"no files in {handoff}")
    rows = [[f"``{path.name}``", f"{path.stat().st_size:,}"] for path in files]
    out.append("\nFiles of the hand-off\n~~~~~~~~~~~~~~~~~~~~~\n")
    out.append("Files in build/handoff.\n")
    out.append(table(["File", "Bytes"], rows))
    text = "\n".join(out) + "\n"
    if args.out:
        args.out.write_text(text)
        print(f"handoff tables: wrote {args.out}", file=sys.stderr)
    else:
        sys.stdout.write(text)
    print(f"handoff tables: {len(files)} hand-off files", file=sys.stderr)


if __name__ == "__main__":
    try:
        main()
    except FigureError as error:
        print(f"handoff tables: FAIL {error}", file=sys.stderr)
        sys.exit(1)
