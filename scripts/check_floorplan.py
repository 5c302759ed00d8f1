#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets."""
import argparse
import re
import subprocess
import sys
import tomllib
from pathlib import Path

DESCRIPTOR = "sky130_sram_1kbyte_1rw1r_32x256_8"
BUFFER = "sky130_sram_2kbyte_1rw1r_32x512_8"
LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
DEF_ORIENT = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MX": "FS", "MY": "FN", "MXR90": "FE", "MYR90": "FW"}
COLUMN_ORIENT = ["FN", "N"]
FLIPPED_ORIENT = {"FN": "S", "N": "FS"}
# A buffer macro's met3 pins lie 0.19 um above a multiple of 0.68 um in the macro, so in every orientation of
# the columns they meet the met3 tracks (0.34 um plus a multiple of 0.68 um) when the macro's bottom edge lies
# 0.15 um above a multiple of 0.68 um. The flow moves each macro by less than half a met4 pitch onto the tracks.
ROW_PITCH = 0.68
ROW_PHASE = 0.15
TRACK_REACH = 0.46
MAX_ASPECT = 1.2
EDGE_REACH = 2.0
SPINE_REACH = 60.0
CONTROL_SPAN = (20.0, 180.0)
# bottom edges of bank 1's rows in release 2.0's final layout: the tx pins fill the channels between them
RELEASE_2_0_BANK1_ROWS = (40.95, 488.39, 944.67, 1398.23)
SCAN_SPAN = (200.0, 400.0)
EPSILON = 0.001


def read_settings(path):
    # make reads the settings, so that the floorplan switch and the defaults resolve as in the flow
    makefile = ("FLOW_HOME ?= /opt/orfs/flow\nPDK_ROOT ?= /opt/pdk\nexport FLOW_HOME PDK_ROOT\n"
                f"include {Path(path).resolve()}\n.PHONY: settings\nsettings:\n\t@env -0\n")
    result = subprocess.run(["make", "--no-print-directory", "-s", "-f", "-", "settings"], input=makefile,
                            capture_output=True, text=True, timeout=60)
    if result.returncode:
        sys.exit(f"floorplan check failed: {path} does not read: {result.stderr.strip()}")
    return dict(item.split("=", 1) for item in result.stdout.split("\0") if "=" in item)


def area_goal(path):
    limits = tomllib.loads(Path(path).read_text())
    for goal in limits.get("goal", []):
        if goal.get("figure") == "die_area_um2":
            return float(goal["max"])
    sys.exit(f"floorplan check failed: {path} has no die_area_um2 goal")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            kind = re.search(r"CLASS\s+([A-Z ]+?)\s*;", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "")
    return sizes


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


def entries(body):
    return [entry.strip() for entry in body.split(";") if entry.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((float(x) / scale, float(y) / scale, int(count_x), float(step_x) / scale))

    components = {}
    for entry in entries(section(text, "COMPONENTS")):
        head = re.match(r"-\s+(\S+)\s+(\S+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s*\(\s*(\S+)\s+(\S+)\s*\)\s*(\S+)", entry)
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", entry)
        components[head.group(1)] = {
            "master": head.group(2),
            "place": (float(place.group(2)) / scale, float(place.group(3)) / scale) if place else None,
            "orient": place.group(4) if place else None,
            "halo": [float(v) / scale for v in halo.groups()] if halo else None,
        }

    pins = {}
    for entry in entries(section(text, "PINS")):
        name = re.match(r"-\s+(\S+)", entry).group(1)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s*\(\s*(\S+)\s+(\S+)\s*\)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        pins[name] = {
            "layers": set(re.findall(r"\+\s+LAYER\s+(\S+)", entry)),
            "place": (float(place.group(1)) / scale, float(place.group(2)) / scale) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    blockages = []
    for entry in entries(section(text, "BLOCKAGES")):
        if not entry.startswith("- PLACEMENT"):
            continue
        rects = re.findall(r"RECT\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", entry)
        if not rects:
            sys.exit(f"floorplan check failed: placement blockage not understood: {entry}")
        for rect in rects:
            box = tuple(float(v) / scale for v in rect)
            blockages.append({"box": box, "soft": "+ SOFT" in entry})

    nets = {}
    for entry in entries(section(text, "NETS")):
        name = re.match(r"-\s+(\S+)", entry).group(1)
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
    wired = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", section(text, "NETS")))
    return die, rows, components, pins, blockages, nets, wired


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def clip(box, frame):
    x0, y0, x1, y1 = max(box[0], frame[0]), max(box[1], frame[1]), min(box[2], frame[2]), min(box[3], frame[3])
    return (x0, y0, x1, y1) if x1 > x0 and y1 > y0 else None


def box_of(component, sizes):
    width, height, _ = sizes[component["master"]]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["place"]
    return (x, y, x + width, y + height)


def read_pending(paths):
    rows = {}
    for path in paths:
        if not Path(path).exists():
            continue
        for line in Path(path).read_text().splitlines():
            words = line.split(None, 1)
            if words and not words[0].startswith("#") and ":" not in words[0]:
                rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", help="sign-off limits with the die-area goal; default signoff/DESIGN.limits.toml")
    parser.add_argument("--pending", action="append", help="list of open items, rows without a colon in the key; "
                        "default signoff/pending and tb/pending, whichever exist")
    parser.add_argument("--unstitched", action="store_true", help="scan chains are not stitched yet")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    goal = area_goal(args.limits or f"signoff/{settings['DESIGN_NAME']}.limits.toml")
    lefs = [settings["SC_LEF"]] + [f"{settings['SRAM_DIR']}/lef/{name}.lef" for name in settings["SRAM_NAMES"].split()]
    sizes = read_sizes(lefs)
    die, rows, components, pins, blockages, nets, wired = read_def(args.def_file)
    if not rows:
        sys.exit(f"floorplan check failed: {args.def_file} has no rows")
    faults = []

    # die
    die_width, die_height = float(settings["DIE_WIDTH"]), float(settings["DIE_HEIGHT"])
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = max(width, height) / min(width, height)
    print(f"die: {width:g} x {height:g} um, {width * height / 1e6:.3f} mm2 (goal {goal / 1e6:.3f} mm2), aspect {aspect:.3f}")
    if abs(width - die_width) > EPSILON or abs(height - die_height) > EPSILON:
        faults.append(f"die is {width:g} x {height:g} um, not DIE_WIDTH x DIE_HEIGHT ({die_width:g} x {die_height:g} um)")
    if width * height > goal:
        faults.append(f"die area {width * height:.0f} um2 is over the goal of {goal:.0f} um2")
    if aspect > MAX_ASPECT:
        faults.append(f"aspect {aspect:.3f} is over {MAX_ASPECT}")

    # utilization: cells without fill, decap or taps over the core left by the macros and their halos
    halo = float(settings["MACRO_HALO"])
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + 2.72)
    macros = {name: c for name, c in components.items() if c["master"] in (BUFFER, DESCRIPTOR)}
    unplaced = [name for name, macro in macros.items() if not macro["place"]]
    for name in unplaced:
        faults.append(f"macro {name} is not placed")
        del macros[name]
    kept = []
    for name, macro in macros.items():
        x0, y0, x1, y1 = box_of(macro, sizes)
        kept.append((max(core[0], x0 - halo), max(core[1], y0 - halo), min(core[2], x1 + halo), min(core[3], y1 + halo)))
    free = (core[2] - core[0]) * (core[3] - core[1]) - union_area(kept)
    cell_area = 0.0
    cells = 0
    for name, component in components.items():
        if name in macros or component["master"] not in sizes:
            continue
        cell_width, cell_height, kind = sizes[component["master"]]
        if re.search(r"__(fill|decap|tap)", component["master"]) or kind in ("CORE WELLTAP", "CORE SPACER"):
            continue
        cell_area += cell_width * cell_height
        cells += 1
    utilization = 100.0 * cell_area / free
    limit = float(settings["TARGET_UTILIZATION"]) + float(settings["UTILIZATION_MARGIN"])
    floor = float(settings["UTILIZATION_FLOOR"])
    print(f"utilization: {utilization:.1f}% ({cells} cells, {cell_area / 1e6:.3f} mm2 over {free / 1e6:.3f} mm2; "
          f"target {settings['TARGET_UTILIZATION']}%, from {floor:.0f}% to {limit:.0f}%)")
    misses = {}
    if utilization > limit:
        misses["utilization"] = f"utilization {utilization:.1f}% is over {limit:.0f}%"
    if utilization < floor:
        misses["utilization"] = f"utilization {utilization:.1f}% is under {floor:.0f}%"

    # buffer columns
    margin = float(settings["CORE_MARGIN"])
    buffer_width, buffer_height, _ = sizes[BUFFER]
    outer = float(settings["OUTER_BAND"])
    column_x = [margin + outer, die_width - margin - outer - buffer_width]
    spine_west, spine_east = column_x[0] + buffer_width, column_x[1]
    flipped = {int(slice) for slice in settings.get("FLIPPED_SLICES", "").split()}
    boxes = {name: box_of(macro, sizes) for name, macro in macros.items()}
    slots = {}
    for name, macro in macros.items():
        if macro["master"] != BUFFER:
            continue
        match = re.search(r"u_bank(\d)_slice(\d)", name)
        if not match or int(match.group(1)) > 1 or int(match.group(2)) > 3:
            faults.append(f"buffer macro {name} is not named by bank and slice")
            continue
        bank, slice = int(match.group(1)), int(match.group(2))
        if (bank, slice) in slots:
            faults.append(f"bank {bank} slice {slice} has two macros, {slots[bank, slice]} and {name}")
        slots[bank, slice] = name
    for bank in (0, 1):
        for slice in range(4):
            if (bank, slice) not in slots:
                faults.append(f"bank {bank} slice {slice} has no macro")
                continue
            name = slots[bank, slice]
            orient = FLIPPED_ORIENT[COLUMN_ORIENT[bank]] if slice in flipped else COLUMN_ORIENT[bank]
            if macros[name]["orient"] != orient:
                faults.append(f"bank {bank} slice {slice} is {macros[name]['orient']}, not {orient}")
            x0, y0, x1, y1 = boxes[name]
            if abs(x0 - column_x[bank]) > TRACK_REACH + EPSILON:
                faults.append(f"bank {bank} slice {slice} is at x {x0:g}, not within {TRACK_REACH} um of "
                              f"{column_x[bank]:g} (CORE_MARGIN and OUTER_BAND from the {('west', 'east')[bank]} edge)")
            phase = (y0 - ROW_PHASE) % ROW_PITCH
            if min(phase, ROW_PITCH - phase) > EPSILON:
                faults.append(f"bank {bank} slice {slice} has its bottom edge at {y0:g}, not {ROW_PHASE} um above a "
                              f"multiple of {ROW_PITCH} um, so its met3 pins miss the tracks")

    # the spine between the columns as placed, since the flow moves each row onto the tracks
    for bank in (0, 1):
        placed = [boxes[slots[bank, slice]] for slice in range(4) if (bank, slice) in slots]
        if placed and bank == 0:
            spine_west = max(box[2] for box in placed)
        elif placed:
            spine_east = min(box[0] for box in placed)

    # channels between the rows
    row_spans = {}
    for bank in (0, 1):
        names = [slots.get((bank, slice)) for slice in range(4)]
        if None in names:
            continue
        row_spans[bank] = [(boxes[name][1], boxes[name][3]) for name in names]
        edges = [margin] + [edge for span in row_spans[bank] for edge in span] + [die_height - margin]
        spans = [high - low for low, high in zip(edges[::2], edges[1::2])]
        print(f"macros: bank {bank} at x {boxes[names[0]][0]:g}, spans {', '.join(f'{span:.2f}' for span in spans)} um")
        nominal = [float(value) for value in settings[f"BANK{bank}_CHANNELS"].split()]
        labels = ["south band"] + [f"channel above slice {slice}" for slice in range(3)]
        for label, span, wanted in zip(labels, spans, nominal):
            if abs(span - wanted) > ROW_PITCH + EPSILON:
                faults.append(f"bank {bank} {label} is {span:.2f} um, not {wanted:g} um within a met3 pitch")
        if spans[-1] < 0:
            faults.append(f"bank {bank} runs {-spans[-1]:.2f} um past the core")
    if 1 in row_spans:
        for slice, ((low, high), kept) in enumerate(zip(row_spans[1], RELEASE_2_0_BANK1_ROWS)):
            if abs(low - kept) > EPSILON:
                faults.append(f"bank 1 slice {slice} stands at y {low:g}, not at release 2.0's {kept:g}, "
                              "which its tx pins fix")

    # descriptor
    descriptor = [name for name, macro in macros.items() if macro["master"] == DESCRIPTOR]
    if len(descriptor) != 1:
        faults.append(f"{len(descriptor)} descriptor macros, not one")
    place_x, place_y, place_orient = settings["DESCRIPTOR_PLACE"].split()
    for name in descriptor:
        orient = DEF_ORIENT[place_orient]
        if macros[name]["orient"] != orient:
            faults.append(f"descriptor macro {name} is {macros[name]['orient']}, not {orient} ({place_orient})")
        x, y = macros[name]["place"]
        if abs(x - float(place_x)) > TRACK_REACH + EPSILON or abs(y - float(place_y)) > TRACK_REACH + EPSILON:
            faults.append(f"descriptor macro {name} is at ({x:g}, {y:g}), not within {TRACK_REACH} um of "
                          f"({place_x}, {place_y})")
        if boxes[name][0] < spine_west or boxes[name][2] > spine_east:
            faults.append(f"descriptor macro {name} is not inside the spine")

    # keep-outs
    if len(macros) != 9:
        faults.append(f"{len(macros)} macros, not nine")
    for name, macro in macros.items():
        if not macro["halo"] or min(macro["halo"]) < halo:
            faults.append(f"macro {name} has no halo of {halo:g} um")
    intruders = []
    for name, component in components.items():
        if name in macros or not component["place"] or component["master"] not in sizes:
            continue
        x0, y0, x1, y1 = box_of(component, sizes)
        for macro, (mx0, my0, mx1, my1) in boxes.items():
            if x0 < mx1 + halo and x1 > mx0 - halo and y0 < my1 + halo and y1 > my0 - halo:
                intruders.append(f"cell {name} lies in the keep-out of {macro}")
    faults.extend(intruders[:5])
    if len(intruders) > 5:
        faults.append(f"{len(intruders) - 5} more cells lie in keep-outs")

    # The bands, the row channels and the gaps beside the descriptor carry wires and hold no cell: global
    # placement is blocked there, and rows stand only in the openings for cells.
    def boxes_of(name):
        return [tuple(float(v) for v in box.split()) for box in re.findall(r"\{([^}]*)\}", settings.get(name, ""))]

    openings = boxes_of("CELL_OPENINGS") + boxes_of("ROW_OPENINGS")
    wanted = []
    for bank, spans in row_spans.items():
        x0, x1 = (core[0], spine_west) if bank == 0 else (spine_east, core[2])
        edges = [core[1]] + [edge for span in spans for edge in span] + [core[3]]
        labels = ["south band"] + [f"channel above slice {slice}" for slice in range(3)] + ["north band"]
        for label, low, high in zip(labels, edges[::2], edges[1::2]):
            if high > low:
                wanted.append((f"bank {bank} {label}", (x0, low, x1, high)))
    if settings.get("DESCRIPTOR_GAP_BLOCKAGE", "0") == "1" and len(descriptor) == 1:
        dx0, dy0, dx1, dy1 = boxes[descriptor[0]]
        top = dy1 + float(settings.get("DESCRIPTOR_CLEARANCE", halo))
        wanted.append(("west gap beside the descriptor", (spine_west, core[1], dx0, top)))
        wanted.append(("east gap beside the descriptor", (dx1, core[1], spine_east, top)))
        wanted.append(("band below the descriptor", (dx0, core[1], dx1, dy0)))
        wanted.append(("strip above the descriptor", (dx0, dy1, dx1, top)))
    row_boxes = [(x, y, x + count * step, y + 2.72) for x, y, count, step in rows]
    cell_boxes = {}
    for name, component in components.items():
        if name in macros or not component["place"] or component["master"] not in sizes:
            continue
        if sizes[component["master"]][2] in ("CORE WELLTAP", "CORE SPACER"):
            continue
        cell_boxes[name] = box_of(component, sizes)
    crowded = {}
    for label, frame in wanted:
        cover = [clip(blockage["box"], frame) for blockage in blockages]
        open_boxes = [box for box in (clip(opening, frame) for opening in openings) if box]
        open_area = union_area(open_boxes)
        missing = (frame[2] - frame[0]) * (frame[3] - frame[1]) - open_area - union_area([box for box in cover if box])
        if missing > 1.0:
            faults.append(f"{label} has {missing:.0f} um2 without a placement blockage")
        row_area = union_area([box for box in (clip(row, frame) for row in row_boxes) if box])
        opened_rows = union_area([box for box in (clip(row, opening) for row in row_boxes for opening in open_boxes) if box])
        if row_area - opened_rows > 1.0:
            faults.append(f"{label} has {row_area - opened_rows:.0f} um2 of rows outside the openings for cells")
        inside = [name for name, box in cell_boxes.items() if clip(box, frame)
                  and not any(clip(box, opening) == box for opening in open_boxes)]
        crowded[label] = len(inside)
        if inside:
            faults.append(f"{label} holds {len(inside)} cells outside the openings, such as {inside[0]}")
    print("cells outside the openings: " + ", ".join(f"{label} {count}" for label, count in crowded.items()))

    # pin sides
    def span_above(slice):
        spans = row_spans[1]
        return (spans[slice][1], spans[slice + 1][0] if slice < 3 else die_height - margin)

    def span_below(slice):
        spans = row_spans[1]
        return (spans[slice - 1][1] if slice > 0 else core[1], spans[slice][0])

    egress = int(settings.get("EGRESS_SLICE", "0"))
    sides = {}
    if settings["TX_PINS"] not in ("channels", "gap"):
        faults.append(f"TX_PINS {settings['TX_PINS']} has no rule in this check")
    for name, pin in sorted(pins.items()):
        if pin["use"] != "SIGNAL":
            continue
        if not pin["place"]:
            faults.append(f"pin {name} is not placed")
            continue
        x, y = pin["place"]
        distance, edge = min((x - die[0], "west"), (die[2] - x, "east"), (y - die[1], "south"), (die[3] - y, "north"))
        bit = re.search(r"\[(\d+)\]$", name)
        if name.startswith("rx_"):
            rule = ("north", x, spine_west, spine_east, "over the spine")
        elif name.startswith("tx_") and 1 not in row_spans:
            rule = ("east", y, die[1], die[3], "")
        elif name.startswith("tx_"):
            data = {"tx_tdata": 32, "tx_tkeep": 4}.get(name.split("[")[0])
            if settings["TX_PINS"] == "channels" and data and bit:
                slice = int(bit.group(1)) // data
                span = span_below(slice) if slice in flipped else span_above(slice)
                rule = ("east", y, *span, f"{'below' if slice in flipped else 'above'} bank 1 slice {slice}")
            else:
                rule = ("east", y, *span_above(egress), f"above bank 1 slice {egress}")
        elif name.startswith(("reg_", "sym_")):
            rule = ("south", x, spine_west - SPINE_REACH, spine_east + SPINE_REACH, "near the spine")
        elif name.startswith(("scan_in", "scan_out")):
            rule = ("south", x, *SCAN_SPAN, "")
        elif name.startswith(("clk_", "rst_", "test_", "scan_en")):
            rule = ("south", x, *CONTROL_SPAN, "")
        else:
            faults.append(f"pin {name} has no side in the floorplan")
            continue
        side, position, low, high, note = rule
        pin_layer = settings["PIN_LAYER_HORIZONTAL" if side in ("east", "west") else "PIN_LAYER_VERTICAL"]
        if pin["layers"] != {pin_layer}:
            faults.append(f"pin {name} on the {side} edge is on {', '.join(sorted(pin['layers']))}, not {pin_layer}")
        sides[side] = sides.get(side, 0) + 1
        if edge != side or distance > EDGE_REACH or not low <= position <= high:
            axis = "y" if side in ("east", "west") else "x"
            faults.append(f"pin {name} at ({x:.1f}, {y:.1f}) on the {edge} edge belongs on the {side} edge at {axis} "
                          f"{low:.1f} to {high:.1f} um" + (f" ({note})" if note else ""))

    print("pins: " + ", ".join(f"{sides.get(side, 0)} {side}" for side in ("north", "east", "south", "west")))
    for side in ("north", "east", "south"):
        if not sides.get(side):
            faults.append(f"no signal pin on the {side} edge")

    # routing layers
    low, high = LAYERS.index(settings["MIN_ROUTING_LAYER"]), LAYERS.index(settings["MAX_ROUTING_LAYER"])
    if (settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]) != ("met1", "met4"):
        faults.append(f"signals route on {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}, not met1 to met4")
    if settings["SUPPLY_PIN_LAYER"] != "met5":
        faults.append(f"supply pins are on {settings['SUPPLY_PIN_LAYER']}, not met5")
    for name, pin in pins.items():
        if pin["use"] == "SIGNAL":
            for layer in sorted(pin["layers"]):
                if layer not in LAYERS or not low <= LAYERS.index(layer) <= high:
                    faults.append(f"signal pin {name} is on {layer}")
        elif pin["use"] in ("POWER", "GROUND") and pin["layers"] != {settings["SUPPLY_PIN_LAYER"]}:
            faults.append(f"supply pin {name} is on {', '.join(sorted(pin['layers']))}, not {settings['SUPPLY_PIN_LAYER']} alone")
    for use in ("POWER", "GROUND"):
        if not any(pin["use"] == use for pin in pins.values()):
            faults.append(f"no {use.lower()} pin")
    for layer in wired:
        if layer in LAYERS and LAYERS.index(layer) > high:
            faults.append(f"signal wiring on {layer}")

    # scan chains
    scan_flops = {name for name, c in components.items() if re.search(r"__se?df", c["master"])}
    spare_prefix = settings.get("SPARE_PREFIX", "")
    driver_of = {}
    pin_net = {}
    for net, pins_of_net in nets.items():
        for instance, pin in pins_of_net:
            pin_net[(instance, pin)] = net
            if pin in ("Q", "X", "Y") or (instance == "PIN" and pin.startswith("scan_in")):
                driver_of[net] = (instance, pin)
    chains = []
    inverting = []
    for index in range(int(settings["SCAN_CHAINS"])):
        net = pin_net.get(("PIN", f"scan_out[{index}]"))
        members = []
        # timing repair may hang a scan input on an inverter pair behind the flop, so pairs are followed
        inverted = False
        while net in driver_of and len(members) <= len(scan_flops):
            instance, pin = driver_of[net]
            if instance == "PIN":
                break
            master = components[instance]["master"]
            if instance in scan_flops:
                if inverted:
                    inverting.append(f"chain {index} inverts between {instance} and the next flop")
                members.append(instance)
                inverted = False
                net = pin_net.get((instance, "SCD"))
            elif re.search(r"__dl[xr]", master):
                net = pin_net.get((instance, "D"))
            elif re.search(r"__(buf|clkbuf|clkdlybuf|dlygate|dlymetal)", master):
                net = pin_net.get((instance, "A"))
            elif re.search(r"__(inv|clkinv)_", master):
                inverted = not inverted
                net = pin_net.get((instance, "A"))
            else:
                break
        if inverted:
            inverting.append(f"chain {index} inverts between scan_in[{index}] and its first flop")
        stitched = net in driver_of and driver_of[net] == ("PIN", f"scan_in[{index}]")
        chains.append(members[::-1] if stitched else None)
    if args.unstitched:
        print(f"scan: {len(scan_flops)} scan flops, not stitched yet")
    elif not scan_flops or any(chain is None for chain in chains):
        faults.append("scan chains are not stitched from scan_in to scan_out")
    else:
        lengths = [len(chain) for chain in chains]
        print(f"scan: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops")
        faults.extend(inverting)
        # spare flops stand outside the chains until a fix stitches them in
        chained = {name for chain in chains for name in chain}
        spares = {name for name in scan_flops - chained if spare_prefix and name.startswith(spare_prefix)}
        if spares:
            print(f"scan: {len(spares)} spare flops outside the chains")
        if sum(lengths) != len(scan_flops - spares):
            faults.append(f"chains hold {sum(lengths)} of {len(scan_flops - spares)} scan flops")
        if max(lengths) - min(lengths) > max(1, max(lengths) // 100):
            faults.append(f"chain lengths differ: {lengths}")
        for index, chain in enumerate(chains):
            if chain and "sync_stage1" in chain[-1]:
                faults.append(f"chain {index} ends on a synchronizer's first stage, {chain[-1]}")

    # a miss listed in the pending file is reported as open, any other fails
    pending = read_pending(args.pending or ["signoff/pending", "tb/pending"])
    opened = []
    for key, miss in misses.items():
        if key in pending:
            opened.append(f"{miss} ({pending[key]})")
        else:
            faults.append(miss)
    for item in opened:
        print(f"OPEN: {item}")
    for fault in faults[:50]:
        print(f"FAIL: {fault}")
    if len(faults) > 50:
        print(f"FAIL: {len(faults) - 50} more")
    print("floorplan check " + ("failed" if faults else "open" if opened else "passed"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
