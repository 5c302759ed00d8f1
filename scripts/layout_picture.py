#!/usr/bin/env python3
"""Draws a placed DEF as a PNG: macros in grey, standard cells coloured by unit."""
import argparse
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("u_rx_fifo", "#1f77b4"),
    ("u_parser", "#17becf"),
    ("u_match", "#2ca02c"),
    ("u_writer", "#bcbd22"),
    ("u_scheduler", "#ff7f0e"),
    ("u_tx", "#d62728"),
    ("u_reg_frontend", "#e377c2"),
    ("u_reg_file", "#9467bd"),
    ("u_buffer", "#8c564b"),
    ("u_descriptors", "#8c564b"),
    ("u_occ_", "#000000"),
    ("u_reset_", "#000000"),
    ("", "#b0b0b0"),
]
MACRO_COLOUR = "#606060"
DIE_COLOUR = "#000000"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--output", required=True)
    parser.add_argument("--pixels", type=int, default=640)
    args = parser.parse_args()

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    # the reader looks for relative LEF paths beside the DEF
    config.lef_files = [str(Path(lef).resolve()) for lef in args.lef]
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.instance_property_name = "name"
    for switch in ("produce_routing", "produce_special_routing", "produce_pins",
                   "produce_blockages", "produce_labels", "produce_lef_labels",
                   "produce_via_geometry", "produce_fills", "produce_regions", "produce_placement_blockages"):
        setattr(config, switch, False)
    source = db.Layout()
    source.read(args.def_file, options)
    top = source.top_cell()

    picture = db.Layout()
    picture.dbu = source.dbu
    canvas = picture.create_cell(top.name)
    layers = {colour: picture.layer(index + 1, 0) for index, colour in
              enumerate(dict.fromkeys([colour for _, colour in UNITS] + [MACRO_COLOUR, DIE_COLOUR]))}
    canvas.shapes(layers[DIE_COLOUR]).insert(top.bbox())

    placed = 0
    for instance in top.each_inst():
        master = instance.cell.name
        name = instance.property("name")
        if name is None or master.startswith(("sky130_fd_sc_hd__tap", "sky130_fd_sc_hd__fill", "sky130_fd_sc_hd__decap")):
            continue
        box = instance.bbox()
        if master.startswith("sky130_sram"):
            canvas.shapes(layers[MACRO_COLOUR]).insert(box)
            continue
        colour = next(colour for prefix, colour in UNITS if name.startswith(prefix))
        canvas.shapes(layers[colour]).insert(box)
        placed += 1
    if placed == 0:
        sys.exit(f"layout_picture.py: no placed cells in {args.def_file}")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(picture, True)
    view.clear_layers()
    for colour, layer in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{picture.get_info(layer).layer}/0@{index + 1}"
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 0 if colour != DIE_COLOUR else 1
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.output, args.pixels, args.pixels)
    print(f"layout_picture.py: {placed} cells drawn into {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
