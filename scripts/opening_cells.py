#!/usr/bin/env python3
"""Counts the cells in each opening of a placed or routed DEF, by whether they touch a macro pin or a port."""
import argparse
import re
import sys
from pathlib import Path

SKIPPED = ("sky130_fd_sc_hd__tap", "sky130_fd_sc_hd__fill", "sky130_fd_sc_hd__decap", "sky130_fd_sc_hd__diode")
MACROS = ("sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8")


def openings(settings):
    text = Path(settings).read_text().replace("\\\n", " ")
    boxes = []
    for name in ("CELL_OPENINGS", "ROW_OPENINGS"):
        found = re.search(rf"^export {name} = (.*)$", text, re.M)
        if not found:
            sys.exit(f"opening cells: no {name} in {settings}")
        boxes += [tuple(float(value) for value in box.split()) for box in re.findall(r"\{([^}]*)\}", found.group(1))]
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/config.mk")
    arguments = parser.parse_args()

    text = Path(arguments.def_file).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not nets:
        sys.exit(f"opening cells: no NETS in {arguments.def_file}")
    masters = {}
    places = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", components, re.M):
        masters[match.group(1)] = match.group(2)
        places[match.group(1)] = (int(match.group(3)) / scale, int(match.group(4)) / scale)
    outer = set()
    for match in re.finditer(r"^\s*- \S+((?: \( [^)]* \))+)", nets.group(1), re.M):
        ends = re.findall(r"\( (\S+) (\S+) \)", match.group(1))
        if any(cell == "PIN" or masters.get(cell) in MACROS for cell, _ in ends):
            outer.update(cell for cell, _ in ends if cell != "PIN")

    total = {"pin": 0, "spare": 0, "other": 0}
    others = {"clock": 0, "repair": 0, "logic": 0}
    for box in openings(arguments.settings):
        x0, y0, x1, y1 = box
        counts = {"pin": 0, "spare": 0, "other": 0}
        examples = []
        for name, (x, y) in places.items():
            if masters[name].startswith(SKIPPED) or masters[name] in MACROS or not (x0 <= x < x1 and y0 <= y < y1):
                continue
            kind = "spare" if name.startswith("spare_") else "pin" if name in outer else "other"
            counts[kind] += 1
            if kind == "other":
                others["clock" if name.startswith("clk_") else
                       "repair" if re.match(r"(load_slew|rebuffer|antbuf|antload|hold|split)\d", name) else "logic"] += 1
                if len(examples) < 3:
                    examples.append(name)
        for kind in total:
            total[kind] += counts[kind]
        print(f"opening {x0:g} {y0:g} {x1:g} {y1:g}: {counts['pin']} cells on a macro pin or port net, "
              f"{counts['spare']} spare, {counts['other']} other{' (' + ', '.join(examples) + ')' if examples else ''}")
    print(f"openings: {total['pin']} cells on a macro pin or port net, {total['spare']} spare, {total['other']} other "
          f"({others['clock']} clock, {others['repair']} repair, {others['logic']} logic), overlapping openings counted in each")


if __name__ == "__main__":
    main()
