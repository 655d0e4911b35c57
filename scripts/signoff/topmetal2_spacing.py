#!/usr/bin/env python3
"""TopMetal2 spacing of wide lines (TM2.bR)"""

import argparse
import sys

import klayout.db as kdb

TOPMETAL2 = (134, 0)
WIDE = 5.0
SPACING = 5.0
RUN = 50.0


def wide_part_length(edge, wide_edges):
    return (kdb.Edges([edge]) & wide_edges).length()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--gds")
    source.add_argument("--def", dest="def_file", help="a DEF instead, read with --lef and --map")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--map", help="the kit's layer map for DEF")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--report", help="file for the result and each marker")
    args = parser.parse_args()

    lines = []
    try:
        source = args.gds or args.def_file
        print(f"TopMetal2 spacing: reading {source}", flush=True)
        layout = kdb.Layout()
        if args.gds:
            layout.read(args.gds)
        else:
            options = kdb.LoadLayoutOptions()
            config = options.lefdef_config
            config.lef_files = args.lef
            config.map_file = args.map or ""
            config.read_lef_with_def = False
            options.lefdef_config = config
            layout.read(args.def_file, options)
        cell = layout.cell(args.top)
        if cell is None:
            raise ValueError(f"no cell {args.top} in {source}")
        layer = layout.find_layer(*TOPMETAL2)
        if layer is None:
            raise ValueError(f"no TopMetal2 shapes ({TOPMETAL2[0]}/{TOPMETAL2[1]}) in {source}")
        dbu = layout.dbu
        metal = kdb.Region(cell.begin_shapes_rec(layer)).merged()
        if metal.is_empty():
            raise ValueError("TopMetal2 is empty")

        # Keep the parts wider than 5 um: shrink by just over half the width, then grow back
        half = int(round(WIDE / 2 / dbu)) + 1
        wide = metal.sized(-half).sized(half) & metal
        wide_edges = wide.edges()
        print(f"TopMetal2 spacing: {metal.count()} shapes, {wide.count()} wide parts", flush=True)

        # Close pairs that run side by side for over 50 um, one of them on a wide part
        pairs = metal.space_check(int(round(SPACING / dbu)), False, kdb.Metrics.Projection, None,
                                  int(round(RUN / dbu)) + 1, None)
        markers = []
        for pair in pairs.each():
            first = wide_part_length(pair.first, wide_edges) * dbu
            second = wide_part_length(pair.second, wide_edges) * dbu
            if max(first, second) > RUN:
                box = pair.bbox()
                markers.append((pair.distance() * dbu, box.left * dbu, box.bottom * dbu,
                                box.right * dbu, box.top * dbu, max(first, second)))
        widest = 0.0
        for polygon in metal.each():
            box = polygon.bbox()
            widest = max(widest, min(box.width(), box.height()) * dbu)
        passed = not markers
        lines.append(f"{'PASS' if passed else 'FAIL'}  TopMetal2 spacing of {args.top}: {metal.count()} shapes, "
                     f"{wide.count()} wider than {WIDE:g} um (widest {widest:.2f} um), {len(markers)} places "
                     f"closer than {SPACING:g} um over more than {RUN:g} um")
        for distance, left, bottom, right, top, run in sorted(markers)[:50]:
            lines.append(f"  {distance:.3f} um apart over {run:.1f} um at ({left:.2f}, {bottom:.2f}) "
                         f"({right:.2f}, {top:.2f})")
    except (OSError, RuntimeError, ValueError) as error:
        passed = False
        lines.append(f"FAIL  TopMetal2 spacing check could not run: {type(error).__name__}: {error}")
    print("\n".join(lines), flush=True)
    if args.report:
        with open(args.report, "w") as channel:
            channel.write("\n".join(lines) + "\n")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
