#!/usr/bin/env python3
"""GDS merge of a routed level"""

import argparse
import sys

import klayout.db as db

# Kit layers whose pins the decks read: Metal1 to Metal5, TopMetal1 and TopMetal2
PIN_LAYERS = (8, 10, 30, 50, 67, 126, 134)
PIN_DATATYPE = 2
LABEL_DATATYPE = 25


def parse_arguments():
    parser = argparse.ArgumentParser(description="Merge a routed DEF with the GDS of its cells and macros")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", default=[], help="GDS of cells, SRAMs and partitions")
    parser.add_argument("--map", required=True, help="the kit's layer map for LEF and DEF")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def read_def(arguments):
    config = db.LEFDEFReaderConfiguration()
    config.map_file = arguments.map
    config.lef_files = arguments.lef
    config.read_lef_with_def = False
    config.produce_labels = True
    config.produce_pins = True
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    print(f"gds: read {arguments.def_file}, {layout.cells()} cells")
    return layout


def replace_cells(layout, gds_files):
    """Put each cell's or macro's own layout in place of its LEF view."""
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for gds in gds_files:
        layout.read(gds, options)
        print(f"gds: merged {gds}")


def check_cells(layout, top):
    """Every cell below the top must have shapes of its own or children, or it came only from LEF."""
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty():
            empty.append(cell.name)
    return empty


def label_pins(layout, top):
    """Give every top-level pin shape a text on the label datatype, where the DEF left none."""
    added = 0
    for layer_number in PIN_LAYERS:
        pin_index = layout.find_layer(layer_number, PIN_DATATYPE)
        if pin_index is None:
            continue
        label_index = layout.layer(layer_number, LABEL_DATATYPE)
        labelled = set()
        for shape in top.shapes(label_index).each(db.Shapes.STexts):
            labelled.add(shape.text.string)
        for shape in top.shapes(pin_index).each(db.Shapes.SBoxes | db.Shapes.SPolygons):
            name = shape.property("PIN") or shape.property(1)
            if not name:
                continue
            name = str(name)
            if name in labelled:
                continue
            center = shape.bbox().center()
            top.shapes(label_index).insert(db.Text(name, db.Trans(center)))
            labelled.add(name)
            added += 1
    return added


def main():
    arguments = parse_arguments()
    layout = read_def(arguments)
    replace_cells(layout, arguments.gds)

    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"gds: no cell {arguments.top} in {arguments.def_file}")
    empty = check_cells(layout, top)
    if empty:
        sys.exit(f"gds: {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")
    print(f"gds: added {label_pins(layout, top)} pin labels")

    # Write the design's own tree of cells alone
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    options.gds2_write_timestamps = False
    options.select_cell(top.cell_index())
    layout.write(arguments.out, options)
    print(f"gds: wrote {arguments.out}")


if __name__ == "__main__":
    main()
