#!/usr/bin/env python3
"""Check the spare cells of a DEF and write their table for the integration notes."""
import argparse
import hashlib
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

PIN = re.compile(r"\(\s*(\S+)\s+([A-Za-z_]\w*)\s*\)")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*)", re.S)
PLACE = re.compile(r"\+\s+(PLACED|FIXED|LOCKED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "HI", "LO", "GCLK"}
CLOCK_INPUTS = ("A", "CLK")
BUFFER_ROW = "sky130_sram_2kbyte_1rw1r_32x512_8"
SPANS = ["south band", "channel above slice 0", "channel above slice 1", "channel above slice 2", "north band"]


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise ValueError(f"no {name} section")
    return match.group(1)


def plain(name):
    return name.replace("\\", "")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END\s+\1", Path(path).read_text(), re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = COMPONENT.match(entry.strip())
        if not match:
            continue
        name, master, rest = match.groups()
        place = PLACE.search(rest)
        components[plain(name)] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }
    pin_nets = {}
    net_pins = defaultdict(list)
    for entry in section(text, "NETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        net = plain(match.group(1))
        for inst, pin in PIN.findall(match.group(2).split("+ ROUTED")[0]):
            if inst == "PIN":
                continue
            pin_nets[plain(inst), pin] = net
            net_pins[net].append((plain(inst), pin))
    return components, pin_nets, net_pins


def clock_of(net, roots, pin_nets, net_pins):
    """The clock whose root drives a net, back through buffers, inverters and clock gates."""
    for _ in range(40):
        drivers = [inst for inst, pin in net_pins.get(net, []) if pin in OUTPUT_PINS]
        if len(drivers) != 1:
            return None
        if drivers[0] in roots:
            return roots[drivers[0]]
        inputs = [pin for pin in CLOCK_INPUTS if (drivers[0], pin) in pin_nets]
        if not inputs:
            return None
        net = pin_nets[drivers[0], inputs[0]]
    return None


def place_of(x, y, macros):
    """The spine, or the span of a column that holds a point."""
    columns = defaultdict(list)
    for name, box in macros.items():
        match = re.search(r"u_bank(\d)_slice(\d)", name)
        if match:
            columns[int(match.group(1))].append((int(match.group(2)), box))
    west = max(box[2] for _, box in columns[0])
    east = min(box[0] for _, box in columns[1])
    if west <= x <= east:
        return "spine"
    bank = 0 if x < west else 1
    rows = sorted(columns[bank], key=lambda item: item[1][1])
    below = sum(1 for _, box in rows if box[3] <= y)
    return f"bank {bank} {SPANS[below]}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of the cells and macros, once a file")
    parser.add_argument("--prefix", required=True, help="name prefix of the spare cells")
    parser.add_argument("--cells", required=True, help="the mix of a cluster: cell and count, in turn")
    parser.add_argument("--tie", required=True, help="the tie cell of a cluster")
    parser.add_argument("--trunks", required=True,
                        help="the clock trunks as the flow's settings give them: clock, root and two more words each")
    parser.add_argument("--small-cells", default="", help="the mix of a small cluster: cell and count, in turn")
    parser.add_argument("--reach", type=float, help="every register must stand within this many um of a cluster")
    parser.add_argument("--share", type=float, nargs=2, metavar=("LOW", "HIGH"),
                        help="percent of the cells, without fill, decap and taps, that the spares must make up")
    parser.add_argument("--output", help="table for the integration notes")
    arguments = parser.parse_args()

    def read_mix(text):
        words = text.split()
        mix = Counter({cell: int(count) for cell, count in zip(words[::2], words[1::2])})
        mix[arguments.tie] += 1
        return mix

    mix = read_mix(arguments.cells)
    small_mix = read_mix(arguments.small_cells) if arguments.small_cells else None
    trunk_words = arguments.trunks.split()
    roots = {root: clock for clock, root in zip(trunk_words[::4], trunk_words[1::4])}
    try:
        components, pin_nets, net_pins = read_def(arguments.def_path)
    except (OSError, ValueError, AttributeError) as error:
        print(f"spare cells: {arguments.def_path} does not read: {error}", file=sys.stderr)
        return 1
    sizes = read_sizes(arguments.lef)

    faults = []
    clusters = defaultdict(dict)
    for name, component in components.items():
        if name.startswith(arguments.prefix):
            clusters[name.split(".")[0]][name] = component
    if not clusters:
        faults.append(f"no cell named {arguments.prefix}* in {arguments.def_path}")
    macros = {}
    for name, component in components.items():
        size = sizes.get(component["master"])
        if component["master"] == BUFFER_ROW and size and component["x"] is not None:
            width, height = size if component["orient"] in ("N", "S", "FN", "FS") else size[::-1]
            macros[name] = (component["x"], component["y"], component["x"] + width, component["y"] + height)
    if len(macros) != 8:
        faults.append(f"{len(macros)} buffer macros with a size, not eight: give the LEF of {BUFFER_ROW}")

    pins_of = defaultdict(list)
    for (inst, pin), net in pin_nets.items():
        if inst.startswith(arguments.prefix):
            pins_of[inst].append((pin, net))

    rows = []
    kinds = Counter()
    for cluster in sorted(clusters, key=lambda name: int(re.sub(r"\D", "", name) or 0)):
        cells = clusters[cluster]
        found = Counter(component["master"] for component in cells.values())
        if found != mix and found != small_mix:
            missing = mix - found
            extra = found - mix
            faults.append(f"{cluster} holds {sum(found.values())} cells, not the mix"
                          + (f"; missing {dict(missing)}" if missing else "") + (f"; extra {dict(extra)}" if extra else ""))
        kinds.update(found)
        clocks = set()
        for name, component in sorted(cells.items()):
            if component["status"] != "FIXED":
                faults.append(f"{name} is {component['status']}, not FIXED")
            master = component["master"]
            for pin, net in pins_of[name]:
                if master == arguments.tie:
                    continue
                if pin in OUTPUT_PINS:
                    others = [other for other in net_pins[net] if other[0] != name]
                    if others:
                        faults.append(f"{name} {pin} drives {others[0][0]} {others[0][1]}, not an open output")
                elif pin == "CLK":
                    clock = clock_of(net, roots, pin_nets, net_pins)
                    if clock is None:
                        faults.append(f"{name} CLK is on {net}, which no clock root drives")
                    else:
                        clocks.add(clock)
                else:
                    wanted = f"{cluster}.tie_{'high' if pin == 'RESET_B' else 'low'}"
                    if net != wanted:
                        faults.append(f"{name} {pin} is on {net}, not {wanted}")
        if len(clocks) > 1:
            faults.append(f"{cluster} has flops on {', '.join(sorted(clocks))}")
        boxes = []
        for component in cells.values():
            if component["x"] is not None:
                width, height = sizes.get(component["master"], (0.0, 0.0))
                boxes.append((component["x"], component["y"], component["x"] + width, component["y"] + height))
        if not boxes:
            faults.append(f"{cluster} has no placed cell")
            continue
        x = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2
        y = (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2
        place = place_of(x, y, macros) if len(macros) == 8 else "-"
        rows.append((cluster, place, x, y, ", ".join(sorted(clocks)) or "-", len(cells)))

    # registers beyond reach of every cluster, and the spares' share of the cells
    registers = {name: component for name, component in components.items()
                 if re.search(r"__s?e?df", component["master"])
                 and not name.startswith(arguments.prefix) and component["x"] is not None}
    far = []
    for name, component in registers.items():
        width, height = sizes.get(component["master"], (0.0, 0.0))
        centre_x, centre_y = component["x"] + width / 2, component["y"] + height / 2
        nearest = min((((centre_x - x) ** 2 + (centre_y - y) ** 2) ** 0.5 for _, _, x, y, _, _ in rows),
                      default=float("inf"))
        if arguments.reach is not None and nearest > arguments.reach:
            far.append((nearest, name))
    if arguments.reach is not None:
        print(f"spare cells: {len(far)} of {len(registers)} registers farther than {arguments.reach:g} um from a cluster"
              + (f", the farthest {max(far)[1]} at {max(far)[0]:.0f} um" if far else ""))
        if far:
            faults.append(f"{len(far)} registers stand farther than {arguments.reach:g} um from every cluster")
    cells = sum(1 for component in components.values()
                if not re.search(r"__(fill|decap|tap)|sram", component["master"]))
    spare_count = sum(len(cluster) for cluster in clusters.values())
    share = 100.0 * spare_count / cells if cells else 0.0
    print(f"spare cells: {spare_count} of {cells} cells, {share:.2f}%")
    if arguments.share and not arguments.share[0] <= share <= arguments.share[1]:
        faults.append(f"the spares are {share:.2f}% of the cells, not {arguments.share[0]:g}% to {arguments.share[1]:g}%")

    for fault in faults:
        print(f"spare cells: {fault}", file=sys.stderr)
    if faults:
        print(f"spare cells: failed, {len(faults)} faults", file=sys.stderr)
        return 1

    total = sum(kinds.values())
    places = Counter(row[1] for row in rows)
    clocks = Counter(row[4] for row in rows)
    print(f"spare cells: {len(rows)} clusters, {total} cells, "
          + ", ".join(f"{count} on {clock}" for clock, count in sorted(clocks.items())))
    if not arguments.output:
        return 0

    digest = hashlib.sha256(Path(arguments.def_path).read_bytes()).hexdigest()[:12]
    small = sum(1 for row in rows if row[5] != sum(mix.values()))
    held = f"{len(rows) - small} clusters of {sum(mix.values())} cells"
    if small:
        held += f" and {small} of {sum(small_mix.values())}"
    lines = [f".. generated by scripts/spare_cells.py from {arguments.def_path}; run make spare-table, do not edit", "",
             f"The table is generated by ``scripts/spare_cells.py`` (``make spare-table``) from the final layout "
             f"(DEF sha256 {digest}...). It holds {held}, {total} spare cells in all ({share:.2f}% of the cells). "
             f"Positions are the centre of each cluster in um from the block's south-west corner.", ""]
    kind_rows = [("Cell", "In a cluster", "In a small cluster", "In all")]
    for cell in sorted(mix | (small_mix or Counter()), key=lambda cell: (cell == arguments.tie, "df" in cell, cell)):
        kind_rows.append((f"``{cell}``", str(mix[cell]), str((small_mix or Counter())[cell]), str(kinds[cell])))
    place_rows = [("Place", "Clusters")] + [(place, str(count)) for place, count in sorted(places.items())]
    cluster_rows = [("Cluster", "Place", "x", "y", "Clock", "Cells")]
    for cluster, place, x, y, clock, count in rows:
        cluster_rows.append((f"``{cluster}``", place, f"{x:.1f}", f"{y:.1f}", clock, str(count)))
    for table in (kind_rows, place_rows, cluster_rows):
        widths = [max(len(row[column]) for row in table) for column in range(len(table[0]))]
        rule = "  ".join("=" * width for width in widths)
        lines.append(rule)
        lines.append("  ".join(text.ljust(width) for text, width in zip(table[0], widths)).rstrip())
        lines.append(rule)
        for row in table[1:]:
            lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
        lines += [rule, ""]
    Path(arguments.output).write_text("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
