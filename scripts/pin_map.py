#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys
import textwrap
from collections import Counter
from pathlib import Path

EDGES = ["north", "east", "south", "west"]
ANTENNA = {
    "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA", "ANTENNADIFFAREA",
    "ANTENNAGATEAREA", "ANTENNAMODEL", "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR",
}
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout", "OUTPUT TRISTATE": "out (tristate)"}
SUPPLY_USES = {"POWER": "power", "GROUND": "ground"}
NUMBER = r"-?\d+(?:\.\d+)?"


class LefError(Exception):
    pass


class Pin:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []

    @property
    def supply(self):
        return self.use in SUPPLY_USES


def read_lef(path):
    lines = Path(path).read_text().splitlines()
    scale = None
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    state = "top"

    for number, raw in enumerate(lines, 1):
        text = " ".join(raw.split("#", 1)[0].split())
        if not text:
            continue
        where = f"{path}:{number}"

        # header, obstructions and the end of the macro
        if state == "top":
            match = re.fullmatch(r"DATABASE MICRONS (\d+) ;", text)
            if match:
                scale = int(match.group(1))
            elif re.fullmatch(r"MACRO (\S+)", text):
                macro = text.split()[1]
                state = "macro"
            continue
        if state == "obs":
            if text == "END":
                state = "macro"
            continue
        if state == "macro":
            match = re.fullmatch(rf"SIZE ({NUMBER}) BY ({NUMBER}) ;", text)
            if match:
                size = (float(match.group(1)), float(match.group(2)))
            elif re.fullmatch(r"PIN (\S+)", text):
                name = text.split()[1]
                if name in pins:
                    raise LefError(f"{where}: pin {name} given twice")
                pin = pins[name] = Pin(name, number)
                state = "pin"
            elif text == "OBS":
                state = "obs"
            elif text == f"END {macro}":
                state = "done"
            continue
        if state == "done":
            if text != "END LIBRARY":
                raise LefError(f"{where}: text after the end of macro {macro}: {text}")
            continue

        # pin and port sections, where every line must be understood
        if state == "pin":
            if text == f"END {pin.name}":
                state = "macro"
            elif text == "PORT":
                layer = None
                state = "port"
            elif re.fullmatch(r"DIRECTION [A-Z ]+ ;", text):
                direction = text[len("DIRECTION "):-1].strip()
                if direction not in DIRECTIONS:
                    raise LefError(f"{where}: unknown direction of pin {pin.name}: {direction}")
                pin.direction = DIRECTIONS[direction]
            elif re.fullmatch(r"USE (SIGNAL|CLOCK|POWER|GROUND|ANALOG) ;", text):
                pin.use = text.split()[1]
            elif re.fullmatch(r"SHAPE (ABUTMENT|RING|FEEDTHRU) ;", text):
                pass
            elif text.split()[0] in ANTENNA and text.endswith(";"):
                pass
            else:
                raise LefError(f"{where}: unparsed line in pin {pin.name}: {raw.strip()}")
            continue
        if state == "port":
            match = re.fullmatch(r"LAYER (\S+) ;", text)
            rect = re.fullmatch(rf"RECT ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER}) ;", text)
            if text == "END":
                state = "pin"
            elif match:
                layer = match.group(1)
            elif rect:
                if layer is None:
                    raise LefError(f"{where}: shape of pin {pin.name} before any LAYER")
                x1, y1, x2, y2 = (float(value) for value in rect.groups())
                pin.shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), number))
            else:
                raise LefError(f"{where}: unparsed line in a port of pin {pin.name}: {raw.strip()}")
            continue

    if macro is None:
        raise LefError(f"{path}: no MACRO")
    if state != "done":
        raise LefError(f"{path}: ends inside the {state} section of macro {macro}")
    if size is None:
        raise LefError(f"{path}: macro {macro} has no SIZE")
    if scale is None:
        raise LefError(f"{path}: no DATABASE MICRONS")
    if not pins:
        raise LefError(f"{path}: macro {macro} has no pins")
    return macro, size, scale, list(pins.values())


def shape_edges(shape, size, scale):
    layer, x1, y1, x2, y2, line = shape
    width, height = (round(value * scale) for value in size)
    left, bottom, right, top = (round(value * scale) for value in (x1, y1, x2, y2))
    if left < 0 or bottom < 0 or right > width or top > height:
        raise LefError(f"line {line}: shape on {layer} lies partly outside the block")
    edges = []
    if top == height:
        edges.append("north")
    if right == width:
        edges.append("east")
    if bottom == 0:
        edges.append("south")
    if left == 0:
        edges.append("west")
    return edges


def along(shape, edge):
    layer, x1, y1, x2, y2, line = shape
    return (x1, x2) if edge in ("north", "south") else (y1, y2)


def place_signal(pin, size, scale):
    if not pin.shapes:
        raise LefError(f"pin {pin.name} (line {pin.line}) has no shape")
    if pin.direction is None:
        raise LefError(f"pin {pin.name} (line {pin.line}) has no direction")
    edges = set()
    for shape in pin.shapes:
        touched = shape_edges(shape, size, scale)
        if not touched:
            raise LefError(f"pin {pin.name} (line {pin.line}) has a shape on {shape[0]} off every edge, "
                           f"at ({shape[1]:g}, {shape[2]:g}) to ({shape[3]:g}, {shape[4]:g})")
        edges.update(touched)
    if len(edges) > 1:
        raise LefError(f"pin {pin.name} (line {pin.line}) lies on more than one edge: {', '.join(sorted(edges))}")
    edge = edges.pop()
    layers = sorted({shape[0] for shape in pin.shapes})
    spans = [along(shape, edge) for shape in pin.shapes]
    return edge, "/".join(layers), min(low for low, high in spans), max(high for low, high in spans)


def split_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def bit_ranges(indices):
    runs = []
    for index in sorted(indices, reverse=True):
        if runs and runs[-1][1] == index + 1:
            runs[-1][1] = index
        else:
            runs.append([index, index])
    return ",".join(str(high) if high == low else f"{high}:{low}" for high, low in runs)


def group_signals(placed):
    rows = []
    for edge in EDGES:
        pins = sorted((entry for entry in placed if entry[1] == edge), key=lambda entry: entry[3])
        for name, _, layer, low, high, direction in pins:
            base, index = split_name(name)
            last = rows[-1] if rows else None
            if (last and index is not None and last["base"] == base and last["edge"] == edge
                    and last["layer"] == layer and last["direction"] == direction and last["indices"]):
                last["indices"].append(index)
                last["high"] = max(last["high"], high)
            else:
                rows.append(dict(base=base, indices=[] if index is None else [index], edge=edge, layer=layer,
                                 direction=direction, low=low, high=high))
    for row in rows:
        indices = row["indices"]
        row["count"] = max(len(indices), 1)
        row["bits"] = bit_ranges(indices)
        if len(indices) < 2:
            row["order"] = ""
        elif indices == sorted(indices):
            row["order"] = "rising"
        elif indices == sorted(indices, reverse=True):
            row["order"] = "falling"
        else:
            row["order"] = "mixed"
    return rows


def place_supply(pin, size, scale):
    if not pin.shapes:
        raise LefError(f"supply pin {pin.name} (line {pin.line}) has no shape")
    rows = {}
    for shape in pin.shapes:
        edges = shape_edges(shape, size, scale) or ["inside"]
        for edge in edges:
            key = (edge, shape[0])
            rows.setdefault(key, []).append(shape)
    if set(edge for edge, layer in rows) == {"inside"}:
        raise LefError(f"supply pin {pin.name} (line {pin.line}) is off every edge")
    placed = []
    for (edge, layer), shapes in sorted(rows.items(), key=lambda item: (EDGES + ["inside"]).index(item[0][0])):
        if edge == "inside":
            placed.append(dict(edge=edge, layer=layer, count=len(shapes), width="", pitch="", low="", high=""))
            continue
        spans = sorted({along(shape, edge) for shape in shapes})
        widths = sorted({round(high - low, 3) for low, high in spans})
        centres = [(low + high) / 2 for low, high in spans]
        steps = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        pitch = "" if not steps else f"{steps[0]:g}" if len(steps) == 1 else f"{steps[0]:g} to {steps[-1]:g}"
        width = f"{widths[0]:g}" if len(widths) == 1 else f"{widths[0]:g} to {widths[-1]:g}"
        placed.append(dict(edge=edge, layer=layer, count=len(spans), width=width, pitch=pitch,
                           low=f"{spans[0][0]:.3f}", high=f"{spans[-1][1]:.3f}"))
    return placed


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        cells = [str(cell) for cell in row]
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip())
    lines.append(rule)
    return lines


def prose(text):
    return textwrap.fill(text, 110, break_on_hyphens=False)


def shown_path(path):
    relative = os.path.relpath(os.path.abspath(path))
    return relative if not relative.startswith("..") else Path(path).name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", default="build/views/chinaberry_fhi.lef")
    parser.add_argument("--output", required=True)
    parser.add_argument("--title", default="Chinaberry-FHI pin map")
    arguments = parser.parse_args()

    try:
        if not Path(arguments.lef).is_file():
            raise LefError(f"{arguments.lef}: no such file")
        macro, size, scale, pins = read_lef(arguments.lef)
        signals = [pin for pin in pins if not pin.supply]
        supplies = [pin for pin in pins if pin.supply]
        if not supplies:
            raise LefError(f"{arguments.lef}: macro {macro} has no supply pin")
        placed = [(pin.name, *place_signal(pin, size, scale), pin.direction) for pin in signals]
        supply_rows = {pin.name: place_supply(pin, size, scale) for pin in supplies}
    except LefError as error:
        print(f"pin_map: {error}", file=sys.stderr)
        return 1

    groups = group_signals(placed)
    if sum(group["count"] for group in groups) != len(signals):
        print("pin_map: the groups do not hold every signal pin", file=sys.stderr)
        return 1
    digest = hashlib.sha256(Path(arguments.lef).read_bytes()).hexdigest()[:12]
    per_edge = Counter(entry[1] for entry in placed)

    # the document
    lines = [
        f".. generated by scripts/pin_map.py from {shown_path(arguments.lef)}; run make pin-map, do not edit",
        "",
        arguments.title,
        "=" * len(arguments.title),
        "",
        prose(f"This table is generated by ``scripts/pin_map.py`` (``make pin-map``) from the abstract view of "
              f"``{macro}`` (LEF sha256 {digest}...). The block is {size[0]:g} x {size[1]:g} um. Positions are "
              "in um from the block's south-west corner, x along the north and south edges and y along the east "
              "and west edges."),
        "",
        "Signal pins",
        "-----------",
        "",
        prose(f"{len(signals)} signal pins: "
              + ", ".join(f"{per_edge[edge]} on the {edge} edge" for edge in EDGES if per_edge[edge]) + ". "
              "A row holds the pins of one port that lie next to each other on one edge and layer, with no other "
              "pin between them. Order tells how the bit index runs as the position rises (rising, falling or "
              "mixed), and Bits lists the indices of the row."),
        "",
    ]
    lines += table(["Port", "Pins", "Direction", "Edge", "Layer", "From", "To", "Order", "Bits"],
                   [[f"``{group['base']}``", group["count"], group["direction"], group["edge"], group["layer"],
                     f"{group['low']:.3f}", f"{group['high']:.3f}", group["order"], group["bits"]]
                    for group in groups])
    lines += [
        "",
        "Supply pins",
        "-----------",
        "",
        prose("Each row counts the straps of a supply pin that reach one edge on one layer, with their width "
              "and pitch, and the span from the first strap to the last."),
        "",
    ]
    supply_table = []
    for pin in supplies:
        for row in supply_rows[pin.name]:
            supply_table.append([f"``{pin.name}``", SUPPLY_USES[pin.use], row["edge"], row["layer"], row["count"],
                                 row["width"], row["pitch"], row["low"], row["high"]])
    lines += table(["Pin", "Use", "Edge", "Layer", "Straps", "Width", "Pitch", "From", "To"], supply_table)
    lines.append("")

    output = Path(arguments.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    partial = output.with_name(output.name + ".new")
    partial.write_text("\n".join(lines))
    partial.replace(output)

    supply_summary = "; ".join(
        f"{pin.name} " + ", ".join(f"{row['count']} on {row['edge']} {row['layer']}" for row in supply_rows[pin.name])
        for pin in supplies)
    print(f"pin_map: {len(signals)} signal pins in {len(groups)} rows ("
          + ", ".join(f"{edge} {per_edge[edge]}" for edge in EDGES if per_edge[edge]) + f"); {supply_summary}")
    print(f"pin_map: wrote {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
