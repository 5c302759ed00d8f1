#!/usr/bin/env python3
"""Counts the cells in front of each channel mouth of a placed or routed DEF."""
import argparse
import re
import sys
from pathlib import Path

BUFFER = "sky130_sram_2kbyte_1rw1r_32x512_8"
BUFFER_SIZE = (683.1, 416.54)
SKIPPED = ("sky130_fd_sc_hd__tap", "sky130_fd_sc_hd__fill", "sky130_fd_sc_hd__decap")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--depth", type=float, default=80.0, help="um of the spine in front of the mouth")
    parser.add_argument("--reach", type=float, default=30.0, help="um above and below the channel")
    parser.add_argument("--label", default="")
    arguments = parser.parse_args()

    text = Path(arguments.def_file).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not components:
        sys.exit(f"mouth cells: no COMPONENTS in {arguments.def_file}")
    cells = []
    macros = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", components.group(1), re.M):
        name, master = match.group(1), match.group(2)
        x, y = int(match.group(3)) / scale, int(match.group(4)) / scale
        if master == BUFFER:
            found = re.match(r"u_buffer\.u_bank(\d)_slice(\d)\.u_macro$", name)
            if found:
                macros[(int(found.group(1)), int(found.group(2)))] = (x, y)
        elif not master.startswith(SKIPPED):
            cells.append((name, x, y))
    if len(macros) != 8:
        sys.exit(f"mouth cells: found {len(macros)} of the 8 buffer macros in {arguments.def_file}")

    width, height = BUFFER_SIZE
    for bank in (0, 1):
        rows = sorted(macros[(bank, slice_)] for slice_ in range(4))
        rows = sorted(rows, key=lambda place: place[1])
        for lower, upper in zip(rows, rows[1:]):
            edge = lower[0] + width if bank == 0 else lower[0]
            x0, x1 = (edge, edge + arguments.depth) if bank == 0 else (edge - arguments.depth, edge)
            y0, y1 = lower[1] + height - arguments.reach, upper[1] + arguments.reach
            inside = [name for name, x, y in cells if x0 <= x < x1 and y0 <= y < y1]
            egress = sum(1 for name in inside if name.startswith("u_tx."))
            print(f"mouth {arguments.label}bank {bank} channel {lower[1] + height:.2f} to {upper[1]:.2f}: "
                  f"{len(inside)} cells, {egress} of them egress")


if __name__ == "__main__":
    main()
