#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

SCALE = 3.0


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                           + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros, for their sizes")
    parser.add_argument("--report", required=True, help="congestion report of a global route")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    sizes = {}
    for lef in arguments.lef:
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END\s+\1", Path(lef).read_text(), re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    text = Path(arguments.def_file).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    macros = []
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+)", text, re.M):
        if match.group(2) in sizes:
            width, height = sizes[match.group(2)]
            if match.group(5) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = float(match.group(3)) / scale, float(match.group(4)) / scale
            macros.append((x, y, x + width, y + height))
    if not macros:
        sys.exit(f"congestion map: no macro of the given LEFs in {arguments.def_file}")

    report = Path(arguments.report).read_text()
    edges = re.findall(r"congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", report)
    if "violation type" in report and not edges:
        sys.exit(f"congestion map: {arguments.report} does not read")

    width, height = int(die[2] / SCALE) + 1, int(die[3] / SCALE) + 1
    pixels = [[255] * (3 * width) for _ in range(height)]

    def fill(box, colour):
        x0, y0, x1, y1 = (int(value / SCALE) for value in box)
        for y in range(max(0, y0), min(height, y1 + 1)):
            row = pixels[height - 1 - y]
            for x in range(max(0, x0), min(width, x1 + 1)):
                row[3 * x:3 * x + 3] = colour

    for box in macros:
        fill(box, (150, 150, 150))
    overflow = {}
    for count, x0, y0, x1, y1 in edges:
        key = (float(x0), float(y0), float(x1), float(y1))
        overflow[key] = overflow.get(key, 0) + int(count)
    for box, count in overflow.items():
        shade = max(0, 200 - 20 * count)
        fill(box, (255, shade, shade // 2))
    fill((die[0], die[1], die[2], die[1] + SCALE), (0, 0, 0))
    fill((die[0], die[3] - SCALE, die[2], die[3]), (0, 0, 0))
    fill((die[0], die[1], die[0] + SCALE, die[3]), (0, 0, 0))
    fill((die[2] - SCALE, die[1], die[2], die[3]), (0, 0, 0))
    write_png(arguments.output, width, height, pixels)
    print(f"congestion map: {len(overflow)} gcells over capacity, {sum(overflow.values())} tracks, in {arguments.output}")


if __name__ == "__main__":
    main()
