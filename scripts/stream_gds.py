#!/usr/bin/env python3
"""Streams a routed DEF to GDS, with the cells and macros taken from their GDS libraries."""
import argparse
import sys
from pathlib import Path

import klayout.db as db

PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
BOUNDARY_LAYER = 235


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="GDS libraries of the cells and macros")
    parser.add_argument("--layers", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.layers)
    options = technology.load_layout_options
    config = options.lefdef_config
    # the reader looks for relative LEF paths beside the DEF
    config.lef_files = [str(Path(lef).resolve()) for lef in args.lef]
    config.read_lef_with_def = False
    # cells and macros keep their own GDS: no pins, labels or obstructions from their LEF on top
    config.produce_lef_pins = False
    config.produce_lef_labels = False
    config.produce_obstructions = False
    libraries = []
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
    # every cell comes from the libraries, also the SRAMs, whose LEF names no FOREIGN view
    config.macro_layouts = libraries
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    boundary = {index for index in layout.layer_indexes() if layout.get_info(index).layer == BOUNDARY_LAYER}
    def drawn(cell):
        return any(not cell.begin_shapes_rec(index).at_end() for index in layout.layer_indexes() if index not in boundary)
    empty = [cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()
             and not cell.name.startswith("VIA") and not drawn(cell)]
    if empty:
        sys.exit(f"stream_gds.py: {len(empty)} cells have no layout, such as {empty[0]}")

    # the top's pins are drawn on the pin purpose only, so they are copied to the drawing purpose
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        target = layout.layer(info.layer, DRAWING_DATATYPE)
        for shape in top.shapes(index).each():
            top.shapes(target).insert(shape)
            copied += 1
    if copied == 0:
        sys.exit("stream_gds.py: no pin shapes in the top cell")

    layout.write(args.output)
    print(f"stream_gds.py: {sum(1 for _ in top.each_inst())} instances, {copied} pin shapes copied, wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
