#!/usr/bin/env python3
"""Abstract of a hardened block for the chip's router, from the layout tool's own abstract."""
import argparse
import re
import sys

import klayout.db as db

DBU = 1000

# the wide-metal spacing of the sky130 technology LEF, since an obstruction over the die counts as wide
CLEARANCE = {"li1": 0.17, "met1": 0.28, "met2": 0.28, "met3": 0.4, "met4": 0.4}

RECT = re.compile(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")


def box(fields):
    x1, y1, x2, y2 = (round(float(value) * DBU) for value in fields)
    return db.Box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def microns(value):
    return f"{value / DBU:.3f}".rstrip("0").rstrip(".")


def rect_line(shape, indent):
    return f"{indent}RECT {microns(shape.left)} {microns(shape.bottom)} {microns(shape.right)} {microns(shape.top)} ;"


def split(text):
    macro = re.search(r"^MACRO (\S+)\s*$", text, re.M)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    obstruction = re.search(r"^  OBS\s*$.*?^  END\s*$\n", text, re.M | re.S)
    ending = re.search(r"^END (\S+)\s*$\n^END LIBRARY\s*$", text, re.M)
    if not (macro and size and obstruction and ending) or ending.group(1) != macro.group(1):
        sys.exit("abstract_lef.py: the abstract has no complete MACRO with SIZE, OBS and END LIBRARY")
    return macro.group(1), size, obstruction


def pins(text):
    found = {}
    for match in re.finditer(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", text, re.M | re.S):
        body = match.group(2)
        supply = re.search(r"USE (POWER|GROUND)", body) is not None
        layer = None
        for line in body.splitlines():
            layer_match = re.match(r"^\s*LAYER (\S+)\s*;", line)
            if layer_match and "ANTENNA" not in line:
                layer = layer_match.group(1)
            rect = RECT.match(line)
            if rect:
                found.setdefault(match.group(1), {"supply": supply, "shapes": []})["shapes"].append((layer, box(rect.groups())))
    return found


# the abstract repeats each strap end beside the whole strap: keep the shapes that no other one holds
def lean_supply(text, name):
    def pin(match):
        lines = match.group(0).splitlines(keepends=True)
        shapes = {index: box(RECT.match(line).groups()) for index, line in enumerate(lines) if RECT.match(line)}
        kept = []
        for index, line in enumerate(lines):
            shape = shapes.get(index)
            if shape is not None:
                earlier = [other for at, other in shapes.items() if at < index]
                inside = any(other != shape and other.contains(shape.p1) and other.contains(shape.p2)
                             for other in shapes.values())
                if inside or shape in earlier:
                    continue
            kept.append(line)
        return "".join(kept)
    return re.sub(rf"^  PIN {re.escape(name)}\s*$.*?^  END {re.escape(name)}\s*$\n", pin, text, flags=re.M | re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("raw", help="abstract written by the layout tool")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.raw) as source:
        text = source.read()
    macro, size, obstruction = split(text)
    die = db.Box(0, 0, round(float(size.group(1)) * DBU), round(float(size.group(2)) * DBU))
    found = pins(text)
    signals = {name: pin for name, pin in found.items() if not pin["supply"]}
    supplies = [name for name, pin in found.items() if pin["supply"]]
    if not signals or not supplies:
        sys.exit(f"abstract_lef.py: {macro} has {len(signals)} signal and {len(supplies)} supply pins")

    # Every routing layer below met5 is closed over the die except for a clearance round each pin, so
    # the chip's router reaches the pins from outside only. met5 carries nothing but the supply straps,
    # which are pins, so it stays open for the chip's own straps.
    lines = ["  OBS"]
    for layer, clearance in CLEARANCE.items():
        region = db.Region(die)
        for pin in signals.values():
            for pin_layer, shape in pin["shapes"]:
                if pin_layer == layer:
                    region -= db.Region(shape.enlarged(round(clearance * DBU), round(clearance * DBU)))
        lines.append(f"    LAYER {layer} ;")
        rectangles = sorted(polygon.bbox() for polygon in region.decompose_trapezoids_to_region().each())
        lines.extend(rect_line(shape, "      ") for shape in rectangles)
    lines.append("  END")

    text = text[:obstruction.start()] + "\n".join(lines) + "\n" + text[obstruction.end():]
    for name in supplies:
        text = lean_supply(text, name)
    with open(arguments.output, "w") as output:
        output.write(text)
    print(f"abstract_lef.py: {macro}, {len(signals)} signal pins, supplies {', '.join(supplies)}, "
          f"obstructions on {', '.join(CLEARANCE)}")


if __name__ == "__main__":
    main()
