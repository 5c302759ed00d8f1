#!/usr/bin/env python3
"""Counts the nets that must cross the line at the descriptor macro's top edge between the two banks, and
sets them against the tracks that the global router gave the gaps beside the descriptor there."""
import argparse
import csv
import re
import sys
from collections import Counter
from pathlib import Path

DESCRIPTOR = "sky130_sram_1kbyte_1rw1r_32x256_8"
BANK = "sky130_sram_2kbyte_1rw1r_32x512_8"


def macro_pins(lef):
    text = Path(lef).read_text()
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text)
    if not size:
        sys.exit(f"neck cut: no SIZE in {lef}")
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\n", text, re.M | re.S):
        box = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", match.group(2))
        if box:
            x0, y0, x1, y1 = map(float, box.groups())
            pins[match.group(1)] = ((x0 + x1) / 2, (y0 + y1) / 2)
    return float(size.group(1)), float(size.group(2)), pins


def place(point, origin, orientation, width, height):
    x, y = point
    # DEF orientations map the master's box onto the placed box with its lower left at the origin
    mapped = {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "E": (y, width - x), "W": (height - y, x), "FE": (height - y, width - x), "FW": (y, x),
    }[orientation]
    return origin[0] + mapped[0], origin[1] + mapped[1]


def grid_row(path, bottom, top):
    # capacity and usage of each gcell of one row, by layer, keyed by the gcell's west edge
    cells = {}
    try:
        with open(path, newline="") as stream:
            for row in csv.DictReader(stream):
                if abs(float(row["y0"]) - bottom) < 0.01 and abs(float(row["y1"]) - top) < 0.01:
                    cells.setdefault(round(float(row["x0"]), 2), {})[row["layer"]] = (int(row["capacity"]),
                                                                                      int(row["usage"]))
    except (KeyError, TypeError, ValueError) as error:
        sys.exit(f"neck cut: {path} does not read as a gcell table ({error})")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs=2, required=True, help="the bank and descriptor macros' LEFs")
    parser.add_argument("--grid", required=True, help="the router's gcells of the row under the line, as the "
                        "saved route holds them")
    arguments = parser.parse_args()
    for path in [arguments.def_file, *arguments.lef, arguments.grid]:
        if not Path(path).is_file():
            sys.exit(f"neck cut: no file {path}")

    masters = {}
    for lef in arguments.lef:
        width, height, pins = macro_pins(lef)
        masters[Path(lef).stem] = (width, height, pins)
    for name in (BANK, DESCRIPTOR):
        if name not in masters:
            sys.exit(f"neck cut: no LEF of {name}")

    text = Path(arguments.def_file).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    places = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)",
                             components, re.M):
        places[match.group(1)] = (match.group(2), (int(match.group(3)) / scale, int(match.group(4)) / scale),
                                  match.group(5))

    # the line and the gaps beside the descriptor
    descriptor = [name for name, (master, _, _) in places.items() if master == DESCRIPTOR]
    banks = [(name, origin, orientation) for name, (master, origin, orientation) in places.items()
             if master == BANK]
    if len(descriptor) != 1 or not banks:
        sys.exit("neck cut: the descriptor or the banks are not placed")
    _, origin, orientation = places[descriptor[0]]
    width, height, _ = masters[DESCRIPTOR]
    across = orientation in ("E", "W", "FE", "FW")
    descriptor_box = (origin[0], origin[1], origin[0] + (height if across else width),
                      origin[1] + (width if across else height))
    line = descriptor_box[3]
    # the descriptor's pins on its top edge lie just under the line and are reached from above it
    edge = 1.0
    bank_width = masters[BANK][0]
    west_edge = max(origin[0] + bank_width for _, origin, _ in banks if origin[0] < descriptor_box[0])
    east_edge = min(origin[0] for _, origin, _ in banks if origin[0] > descriptor_box[2])
    necks = {"west": (west_edge, descriptor_box[0]), "east": (descriptor_box[2], east_edge)}
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    die_west, die_east = int(die.group(1)) / scale, int(die.group(3)) / scale
    strips = {"west": (die_west, min(origin[0] for _, origin, _ in banks)),
              "east": (max(origin[0] + bank_width for _, origin, _ in banks), die_east)}
    tracks = {}
    for layer in ("met2", "met4"):
        grid = re.search(rf"^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER {layer} ;", text, re.M)
        if not grid:
            sys.exit(f"neck cut: no vertical tracks of {layer}")
        tracks[layer] = [(int(grid.group(1)) + index * int(grid.group(3))) / scale for index in range(int(grid.group(2)))]

    ports = {}
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for block in pins.split(";\n"):
        name = re.search(r"- (\S+) \+ NET", block)
        at = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        if name and at:
            ports[name.group(1)] = (int(at.group(1)) / scale, int(at.group(2)) / scale)

    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not nets:
        sys.exit(f"neck cut: no NETS in {arguments.def_file}")
    terminals = {}
    for block in nets.group(1).split(";\n"):
        head = re.search(r"^\s*- (\S+)", block)
        if not head:
            continue
        found = []
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", block.split("+ ROUTED")[0]):
            if instance == "PIN":
                if pin not in ports:
                    sys.exit(f"neck cut: port {pin} is not placed")
                x, y = ports[pin]
                found.append((None, "port " + re.sub(r"\[\d+\]$", "", pin), y))
            elif instance in places:
                master, origin, orientation = places[instance]
                if master in masters:
                    width, height, macro = masters[master]
                    if pin not in macro:
                        sys.exit(f"neck cut: no pin {pin} in {master}")
                    x, y = place(macro[pin], origin, orientation, width, height)
                    bank = re.search(r"u_bank(\d)_", instance)
                    owner = "descriptor" if master == DESCRIPTOR else f"bank {bank.group(1) if bank else '?'} row"
                    found.append((None, owner + " " + re.sub(r"\[\d+\]$", "", pin), y))
                else:
                    found.append((instance, None, origin[1]))
            else:
                sys.exit(f"neck cut: {instance} is not placed")
        terminals[head.group(1)] = found
    cell_nets = {}
    for net, found in terminals.items():
        for instance, _, _ in found:
            if instance:
                cell_nets.setdefault(instance, []).append(net)

    # a cell below the line counts as what it serves there: a port or a macro pin behind up to four cells
    def serves(instance):
        seen = {instance}
        front = [instance]
        for _ in range(4):
            reached = set()
            following = []
            for cell in front:
                for net in cell_nets.get(cell, []):
                    for other, kind, y in terminals[net]:
                        if y >= line - edge:
                            continue
                        if kind:
                            reached.add(kind)
                        elif other not in seen:
                            seen.add(other)
                            following.append(other)
            if reached:
                return reached
            front = following
        x = places[instance][1][0]
        side = "west of" if x < descriptor_box[0] else "east of" if x >= descriptor_box[2] else "under"
        return {f"cell {side} the descriptor"}

    kinds = Counter()
    crossing = 0
    for net, found in terminals.items():
        south = set()
        for instance, kind, y in found:
            if y < line - edge:
                south |= serves(instance) if instance else {kind}
        if south and any(y >= line - edge for _, _, y in found):
            crossing += 1
            kinds[" + ".join(sorted(south))] += 1

    print(f"neck cut: line at y {line:.2f} um, gaps x {necks['west'][0]:.2f} to {necks['west'][1]:.2f} and "
          f"{necks['east'][0]:.2f} to {necks['east'][1]:.2f} um")
    print(f"neck cut: {crossing} nets have pins on both sides of the line")
    buckets = Counter()
    south_ports = Counter()
    for kind, count in kinds.items():
        if "port tx_" in kind:
            bucket = "tx ports below the line, with the egress cells that serve them"
        elif "port " in kind:
            bucket = "ports on the south edge, with their buffers"
            for port in re.findall(r"port (\S+)", kind):
                south_ports[port] += count
        elif "descriptor " in kind:
            bucket = "descriptor pins, with their buffers"
        elif "bank 0 row" in kind and "bank 1 row" in kind:
            bucket = "pins of both banks' first two rows below the line, with their buffers"
        elif "bank 0 row" in kind:
            bucket = "pins of bank 0's first two rows below the line, with their buffers"
        elif "bank 1 row" in kind:
            bucket = "pins of bank 1's first two rows below the line, with their buffers"
        else:
            bucket = "other cells below the line"
        buckets[bucket] += count
    for bucket, count in buckets.most_common():
        print(f"neck cut:   {count:4d}  {bucket}")
    print("neck cut: nets by south-edge port (a net on several ports counts in each): " +
          ", ".join(f"{port} {count}" for port, count in south_ports.most_common()))
    for name, (x0, x1) in list(necks.items()) + list(strips.items()):
        count = sum(1 for layer in tracks.values() for x in layer if x0 < x < x1)
        where = "gap beside the descriptor" if (x0, x1) in necks.values() else "strip between the die edge and the banks"
        print(f"neck cut: {name} {where}, x {x0:.2f} to {x1:.2f} um: {count} vertical tracks on met2 and met4 "
              f"before any blockage")

    # the router's gcells of the row just under the line
    grid = re.search(r"^GCELLGRID Y (-?\d+) DO (\d+) STEP (\d+) ;", text, re.M)
    columns_grid = re.search(r"^GCELLGRID X (-?\d+) DO (\d+) STEP (\d+) ;", text, re.M)
    if not grid or not columns_grid:
        sys.exit(f"neck cut: no gcell grid in {arguments.def_file}")
    start, step = int(grid.group(1)) / scale, int(grid.group(3)) / scale
    row = int((line - start) // step) - 1
    bottom, top = start + row * step, start + (row + 1) * step
    column_start, column_step = int(columns_grid.group(1)) / scale, int(columns_grid.group(3)) / scale
    cells = grid_row(arguments.grid, bottom, top)
    if not cells:
        sys.exit(f"neck cut: {arguments.grid} holds no gcell of the row y {bottom:.2f} to {top:.2f} um")
    layers = sorted(tracks)

    total_capacity = total_usage = 0
    for name, (x0, x1) in necks.items():
        first = int((x0 - column_start) // column_step)
        last = int((x1 - column_start) // column_step)
        columns = [round(column_start + index * column_step, 2) for index in range(first, last + 1)]
        for column in columns:
            if sorted(cells.get(column, {})) != layers:
                sys.exit(f"neck cut: gcell x {column:.2f} to {column + column_step:.2f} um of the row y {bottom:.2f} "
                         f"to {top:.2f} um is not in {arguments.grid} on every layer of {', '.join(layers)}")
        by_layer = {layer: [sum(cells[column][layer][index] for column in columns) for index in (0, 1)]
                    for layer in layers}
        capacity = sum(figures[0] for figures in by_layer.values())
        usage = sum(figures[1] for figures in by_layer.values())
        over = sum(1 for column in columns if sum(cells[column][layer][1] - cells[column][layer][0]
                                                  for layer in layers) > 0)
        print(f"neck cut: {name} gap, the {len(columns)} gcells of the row y {bottom:.2f} to {top:.2f} um over it, "
              f"{over} over capacity: capacity {capacity}, usage {usage} vertical tracks (capacity and usage "
              + ", ".join(f"on {layer} {figures[0]} and {figures[1]}" for layer, figures in by_layer.items()) + ")")
        total_capacity += capacity
        total_usage += usage
    print(f"neck cut: both gaps: capacity {total_capacity}, usage {total_usage} vertical tracks")
    print("neck cut: the capacity is the global router's after the routing stage's layer adjustments and blocked "
          "shares, not the raw tracks above, and the usage is that of the stage's last route")


if __name__ == "__main__":
    main()
