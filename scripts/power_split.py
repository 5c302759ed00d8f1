#!/usr/bin/env python3
"""Power of a sign-off run by group and unit, with each SRAM macro split between its ports."""
import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

KIT = "sky130_fd_sc_hd__"
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
TOLERANCE_MW = 0.1
# the macro's internal power must follow from its Liberty and the activity to this fraction
LIBERTY_TOLERANCE = 0.01

BUFFER = re.compile(r"__(buf_|bufbuf_|clkbuf_|clkdlybuf|dlygate|dlymetal)")
INVERTER = re.compile(r"__(inv_|clkinv_|clkinvlp_|bufinv_)")
GATE = re.compile(r"__s?dlclkp_")
REGISTER = re.compile(r"__(s?e?df|dl[xr])")
OTHER = re.compile(r"__(fill|tap|decap|diode|conb)")
REPAIR_NAME = re.compile(r"(rebuffer|load_slew|max_cap|antload|antbuf)\d")

CELL_GROUPS = ["clock tree", "clock gates", "registers", "buffers", "logic", "fill, taps, diodes and tie cells"]
TOP_UNITS = ["clock tree (top level)", "spare cells (top level)", "other top level"]
FIXED = "macro fixed part"


def fail(message):
    sys.exit(f"power_split.py: {message}")


def read_text(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return path.read_text()


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: unparsed line")


# sign-off inputs

def read_instances(path):
    lines = read_text(path).splitlines()
    if not lines:
        fail(f"{path} is empty")
    header = lines[0].split("\t")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        fail(f"{path} has no column {', '.join(missing)}")
    index = [header.index(column) for column in COLUMNS]
    rows = {}
    for line_number, line in enumerate(lines[1:], 2):
        where = f"{path} line {line_number}"
        fields = line.split("\t")
        if len(fields) != len(header) or not all(fields[i] for i in index[:2]):
            fail(f"{where}: unparsed line")
        name, cell = fields[index[0]], fields[index[1]]
        internal, switching, leakage, total = (number(fields[i], where) for i in index[2:])
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            fail(f"{where}: {name} total is not the sum of its parts")
        if name in rows:
            fail(f"{where}: {name} is listed twice")
        rows[name] = (cell, internal, switching, leakage, total)
    return rows


def read_activity(path):
    activity = {}
    for line_number, line in enumerate(read_text(path).splitlines(), 1):
        # the block that applies the array follows the last entry
        if line.startswith("foreach "):
            break
        match = re.fullmatch(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}', line)
        if not match:
            fail(f"{path} line {line_number}: unparsed line")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        where = f"{path} line {line_number}"
        activity[name] = (number(match.group(2), where), number(match.group(3), where))
    if not activity:
        fail(f"{path} holds no activity")
    return activity


def read_figures(path):
    try:
        figures = json.loads(read_text(path))["figures"]
    except (json.JSONDecodeError, KeyError):
        fail(f"{path} holds no figures")
    for name in ("power_mw", "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"):
        if not isinstance(figures.get(name), (int, float)):
            fail(f"{path} has no figure {name}")
    return figures


# macro Liberty

def group_body(text, start):
    depth = 1
    index = start
    while depth:
        if index >= len(text):
            fail("unbalanced braces in a Liberty file")
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        index += 1
    return text[start:index - 1]


def groups(text, kind):
    for match in re.finditer(r'\b%s\s*\(\s*"?([^")]*?)"?\s*\)\s*\{' % kind, text):
        yield match.group(1), group_body(text, match.end())


def attribute(text, name):
    match = re.search(r"\b%s\s*:\s*\"?([^\";]*)\"?\s*;" % name, text)
    return match.group(1).strip() if match else None


def energy_scale(text, path):
    cap = re.search(r"capacitive_load_unit\s*\(\s*([0-9.eE+-]+)\s*,\s*(\w+)\s*\)", text)
    volt = re.search(r'voltage_unit\s*:\s*"([0-9.]+)(m?V)"', text)
    if not cap or not volt or cap.group(2).lower() not in ("pf", "ff"):
        fail(f"{path}: no capacitance or voltage unit")
    farad = float(cap.group(1)) * (1e-12 if cap.group(2).lower() == "pf" else 1e-15)
    volt_unit = float(volt.group(1)) * (1e-3 if volt.group(2) == "mV" else 1.0)
    return farad * volt_unit ** 2


def pin_port(pin, master):
    match = re.search(r"(\d+)$", pin)
    if not match:
        fail(f"pin {pin} of {master} belongs to no port")
    return int(match.group(1))


def mean_values(text):
    values = [float(value) for chunk in re.findall(r'values\s*\((.*?)\)', text, re.S)
              for value in re.findall(r"[-+0-9.eE]+", chunk.replace('"', " "))]
    return sum(values) / len(values) if values else 0.0


def read_macro_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", read_text(path), flags=re.S).replace("\\\n", "")
    scale = energy_scale(text, path)
    masters = {}
    for master, cell in groups(text, "cell"):
        pins = {}
        buses = {name: body for name, body in groups(cell, "bus")}
        for name, body in groups(cell, "pin"):
            bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
            if bus:
                base = bus.group(1)
                low, high = sorted((int(bus.group(2)), int(bus.group(3))))
                bits = [f"{base}[{bit}]" for bit in range(low, high + 1)]
                direction = attribute(buses.get(base, ""), "direction")
            else:
                base = name
                bits = [name]
                direction = attribute(body, "direction")
            energies = []
            for _, power in groups(body, "internal_power"):
                rise = [mean_values(table) for _, table in groups(power, "rise_power")]
                fall = [mean_values(table) for _, table in groups(power, "fall_power")]
                edges = rise + fall
                if edges:
                    energies.append((attribute(power, "when"), scale * sum(edges) / len(edges)))
            pins[base] = {
                "port": pin_port(base, master),
                "bits": bits,
                "direction": direction,
                "clock": attribute(body, "clock") == "true",
                "energies": energies,
            }
        masters[master] = pins
    return masters


# when conditions, with pins taken as independent

def when_duty(expression, duty_of):
    tokens = re.findall(r"\w+(?:\[\d+\])?|[!&|*+()']", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            value = 1.0 - factor()
        elif token == "(":
            value = either()
            take()
        else:
            value = duty_of(token)
        while peek() == "'":
            take()
            value = 1.0 - value
        return value

    def both():
        value = factor()
        while peek() in ("&", "*"):
            take()
            value *= factor()
        return value

    def either():
        value = both()
        while peek() in ("|", "+"):
            take()
            other = both()
            value = value + other - value * other
        return value

    return either()


# split

def group_of(name, cell):
    if not cell.startswith(KIT):
        return None
    top = "." not in name
    if top and name.startswith("clk") and (BUFFER.search(cell) or INVERTER.search(cell)):
        return "clock tree"
    if GATE.search(cell):
        return "clock gates"
    if REGISTER.search(cell):
        return "registers"
    # the inverters that repair inserts work in pairs, as buffers
    if BUFFER.search(cell) or (top and REPAIR_NAME.match(name) and INVERTER.search(cell)):
        return "buffers"
    if OTHER.search(cell):
        return "fill, taps, diodes and tie cells"
    return "logic"


def unit_of(name, group):
    if "." in name:
        first = name.split(".")[0]
        return "spare cells (top level)" if first.startswith("spare_") else first
    return "clock tree (top level)" if group == "clock tree" else "other top level"


def split_macro(name, pins, power, activity, cycles_per_second):
    _, internal, switching, leakage, total = power

    def toggles(pin):
        if pin not in activity:
            fail(f"activity.tcl has no activity for {pin}")
        return activity[pin]

    ports = sorted({pin["port"] for pin in pins.values()})
    liberty = dict.fromkeys(ports, 0.0)
    outputs = dict.fromkeys(ports, 0.0)
    for pin in pins.values():
        for bit in pin["bits"]:
            if pin["energies"]:
                density = toggles(f"{name}.{bit}")[0]
                for when, energy in pin["energies"]:
                    duty = when_duty(when, lambda other: toggles(f"{name}.{other}")[1]) if when else 1.0
                    liberty[pin["port"]] += energy * duty * density
            if pin["direction"] == "output":
                outputs[pin["port"]] += toggles(f"{name}.{bit}")[0]

    explained = sum(liberty.values())
    if abs(explained - internal) > LIBERTY_TOLERANCE * max(abs(internal), 1e-9):
        fail(f"{name}: the Liberty energies give {explained * 1e3:.4f} mW of internal power, "
             f"the sign-off {internal * 1e3:.4f} mW")

    result = {}
    for port in ports:
        internal_share = liberty[port] / explained if explained else 1 / len(ports)
        output_share = outputs[port] / sum(outputs.values()) if sum(outputs.values()) else 1 / len(ports)
        power_w = internal * internal_share + switching * output_share + leakage / len(ports)
        clock = next((base for base, pin in pins.items() if pin["port"] == port and pin["clock"]), None)
        edges = toggles(f"{name}.{clock}")[0] / cycles_per_second if clock else None
        select = cycles_per_select = None
        if f"csb{port}" in pins:
            select_toggles, select_duty = toggles(f"{name}.csb{port}")
            select = 1.0 - select_duty
            if select_toggles:
                cycles_per_select = select * cycles_per_second / (select_toggles / 2)
        if f"din{port}" not in pins:
            role = "read"
        elif f"web{port}" in pins and toggles(f"{name}.web{port}") == (0.0, 0.0):
            role = "write"
        else:
            role = "read and write"
        result[port] = {
            "mw": power_w * 1e3,
            "role": role,
            "edges": edges,
            "select": select,
            "cycles_per_select": cycles_per_select,
        }
    if abs(sum(port["mw"] for port in result.values()) - total * 1e3) > 1e-6:
        fail(f"{name}: the ports do not add up to the instance")
    return result


def analyse(run, clock, fixed_mw):
    instances = read_instances(run / "power" / "instances.tsv")
    figures = read_figures(run / "report.json")
    activity = read_activity(run / "activity" / "activity.tcl")
    libraries = sorted((run / "power").glob("*.lib"))
    if not libraries:
        fail(f"{run / 'power'} holds no macro Liberty")
    masters = {}
    for path in libraries:
        masters.update(read_macro_liberty(path))
    if clock not in activity:
        fail(f"activity.tcl has no activity for the clock {clock}")
    cycles_per_second = activity[clock][0] / 2

    groups_mw = defaultdict(float)
    group_cells = defaultdict(int)
    units_mw = defaultdict(float)
    unit_cells = defaultdict(int)
    macros = {}
    for name, power in instances.items():
        cell = power[0]
        if cell in masters:
            ports = split_macro(name, masters[cell], power, activity, cycles_per_second)
            macros[name] = (cell, ports)
            for port, port_power in ports.items():
                label = f"{cell}, port {port} ({port_power['role']})"
                groups_mw[label] += port_power["mw"]
            unit = unit_of(name, None)
        else:
            group = group_of(name, cell)
            if group is None:
                fail(f"{name} ({cell}) falls in no group")
            groups_mw[group] += power[4] * 1e3
            group_cells[group] += 1
            unit = unit_of(name, group)
        units_mw[unit] += power[4] * 1e3
        unit_cells[unit] += 1
    if not macros:
        fail("no instance is a macro of the run's Liberty")

    fixed = fixed_mw * len(macros)
    masters_used = defaultdict(int)
    for cell, _ in macros.values():
        masters_used[cell] += 1
    macro_groups = [label for label in groups_mw if label not in CELL_GROUPS]
    for label in macro_groups:
        group_cells[label] = masters_used[label.split(",")[0]]
    groups_mw[FIXED] = fixed
    group_cells[FIXED] = len(macros)
    units_mw[FIXED] = fixed

    # the parts must give the signed-off figures back
    sums = {
        "internal_power_mw": sum(power[1] for power in instances.values()) * 1e3,
        "switching_power_mw": sum(power[2] for power in instances.values()) * 1e3,
        "leakage_power_mw": sum(power[3] for power in instances.values()) * 1e3,
        "macro_power_mw": sum(instances[name][4] for name in macros) * 1e3 + fixed,
        "power_mw": sum(groups_mw.values()),
    }
    for name, value in sums.items():
        if abs(value - figures[name]) > TOLERANCE_MW:
            fail(f"the parts give {name} {value:.3f}, the sign-off {figures[name]:.3f}")
    if abs(sum(units_mw.values()) - figures["power_mw"]) > TOLERANCE_MW:
        fail(f"the units give {sum(units_mw.values()):.3f} mW, the sign-off {figures['power_mw']:.3f}")

    order = macro_groups + [FIXED] + CELL_GROUPS
    units = sorted((unit for unit in units_mw if unit not in TOP_UNITS + [FIXED]), key=lambda unit: -units_mw[unit])
    units += [unit for unit in TOP_UNITS if unit in units_mw] + [FIXED]
    return {
        "name": json.loads(read_text(run / "report.json")).get("name", str(run)),
        "power_mw": figures["power_mw"],
        "instances": len(instances),
        "fixed_mw": fixed_mw,
        "macros": macros,
        "groups": [(label, group_cells[label], groups_mw[label]) for label in order],
        "units": [(unit, unit_cells[unit], units_mw[unit]) for unit in units],
        "macro_groups": set(macro_groups + [FIXED]),
    }


# tables

def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}".rstrip())
        lines += [f"     - {cell}".rstrip() for cell in row[1:]]
    return "\n".join(lines) + "\n"


def share(value, total):
    return tenths(100 * value / total)


def tenths(value):
    # the antenna diodes sum to a few nW below zero, which would print as -0.0
    return f"{value:.1f}" if abs(value) >= 0.05 else "0.0"


def change(value):
    return f"{value:+.1f}" if abs(value) >= 0.05 else "0.0"


def render(split, before=None):
    total = split["power_mw"]
    name = split["name"]
    rows = [[label, str(cells), tenths(mw), share(mw, total)] for label, cells, mw in split["groups"]]
    rows.append(["total", str(split["instances"]), f"{sum(mw for _, _, mw in split['groups']):.1f}", "100.0"])
    text = [list_table(f"Power by group ({name})", ["Group", "Instances", "Power (mW)", "Share (%)"], rows)]

    rows = []
    for instance, (cell, ports) in split["macros"].items():
        for port, figures in ports.items():
            rows.append([instance, f"{port} ({figures['role']})", f"{figures['mw']:.1f}",
                         "" if figures["edges"] is None else f"{figures['edges']:.2f}",
                         "" if figures["select"] is None else f"{100 * figures['select']:.1f}",
                         "" if figures["cycles_per_select"] is None else f"{figures['cycles_per_select']:.2f}"])
        rows.append([instance, "fixed", f"{split['fixed_mw']:.1f}", "", "", ""])
    macro_total = sum(mw for label, _, mw in split["groups"] if label in split["macro_groups"])
    rows.append(["total", "", f"{macro_total:.1f}", "", "", ""])
    text.append(list_table(f"Macro ports ({name})",
                           ["Macro", "Port", "Power (mW)", "Clock edges per cycle", "Select activity (%)",
                            "Cycles per select"], rows))

    rows = [[unit, str(cells) if cells else "", tenths(mw), share(mw, total)] for unit, cells, mw in split["units"]]
    rows.append(["total", str(split["instances"]), f"{sum(mw for _, _, mw in split['units']):.1f}", "100.0"])
    text.append(list_table(f"Power by unit ({name})", ["Unit", "Instances", "Power (mW)", "Share (%)"], rows))

    if before:
        old = {label: mw for label, _, mw in before["groups"]}
        new = {label: mw for label, _, mw in split["groups"]}
        labels = [label for label, _, _ in before["groups"]]
        labels += [label for label in new if label not in old]
        rows = []
        for label in labels:
            estimate = label in split["macro_groups"] or label in before["macro_groups"]
            cells = [tenths(old[label]) if label in old else "",
                     tenths(new[label]) if label in new else "",
                     change(new.get(label, 0.0) - old.get(label, 0.0))]
            rows.append([label + (", estimate" if estimate else "")] + cells)
        rows.append(["total", tenths(sum(old.values())), tenths(sum(new.values())),
                     change(sum(new.values()) - sum(old.values()))])
        text.append(list_table(f"Power by group, {before['name']} before and {name} after",
                               ["Group", "Before (mW)", "After (mW)", "Change (mW)"], rows))
    return "\n".join(text)


def write_csv(path, split):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["table", "row", "port", "power_mw", "share_pct", "clock_edges_per_cycle", "select_pct",
                         "cycles_per_select"])
        for label, _, mw in split["groups"]:
            writer.writerow(["group", label, "", f"{mw:.4f}", share(mw, split["power_mw"]), "", "", ""])
        for instance, (_, ports) in split["macros"].items():
            for port, figures in ports.items():
                writer.writerow(["macro", instance, port, f"{figures['mw']:.4f}", "",
                                 "" if figures["edges"] is None else f"{figures['edges']:.4f}",
                                 "" if figures["select"] is None else f"{100 * figures['select']:.3f}",
                                 "" if figures["cycles_per_select"] is None else f"{figures['cycles_per_select']:.4f}"])
        for unit, _, mw in split["units"]:
            writer.writerow(["unit", unit, "", f"{mw:.4f}", share(mw, split["power_mw"]), "", "", ""])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="folder of a finished sign-off run")
    parser.add_argument("--output", type=Path, help="reStructuredText tables")
    parser.add_argument("--csv", type=Path)
    parser.add_argument("--compare", type=Path, metavar="OLD_RUN", help="run to compare by group")
    parser.add_argument("--clock", default="clk_core", help="clock whose cycles count the macro edges")
    parser.add_argument("--macro-fixed-mw", type=float, default=5.0,
                        help="power the sign-off adds for each macro (power.macro_mw of its limits)")
    args = parser.parse_args()

    split = analyse(args.run, args.clock, args.macro_fixed_mw)
    before = analyse(args.compare, args.clock, args.macro_fixed_mw) if args.compare else None
    text = render(split, before)
    if args.output:
        args.output.parent.mkdir(parents=True, exist_ok=True)
        args.output.write_text(text)
    else:
        print(text)
    if args.csv:
        args.csv.parent.mkdir(parents=True, exist_ok=True)
        write_csv(args.csv, split)

    for run in filter(None, (before, split)):
        cells_mw = sum(mw for label, _, mw in run["groups"] if label != FIXED)
        fixed = len(run["macros"]) * run["fixed_mw"]
        print(f"power_split.py: {run['name']}: {run['instances']} instances give {cells_mw:.3f} mW, "
              f"and {len(run['macros'])} macros at {run['fixed_mw']:.1f} mW add {fixed:.3f} mW, "
              f"{cells_mw + fixed:.3f} mW against power_mw {run['power_mw']:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
