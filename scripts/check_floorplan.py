#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets."""
import argparse
import os
import re
import sys
from pathlib import Path

DESCRIPTOR = "sky130_sram_1kbyte_1rw1r_32x256_8"
BUFFER = "sky130_sram_2kbyte_1rw1r_32x512_8"
CORNER_UM = 300.0
LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]


def read_settings(path):
    settings = dict(os.environ)
    settings.setdefault("FLOW_HOME", "/opt/orfs/flow")
    settings.setdefault("PDK_ROOT", "/opt/pdk")
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Z_]+)\s*\??=\s*(.*)$", line)
        if match:
            value = re.sub(r"\$\((\w+)\)", lambda m: settings.get(m.group(1), ""), match.group(2).strip())
            settings[match.group(1)] = value
    return settings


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
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s*\(\s*(\S+)\s+(\S+)\s*\)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        pins[name] = {
            "layer": layer.group(1) if layer else None,
            "place": (float(place.group(1)) / scale, float(place.group(2)) / scale) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    nets = {}
    for entry in entries(section(text, "NETS")):
        name = re.match(r"-\s+(\S+)", entry).group(1)
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
    wired = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", section(text, "NETS")))
    return die, rows, components, pins, nets, wired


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
    parser.add_argument("--pending", action="append", help="list of open items, rows without a colon in the key; "
                        "default signoff/pending and tb/pending, whichever exist")
    parser.add_argument("--unstitched", action="store_true", help="scan chains are not stitched yet")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    lefs = [settings["SC_LEF"]] + [f"{settings['SRAM_DIR']}/lef/{name}.lef" for name in settings["SRAM_NAMES"].split()]
    sizes = read_sizes(lefs)
    die, rows, components, pins, nets, wired = read_def(args.def_file)
    faults = []

    # utilization: cells without fill, decap or taps over the core left by the macros and their halos
    halo = float(settings["MACRO_HALO"])
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[3] for r in rows), max(r[1] for r in rows) + 2.72)
    macros = {name: c for name, c in components.items() if c["master"] in (BUFFER, DESCRIPTOR)}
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
        width, height, kind = sizes[component["master"]]
        if re.search(r"__(fill|decap|tap)", component["master"]) or kind in ("CORE WELLTAP", "CORE SPACER"):
            continue
        cell_area += width * height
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

    # keep-outs
    if len(macros) != 9:
        faults.append(f"{len(macros)} macros, not nine")
    boxes = {name: box_of(macro, sizes) for name, macro in macros.items()}
    for name, macro in macros.items():
        if not macro["halo"] or min(macro["halo"]) < halo:
            faults.append(f"macro {name} has no halo of {halo:g} um")
    for name, component in components.items():
        if name in macros or not component["place"] or component["master"] not in sizes:
            continue
        x0, y0, x1, y1 = box_of(component, sizes)
        for macro, (mx0, my0, mx1, my1) in boxes.items():
            if x0 < mx1 + halo and x1 > mx0 - halo and y0 < my1 + halo and y1 > my0 - halo:
                faults.append(f"cell {name} lies in the keep-out of {macro}")

    # macro orientation and the east strip
    descriptor = [name for name, macro in macros.items() if macro["master"] == DESCRIPTOR]
    buffer_east = max((boxes[name][2] for name, macro in macros.items() if macro["master"] == BUFFER), default=0.0)
    for name in descriptor:
        if macros[name]["orient"] != "W":
            faults.append(f"descriptor macro {name} is {macros[name]['orient']}, not R90")
        if boxes[name][0] < buffer_east:
            faults.append(f"descriptor macro {name} is not east of the buffer")

    # pin sides
    width, height = die[2] - die[0], die[3] - die[1]
    for name, pin in pins.items():
        if pin["use"] != "SIGNAL":
            continue
        if not pin["place"]:
            faults.append(f"pin {name} is not placed")
            continue
        x, y = pin["place"]
        edge = min((x - die[0], "west"), (die[2] - x, "east"), (y - die[1], "south"), (die[3] - y, "north"))[1]
        if name.startswith("rx_"):
            wanted = edge == "north" and x < width / 2
        elif name.startswith("tx_"):
            wanted = edge == "east"
        elif name.startswith(("reg_", "sym_")):
            wanted = edge == "south" and x > width / 2
        elif name.startswith(("scan_in", "scan_out")):
            wanted = edge == "west" and y < CORNER_UM
        elif name.startswith(("clk_", "rst_", "test_", "scan_en")):
            wanted = x < CORNER_UM and y < CORNER_UM
        else:
            wanted = True
        if not wanted:
            faults.append(f"pin {name} is on the {edge} edge at ({x:.1f}, {y:.1f})")

    # routing layers
    low, high = LAYERS.index(settings["MIN_ROUTING_LAYER"]), LAYERS.index(settings["MAX_ROUTING_LAYER"])
    if (settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]) != ("met1", "met4"):
        faults.append(f"signals route on {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}, not met1 to met4")
    for name, pin in pins.items():
        if pin["use"] == "SIGNAL" and pin["layer"] and not low <= LAYERS.index(pin["layer"]) <= high:
            faults.append(f"signal pin {name} is on {pin['layer']}")
        if pin["use"] in ("POWER", "GROUND") and pin["layer"] != settings["SUPPLY_PIN_LAYER"]:
            faults.append(f"supply pin {name} is on {pin['layer']}, not {settings['SUPPLY_PIN_LAYER']}")
    for layer in wired:
        if layer in LAYERS and LAYERS.index(layer) > high:
            faults.append(f"signal wiring on {layer}")

    # scan chains
    scan_flops = {name for name, c in components.items() if re.search(r"__se?df", c["master"])}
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
        if sum(lengths) != len(scan_flops):
            faults.append(f"chains hold {sum(lengths)} of {len(scan_flops)} scan flops")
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
