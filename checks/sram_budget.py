#!/usr/bin/env python3
"""Timing budget of each SRAM macro on the released layout, from the figures of the timing sessions."""
import argparse
import csv
import hashlib
import json
import math
import re
import sys
import textwrap
from pathlib import Path

TOLERANCE = 0.001
CORNERS = ("slow", "fast")
TIME_UNITS = {"1ns": 1.0, "1ps": 0.001}
CAP_UNITS = {"1pF": 1000.0, "1fF": 1.0}
DELAY_AXES = ("input_net_transition", "total_output_net_capacitance")
CHECK_AXES = ("related_pin_transition", "constrained_pin_transition")
GROUP_ORDER = ("buffer", "descriptor")


class Stop(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_inputs(args):
    layout = Path(args.layout)
    if not layout.is_file():
        raise Stop(f"no layout {layout}")
    found = sha256(layout)
    if found != args.sha256:
        raise Stop(f"{layout} has sha256 {found[:12]}, not the release's {args.sha256[:12]}")

    parameters = Path(args.parameters_file)
    if not parameters.is_file():
        raise Stop(f"no build parameters {parameters}")
    built = sorted(parameters.read_text().split())
    if built != sorted(args.parameters.split()):
        raise Stop(f"{parameters} gives '{' '.join(built)}', not the release's '{args.parameters}'")

    report = Path(args.report)
    if not report.is_file():
        raise Stop(f"no sign-off report {report}")
    try:
        inputs = json.loads(report.read_text())["inputs"]
    except (ValueError, KeyError, TypeError):
        raise Stop(f"{report} has no inputs section")
    suffix = f"/final/{layout.name}"
    signed = {path: digest for path, digest in inputs.items() if path.endswith(suffix)}
    if len(signed) != 1:
        raise Stop(f"{report} lists {len(signed)} final layouts among its inputs, not one")
    (path, digest), = signed.items()
    if digest != found:
        raise Stop(f"the sign-off in {report} read {path} with sha256 {digest[:12]}, not this layout's {found[:12]}")

    for spef in args.spef:
        if not Path(spef).is_file():
            raise Stop(f"no parasitics {spef}")
    for constraints in args.constraints:
        if not Path(constraints).is_file():
            raise Stop(f"no sign-off constraints {constraints}")
    for library in args.liberty:
        if not Path(library).is_file():
            raise Stop(f"no Liberty view {library}")
    for lef in args.lef:
        if not Path(lef).is_file():
            raise Stop(f"no LEF view {lef}")
    print(f"sram budget inputs: {layout} (sha256 {found[:12]}) as signed off in {report}, "
          f"with {len(args.spef)} SPEF files and {len(args.liberty)} Liberty views")


def first_difference(ours, theirs):
    ours, theirs = ours.splitlines(), theirs.splitlines()
    for line_number, (line, other) in enumerate(zip(ours, theirs), 1):
        if line != other:
            return line_number, line, other
    if len(ours) != len(theirs):
        line_number = min(len(ours), len(theirs)) + 1
        return (line_number, ours[line_number - 1] if len(ours) >= line_number else "(end of file)",
                theirs[line_number - 1] if len(theirs) >= line_number else "(end of file)")
    return None


def check_session(args):
    faults = []
    figures = read_figures([args.figures], faults)
    if len(figures["session"]) != 1:
        raise Stop(f"{args.figures} holds {len(figures['session'])} sessions, not one")
    (mode, corner), = figures["session"]
    judge_session(figures, (mode, corner), faults)

    # The session's constraints are the same writer's output as the sign-off's, with no paths in them, so they
    # must match line for line.
    ours = Path(args.constraints)
    theirs = Path(args.signoff_constraints)
    if not ours.is_file():
        faults.append(f"the {mode} session at {corner} wrote no constraints {ours}")
    elif not theirs.is_file():
        faults.append(f"no sign-off constraints {theirs}")
    else:
        difference = first_difference(ours.read_text(), theirs.read_text())
        if difference:
            line_number, line, other = difference
            faults.append(f"the {mode} constraints at {corner} differ from the sign-off's {theirs} at line {line_number}: "
                          f"'{line}' against '{other}'")

    side, role = (0, "setup") if corner == "slow" else (1, "hold")
    name = f"{role}_slack_{mode}_{args.corner_name}_ns"
    try:
        signed = number(json.loads(Path(args.report).read_text())["figures"][name])
    except (OSError, ValueError, KeyError, TypeError):
        raise Stop(f"{args.report} has no figure {name}")
    worst = figures["worst"].get((mode, corner))
    if worst is None:
        faults.append(f"no worst slack in the {mode} figures at {corner}")
    elif abs(worst[side] - signed) > TOLERANCE:
        faults.append(f"the {mode} session at {corner} gives a worst {role} slack of {worst[side]:.6f} ns, "
                      f"the sign-off's {name} is {signed:.6f} ns")

    if faults:
        for fault in faults[:40]:
            print(f"sram budget: {fault}")
        raise Stop(f"the {mode} session at {corner} disagrees with its inputs or the sign-off")
    listed, missing, _, _ = figures["annotation"][mode, corner]
    print(f"sram budget: {mode} at {corner} agrees with the sign-off, worst {role} slack {worst[side]:.6f} ns "
          f"({name} {signed:.6f} ns), constraints as in {theirs}, parasitics on every timed net "
          f"({listed} unannotated drivers without a load)")


def bus_widths(master):
    match = re.search(r"_(\d+)x(\d+)_(\d+)$", master)
    if not match:
        raise Stop(f"no word width and depth in the macro name {master}")
    word, depth, byte = (int(value) for value in match.groups())
    address = int(round(math.log2(depth)))
    if 1 << address != depth or word % byte:
        raise Stop(f"the macro name {master} gives no address or mask width")
    return {"din": word, "dout": word, "addr": address, "wmask": word // byte}


def bus_of(pin):
    return pin.split("[")[0]


def pins_of(master, bus):
    width = bus_widths(master).get(re.sub(r"\d+$", "", bus))
    return [bus] if width is None else [f"{bus}[{index}]" for index in range(width)]


def number(text):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(text)
    return value


def scale_of(units, variable):
    return units["capacitance"] if "capacitance" in variable else units["time"]


def conditions_of(fields, names):
    if fields[::2] != list(names):
        raise ValueError("conditions")
    return {name: number(value) for name, value in zip(fields[::2], fields[1::2])}


def read_figures(paths, faults):
    figures = {"session": set(), "end": set(), "derate": {}, "worst": {}, "annotation": {}, "macro": {}, "open": {},
               "tie": {}, "clock": {}, "width": {}, "pulse": {}, "period": {}, "read": {}, "check": {}, "axes": {},
               "units": {}}
    for path in paths:
        if not Path(path).is_file():
            faults.append(f"no figures {path}")
            continue
        for line in Path(path).read_text().splitlines():
            fields = line.split()
            try:
                kind, mode, corner = fields[:3]
                rest = fields[3:]
                session = (mode, corner)
                if kind == "session" and len(rest) == 2:
                    figures["session"].add(session)
                elif kind == "end" and not rest:
                    figures["end"].add(session)
                elif kind == "fault" and rest:
                    faults.append(f"{mode} at {corner}: {' '.join(rest)}")
                elif kind == "derate" and len(rest) == 2:
                    figures["derate"][session] = (number(rest[0]), number(rest[1]))
                elif kind == "worst" and len(rest) == 2:
                    figures["worst"][session] = (number(rest[0]), number(rest[1]))
                elif kind == "annotation" and len(rest) == 4:
                    figures["annotation"][session] = (int(rest[0]), int(rest[1]), rest[2], rest[3])
                elif kind == "macro" and len(rest) == 2:
                    figures["macro"][session, rest[0]] = rest[1]
                elif kind == "open" and len(rest) == 3:
                    figures["open"][session, rest[0], rest[1]] = int(rest[2])
                elif kind == "tie" and len(rest) == 7:
                    macro, pin, constant, traced, source, master, stages = rest
                    figures["tie"][session, macro, pin] = (constant, traced, source, master, int(stages))
                elif kind == "clock" and len(rest) == 6:
                    macro, pin, rise, fall, load, driver = rest
                    figures["clock"][session, macro, pin] = (number(rise), number(fall), number(load), driver)
                elif kind == "width" and len(rest) == 7:
                    macro, pin, clock, level, phase, view, period = rest
                    figures["width"][session, macro, pin, clock, level] = (number(phase), number(view), number(period))
                elif kind == "pulse" and len(rest) == 4:
                    macro, pin, level, required = rest
                    figures["pulse"][session, macro, pin, level] = number(required)
                elif kind == "period" and len(rest) == 5:
                    macro, pin, clock, period, view = rest
                    figures["period"][session, macro, pin, clock] = (number(period), number(view))
                elif kind == "read" and len(rest) == 13:
                    macro, pin, edge, slack, arrival, clock_arrival, raw, endpoint, clock = rest[:9]
                    if edge not in ("rise", "fall"):
                        raise ValueError(edge)
                    figures["read"][session, macro, pin, edge] = {
                        "slack": number(slack), "arrival": number(arrival), "clock_arrival": number(clock_arrival),
                        "raw": number(raw), "path": endpoint, "clock": clock,
                        "conditions": conditions_of(rest[9:], DELAY_AXES)}
                elif kind == "check" and len(rest) == 13:
                    macro, pin, edge, role, slack, margin, raw, startpoint, clock = rest[:9]
                    if edge not in ("rise", "fall") or role not in ("setup", "hold"):
                        raise ValueError(edge)
                    figures["check"][session, macro, pin, edge] = {
                        "role": role, "slack": number(slack), "margin": number(margin), "raw": number(raw),
                        "path": startpoint, "clock": clock, "conditions": conditions_of(rest[9:], CHECK_AXES)}
                elif kind == "axes" and len(rest) >= 4:
                    master, template, time_unit, cap_unit = rest[:4]
                    axes = rest[4:]
                    if len(axes) % 3:
                        raise ValueError("axes")
                    units = {"time": TIME_UNITS[time_unit], "capacitance": CAP_UNITS[cap_unit]}
                    figures["units"][session, master] = units
                    for index in range(0, len(axes), 3):
                        scale = scale_of(units, axes[index])
                        figures["axes"][session, master, axes[index]] = (
                            number(axes[index + 1]) * scale, number(axes[index + 2]) * scale)
                else:
                    raise ValueError(kind)
            except (ValueError, KeyError):
                faults.append(f"unparsed line in {path}: {line}")
    return figures


def judge_session(figures, session, faults):
    mode, corner = session
    if session not in figures["session"]:
        faults.append(f"no {mode} session at the {corner} corner")
    elif session not in figures["end"]:
        faults.append(f"the {mode} figures at the {corner} corner end early")
    elif session not in figures["derate"]:
        faults.append(f"no SRAM derates in the {mode} figures at the {corner} corner")
    elif session not in figures["annotation"]:
        faults.append(f"no parasitic annotation figure in {mode} at {corner}")
    else:
        listed, missing, net, driver = figures["annotation"][session]
        if missing:
            nets = "net" if missing == 1 else "nets"
            faults.append(f"{mode} at {corner}: the SPEF leaves {missing} timed {nets} without parasitics, such as "
                          f"{net} driven by {driver}")


class Budget:
    def __init__(self, args, figures, faults):
        self.args = args
        self.figures = figures
        self.faults = faults
        self.rows = []

    def fault(self, text):
        self.faults.append(text)

    def derates(self):
        found = set(self.figures["derate"].values())
        if len(found) > 1:
            self.fault(f"the sessions read different SRAM derates: {sorted(found)}")
        return next(iter(found)) if found else None

    def judge(self):
        args, figures = self.args, self.figures
        for mode in args.modes:
            for corner in CORNERS:
                judge_session(figures, (mode, corner), self.faults)
        derates = self.derates()
        if derates is None:
            return
        self.early, self.late = derates
        for mode in args.modes:
            for corner in CORNERS:
                session = (mode, corner)
                if session in figures["session"]:
                    for macro, (group, master) in args.macros.items():
                        self.macro(session, macro, group, master)
                    for master in sorted({master for _, master in args.macros.values()}):
                        for axis in DELAY_AXES + CHECK_AXES:
                            if (session, master, axis) not in figures["axes"]:
                                self.fault(f"no {axis} axis of {master} in the {mode} figures at {corner}")

    def macro(self, session, macro, group, master):
        mode, corner = session
        where = f"in {mode} at {corner}"
        figures = self.figures
        if figures["macro"].get((session, macro)) != master:
            self.fault(f"{macro} ({master}) has no figures {where}")
            return
        for bus in self.args.open:
            for pin in pins_of(master, bus):
                others = figures["open"].get((session, macro, pin))
                if others is None:
                    self.fault(f"{macro}/{pin} has no open-pin figure {where}")
                elif others:
                    self.fault(f"{macro}/{pin} drives {others} pins, but the port is taken as open")
        for bus, value in self.args.tied.items():
            for pin in pins_of(master, bus):
                tie = figures["tie"].get((session, macro, pin))
                if tie is None:
                    self.fault(f"{macro}/{pin} has no tie figure {where}")
                elif tie[0] != value or tie[1] != value:
                    self.fault(f"{macro}/{pin} is not held at {value}: the timer gives {tie[0]}, "
                               f"its net leads to {tie[2]} ({tie[3]})")
        units = figures["units"].get((session, master))
        if units is None:
            self.fault(f"no library units of {master} {where}")
            return

        for port, (clock_pin, buses) in self.args.ports.items():
            clock = figures["clock"].get((session, macro, clock_pin))
            if clock is None:
                self.fault(f"{macro}/{clock_pin} has no clock figures {where}")
                continue
            self.widths(session, macro, group, port, clock_pin, clock)
            self.periods(session, macro, group, port, clock_pin, clock)
            for bus in buses:
                for pin in pins_of(master, bus):
                    if bus.startswith("dout"):
                        self.read(session, macro, group, port, clock_pin, pin, clock, units)
                    else:
                        self.check(session, macro, group, port, clock_pin, pin, clock, units)

    def row(self, **fields):
        self.rows.append(fields)

    def read(self, session, macro, group, port, clock_pin, pin, clock, units):
        mode, corner = session
        late = corner == "slow"
        derate = self.late if late else self.early
        for edge in ("rise", "fall"):
            figure = self.figures["read"].get((session, macro, pin, edge))
            if figure is None:
                self.fault(f"{macro}/{pin} {edge} has no read-data figure in {mode} at {corner}")
                continue
            timed = figure["arrival"] - figure["clock_arrival"]
            raw = timed / derate
            if abs(raw - figure["raw"]) > TOLERANCE:
                self.fault(f"{macro}/{pin} {edge} in {mode} at {corner}: the path's arc delay {timed:.4f} ns over "
                           f"{derate:g} is {raw:.4f} ns, the timer's arc gives {figure['raw']:.4f} ns")
            slack = figure["slack"]
            bound = timed + slack if late else timed - slack
            conditions = {name: value * scale_of(units, name) for name, value in figure["conditions"].items()}
            self.row(macro=macro, group=group, port=port, mode=mode, corner=corner,
                     figure=f"{clock_pin} to {bus_of(pin)} {'latest' if late else 'earliest'}", symbol="r'",
                     pin=pin, edge=edge, slack=slack, timed=timed, raw=figure["raw"], test="<=" if late else ">=",
                     derate=derate, factor=derate, bound=bound / derate, bound_one=bound, path=figure["path"],
                     clock_slew=conditions.get("input_net_transition"), pin_slew=None,
                     load=conditions.get("total_output_net_capacitance"), clock_load=clock[2], axes=DELAY_AXES)

    def check(self, session, macro, group, port, clock_pin, pin, clock, units):
        mode, corner = session
        role = "setup" if corner == "slow" else "hold"
        derate = self.late if role == "setup" else self.early
        for edge in ("rise", "fall"):
            figure = self.figures["check"].get((session, macro, pin, edge))
            if figure is None:
                self.fault(f"{macro}/{pin} {edge} has no {role} figure in {mode} at {corner}")
                continue
            if figure["role"] != role:
                self.fault(f"{macro}/{pin} {edge} in {mode} at {corner}: a {figure['role']} check, not {role}")
                continue
            raw = figure["margin"] / derate
            if abs(raw - figure["raw"]) > TOLERANCE:
                self.fault(f"{macro}/{pin} {edge} in {mode} at {corner}: the {role} margin {figure['margin']:.4f} ns "
                           f"over {derate:g} is {raw:.4f} ns, the timer's check arc gives {figure['raw']:.4f} ns")
            bound = figure["margin"] + figure["slack"]
            conditions = {name: value * scale_of(units, name) for name, value in figure["conditions"].items()}
            # The timer scales a hold value by the early derate, which is pessimistic for a negative value
            # only. The hold bound takes the late factor, which is the pessimistic one for a positive value.
            factor = self.late
            self.row(macro=macro, group=group, port=port, mode=mode, corner=corner,
                     figure=f"{role} {bus_of(pin)} on {clock_pin}", symbol="c'" if role == "setup" else "h'",
                     pin=pin, edge=edge, slack=figure["slack"], timed=figure["margin"], raw=figure["raw"], test="<=",
                     derate=derate, factor=factor, bound=bound / factor, bound_one=bound, path=figure["path"],
                     clock_slew=conditions.get("related_pin_transition"),
                     pin_slew=conditions.get("constrained_pin_transition"), load=None, clock_load=clock[2],
                     axes=CHECK_AXES)

    def widths(self, session, macro, group, port, clock_pin, clock):
        mode, corner = session
        for level in ("high", "low"):
            phases = {key[3]: value for key, value in self.figures["width"].items()
                      if key[:3] == (session, macro, clock_pin) and key[4] == level}
            asked = self.figures["pulse"].get((session, macro, clock_pin, level))
            if not phases:
                self.fault(f"{macro}/{clock_pin} has no {level} phase figures in {mode} at {corner}")
                continue
            if asked is None:
                self.fault(f"the constraints ask no {level} pulse width at {macro}/{clock_pin} in {mode} at {corner}")
                continue
            for name, (phase, view, period) in sorted(phases.items()):
                required = self.late * view
                if abs(asked - required) > TOLERANCE:
                    self.fault(f"{macro}/{clock_pin} {level} in {mode} at {corner}: the constraints ask {asked:.4f} ns, "
                               f"not {self.late:g} times the view's {view:.4f} ns")
                if phase < required:
                    self.fault(f"{macro}/{clock_pin} {level} phase of {name} in {mode} at {corner} is {phase:.4f} ns, "
                               f"under the {required:.4f} ns required")
                self.row(macro=macro, group=group, port=port, mode=mode, corner=corner,
                         figure=f"{level} phase of {clock_pin}", symbol="w'", pin=clock_pin, edge=name,
                         slack=phase - required, timed=phase, raw=view, required=required, test="<=",
                         derate=self.late, factor=self.late, bound=phase / self.late, bound_one=phase,
                         path=f"period {period:g}", clock_slew=clock[0], pin_slew=clock[1], load=None,
                         clock_load=clock[2], axes=())

    def periods(self, session, macro, group, port, clock_pin, clock):
        mode, corner = session
        periods = {key[3]: value for key, value in self.figures["period"].items()
                   if key[:3] == (session, macro, clock_pin)}
        if not periods:
            self.fault(f"{macro}/{clock_pin} has no minimum period figure in {mode} at {corner}")
        for name, (period, view) in sorted(periods.items()):
            if period < view:
                self.fault(f"{macro}/{clock_pin} in {mode} at {corner}: {name} has a period of {period:.4f} ns, "
                           f"under the view's minimum period of {view:.4f} ns")
            self.row(macro=macro, group=group, port=port, mode=mode, corner=corner,
                     figure=f"period of {clock_pin}", symbol="p'", pin=clock_pin, edge=name,
                     slack=period - view, timed=period, raw=view, test="<=", derate=1.0, factor=self.late,
                     bound=period / self.late, bound_one=period, path=f"period {period:g}", clock_slew=clock[0],
                     pin_slew=clock[1], load=None, clock_load=clock[2], axes=())


def tightest(rows):
    if rows[0]["test"] == ">=":
        return max(rows, key=lambda row: row["bound"])
    return min(rows, key=lambda row: row["bound"])


def grouped(rows, key):
    groups = {}
    for row in rows:
        groups.setdefault(key(row), []).append(row)
    return groups


def axis_range(axes, master, variable):
    found = [value for (session, name, axis), value in axes.items() if name == master and axis == variable]
    return found[0] if found else None


def condition(value, bounds, unit):
    if value is None:
        return "-"
    outside = bounds is not None and not bounds[0] <= value <= bounds[1]
    return f"{value:.3f}{unit}{'*' if outside else ''}"


def conditions(row, axes, masters):
    master = masters[row["macro"]]
    if row["axes"] == DELAY_AXES:
        text = [f"clock slew {condition(row['clock_slew'], axis_range(axes, master, DELAY_AXES[0]), ' ns')}",
                f"load {condition(row['load'], axis_range(axes, master, DELAY_AXES[1]), ' fF')}"]
    elif row["axes"] == CHECK_AXES:
        text = [f"clock slew {condition(row['clock_slew'], axis_range(axes, master, CHECK_AXES[0]), ' ns')}",
                f"pin slew {condition(row['pin_slew'], axis_range(axes, master, CHECK_AXES[1]), ' ns')}"]
    else:
        text = [f"clock slew {row['clock_slew']:.3f} rising, {row['pin_slew']:.3f} falling"]
    text.append(f"gate load {row['clock_load']:.2f} fF")
    return ", ".join(text)


def columns(rows):
    widths = [max(len(row[index]) for row in rows) for index in range(len(rows[0]))]
    return ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]


def figure_cells(row):
    if "required" in row:
        value = f"{row['timed']:.4f} ({row['required']:.4f})"
    else:
        value = f"{row['timed']:.4f}"
    return [row["figure"], row["pin"], row["edge"], f"{row['slack']:.4f}", value, f"{row['raw']:.4f}",
            f"{row['factor']:g}", f"{row['symbol']} {row['test']} {row['bound']:.4f}", f"{row['bound_one']:.4f}"]


def table(args, budget):
    rows = budget.rows
    axes = budget.figures["axes"]
    masters = {macro: master for macro, (group, master) in args.macros.items()}
    lines = [f"SRAM timing budget of {args.layout} (sha256 {args.sha256[:12]}), in ns and fF, from the worst path or "
             f"check at each pin",
             ""]
    notes = (
        f"Late figures are timed with the macros' cell and check derate of {budget.late:g}, early ones with "
        f"{budget.early:g}. Each row gives the pin and edge whose bound on a new view's value is tightest, for the "
        f"factor k in its row and for k = 1, which applies once corner views replace the derate. The bounds are "
        f"r' <= (D + S) / k for the latest read data, r' >= (De - H) / k for the earliest, c' <= (C + S) / k for "
        f"setup, h' <= (Ch + H) / k for hold, w' <= phase / k for a pulse width and p' <= T / k for the minimum "
        f"period. D, De, C and Ch are the arc delays and check values as timed, S and H the setup and hold slacks "
        f"and T the period of the clock at the pin. k is the derate, except for hold, where it is "
        f"{budget.late:g}. The timer scales a hold value by {budget.early:g}, which is pessimistic for a negative "
        f"value only, and a positive hold value needs the factor above 1. The minimum period is the view's own "
        f"value, which the timer does not derate. A phase runs from the latest opening to the earliest closing "
        f"edge, and its slack is the margin over the required width, which is given in parentheses. A condition "
        f"marked * lies outside the view's table axes, and the gate load is the load on the clock gate that drives "
        f"the pin.")
    lines += textwrap.wrap(notes, 110) + [""]
    header = ["mode", "corner", "figure", "pin", "edge", "slack", "as timed", "view", "k", "bound", "k = 1",
              "path", "conditions"]

    full = grouped(rows, lambda row: (row["macro"], row["mode"], row["corner"], row["figure"]))
    for macro, (group, master) in args.macros.items():
        lines.append(f"{macro} ({master}, {group})")
        lines += [f"  {text}" for text in port_notes(args, budget.figures, macro, master)]
        cells = [header]
        for key in sorted((key for key in full if key[0] == macro), key=lambda key: order(args, *key[1:])):
            row = tightest(full[key])
            cells.append([row["mode"], row["corner"]] + figure_cells(row) + [row["path"],
                         conditions(row, axes, masters)])
        lines += ["  " + line for line in columns(cells)]
        lines.append("")

    lines.append("Tightest figure of each port group")
    lines.append("")
    groups = grouped(rows, lambda row: (row["group"], row["port"], row["figure"]))
    cells = [["group", "macro", "mode", "corner"] + header[2:]]
    ports = list(args.ports)
    for key in sorted(groups, key=lambda key: (GROUP_ORDER.index(key[0]) if key[0] in GROUP_ORDER else len(GROUP_ORDER),
                                                ports.index(key[1]), order(args, args.modes[0], "slow", key[2]))):
        row = tightest(groups[key])
        modes = [mode for mode in args.modes if any(
            other["mode"] == mode and other["macro"] == row["macro"] and other["corner"] == row["corner"]
            and other["pin"] == row["pin"] and other["edge"] == row["edge"]
            and abs(other["bound"] - row["bound"]) < 1e-4 for other in groups[key])]
        cells.append([f"{key[0]} {key[1]} port", row["macro"], ", ".join(modes), row["corner"]] + figure_cells(row)
                     + [row["path"], conditions(row, axes, masters)])
    lines += columns(cells)
    lines.append("")
    for master in sorted(set(masters.values())):
        ranges = []
        for axis in DELAY_AXES + CHECK_AXES:
            bounds = axis_range(axes, master, axis)
            unit = "fF" if "capacitance" in axis else "ns"
            ranges.append(f"{axis} {bounds[0]:g} to {bounds[1]:g} {unit}")
        lines.append(f"table axes of {master}: " + ", ".join(ranges))
    return lines


def order(args, mode, corner, figure):
    kinds = ["latest", "earliest", "setup", "hold", "phase", "period"]
    kind = next(index for index, name in enumerate(kinds) if name in figure.split())
    names = [name for clock_pin, buses in args.ports.values() for name in [clock_pin] + buses]
    position = next((index for index, name in enumerate(names) if name in figure.split()), len(names))
    return (args.modes.index(mode), kind, position, "low" in figure, CORNERS.index(corner))


def port_notes(args, figures, macro, master):
    notes = []
    for port, (clock_pin, buses) in args.ports.items():
        gates = sorted({clock[3].split("/")[0] for key, clock in figures["clock"].items()
                        if key[1:] == (macro, clock_pin)})
        notes.append(f"{port} port: {clock_pin} with {', '.join(buses)}, behind {' and '.join(gates)}")
    for bus in args.open:
        notes.append(f"{bus} open: its {len(pins_of(master, bus))} pins drive nothing")
    for bus, value in args.tied.items():
        sources = sorted({(tie[2], tie[3], tie[4]) for key, tie in figures["tie"].items()
                          if key[1] == macro and re.sub(r"\[.*", "", key[2]) == bus})
        held = "; ".join(f"{source} ({cell}{f', {stages} buffer' if stages else ''}{'s' if stages > 1 else ''})"
                         for source, cell, stages in sources)
        notes.append(f"{bus} tied {value}: {held}")
    return notes


def write_csv(path, rows, budget):
    tight = {id(tightest(group)) for group in grouped(
        rows, lambda row: (row["macro"], row["mode"], row["corner"], row["figure"], row["pin"])).values()}
    fields = ["macro", "group", "port", "mode", "corner", "figure", "pin", "edge", "slack", "timed", "view", "test",
              "derate", "factor", "bound", "bound_at_one", "path", "clock_slew", "pin_slew", "load", "gate_load",
              "binding"]
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(fields)
        for row in rows:
            writer.writerow([row["macro"], row["group"], row["port"], row["mode"], row["corner"], row["figure"],
                             row["pin"], row["edge"], f"{row['slack']:.6f}", f"{row['timed']:.6f}",
                             f"{row['raw']:.6f}", row["test"], f"{row['derate']:g}", f"{row['factor']:g}",
                             f"{row['bound']:.6f}", f"{row['bound_one']:.6f}", row["path"]]
                            + ["" if row[name] is None else f"{row[name]:.6f}"
                               for name in ("clock_slew", "pin_slew", "load", "clock_load")]
                            + ["yes" if id(row) in tight else "no"])


def macro_entry(text):
    name, _, rest = text.partition("=")
    group, _, master = rest.partition(":")
    if not name or not group or not master:
        raise argparse.ArgumentTypeError(f"give NAME=GROUP:MASTER, not {text}")
    return name, (group, master)


def port_entry(text):
    name, _, rest = text.partition("=")
    words = rest.split()
    if not name or len(words) < 2:
        raise argparse.ArgumentTypeError(f"give 'PORT=CLOCK BUS...', not {text}")
    return name, (words[0], words[1:])


def tied_entry(text):
    bus, _, value = text.partition("=")
    if value not in ("0", "1"):
        raise argparse.ArgumentTypeError(f"give BUS=0 or BUS=1, not {text}")
    return bus, value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    inputs = commands.add_parser("inputs", help="check the layout, build, sign-off and views before the sessions")
    inputs.add_argument("--layout", required=True)
    inputs.add_argument("--sha256", required=True)
    inputs.add_argument("--parameters-file", required=True)
    inputs.add_argument("--parameters", required=True)
    inputs.add_argument("--report", required=True)
    inputs.add_argument("--spef", action="append", default=[])
    inputs.add_argument("--liberty", action="append", default=[])
    inputs.add_argument("--lef", action="append", default=[])
    inputs.add_argument("--constraints", action="append", default=[])
    session = commands.add_parser("session", help="check one session against its inputs and the sign-off")
    session.add_argument("--figures", required=True)
    session.add_argument("--constraints", required=True)
    session.add_argument("--signoff-constraints", required=True)
    session.add_argument("--report", required=True)
    session.add_argument("--corner-name", required=True)
    budget = commands.add_parser("table", help="judge the figures and write the table")
    budget.add_argument("--layout", required=True)
    budget.add_argument("--sha256", required=True)
    budget.add_argument("--modes", required=True)
    budget.add_argument("--macro", type=macro_entry, action="append", required=True, metavar="NAME=GROUP:MASTER")
    budget.add_argument("--port", type=port_entry, action="append", required=True, metavar="PORT=CLOCK BUS...")
    budget.add_argument("--open", default="")
    budget.add_argument("--tied", type=tied_entry, action="append", default=[], metavar="BUS=VALUE")
    budget.add_argument("--output", required=True)
    budget.add_argument("figures", nargs="+")
    args = parser.parse_args()

    try:
        if args.command == "inputs":
            check_inputs(args)
            return 0
        if args.command == "session":
            check_session(args)
            return 0
        args.modes = args.modes.split()
        args.macros = dict(args.macro)
        args.ports = dict(args.port)
        args.open = args.open.split()
        args.tied = dict(args.tied)
        for group, master in args.macros.values():
            bus_widths(master)
    except Stop as stop:
        print(f"sram budget: {stop}")
        return 1

    faults = []
    figures = read_figures(args.figures, faults)
    result = Budget(args, figures, faults)
    result.judge()
    if faults:
        for fault in faults[:40]:
            print(f"sram budget: {fault}")
        if len(faults) > 40:
            print(f"sram budget: {len(faults) - 40} more faults")
        return 1

    output = Path(args.output)
    lines = table(args, result)
    output.mkdir(parents=True, exist_ok=True)
    (output / "budget.txt").write_text("\n".join(lines) + "\n")
    write_csv(output / "budget.csv", result.rows, result)
    start = lines.index("Tightest figure of each port group")
    print("\n".join(lines[start:]))
    print(f"sram budget: passed, {len(result.rows)} figures in {output / 'budget.csv'}, the full table in "
          f"{output / 'budget.txt'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
