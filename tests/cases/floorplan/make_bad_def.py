#!/usr/bin/env python3
"""Cuts a placed DEF of the spine floorplan down to bad.def, a small layout that breaks the floorplan."""
import argparse
import re
import sys
from pathlib import Path

PINS = ["rx_tdata[0]", "rx_tvalid", "tx_tdata[0]", "tx_tdata[40]", "tx_tkeep[4]", "tx_tvalid", "tx_tlast",
        "reg_ack", "sym_time[0]", "sym_time[1]", "clk_core", "scan_in[0]", "scan_in[1]", "scan_out[0]", "VDD", "VSS"]


def blocks(lines):
    entry = []
    for line in lines:
        if line.lstrip().startswith("- ") and entry:
            yield entry
            entry = []
        entry.append(line)
    if entry:
        yield entry


def section(lines, name):
    start = next(index for index, line in enumerate(lines) if re.match(rf"{name} \d+ ;", line))
    end = lines.index(f"END {name}", start)
    return list(blocks(lines[start + 1:end]))


def replace(text, old, new):
    if old not in text:
        sys.exit(f"make_bad_def.py: '{old}' is not in the source DEF")
    return text.replace(old, new, 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", default="build/flow/9_repair.def", help="placed DEF of the spine floorplan")
    parser.add_argument("--output", default=str(Path(__file__).with_name("bad.def")))
    args = parser.parse_args()
    lines = Path(args.source).read_text().splitlines()
    out = ["# generated from a placed DEF by tests/cases/floorplan/make_bad_def.py"]

    # die widened to the west: over the area goal and the aspect, and not the set outline
    for line in lines:
        if line.startswith("ROW "):
            break
        if line.startswith("DIEAREA"):
            line = replace(line, "( 0 0 )", "( -500000 0 )")
        out.append(line)

    # only the rows that set the core edges
    rows = [line for line in lines if line.startswith("ROW ")]
    fields = [[int(value) for value in re.match(r"ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", row).groups()]
              for row in rows]
    edges = [min(range(len(rows)), key=lambda i: fields[i][0]), min(range(len(rows)), key=lambda i: fields[i][1]),
             max(range(len(rows)), key=lambda i: fields[i][0] + fields[i][2] * fields[i][3]),
             max(range(len(rows)), key=lambda i: fields[i][1])]
    out += [rows[index] for index in sorted(set(edges))]

    # macros: bank 0 slice 3 missing, slice 0 not flipped, slice 1 without a halo; bank 1 slice 2 one row step
    # too high, slice 3 off the column and off the row grid; descriptor turned R90; one flop in a keep-out
    components = {re.match(r"\s*- (\S+)", entry[0]).group(1): "\n".join(entry) for entry in section(lines, "COMPONENTS")}
    macros = {name: text for name, text in components.items() if "sky130_sram_" in text}
    del macros["u_buffer.u_bank0_slice3.u_macro"]
    macros["u_buffer.u_bank0_slice0.u_macro"] = replace(macros["u_buffer.u_bank0_slice0.u_macro"], ") S +", ") FN +")
    macros["u_buffer.u_bank0_slice1.u_macro"] = replace(macros["u_buffer.u_bank0_slice1.u_macro"],
                                                        " + HALO 10000 10000 10000 10000", "")
    macros["u_buffer.u_bank1_slice2.u_macro"] = replace(macros["u_buffer.u_bank1_slice2.u_macro"],
                                                        "( 1178900 943560 )", "( 1178900 950460 )")
    macros["u_buffer.u_bank1_slice3.u_macro"] = replace(macros["u_buffer.u_bank1_slice3.u_macro"],
                                                        "( 1178900 1398960 )", "( 1173900 1399960 )")
    macros["u_descriptors.u_ram.u_macro"] = replace(macros["u_descriptors.u_ram.u_macro"], ") E +", ") W +")
    flop = next(name for name, text in components.items() if "__sdfxtp_1 " in text)
    cell = re.sub(r"\( \d+ \d+ \) (\S+) ;", "( 1170000 600000 ) N ;", components[flop])
    out += [f"COMPONENTS {len(macros) + 1} ;", *macros.values(), cell, "END COMPONENTS"]

    # pins: rx on the south edge, a slice 1 data pin below slice 0, tx_tlast on met5, reg_ack far from the
    # spine, clk_core and scan_in[1] outside their spans, a port with no side, a supply shape on met4
    pins = {re.match(r"\s*- (\S+)", entry[0]).group(1): entry for entry in section(lines, "PINS")}
    kept = []
    for name in PINS:
        text = "\n".join(pins[name])
        if name in ("VDD", "VSS"):
            port = [line for line in pins[name] if "+ LAYER" in line][:2]
            text = "\n".join(pins[name][:2] + port + [line for line in pins[name] if "+ FIXED" in line][:1])
            if name == "VDD":
                text = replace(text, "LAYER met5", "LAYER met4")
        moves = {"rx_tvalid": (None, "242"), "tx_tdata[40]": (None, "20000"), "reg_ack": ("1500000", None),
                 "clk_core": ("300000", None), "scan_in[1]": ("450000", None)}
        if name in moves:
            x, y = re.search(r"PLACED \( (\d+) (\d+) \)", text).groups()
            text = re.sub(r"PLACED \( \d+ \d+ \)", f"PLACED ( {moves[name][0] or x} {moves[name][1] or y} )", text)
        if name == "tx_tlast":
            text = replace(text, "LAYER met3", "LAYER met5")
        kept.append(text)
        if name == "sym_time[1]":
            kept.append(text.replace("sym_time[1]", "spare_in"))
    out += [f"PINS {len(kept)} ;", *kept, "END PINS"]

    # blockages: bank 1 south band left open, its channel above slice 0 hard; the two channels beside the
    # moved slices follow them
    kept = []
    for entry in section(lines, "BLOCKAGES"):
        text = "\n".join(entry)
        if "( 1178900 5440 )" in text:
            continue
        if "( 1178900 456200 )" in text:
            text = replace(text, " + SOFT", "")
        text = text.replace("( 1866680 943560 )", "( 1866680 950460 )")
        text = text.replace("( 1178900 1360100 ) ( 1866680 1398960 )", "( 1178900 1367000 ) ( 1866680 1399960 )")
        kept.append(text)
    out += [f"BLOCKAGES {len(kept)} ;", *kept, "END BLOCKAGES"]

    # scan: chain 0 through the one flop, the other chains open
    out += ["NETS 2 ;",
            f"    - scan_in[0] ( PIN scan_in[0] ) ( {flop} SCD ) + USE SIGNAL ;",
            f"    - scan_out[0] ( PIN scan_out[0] ) ( {flop} Q ) + USE SIGNAL ;",
            "END NETS", "END DESIGN"]
    Path(args.output).write_text("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
