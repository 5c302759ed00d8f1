#!/usr/bin/env python3
"""Read-back of the hand-off views: constraints, abstract against layout and netlists, timer reports."""
import argparse
import re
import sys
from pathlib import Path

# sky130 GDS layers of the routing metals: drawing, pin and label datatypes
METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
DRAWING, PIN, LABEL = 20, 16, 5

failures = []


def fail(message):
    failures.append(message)
    print(f"views: {message}")


def finish(what):
    if failures:
        sys.exit(f"views: {what} failed ({len(failures)} faults)")
    print(f"views: {what} passed")


def read(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} is missing or empty")
        return None
    return path.read_text()


# a constraint file must stand alone: nothing sourced and no path of this machine
def check_sdc(arguments):
    absolute = re.compile(r"""(^|[\s{\["'=(])(/|~/)\w""")
    for name in arguments.files:
        text = read(name)
        if text is None:
            continue
        commands = 0
        for number, line in enumerate(text.splitlines(), 1):
            code = "" if line.lstrip().startswith("#") else line
            if re.match(r"\s*source\b", code):
                fail(f"{name}:{number}: sources a file: {line.strip()}")
            if absolute.search(code):
                fail(f"{name}:{number}: names an absolute path: {line.strip()}")
            if code.strip():
                commands += 1
        corner_library = re.search(r"sky130_fd_sc_hd__(ss|tt|ff)_\w+", "\n".join(
            line for line in text.splitlines() if not line.startswith("#")))
        if corner_library:
            fail(f"{name}: names the library of one corner, {corner_library.group(0)}")
        if "create_clock" not in text:
            fail(f"{name}: no create_clock")
        print(f"views: {name}: {commands} lines")
    finish("constraint files")


def netlist_ports(text):
    header = re.search(r"^module\s+(\S+)\s*\((.*?)\);(.*?)(?=^\s*(wire|sky130|\w+\s+\S+\s*\())", text, re.M | re.S)
    if not header:
        return None, {}
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", header.group(3), re.M):
        for name in (item.strip() for item in names.split(",")):
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return header.group(1), ports


# the abstract against the layout in KLayout, and its pins against both netlists
def check_layout(arguments):
    import klayout.db as db

    lef = db.Layout()
    try:
        lef.read(arguments.lef)
    except RuntimeError as error:
        fail(f"{arguments.lef} does not read: {error}")
    gds = db.Layout()
    try:
        gds.read(arguments.gds)
    except RuntimeError as error:
        fail(f"{arguments.gds} does not read: {error}")
    if failures:
        finish("layout read-back")

    cells = [cell.name for cell in lef.each_cell()]
    tops = [cell.name for cell in gds.top_cells()]
    if len(cells) != 1 or tops != cells:
        fail(f"abstract holds {cells}, layout tops are {tops}")
        finish("layout read-back")
    name = cells[0]
    macro = lef.cell(name)
    top = gds.cell(name)

    layers = {}
    for index in lef.layer_indexes():
        info = lef.get_info(index)
        if info.name:
            layers[info.name] = index
    outline = db.Region(macro.begin_shapes_rec(layers["OUTLINE"])).bbox() if "OUTLINE" in layers else None
    size = top.dbbox()
    if outline is None or outline.empty():
        fail("abstract has no outline (SIZE)")
    elif outline.to_dtype(lef.dbu) != size:
        fail(f"abstract outline {outline.to_dtype(lef.dbu)} differs from the layout's extent {size}")
    print(f"views: {name}, {size.width():.3f} x {size.height():.3f} um in both")

    # pin names and shapes of the abstract, by metal
    abstract_pins = {}
    pin_shapes = {}
    for layer_name, index in layers.items():
        metal, _, purpose = layer_name.partition(".")
        if purpose == "LABEL":
            for shape in macro.shapes(index).each():
                if shape.is_text():
                    abstract_pins.setdefault(shape.text.string, set()).add(metal)
        elif purpose == "PIN":
            pin_shapes[metal] = db.Region(macro.shapes(index))

    layout_pins = {}
    layout_metal = {}
    for metal, number in METALS.items():
        label = gds.find_layer(number, LABEL)
        if label is not None:
            for shape in top.shapes(label).each():
                if shape.is_text():
                    layout_pins.setdefault(shape.text.string, set()).add(metal)
        region = db.Region()
        for datatype in (DRAWING, PIN):
            index = gds.find_layer(number, datatype)
            if index is not None:
                region += db.Region(top.shapes(index))
        layout_metal[metal] = region.merged()

    for missing in sorted(set(abstract_pins) - set(layout_pins)):
        fail(f"pin {missing} is in the abstract, not labelled in the layout")
    for missing in sorted(set(layout_pins) - set(abstract_pins)):
        fail(f"pin {missing} is labelled in the layout, not in the abstract")
    for pin in sorted(set(abstract_pins) & set(layout_pins)):
        if abstract_pins[pin] != layout_pins[pin]:
            fail(f"pin {pin} is on {sorted(abstract_pins[pin])} in the abstract, {sorted(layout_pins[pin])} in the layout")

    # every pin shape of the abstract is metal of the layout, at the same place
    scale = round(lef.dbu / gds.dbu)
    for metal, region in pin_shapes.items():
        if metal not in layout_metal:
            fail(f"abstract has pins on {metal}, which the layout does not draw")
            continue
        outside = (region.transformed(db.ICplxTrans(scale)) - layout_metal[metal])
        if not outside.is_empty():
            fail(f"{outside.count()} pin shapes on {metal} lie off the layout's metal, first at {outside.bbox()}")

    # signal pins on the edges that their layer serves, supply straps from the west to the east edge
    die = outline if outline is not None else db.Box()
    full_straps = 0
    edges = {arguments.vertical: ("south", "north"), arguments.horizontal: ("west", "east")}
    for metal, region in pin_shapes.items():
        for polygon in region.each():
            box = polygon.bbox()
            touches = {"south": box.bottom <= die.bottom, "north": box.top >= die.top,
                       "west": box.left <= die.left, "east": box.right >= die.right}
            if metal in edges and not any(touches[edge] for edge in edges[metal]):
                fail(f"a pin on {metal} at {box.to_dtype(lef.dbu)} is not on the {' or '.join(edges[metal])} edge")
            elif metal not in edges and metal != arguments.supply_layer:
                fail(f"a pin on {metal} at {box.to_dtype(lef.dbu)}, where no pin belongs")
            elif metal == arguments.supply_layer and touches["west"] and touches["east"]:
                full_straps += 1
            elif metal == arguments.supply_layer:
                # the grid's short pieces over macro supply pins belong to the supply nets too
                print(f"views: a supply piece at {box.to_dtype(lef.dbu)} lies inside the block")
    if pin_shapes.get(arguments.supply_layer) is not None and full_straps == 0:
        fail(f"no supply strap on {arguments.supply_layer} runs from the west to the east edge")
    print(f"views: {full_straps} supply straps run from the west to the east edge")

    # the same ports in both netlists, with the supplies only in the one that has them
    plain_name, plain = netlist_ports(read(arguments.netlist) or "")
    supply_name, supplied = netlist_ports(read(arguments.supply_netlist) or "")
    supplies = set(supplied) - set(plain)
    for label, module in (("netlist", plain_name), ("supply netlist", supply_name)):
        if module != name:
            fail(f"{label} top module is {module}, not {name}")
    if set(plain) != set(abstract_pins) - supplies:
        fail(f"netlist and abstract differ in ports: {sorted(set(plain) ^ (set(abstract_pins) - supplies))[:8]}")
    if not supplies or not supplies <= set(abstract_pins) or pin_shapes.get(arguments.supply_layer, db.Region()).is_empty():
        fail(f"supply ports {sorted(supplies)} are not all pins of the abstract on {arguments.supply_layer}")
    for supply in sorted(supplies):
        if abstract_pins.get(supply) != {arguments.supply_layer}:
            fail(f"supply pin {supply} is on {sorted(abstract_pins.get(supply, []))}, not {arguments.supply_layer}")
    by_metal = {}
    for pin, metals in abstract_pins.items():
        for metal in metals:
            by_metal[metal] = by_metal.get(metal, 0) + 1
    print(f"views: {len(abstract_pins)} pins agree ({', '.join(f'{count} on {metal}' for metal, count in sorted(by_metal.items()))}), "
          f"supplies {', '.join(sorted(supplies))}")
    finish("layout read-back")


# a top that instantiates the block as its Liberty cell, as the chip would
def write_wrapper(arguments):
    name, ports = netlist_ports(read(arguments.netlist) or "")
    if not ports:
        fail(f"{arguments.netlist}: no module header")
        finish("wrapper")
    buses = {}
    for port, direction in ports.items():
        base, _, bit = port.partition("[")
        entry = buses.setdefault(base, [direction, []])
        if bit:
            entry[1].append(int(bit[:-1]))
    declarations = []
    for base, (direction, bits) in buses.items():
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        declarations.append(f"  {direction} {width}{base};")
    connections = ",\n".join(f"    .{base}({base})" for base in buses)
    Path(arguments.output).write_text(
        f"module {name}_chip ({', '.join(buses)});\n" + "\n".join(declarations) +
        f"\n  {name} u_block (\n{connections}\n  );\nendmodule\n")
    print(f"views: {arguments.output}: {len(ports)} ports")


# check_setup and slack of the delivered constraints against the source ones, on the same netlist and parasitics
def compare(arguments):
    def sections(path):
        text = read(path)
        if text is None:
            return {}
        found = {}
        heading = None
        for line in text.splitlines():
            match = re.match(r"^Warning: There (?:are|is) (\d+) (.*)\.$", line)
            if match:
                heading = re.sub(r"\s+", " ", re.sub(r"\b(ports?|endpoints?|pins?)\b", "", match.group(2))).strip()
                found[heading] = set()
            elif line.startswith("  ") and heading:
                found[heading].add(line.strip())
            elif line.strip():
                fail(f"{path}: unread line: {line.strip()}")
        return found

    def slacks(path):
        text = read(path) or ""
        found = {}
        for corner, setup, hold in re.findall(rf"^views: {arguments.mode} (\S+) setup (\S+) hold (\S+)$", text, re.M):
            found[corner] = (float(setup), float(hold))
        if not found:
            fail(f"{path}: no slack reported")
        return found

    source, delivered = sections(arguments.source_setup), sections(arguments.delivered_setup)
    for heading in sorted(set(source) | set(delivered)):
        if source.get(heading) != delivered.get(heading):
            new = sorted(delivered.get(heading, set()) - source.get(heading, set()))
            gone = sorted(source.get(heading, set()) - delivered.get(heading, set()))
            fail(f"{arguments.mode}: '{heading}' differs from the source constraints: new {new[:4]}, gone {gone[:4]}")
    for heading, names in delivered.items():
        if re.search(r"no clock|unclocked|loop|generated", heading):
            fail(f"{arguments.mode}: {len(names)} {heading}")
    summary = ", ".join(f"{len(names)} {heading}" for heading, names in sorted(delivered.items())) or "clean"
    print(f"views: {arguments.mode} check_setup: {summary}")

    expected, actual = slacks(arguments.source_log), slacks(arguments.delivered_log)
    if set(expected) != set(actual):
        fail(f"{arguments.mode}: corners {sorted(actual)} timed, {sorted(expected)} expected")
    for corner in sorted(set(expected) & set(actual)):
        for side, want, got in zip(("setup", "hold"), expected[corner], actual[corner]):
            if abs(want - got) > arguments.tolerance:
                fail(f"{arguments.mode} {corner}: {side} slack {got:.4f} ns, {want:.4f} ns with the source constraints")
        print(f"views: {arguments.mode} {corner}: setup {actual[corner][0]:.3f} hold {actual[corner][1]:.3f} ns "
              f"(source {expected[corner][0]:.3f} / {expected[corner][1]:.3f})")
    finish(f"{arguments.mode} constraints")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    sdc = commands.add_parser("sdc")
    sdc.add_argument("files", nargs="+")
    sdc.set_defaults(run=check_sdc)
    layout = commands.add_parser("layout")
    layout.add_argument("--lef", required=True)
    layout.add_argument("--gds", required=True)
    layout.add_argument("--netlist", required=True)
    layout.add_argument("--supply-netlist", required=True)
    layout.add_argument("--vertical", default="met2", help="pin layer of the north and south edges")
    layout.add_argument("--horizontal", default="met3", help="pin layer of the west and east edges")
    layout.add_argument("--supply-layer", default="met5")
    layout.set_defaults(run=check_layout)
    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("netlist")
    wrapper.add_argument("output")
    wrapper.set_defaults(run=write_wrapper)
    constraints = commands.add_parser("compare")
    constraints.add_argument("--mode", required=True)
    constraints.add_argument("--tolerance", type=float, default=0.005,
                             help="ns; the written constraints round each delay to 1 ps, and a path adds several")
    constraints.add_argument("source_setup")
    constraints.add_argument("delivered_setup")
    constraints.add_argument("source_log")
    constraints.add_argument("delivered_log")
    constraints.set_defaults(run=compare)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
