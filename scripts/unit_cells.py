#!/usr/bin/env python3
"""Counts the cells of a DEF by unit, from the instance path that synthesis puts in every name."""
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

UNITS = [
    ("u_rx_fifo", "input FIFO"),
    ("u_parser", "parser"),
    ("u_match", "match table"),
    ("u_writer", "writer"),
    ("u_scheduler", "scheduler"),
    ("u_tx", "egress"),
    ("u_reg_frontend", "register front end"),
    ("u_reg_file", "register file"),
    ("u_buffer", "packet buffer"),
    ("u_descriptors", "descriptor store"),
    ("u_occ_", "OCCs and clock mux"),
    ("u_reg_clock_mux", "OCCs and clock mux"),
    ("u_reset_", "reset synchronizers"),
    ("scan_", "scan stitching"),
]
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "HI", "LO", "GCLK", "COUT", "SUM", "dout0", "dout1"}
REGISTER = re.compile(r"__(s?e?df|dl[xr])")
BUFFER = re.compile(r"__(buf|clkbuf|dlygate|dlymetal)")
TIE = re.compile(r"__conb")
SKIPPED = re.compile(r"__(tap|fill|decap)")


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path):
    text = Path(path).read_text()
    masters = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if match:
            masters[match.group(1).replace("\\", "")] = match.group(2)
    drivers = {}
    inputs = defaultdict(list)
    loads = defaultdict(list)
    for entry in section(text, "NETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])]
        driver = next(((inst, pin) for inst, pin in pins if inst == "PIN" or pin in OUTPUT_PINS), None)
        for inst, pin in pins:
            if (inst, pin) == driver or inst == "PIN":
                continue
            if driver:
                inputs[inst].append(driver[0])
            if pin not in OUTPUT_PINS and driver:
                loads[driver[0]].append(inst)
    return masters, inputs, loads


def unit_of_name(name):
    for prefix, unit in UNITS:
        if name.startswith(prefix):
            return unit
    return None


def attribute(masters, inputs, loads):
    units = {name: unit_of_name(name) for name in masters}
    # cells added by the layout take the unit that drives them, or else the unit of most of their loads
    for _ in range(64):
        changed = False
        for name, unit in units.items():
            if unit:
                continue
            sources = [units.get(inst) for inst in inputs.get(name, []) if units.get(inst)]
            sources = sources or [units.get(inst) for inst in loads.get(name, []) if units.get(inst)]
            if sources:
                units[name] = Counter(sources).most_common(1)[0][0]
                changed = True
        if not changed:
            break
    return {name: unit or "top level" for name, unit in units.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--title", default="")
    args = parser.parse_args()
    masters, inputs, loads = read_def(args.def_file)
    masters = {name: master for name, master in masters.items() if not SKIPPED.search(master)
               and not master.startswith("sky130_sram")}
    if not masters:
        sys.exit(f"unit_cells.py: no cells in {args.def_file}")
    units = attribute(masters, inputs, loads)
    rows = defaultdict(Counter)
    for name, master in masters.items():
        row = rows[units[name]]
        row["cells"] += 1
        row["registers"] += bool(REGISTER.search(master))
        row["logic"] += not (BUFFER.search(master) or TIE.search(master))
        row["buffers"] += bool(BUFFER.search(master))
    order = [unit for _, unit in UNITS] + ["top level"]
    order = list(dict.fromkeys(unit for unit in order if unit in rows))
    total = sum((rows[unit] for unit in order), Counter())
    print(args.title or args.def_file)
    print(f"{'unit':<22} {'cells':>7} {'logic':>7} {'registers':>9} {'buffers':>7}")
    for unit in order + ["total"]:
        row = total if unit == "total" else rows[unit]
        print(f"{unit:<22} {row['cells']:>7} {row['logic']:>7} {row['registers']:>9} {row['buffers']:>7}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
