#!/usr/bin/env python3
import argparse
import math
import os
import re
import statistics
import sys
import textwrap
from decimal import Decimal, InvalidOperation
from pathlib import Path

DELAY_KINDS = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")
CONSTRAINT_KINDS = ("rise_constraint", "fall_constraint")
POWER_KINDS = ("rise_power", "fall_power")
CHECKS = ("setup", "hold", "min_pulse_width", "minimum_period")
CONDITION = re.compile(r"^(TT|SS|FF|SF|FS)_(\d+)p(\d+)V_(n?\d+)C$")
CELL_CORNER = re.compile(r"^sky130_fd_sc_hd__(\w+?)(_ccsnoise)?\.lib$")
TOKEN = re.compile(r"""
    (?P<space>[ \t\r\f\n]+|\\[ \t]*\r?\n)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"[^"]*")
  | (?P<punctuation>[(){}:;,])
  | (?P<word>(?:\[[^\]\s]*\]|[^\s(){}:;,"\\\[])+)
  | (?P<bad>.)
""", re.S | re.X)

# two views agree when their slopes per degree or per 0.1 V are within this factor of each other
SLOPE_AGREEMENT = 2.0

# cell entries with slower inputs or smaller delays are set by where the input ramp crosses the threshold,
# and their ratios run to hundreds or turn negative, so they are left out of the bounds
CELL_SLEW_LIMIT = 0.3
CELL_DELAY_FLOOR = 0.05

# pulse width and period are printed to fewer digits than they seem to have (each is half or twice the
# other), so they count as scaled alike when their factor is within 1% of the delays' factor
CHECK_TOLERANCE = 0.01


class ViewError(Exception):
    pass


class Group:
    def __init__(self, name, arguments, line):
        self.name = name
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.complex = []
        self.groups = []

    def attribute(self, name, default=None):
        return self.attributes.get(name, (default, None))[0]

    def children(self, name):
        return [group for group in self.groups if group.name == name]


class Table:
    def __init__(self, kind, values, index, line, template, variables):
        self.kind = kind
        self.values = values
        self.index = index
        self.line = line
        self.template = template
        self.variables = variables


def shown_path(path):
    text = str(path)
    root = os.environ.get("PDK_ROOT")
    if root and text.startswith(root.rstrip("/") + "/"):
        return "$PDK_ROOT" + text[len(root.rstrip("/")):]
    relative = os.path.relpath(os.path.abspath(text))
    return relative if not relative.startswith("..") else Path(text).name


def unquote(text):
    return text[1:-1] if len(text) >= 2 and text[0] == text[-1] == '"' else text


# liberty reader

def tokenize(path, text):
    tokens = []
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "bad":
            raise ViewError(unparsed(path, text, line))
        if kind not in ("space", "comment"):
            tokens.append((kind, match.group(), line))
        line += match.group().count("\n")
    tokens.append(("end", "", line))
    return tokens


def unparsed(path, text, line):
    lines = text.splitlines()
    source = lines[line - 1].strip() if 0 < line <= len(lines) else ""
    return f"{shown_path(path)}:{line}: unparsed line: {source}"


def parse_liberty(path):
    path = Path(path)
    text = path.read_text(errors="replace")
    tokens = tokenize(path, text)
    position = 0

    def peek():
        return tokens[position]

    def take(*texts):
        nonlocal position
        token = tokens[position]
        if texts and token[1] not in texts:
            raise ViewError(unparsed(path, text, token[2]))
        position += 1
        return token

    def name_token():
        token = peek()
        if token[0] not in ("word", "string"):
            raise ViewError(unparsed(path, text, token[2]))
        return take()

    def body(group, closing):
        while True:
            kind, word, line = peek()
            if kind == "end":
                if closing:
                    raise ViewError(f"{shown_path(path)}:{line}: group {group.name} opened on line {group.line} "
                                    "is never closed")
                return
            if word == "}":
                if not closing:
                    raise ViewError(unparsed(path, text, line))
                take()
                if peek()[1] == ";":
                    take()
                return
            if word == ";":
                take()
                continue
            _, name, line = name_token()
            if peek()[1] == ":":
                take()
                value = name_token()[1]
                if peek()[1] != ";" and peek()[2] == line:
                    raise ViewError(unparsed(path, text, line))
                if peek()[1] == ";":
                    take()
                group.attributes[name] = (unquote(value), line)
                continue
            take("(")
            arguments = []
            while peek()[1] != ")":
                arguments.append(unquote(name_token()[1]))
                if peek()[1] == ",":
                    take()
                elif peek()[1] != ")":
                    raise ViewError(unparsed(path, text, peek()[2]))
            take(")")
            if peek()[1] == "{":
                take()
                child = Group(name, arguments, line)
                body(child, True)
                group.groups.append(child)
            else:
                if peek()[1] == ";":
                    take()
                elif peek()[2] == line:
                    raise ViewError(unparsed(path, text, line))
                group.complex.append((name, arguments, line))

    top = Group("", [], 0)
    body(top, False)
    libraries = top.children("library")
    if len(libraries) != 1 or top.attributes or top.complex or len(top.groups) != 1:
        raise ViewError(f"{shown_path(path)}: holds {len(libraries)} library groups and other text at the top, "
                        "not exactly one library")
    return libraries[0], text


def numbers(path, text, arguments, line):
    rows = []
    for argument in arguments:
        row = []
        for field in argument.split(","):
            try:
                row.append(Decimal(field.strip()))
            except InvalidOperation:
                raise ViewError(unparsed(path, text, line)) from None
        rows.append(row)
    return rows


def table_of(path, text, group, templates):
    template = group.arguments[0] if group.arguments else "scalar"
    if template != "scalar" and template not in templates:
        raise ViewError(f"{shown_path(path)}:{group.line}: {group.name} uses template {template}, "
                        "which the library does not define")
    variables, index = templates.get(template, ((), {}))
    index = dict(index)
    values = None
    for name, arguments, line in group.complex:
        if name.startswith("index_"):
            index[name] = tuple(numbers(path, text, arguments, line)[0])
        elif name == "values":
            values = numbers(path, text, arguments, line)
    if values is None:
        raise ViewError(f"{shown_path(path)}:{group.line}: {group.name} has no values")
    vector = tuple(index[name] for name in sorted(index))
    return Table(group.name, values, vector, group.line, template, variables)


def templates_of(path, text, library):
    templates = {}
    for group in library.groups:
        if group.name.endswith("_template") and group.arguments:
            vectors = {}
            for name, arguments, line in group.complex:
                if name.startswith("index_"):
                    vectors[name] = tuple(numbers(path, text, arguments, line)[0])
            variables = tuple(group.attribute(f"variable_{number}") for number in (1, 2, 3)
                              if group.attribute(f"variable_{number}"))
            templates[group.arguments[0]] = (variables, vectors)
    return templates


def pins_with_groups(group, pin=None):
    for child in group.groups:
        if child.name in ("pin", "bus", "bundle"):
            yield from pins_with_groups(child, child.arguments[0] if child.arguments else "")
        elif pin is not None:
            yield pin, child


# macro views: every table of the single cell

class View:
    def __init__(self, path, condition):
        self.path = Path(path)
        self.condition = condition
        library, text = parse_liberty(path)
        cells = library.children("cell")
        if len(cells) != 1:
            raise ViewError(f"{shown_path(path)}: holds {len(cells)} cells, not one macro")
        self.cell = cells[0]
        self.header = header_of(library)
        self.tables = {}
        templates = templates_of(path, text, library)
        for pin, group in pins_with_groups(self.cell):
            if group.name == "timing":
                base = ("timing", pin, unquote(group.attribute("related_pin", "")),
                        group.attribute("timing_type", "combinational"), group.attribute("timing_sense", ""),
                        group.attribute("when", ""))
                kinds = DELAY_KINDS + CONSTRAINT_KINDS
            elif group.name == "internal_power":
                base = ("internal_power", pin, unquote(group.attribute("related_pin", "")), "", "",
                        group.attribute("when", ""))
                kinds = POWER_KINDS
            else:
                tabled = [child for child in group.groups if any(name == "values" for name, _, _ in child.complex)]
                if tabled:
                    raise ViewError(f"{shown_path(path)}:{tabled[0].line}: table {tabled[0].name} in {group.name} "
                                    f"of pin {pin} is not one that this reader compares")
                continue
            for child in group.groups:
                if child.name not in kinds:
                    raise ViewError(f"{shown_path(path)}:{child.line}: table {child.name} in {group.name} of "
                                    f"pin {pin} is not one that this reader compares")
                key = base + (child.name,)
                if key in self.tables:
                    raise ViewError(f"{shown_path(path)}:{child.line}: a second {child.name} for {describe(key)}")
                self.tables[key] = table_of(path, text, child, templates)
        if not any(key[0] == "timing" and key[6] in ("cell_rise", "cell_fall") for key in self.tables):
            raise ViewError(f"{shown_path(path)}: cell {self.cell.arguments[0]} has no read-data table")

    @property
    def name(self):
        return self.cell.arguments[0]


def header_of(library):
    conditions = {}
    for group in library.children("operating_conditions"):
        name = group.arguments[0] if group.arguments else ""
        conditions[name] = {key: group.attribute(key) for key in ("process", "voltage", "temperature")}
    notes = {key: value for key, (value, _) in library.attributes.items()
             if key in ("date", "comment", "revision")}
    return {
        "library": library.arguments[0] if library.arguments else "",
        "nom_process": library.attribute("nom_process"),
        "nom_voltage": library.attribute("nom_voltage"),
        "nom_temperature": library.attribute("nom_temperature"),
        "operating_conditions": conditions,
        "default_operating_conditions": library.attribute("default_operating_conditions"),
        "voltage_map": [(arguments[0], arguments[1]) for name, arguments, _ in library.complex
                        if name == "voltage_map" and len(arguments) == 2],
        "notes": notes,
    }


def describe(key):
    group, pin, related, timing_type, sense, when, kind = key
    parts = [pin, kind]
    if group == "timing":
        parts.append(timing_type)
    if related:
        parts.append(f"from {related}")
    if sense:
        parts.append(sense)
    if when:
        parts.append(f"when {when}")
    return " ".join(parts)


def check_of(key):
    timing_type = key[3]
    for check in CHECKS:
        if timing_type.startswith(check):
            return check
    return None


def label_of(key):
    if key[0] == "internal_power":
        return f"power {key[6]}"
    check = check_of(key)
    if key[6] in CONSTRAINT_KINDS:
        if check is None:
            raise ViewError(f"{describe(key)}: a constraint of timing type {key[3]}, which is no check read here")
        return f"{check} {key[6]}"
    return key[6]


# ratios, and the factor that the printed figures allow

def half_unit(number):
    return 0.5 * 10.0 ** number.as_tuple().exponent


def factor_window(reference, value):
    # the printed figures are rounded, so a copy scaled by k is accepted when some k maps every rounded TT
    # figure onto the rounded view figure
    if reference == 0 and value == 0:
        return 0.0, math.inf
    if reference * value < 0 or reference == 0:
        return None
    low_reference = abs(float(reference)) - half_unit(reference)
    high_reference = abs(float(reference)) + half_unit(reference)
    low = max(abs(float(value)) - half_unit(value), 0.0) / high_reference
    high = (abs(float(value)) + half_unit(value)) / low_reference if low_reference > 0 else math.inf
    return low, high


def intersect(windows):
    low, high = 0.0, math.inf
    for window in windows:
        if window is None:
            return None
        low, high = max(low, window[0]), min(high, window[1])
        if low > high:
            return None
    return low, high


def compare(reference, view, strict=True):
    pairs = {}
    missing = sorted(set(reference.tables) - set(view.tables))
    extra = sorted(set(view.tables) - set(reference.tables))
    if strict and (missing or extra):
        key = (missing or extra)[0]
        where = "in the reference only" if missing else "in this view only"
        raise ViewError(f"{shown_path(view.path)}: cannot pair table {describe(key)} ({where}; "
                        f"{len(missing)} reference tables lack a partner in the view, {len(extra)} view tables "
                        "lack one in the reference)")
    for key in sorted(set(reference.tables) & set(view.tables)):
        base, other = reference.tables[key], view.tables[key]
        if [len(row) for row in base.values] != [len(row) for row in other.values]:
            raise ViewError(f"{shown_path(view.path)}:{other.line}: cannot pair table {describe(key)}, its shape "
                            "is not the reference's")
        pairs[key] = (base, other)

    kinds = {}
    for key, (base, other) in pairs.items():
        entry = kinds.setdefault(label_of(key), {"tables": 0, "ratios": [], "differences": [], "windows": [],
                                                 "unchanged": True, "index_differs": 0})
        entry["tables"] += 1
        entry["index_differs"] += base.index != other.index
        for reference_row, value_row in zip(base.values, other.values):
            for reference_value, value in zip(reference_row, value_row):
                entry["unchanged"] &= reference_value == value
                entry["differences"].append(float(value - reference_value))
                entry["windows"].append(factor_window(reference_value, value))
                if reference_value != 0:
                    entry["ratios"].append(float(value / reference_value))
    for entry in kinds.values():
        entry["window"] = intersect(entry["windows"])
    return kinds, (missing, extra)


def read_data(view):
    figures = [float(value) for key, table in view.tables.items()
               if key[0] == "timing" and key[6] in ("cell_rise", "cell_fall") and check_of(key) is None
               for row in table.values for value in row]
    return min(figures), max(figures)


def check_values(view, check):
    return [float(value) for key, table in view.tables.items()
            if key[0] == "timing" and check_of(key) == check for row in table.values for value in row]


# standard-cell bounds

def cell_delays(path):
    library, text = parse_liberty(path)
    templates = templates_of(path, text, library)
    tables = {}
    for cell in library.children("cell"):
        for pin, group in pins_with_groups(cell):
            if group.name != "timing":
                continue
            base = (cell.arguments[0], pin, unquote(group.attribute("related_pin", "")),
                    group.attribute("timing_type", "combinational"), group.attribute("timing_sense", ""),
                    group.attribute("when", ""))
            for child in group.groups:
                if child.name in ("cell_rise", "cell_fall"):
                    key = base + (child.name,)
                    while key in tables:
                        key = key + ("again",)
                    tables[key] = table_of(path, text, child, templates)
    if not tables:
        raise ViewError(f"{shown_path(path)}: no cell_rise or cell_fall tables")
    return tables


def interpolate(axis, point):
    if not axis[0] <= point <= axis[-1]:
        return None
    for number in range(len(axis) - 1):
        if point <= axis[number + 1]:
            span = axis[number + 1] - axis[number]
            return number, (point - axis[number]) / span if span else 0.0
    return len(axis) - 1, 0.0


def value_at(table, point):
    # a corner's load and slew indices are not the typical ones, so its table is read bilinearly at the
    # typical index points, inside its own range only
    values = [[float(value) for value in row] for row in table.values]
    axes = [[float(value) for value in vector] for vector in table.index]
    first, second = interpolate(axes[0], point[0]), interpolate(axes[1], point[1])
    if first is None or second is None:
        return None
    (row, row_fraction), (column, column_fraction) = first, second
    below, above = values[row], values[min(row + 1, len(values) - 1)]
    next_column = min(column + 1, len(below) - 1)
    low = below[column] + column_fraction * (below[next_column] - below[column])
    high = above[column] + column_fraction * (above[next_column] - above[column])
    return low + row_fraction * (high - low)


def cell_ratios(typical, other):
    ratios = []
    unpaired = len(set(typical) ^ set(other))
    outside = left_out = 0
    for key in set(typical) & set(other):
        base, corner = typical[key], other[key]
        if len(base.index) != 2 or len(corner.index) != 2 or base.variables != corner.variables \
                or "input_net_transition" not in base.variables:
            raise ViewError(f"{key[0]} {describe(key[1:])}: not a table of input transition and load at both "
                            "corners")
        slew_axis = base.variables.index("input_net_transition")
        axes = [[float(value) for value in vector] for vector in base.index]
        for row_number, row in enumerate(base.values):
            for column_number, reference in enumerate(row):
                point = (axes[0][row_number], axes[1][column_number])
                if point[slew_axis] > CELL_SLEW_LIMIT or reference < CELL_DELAY_FLOOR:
                    left_out += 1
                    continue
                value = value_at(corner, point)
                if value is None:
                    outside += 1
                else:
                    ratios.append(value / float(reference))
    if not ratios:
        raise ViewError("no standard-cell delay could be paired between corners")
    ratios.sort()
    return {"max": ratios[-1], "min": ratios[0], "median": statistics.median(ratios),
            "entries": len(ratios), "unpaired": unpaired, "outside": outside, "left_out": left_out,
            "bound": max(ratios[-1], 1 / ratios[0])}


# headers and conditions

def claimed(condition):
    match = CONDITION.match(condition)
    if not match:
        raise ViewError(f"condition {condition} is not of the form TT_1p8V_25C")
    process, volts, fraction, temperature = match.groups()
    return process, Decimal(f"{volts}.{fraction}"), Decimal(temperature.replace("n", "-"))


def same_number(text, number):
    try:
        return text is not None and Decimal(str(text)) == number
    except InvalidOperation:
        return False


def header_faults(view, reference):
    _, volts, temperature = claimed(view.condition)
    header = view.header
    faults = []
    conditions = header["operating_conditions"]
    default = header["default_operating_conditions"]
    if default not in conditions:
        faults.append(f"default_operating_conditions {default}, which names no operating_conditions group")
    for name, figures in conditions.items():
        if not same_number(figures["voltage"], volts):
            faults.append(f"operating conditions {name} at {figures['voltage']} V")
        if not same_number(figures["temperature"], temperature):
            faults.append(f"operating conditions {name} at {figures['temperature']} C")
    if not same_number(header["nom_voltage"], volts):
        faults.append(f"nom_voltage {header['nom_voltage']}")
    if not same_number(header["nom_temperature"], temperature):
        faults.append(f"nom_temperature {header['nom_temperature']}")
    supplies = [(name, level) for name, level in header["voltage_map"] if not same_number(level, 0)]
    faults += [f"voltage_map {name} {level}" for name, level in supplies if not same_number(level, volts)]
    if view.condition not in header["library"]:
        faults.append(f"library {header['library']}")
    if faults:
        return "gives " + ", ".join(faults) + f" against {volts} V and {temperature} C in its name"
    if view.condition != reference.condition:
        unnamed = {key: value for key, value in header.items() if key != "library"}
        reference_unnamed = {key: value for key, value in reference.header.items() if key != "library"}
        if unnamed == reference_unnamed:
            return f"is the {reference.condition} header in every field but the library name"
    return ""


def header_text(header):
    conditions = "; ".join(
        f"{name}: {figures['process']}, {figures['voltage']} V, {figures['temperature']} C"
        for name, figures in header["operating_conditions"].items()) or "none"
    nominal = f"{header['nom_process']}, {header['nom_voltage']} V, {header['nom_temperature']} C"
    supplies = ", ".join(f"{name} {level}" for name, level in header["voltage_map"]) or "none"
    notes = ", ".join(f"{key} {value}" for key, value in header["notes"].items()) or "none"
    return conditions, nominal, supplies, notes


# screen

def delay_factor(kinds):
    ratios = [ratio for label in ("cell_rise", "cell_fall") for ratio in kinds.get(label, {"ratios": []})["ratios"]]
    if not ratios:
        raise ViewError("no read-data entry with a nonzero TT figure")
    return statistics.median(ratios), min(ratios), max(ratios)


def scaled_copy(kinds):
    delay = intersect([kinds[label]["window"] for label in DELAY_KINDS if label in kinds])
    if delay is None:
        return None
    widened = (delay[0] * (1 - CHECK_TOLERANCE), delay[1] * (1 + CHECK_TOLERANCE))
    checks = {}
    for label, entry in kinds.items():
        check = label.split()[0]
        if check not in CHECKS:
            continue
        if entry["unchanged"]:
            checks.setdefault(check, set()).add("unchanged")
        elif entry["window"] is not None and intersect([entry["window"], widened]) is not None:
            checks.setdefault(check, set()).add("scaled")
        else:
            return None
    return delay, checks


def check_factor(kinds, check):
    ratios = [ratio for label, entry in kinds.items() if label.split()[0] == check for ratio in entry["ratios"]]
    return statistics.median(ratios) if ratios else None


def step_of(condition, reference):
    process, volts, temperature = claimed(condition)
    base_process, base_volts, base_temperature = claimed(reference)
    steps = []
    if process != base_process:
        steps.append(("process", f"{base_process} to {process}"))
    if volts != base_volts:
        steps.append(("voltage", f"{base_volts} V to {volts} V"))
    if temperature != base_temperature:
        steps.append(("temperature", f"{base_temperature} C to {temperature} C"))
    return steps


def screen(view, reference, kinds, bounds, period):
    result = {"reasons": []}
    reasons = result["reasons"]
    factor, low, high = delay_factor(kinds)
    result["factor"] = factor

    scaled = scaled_copy(kinds)
    result["scaled"] = scaled
    if scaled is not None:
        (window_low, window_high), checks = scaled
        kept = [check for check in CHECKS if checks.get(check) == {"unchanged"}]
        moved = [check for check in CHECKS if "scaled" in checks.get(check, set())]
        text = (f"its delays and transitions are TT scaled by one factor ({window_low:.4f} to {window_high:.4f} "
                "fits every printed figure)")
        if kept:
            text += ", with " + " and ".join(kept) + " unchanged"
        if moved:
            moves = sorted({f"{check_factor(kinds, check):.4f}" for check in moved})
            text += ", and " + " and ".join(moved) + " scaled by " + " and ".join(moves)
        reasons.append(text)

    faults = header_faults(view, reference)
    result["header"] = faults
    if faults:
        reasons.append("its header " + faults)

    result["beyond"] = []
    for step, text in step_of(view.condition, reference.condition):
        bound = bounds[step]
        if high > bound or low < 1 / bound:
            result["beyond"].append(step)
            reasons.append(f"the {step} step from {text} moves read data by {low:.3f} to {high:.3f}, beyond "
                           f"the {step} bound of {1 / bound:.3f} to {bound:.3f}")

    pulse = max(check_values(view, "min_pulse_width"), default=None)
    shortest = min(check_values(view, "minimum_period"), default=None)
    if pulse is not None and pulse > period / 2:
        reasons.append(f"its pulse width of {pulse:g} ns is above the half period of {period / 2:g} ns")
    if pulse is not None and shortest is not None and pulse > shortest:
        reasons.append(f"its pulse width of {pulse:g} ns is above its own minimum period of {shortest:g} ns")
    return result


def consistency(factors, reference, cell_median):
    lines = []
    base_process, base_volts, base_temperature = claimed(reference)

    def slope(condition):
        _, volts, temperature = claimed(condition)
        if volts != base_volts:
            return (factors[condition] - 1) / float(volts - base_volts) / 10
        return (factors[condition] - 1) / float(temperature - base_temperature)

    temperatures = [condition for _, condition in sorted(
        (claimed(condition)[2], condition) for condition in factors
        if claimed(condition)[:2] == (base_process, base_volts))]
    voltages = [condition for _, condition in sorted(
        (claimed(condition)[1], condition) for condition in factors
        if claimed(condition)[0] == base_process and claimed(condition)[2] == base_temperature)]
    for name, series, unit in (("temperature", temperatures, "per degree"), ("voltage", voltages, "per 0.1 V")):
        if len(series) < 2:
            lines.append(f"There are fewer than two {name} views, so their consistency is not judged.")
            continue
        first, last = series[0], series[-1]
        figures = " and ".join(f"{factors[condition]:.3f} at {condition}" for condition in series)
        if name == "temperature":
            ordered = factors[first] < 1 < factors[last]
            direction = "slower when hotter" if ordered else "not slower when hotter"
        else:
            ordered = factors[first] > 1 > factors[last]
            direction = "slower at the lower voltage and faster at the higher" if ordered else \
                "not slower at the lower voltage and faster at the higher"
        slopes = [slope(first), slope(last)]
        apart = max(abs(value) for value in slopes) / max(min(abs(value) for value in slopes), 1e-12)
        agree = ordered and apart <= SLOPE_AGREEMENT
        text = (f"Against {reference}, read data moves by {figures}, so it is {direction}. The two slopes are "
                f"{100 * slopes[0]:+.2f}% and {100 * slopes[1]:+.2f}% {unit}, {apart:.1f} times apart, and the "
                f"{name} views are {'consistent' if agree else 'not consistent'} with each other.")
        if name == "temperature":
            text += (f" A straight line through the {first} figure gives "
                     f"{1 + slopes[0] * float(claimed(last)[2] - base_temperature):.3f} at {last}. "
                     f"For comparison, the median cell delay moves by {cell_median:.3f} from 25 C to 100 C.")
        lines.append(text)
    return lines


# output

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def prose(text):
    return textwrap.fill(text, 110, break_on_hyphens=False)


def heading(text, underline):
    return ["", text, underline * len(text), ""]


def ratio_text(entry):
    if not entry["ratios"]:
        return "-", "-"
    return f"{min(entry['ratios']):.4f}", f"{max(entry['ratios']):.4f}"


def window_text(entry):
    if entry["unchanged"]:
        return "unchanged"
    if entry["window"] is None:
        return "no"
    low, high = entry["window"]
    return f"yes, {low:.4f} to {high:.4f}" if high < math.inf else f"yes, above {low:.4f}"


def vector_text(vector):
    return ", ".join(f"{value:g}" for value in vector)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of the macro's Liberty views")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--reference", default="TT_1p8V_25C")
    parser.add_argument("--conditions", nargs="+", required=True)
    parser.add_argument("--design", required=True, help="the design's view of a macro of the same size")
    parser.add_argument("--cells", required=True, help="folder of the sky130_fd_sc_hd Liberty files")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        text, summary = report(arguments)
    except ViewError as error:
        print(f"sram_corner_views: {error}", file=sys.stderr)
        return 1
    output = Path(arguments.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    partial = output.with_name(output.name + ".new")
    partial.write_text(text)
    partial.replace(output)
    for line in summary:
        print(f"sram_corner_views: {line}")
    print(f"sram_corner_views: wrote {output}")
    return 0


def clock_period(path, clock):
    period = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["create_clock"] and "-name" in words and "-period" in words:
            try:
                if words[words.index("-name") + 1] == clock:
                    period = float(words[words.index("-period") + 1])
            except (IndexError, ValueError):
                raise ViewError(f"{shown_path(path)}: unparsed line: {line.strip()}") from None
    if period is None:
        raise ViewError(f"{shown_path(path)}: no create_clock for {clock}")
    return period


def report(arguments):
    views_dir = Path(arguments.views)
    conditions = [arguments.reference] + [name for name in arguments.conditions if name != arguments.reference]
    for condition in conditions:
        claimed(condition)
    paths = {condition: views_dir / f"{arguments.macro}_{condition}.lib" for condition in conditions}
    cells_dir = Path(arguments.cells)
    cell_files = {name: cells_dir / f"sky130_fd_sc_hd__{name}.lib"
                  for name in ("tt_025C_1v80", "tt_100C_1v80", "ss_100C_1v60")}
    for condition, path in paths.items():
        if not path.is_file():
            raise ViewError(f"view {condition} of {arguments.macro} is missing: {shown_path(path)}")
    for path in [Path(arguments.design), Path(arguments.sdc)] + list(cell_files.values()):
        if not path.is_file():
            raise ViewError(f"{shown_path(path)}: no such file")
    period = clock_period(arguments.sdc, arguments.clock)
    half = period / 2

    # macro views, each paired with the reference
    views = {condition: View(path, condition) for condition, path in paths.items()}
    reference = views[arguments.reference]
    design = View(arguments.design, arguments.reference)
    compared = {condition: compare(reference, view)[0] for condition, view in views.items()
                if view is not reference}
    design_kinds, (only_reference, only_design) = compare(reference, design, strict=False)

    # bounds from the standard cells
    typical = cell_delays(cell_files["tt_025C_1v80"])
    hot = cell_ratios(typical, cell_delays(cell_files["tt_100C_1v80"]))
    slow = cell_ratios(typical, cell_delays(cell_files["ss_100C_1v60"]))
    bounds = {"temperature": hot["bound"], "voltage": slow["bound"], "process": slow["bound"]}
    names = [CELL_CORNER.match(path.name) for path in cells_dir.glob("*.lib")]
    noise = {match.group(1) for match in names if match and match.group(2)}
    corners = [corner + (" (also ccsnoise)" if corner in noise else "")
               for corner in sorted({match.group(1) for match in names if match})]

    results = {condition: screen(views[condition], reference, kinds, bounds, period)
               for condition, kinds in compared.items()}
    factors = {condition: result["factor"] for condition, result in results.items()}
    uncovered = [condition for condition, result in results.items() if result["reasons"]]

    lines = [
        f".. generated by scripts/sram_corner_views.py from the kit's views of {arguments.macro}; "
        "run make sram-corner-views, do not edit",
        "",
        "SRAM corner views",
        "=================",
        "",
        prose(f"The design's SRAM macros have a {arguments.reference} Liberty view only. The kit also holds views "
              f"of the older macro ``{arguments.macro}`` from the same memory generator at {len(views)} "
              f"conditions, and this page reads each of them against its {arguments.reference} view, table by "
              f"table, to judge whether it can serve as the basis of a corner factor. The design's "
              f"{arguments.clock} has a period of {period:g} ns. The macros give read data after the falling "
              f"edge, so read data has half the period ({half:g} ns) to reach the next rising edge."),
        "",
        prose("A view supports a corner factor only when it passes three tests. It must not be the TT view "
              "scaled by one factor with its checks unchanged or scaled alike, because then the factor was put "
              "in and not measured. Its header must name the condition of its file name, and not TT's. Its "
              "move from TT must stay within the bounds drawn from the standard cells (Bounds). A factor counts "
              "as one constant when a single factor maps every printed TT figure onto the printed view figure, "
              "both within half a unit of their last digit."),
    ]

    lines += heading("Screen", "-")
    rows = []
    for condition, result in results.items():
        rows.append([condition, f"{result['factor']:.3f}", "yes" if result["scaled"] else "no",
                     "no" if result["header"] else "yes", "no" if result["beyond"] else "yes",
                     "does not support" if result["reasons"] else "supports"])
    lines += table(["View", "Read data against TT", "Scaled copy", "Header names its condition",
                    "Within bounds", "Corner factor"], rows)
    lines.append("")
    for condition, result in results.items():
        if result["reasons"]:
            lines += [prose(f"{condition} does not support a corner factor. " + " ".join(
                reason[0].upper() + reason[1:] + "." for reason in result["reasons"])), ""]
        else:
            lines += [prose(f"{condition} supports a corner factor of {result['factor']:.3f}."), ""]
    if uncovered:
        lines.append(prose("No corner factor is drawn from a view that fails the screen, so no view covers "
                           + ", ".join(uncovered) + "."))
    else:
        lines.append(prose("Every view passes the screen."))

    lines += heading("Headers", "-")
    rows = []
    for condition, view in views.items():
        conditions_text, nominal, supplies, notes = header_text(view.header)
        rows.append([condition, view.header["library"], conditions_text,
                     view.header["default_operating_conditions"], nominal, supplies, notes])
    lines += table(["View", "Library", "Operating conditions", "Default", "Nominal", "Voltage map",
                    "Date, comment"], rows)
    lines.append("")
    for condition, view in views.items():
        faults = header_faults(view, reference)
        if faults:
            lines += [prose(f"The {condition} header {faults}."), ""]
    leakage = {view.cell.attribute("cell_leakage_power") for view in views.values()}
    if len(leakage) == 1:
        lines.append(prose(f"Every view gives the same cell leakage of {leakage.pop()} mW."))

    lines += heading(f"Tables against {arguments.reference}", "-")
    lines.append(prose(f"Every table of each view is paired with the same table of the {arguments.reference} "
                       "view by pin, related pin, timing type, timing sense and table kind. The ratios are those "
                       "of each entry to its TT entry, and One factor gives the range of factors that fits every "
                       "entry of the kind."))
    for condition, kinds in compared.items():
        lines += heading(condition, "~")
        rows = [[label, entry["tables"], *ratio_text(entry), window_text(entry),
                 "differ" if entry["index_differs"] else "same"] for label, entry in sorted(kinds.items())]
        lines += table(["Table kind", "Tables", "Min ratio", "Max ratio", "One factor", "Index vectors"], rows)
    templates = {}
    for table_ in reference.tables.values():
        if table_.index:
            templates.setdefault((table_.template, table_.variables, table_.index), set()).add(table_.kind)
    lines += [""]
    for (template, variables, index), kinds in sorted(templates.items()):
        lines += [prose(f"The {template} tables ({', '.join(sorted(kinds))}) of every view have "
                        + " by ".join(f"{variable} {vector_text(vector)}" for variable, vector
                                      in zip(variables, index)) + "."), ""]

    lines += heading("Read data and clock checks", "-")

    def span(values):
        return f"{min(values):g} to {max(values):g}" if values else "none"

    rows = []
    for condition, view in views.items():
        low, high = read_data(view)
        pulse = max(check_values(view, "min_pulse_width"), default=None)
        shortest = min(check_values(view, "minimum_period"), default=None)
        rows.append([condition, f"{low:.3f} to {high:.3f}", f"{100 * high / period:.1f}%",
                     f"{100 * high / half:.1f}%", "none" if pulse is None else f"{pulse:g}",
                     "-" if pulse is None else f"{100 * pulse / half:.1f}%",
                     "none" if shortest is None else f"{shortest:g}",
                     span(check_values(view, "setup")), span(check_values(view, "hold"))])
    lines += table(["View", "Read data (ns)", "Of period", "Of half period", "Pulse width (ns)",
                    "Of half period", "Minimum period (ns)", "Setup (ns)", "Hold (ns)"], rows)
    late = [condition for condition, view in views.items() if read_data(view)[1] > half]
    short = [condition for condition, view in views.items()
             if min(check_values(view, "minimum_period"), default=math.inf) < read_data(view)[1]]
    lines.append("")
    if late:
        lines += [prose("Read data comes later than the half period at " + ", ".join(late) + "."), ""]
    if short:
        design_period = min(check_values(design, "minimum_period"), default=None)
        text = "The minimum period is shorter than the read data at " + ", ".join(short) + "."
        if design_period is not None:
            text += (f" Note that the design's view gives {design_period:g} ns against read data of "
                     f"{read_data(design)[1]:.3f} ns.")
        lines += [prose(text), ""]

    lines += heading("Bounds", "-")
    lines.append(prose(
        f"The sky130_fd_sc_hd Liberty folder holds these corners: {', '.join(corners)}. The bounds are drawn "
        f"from the cell_rise and cell_fall tables of every cell, each read at the tt_025C_1v80 index points "
        f"and divided by the tt_025C_1v80 entry. Entries with an input transition above {CELL_SLEW_LIMIT:g} ns "
        f"or a typical delay below {CELL_DELAY_FLOOR:g} ns are left out, because their delay is set by where "
        f"the input ramp crosses the threshold and their ratios run to hundreds or turn negative."))
    lines.append("")
    lines.append(prose(
        f"A temperature step of a view may move its read data by no more than the largest move of any cell "
        f"between 25 C and 100 C at 1.8 V, up or down ({hot['bound']:.3f}). A process or voltage step may move "
        f"it by no more than the largest move of any cell from tt_025C_1v80 to ss_100C_1v60 "
        f"({slow['bound']:.3f}), a corner that joins slow process, 100 C and 0.2 V less. Both bounds are "
        f"generous: the 0 C step is 25 C and is allowed the move of 75 C, and one process corner or a 0.1 V "
        f"step is allowed the move of all three."))
    lines.append("")
    rows = [[name, figures["entries"], figures["left_out"], figures["outside"], figures["unpaired"],
             f"{figures['min']:.3f}", f"{figures['median']:.3f}", f"{figures['max']:.3f}",
             f"{figures['bound']:.3f}"]
            for name, figures in (("tt_100C_1v80", hot), ("ss_100C_1v60", slow))]
    lines += table(["Against tt_025C_1v80", "Entries", "Left out", "Outside range", "Unpaired tables", "Min",
                    "Median", "Max", "Bound"], rows)

    lines += heading("Consistency between views", "-")
    for line in consistency(factors, arguments.reference, hot["median"]):
        lines += [prose(line), ""]
    lines.append(prose("Each figure is the median ratio of the view's read-data entries (cell_rise and "
                       f"cell_fall) to those of {arguments.reference}."))

    lines += heading(f"{arguments.macro} against {design.name}", "-")
    lines.append(prose(
        f"Both macros are 32 by 256. The older macro's {arguments.reference} view is paired with the design's "
        f"``{shown_path(design.path)}`` in the same way, and each ratio and difference is the design's figure "
        "against the older macro's."))
    lines.append("")
    rows = []
    for label, entry in sorted(design_kinds.items()):
        differences = entry["differences"]
        rows.append([label, entry["tables"], "yes" if entry["unchanged"] else "no", *ratio_text(entry),
                     f"{min(differences):+.4f} to {max(differences):+.4f}"])
    lines += table(["Table kind", "Tables", "Equal", "Min ratio", "Max ratio", "Difference"], rows)
    lines.append("")
    unpaired = [f"{describe(key)} (older macro only)" for key in only_reference] + \
               [f"{describe(key)} (design only)" for key in only_design]
    if unpaired:
        lines += [prose(f"{len(unpaired)} tables have no partner and are not compared: "
                        + ", ".join(unpaired) + "."), ""]
    equal = [label for label, entry in sorted(design_kinds.items()) if entry["unchanged"]]
    if len(equal) == len(design_kinds):
        verdict = "The two views are equal in every paired table."
    elif equal:
        verdict = "The two views are not equal. Only " + " and ".join(equal) + " are the same."
    else:
        verdict = "The two views are not equal in any kind of table."
    lines.append(prose(
        verdict + f" The cell area is {reference.cell.attribute('area')} um2 against "
        f"{design.cell.attribute('area')} um2, and the leakage {reference.cell.attribute('cell_leakage_power')} "
        f"mW against {design.cell.attribute('cell_leakage_power')} mW."))
    lines.append("")

    summary = [f"{condition} {'does not support' if result['reasons'] else 'supports'} a corner factor "
               f"(read data x{result['factor']:.3f})" for condition, result in results.items()]
    summary.append(f"bounds: temperature {hot['bound']:.3f}, process and voltage {slow['bound']:.3f}")
    return "\n".join(lines), summary


if __name__ == "__main__":
    sys.exit(main())
