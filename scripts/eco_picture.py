#!/usr/bin/env python3
"""Draws the region of a metal-only change: its spare cells, the cells around them and its routed nets."""
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

CELL_COLOUR = "#c8c8c8"
UNIT_COLOUR = "#9467bd"
FREE_COLOUR = "#ffbb78"
USED_COLOUR = "#d62728"
WIRE_COLOUR = "#1f3fbf"
JOINED_COLOUR = "#2ca02c"
DIE_COLOUR = "#000000"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gates", required=True, help="gate file of the change")
    parser.add_argument("--prefix", required=True, help="name prefix of the spare cells")
    parser.add_argument("--unit", required=True, help="instance prefix of the unit that the change joins")
    parser.add_argument("--nets", required=True, help="name prefix of the change's new nets")
    parser.add_argument("--output", required=True)
    parser.add_argument("--margin", type=float, default=60.0, help="um around the used clusters")
    parser.add_argument("--pixels", type=int, default=800)
    args = parser.parse_args()

    used = set(re.findall(r"^(?:gate|flop)\s+(\S+)", Path(args.gates).read_text(), re.M))
    if not used:
        sys.exit(f"eco_picture.py: no gate in {args.gates}")
    clusters = {name.split(".")[0] for name in used}

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [str(Path(lef).resolve()) for lef in args.lef]
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.instance_property_name = "name"
    config.net_property_name = "net"
    config.produce_routing = True
    for switch in ("produce_special_routing", "produce_pins", "produce_blockages", "produce_labels",
                   "produce_lef_labels", "produce_via_geometry", "produce_fills", "produce_regions",
                   "produce_placement_blockages"):
        setattr(config, switch, False)
    source = db.Layout()
    source.read(args.def_file, options)
    top = source.top_cell()

    picture = db.Layout()
    picture.dbu = source.dbu
    canvas = picture.create_cell(top.name)
    colours = [CELL_COLOUR, UNIT_COLOUR, FREE_COLOUR, USED_COLOUR, WIRE_COLOUR, JOINED_COLOUR, DIE_COLOUR]
    layers = {colour: picture.layer(index + 1, 0) for index, colour in enumerate(colours)}

    region = db.Box()
    drawn = {colour: 0 for colour in colours}
    for instance in top.each_inst():
        name = instance.property("name")
        master = instance.cell.name
        if name is None or master.startswith(("sky130_fd_sc_hd__tap", "sky130_fd_sc_hd__fill", "sky130_fd_sc_hd__decap")):
            continue
        name = name.replace("\\", "")
        box = instance.bbox()
        if name.startswith(args.prefix):
            colour = USED_COLOUR if name in used else FREE_COLOUR
            if name.split(".")[0] in clusters:
                region += box
        elif name.startswith(args.unit):
            colour = UNIT_COLOUR
        else:
            colour = CELL_COLOUR
        canvas.shapes(layers[colour]).insert(box)
        drawn[colour] += 1
    if drawn[USED_COLOUR] != len(used):
        sys.exit(f"eco_picture.py: {drawn[USED_COLOUR]} of the {len(used)} used cells found in {args.def_file}")

    # routed shapes of the change's own nets, and of the nets of the release that it joins
    joined = set(re.findall(r"^cut\s+\S+\s+\S+\s+(\S+)", Path(args.gates).read_text(), re.M))
    for layer_index in source.layer_indexes():
        for shape in top.shapes(layer_index).each():
            net = shape.property("net")
            if net is None or not str(net).startswith(args.nets):
                continue
            colour = JOINED_COLOUR if str(net) in joined else WIRE_COLOUR
            canvas.shapes(layers[colour]).insert(shape.bbox())
            drawn[colour] += 1
    if drawn[WIRE_COLOUR] + drawn[JOINED_COLOUR] == 0:
        sys.exit(f"eco_picture.py: no routed shape of a net {args.nets}* in {args.def_file}")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(picture, True)
    view.clear_layers()
    for colour in colours:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{picture.get_info(layers[colour]).layer}/0@{index + 1}"
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 0 if colour not in (DIE_COLOUR, FREE_COLOUR) else 1
        properties.width = 1 if colour not in (WIRE_COLOUR, JOINED_COLOUR) else 2
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    margin = args.margin / source.dbu
    box = region.enlarged(margin, margin)
    view.zoom_box(db.DBox(box.left * source.dbu, box.bottom * source.dbu, box.right * source.dbu, box.top * source.dbu))
    view.save_image(args.output, args.pixels, int(args.pixels * box.height() / box.width()))
    print(f"eco_picture.py: {drawn[USED_COLOUR]} used and {drawn[FREE_COLOUR]} free spare cells, "
          f"{drawn[WIRE_COLOUR] + drawn[JOINED_COLOUR]} routed shapes of the change, into {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
