#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db

# layers of the kit: metal drawing and pin datatypes
METAL_LAYERS = [68, 69, 70, 71, 72]
DRAWING = 20
PIN = 16


def cell_names(path):
    layout = db.Layout()
    layout.read(path)
    return {cell.name for cell in layout.each_cell()}


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the drawn cells and macros.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--technology", required=True, help="the platform's KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("--gds", action="append", default=[], required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # DEF with its vias and abstracts
    # The technology's own LEF list counts from the DEF's folder, so it is replaced by full paths;
    # otherwise the signal vias are lost with a warning only.
    technology = db.Technology()
    technology.load(arguments.technology)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"merge: no cell {arguments.top} in {arguments.def_file}")
    if top.bbox().empty():
        sys.exit(f"merge: {arguments.top} is empty")
    placed = top.child_instances()

    # drawn cells in place of the abstracts
    drawn = set()
    for path in arguments.gds:
        drawn |= cell_names(path)
        gds_options = db.LoadLayoutOptions()
        gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
        layout.read(path, gds_options)
    masters = set()
    for path in arguments.lef:
        with open(path) as handle:
            masters |= set(re.findall(r"^MACRO\s+(\S+)", handle.read(), re.M))
    used = {layout.cell(index).name for index in top.each_child_cell()} & masters
    missing = sorted(used - drawn)
    if missing:
        sys.exit("merge: no drawn view of " + ", ".join(missing[:20]))

    # cells of the libraries that the design does not use
    for index in list(layout.each_top_cell()):
        if index != top.cell_index():
            layout.prune_cell(index, -1)

    if top.child_instances() != placed:
        sys.exit(f"merge: {top.child_instances()} of the {placed} instances of the DEF are left")

    # The port shapes come on the pin datatype alone; they are copied to the drawing datatype so that
    # the wires that end on them connect in the drawn metal.
    for number in METAL_LAYERS:
        pin = layout.find_layer(number, PIN)
        if pin is None:
            continue
        drawing = layout.layer(number, DRAWING)
        top.shapes(drawing).insert(top.shapes(pin))

    layout.write(arguments.out)
    print(f"merge: {arguments.out}, {len(used)} masters drawn")


if __name__ == "__main__":
    main()
