#!/usr/bin/env python3
"""Judge the clock figures of each mode and corner against the tree limits and write the clock report."""

import argparse
import re
import sys

# points of a sink's clock path, and the segments between neighbouring points with their budget names
POINTS = ("port", "OCC output", "tap", "branch driver", "last stage", "sink")
SEGMENTS = (("port and OCC", "port_occ"), ("trunk", "trunk"), ("upper tree", "upper"), ("lower tree", "lower"),
            ("leaf", "leaf"))
BUDGETS = ("port_occ", "trunk", "band", "spread", "upper", "lower", "leaf")
BAND_TAP = re.compile(r"_trunk_band_\d+/")


def budget_of(budgets, key, row):
    """A sink below a band leg's tap is judged on its trunk against the band budget, where one is given."""
    if key == "trunk" and row and BAND_TAP.search(str(row.get("tap")) + "/") and "band" in budgets:
        return budgets["band"]
    return budgets.get(key)


def optional_float(text):
    return None if text == "-" else float(text)


def optional_int(text):
    return None if text == "-" else int(text)


# fields of each kind of figure line, after the kind; a type of None takes the rest of the line as text
LAYOUTS = {
    "parasitics": (("mode", str), ("corner", str), ("source", str)),
    "clocks": (("mode", str), ("corner", str), ("clocks", None)),
    "tree": (("mode", str), ("corner", str), ("clock", str), ("sinks", int), ("earliest", float),
             ("latest", float), ("earliest_pin", str), ("latest_pin", str)),
    "derated": (("group", str), ("mode", str), ("corner", str), ("clock", str), ("derate", float),
                ("latest", float), ("latest_pin", str)),
    "port": (("mode", str), ("corner", str), ("clock", str), ("point", str), ("pin", str), ("arrival", float)),
    "occ": (("mode", str), ("corner", str), ("clock", str), ("point", str), ("pin", str), ("arrival", float),
            ("branches", int)),
    "tap": (("mode", str), ("corner", str), ("clock", str), ("point", str), ("pin", str), ("arrival", float),
            ("cells", int), ("sinks", int), ("latest", float)),
    "segments": (("mode", str), ("corner", str), ("clock", str), ("sink", str), ("pin", str), ("tap", str),
                 ("branch", str), ("last_stage", str), ("port", optional_float), ("occ", optional_float),
                 ("tap_output", optional_float), ("branch_output", optional_float), ("last_input", optional_float),
                 ("arrival", optional_float), ("occ_cells", optional_int), ("tap_cells", optional_int),
                 ("branch_cells", optional_int), ("last_cells", optional_int), ("cells", optional_int)),
    "duty": (("mode", str), ("corner", str), ("clock", str), ("period", float), ("high", float), ("low", float),
             ("pin", str), ("shortest_high", float), ("high_pin", str), ("shortest_low", float), ("low_pin", str)),
    "ports": (("mode", str), ("corner", str), ("group", str), ("clock", str), ("status", str), ("registers", int),
              ("mean", float), ("reference", str), ("reference_arrival", float), ("earliest", float),
              ("latest", float), ("offset", float), ("offset_pin", str), ("hold", str), ("hold_pin", str)),
    "untimed": (("mode", str), ("corner", str), ("group", str), ("clock", str), ("status", str)),
    "fault": (("mode", str), ("corner", str), ("clock", str), ("text", None)),
    "slew": (("mode", str), ("corner", str), ("clock", str), ("pins", int), ("over", int), ("worst", float),
             ("limit", float), ("worst_pin", str)),
    "enable": (("mode", str), ("corner", str), ("select", str), ("pin", str), ("clock", str),
               ("setup", optional_float), ("hold", optional_float)),
    "wires": (("mode", str), ("corner", str), ("nets", int)),
    "net": (("mode", str), ("corner", str), ("clock", str), ("net", str), ("driver", str), ("loads", int),
            ("routed", optional_float), ("planned", float)),
}
LAYOUTS["ahead"] = LAYOUTS["tree"]
LAYOUTS["fork"] = LAYOUTS["occ"]


def parse_limits(items):
    limits = {}
    for item in items:
        name, _, value = item.partition("=")
        limits[name] = float(value)
    return limits


def parse_line(words):
    kind = words[0]
    if kind == "point":
        kind = words[4]
    elif kind == "ports" and len(words) == 6:
        kind = "untimed"
    layout = LAYOUTS[kind]
    values = words[1:]
    if layout[-1][1] is None:
        if len(values) < len(layout):
            raise ValueError
        values = values[:len(layout) - 1] + [" ".join(values[len(layout) - 1:])]
    if len(values) != len(layout):
        raise ValueError
    row = {"kind": kind}
    for (name, convert), value in zip(layout, values):
        row[name] = convert(value) if convert else value
    if kind == "parasitics" and row["source"] not in ("extracted", "estimated"):
        raise ValueError
    if kind in ("derated", "ahead", "tree") and row.get("group", "tree") not in ("tree", "ahead"):
        raise ValueError
    if kind == "segments" and row["sink"] not in ("earliest", "latest", "named"):
        raise ValueError
    if kind == "ports" and row["status"] != "timed" or kind == "untimed" and row["status"] != "untimed":
        raise ValueError
    return row


def read_figures(path, faults):
    rows = []
    with open(path) as figures:
        for number, line in enumerate(figures, 1):
            try:
                rows.append(parse_line(line.split()))
            except (IndexError, KeyError, ValueError):
                faults.append(f"unparsed line {path}:{number}: {line.rstrip()}")
    return rows


def plural(amount, noun):
    return f"{amount} {noun}{'' if amount == 1 else 's'}"


def points(row):
    return (row["port"], row["occ"], row["tap_output"], row["branch_output"], row["last_input"], row["arrival"])


def cells(row):
    return (0, row["occ_cells"], row["tap_cells"], row["branch_cells"], row["last_cells"], row["cells"])


def segment(row, index):
    """Delay and cells of one segment, or None where the path passes either of its points."""
    arrivals, counts = points(row), cells(row)
    if arrivals[index] is None or arrivals[index + 1] is None:
        return None
    return arrivals[index + 1] - arrivals[index], counts[index + 1] - counts[index]


def spans(row):
    """The path cut at the points it passes, each piece named by its segment or by its two ends."""
    arrivals, counts = points(row), cells(row)
    found = [index for index, arrival in enumerate(arrivals) if arrival is not None]
    pieces = []
    for start, end in zip(found, found[1:]):
        name = SEGMENTS[start][0] if end == start + 1 else f"{POINTS[start]} to {POINTS[end]}"
        pieces.append((name, arrivals[end] - arrivals[start], counts[end] - counts[start]))
    return pieces


def missing_points(row, subject):
    """A fault for each point that the sink's clock path does not pass, with the pieces that it does."""
    texts = []
    for index, arrival in enumerate(points(row)):
        if arrival is not None:
            continue
        touched = [SEGMENTS[step][0] for step in (index - 1, index) if 0 <= step < len(SEGMENTS)]
        text = (f"{subject}: no {POINTS[index]} on the clock path of {row['pin']}, "
                f"so the {' and the '.join(touched)} cannot be measured")
        pieces = [piece for piece in spans(row) if " to " in piece[0]]
        if pieces:
            text += "; " + ", ".join(f"{name} {delay:.3f} ns in {plural(passed, 'cell')}"
                                     for name, delay, passed in pieces)
        texts.append(text)
    return texts


def names_sink(name, pin):
    """Whether a named sink stands for a clock pin: the pin, its instance, or its register without the cell suffix."""
    instance = pin.rpartition("/")[0]
    return name in (pin, instance, instance.partition("$")[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="the DEF that the figures come from")
    parser.add_argument("--insertion", type=float, required=True, help="insertion limit in ns, judged derated")
    parser.add_argument("--skew", action="append", default=[], help="CLOCK=NS")
    parser.add_argument("--budget", action="append", default=[], help="SEGMENT=NS, raw at the tree corner")
    parser.add_argument("--duty", type=float, required=True, help="least high or low phase, share of the period")
    parser.add_argument("--duty-corners", required=True)
    parser.add_argument("--hold-corner", required=True)
    parser.add_argument("--port-groups", required=True, help="PORTS CLOCK pairs")
    parser.add_argument("--tree-modes", required=True)
    parser.add_argument("--tree-corner", required=True)
    parser.add_argument("--selects", required=True, help="clock select cells of the OCCs")
    parser.add_argument("--enables", required=True, help="MODE=PIN,PIN: the enable pins checked in each mode")
    parser.add_argument("--enable-modes", default="", help="modes read for the enable checks alone")
    parser.add_argument("--named-sinks", default="", help="sinks whose segments are printed and judged")
    parser.add_argument("--long-net", type=float, required=True, help="least routed length in um of a listed net")
    parser.add_argument("--output", required=True)
    parser.add_argument("figures", nargs="+")
    arguments = parser.parse_args()

    skew_limits = parse_limits(arguments.skew)
    budgets = parse_limits(arguments.budget)
    tree_modes = arguments.tree_modes.split()
    tree_corner = arguments.tree_corner
    duty_corners = arguments.duty_corners.split()
    port_groups = arguments.port_groups.split()[0::2]
    selects = arguments.selects.split()
    enable_modes = arguments.enable_modes.split()
    named_sinks = arguments.named_sinks.split()
    faults = []
    enable_pins = {}
    for item in arguments.enables.split():
        mode, separator, pins = item.partition("=")
        if not separator:
            faults.append(f"enable checks of {item}: no '=' between the mode and its pins")
            continue
        enable_pins[mode] = [pin for pin in pins.split(",") if pin]
    for name in budgets:
        if name not in BUDGETS:
            faults.append(f"budget of an unknown segment {name}, not one of {', '.join(BUDGETS)}")
    for name in BUDGETS:
        if name not in budgets:
            faults.append(f"no budget for the segment {name}")

    rows = []
    sessions = []
    for path in arguments.figures:
        try:
            session = read_figures(path, faults)
        except OSError as error:
            faults.append(f"no figures: {error}")
            continue
        kinds = {row["kind"] for row in session}
        if "parasitics" not in kinds or "clocks" not in kinds:
            faults.append(f"{path} is incomplete")
        rows.extend(session)
        sessions.extend((row["mode"], row["corner"], row["clocks"].split()) for row in session
                        if row["kind"] == "clocks")

    def select(kind, **fields):
        return [row for row in rows if row["kind"] == kind and all(row[key] == value for key, value in fields.items())]

    derates = sorted({row["derate"] for row in select("derated")})
    derate_text = " and ".join(f"{derate:.2f}" for derate in derates) or "none"
    lines = [f"Clock trees of {arguments.layout}", ""]
    sources = {}
    for row in select("parasitics"):
        sources.setdefault(row["source"], set()).add(row["corner"])
    for source, corners in sorted(sources.items()):
        origin = "from the routed wires" if source == "extracted" else "from placement, as no wires were routed"
        lines.append(f"Parasitics {source} {origin} at the corners {', '.join(sorted(corners))}.")
    lines.append(f"Arrivals of the rising clock edge at the {tree_corner} corner. Insertion is judged on the latest "
                 f"arrival with a late derate of {derate_text} on cells and nets, while skew, trunk points and "
                 "segments are taken without derates. The tree group holds the register and SRAM clock pins "
                 "behind the OCC, and the ahead group the OCC's control registers, for which skew is not judged.")
    lines.append("")

    lines.append(f"{'group':6} {'mode':8} {'corner':7} {'clock':9} {'sinks':>6} {'min ns':>7} {'max ns':>7} "
                 f"{'derated':>7} {'skew ns':>7}  result")
    point_lines = []
    segment_lines = []
    sink_lines = []
    named_lines = []
    named_point_lines = []
    for mode in tree_modes:
        for clock, skew_limit in skew_limits.items():
            where = {"mode": mode, "corner": tree_corner, "clock": clock}
            for row in select("fault", **where):
                if not row["text"].startswith(("ports ", "named sink ")):
                    faults.append(f"{clock} tree in {mode}: {row['text']}")

            # trunk points
            ports = select("port", **where)
            roots = select("occ", **where)
            forks = select("fork", **where)
            taps = sorted(select("tap", **where), key=lambda row: row["arrival"])
            if len(ports) != 1 or len(roots) != 1:
                faults.append(f"{clock} tree in {mode}: no arrival at the port or at the OCC output")
            if not taps:
                faults.append(f"{clock} tree in {mode}: no tap")
            for row in ports + roots + forks:
                label = "OCC" if row["kind"] == "occ" else row["kind"]
                branches = ""
                if "branches" in row:
                    branches = f"drives {row['branches']} trunk cell{'s' if row['branches'] != 1 else ''}"
                point_lines.append(
                    f"{mode:8} {clock:9} {label:6} {row['arrival']:8.3f}  {row['pin']:34} {branches}".rstrip())
            for row in taps:
                point_lines.append(f"{mode:8} {clock:9} {'tap':6} {row['arrival']:8.3f}  {row['pin']:34} "
                                   f"{row['cells']} trunk cells, {row['sinks']} sinks, latest {row['latest']:.3f}")
                if row["sinks"] == 0:
                    faults.append(f"{clock} tree in {mode}: the tap {row['pin']} drives no sink")
            # A band leg's tap is held back until its sinks' mean arrival meets the other sinks', so it is
            # left out of the spread of the fork's taps.
            band_taps = [row for row in taps if BAND_TAP.search(row["pin"])]
            taps = [row for row in taps if row not in band_taps]
            if band_taps:
                point_lines.append(f"{mode:8} {clock:9} {'band':6} {len(band_taps)} tap{'s' if len(band_taps) > 1 else ''} "
                                   "of band legs, balanced at their sinks and not in the spread")
            if taps:
                spread = taps[-1]["arrival"] - taps[0]["arrival"]
                text = f"{mode:8} {clock:9} {'spread':6} {spread:8.3f}  {len(taps)} tap{'s' if len(taps) > 1 else ''}"
                if "spread" in budgets:
                    result = "FAIL" if spread > budgets["spread"] else "PASS"
                    text += f", budget {budgets['spread']:.3f}, {result}"
                    if spread > budgets["spread"]:
                        faults.append(f"{clock} tree in {mode}: tap spread {spread:.3f} over its budget of "
                                      f"{budgets['spread']:g}, from {taps[0]['pin']} to {taps[-1]['pin']}")
                point_lines.append(text)

            # segments of the earliest and the latest sink against their budgets
            segments = {row["sink"]: row for row in select("segments", **where) if row["sink"] != "named"}
            for which in ("earliest", "latest"):
                if which not in segments:
                    faults.append(f"{clock} tree in {mode}: no segment points for the {which} sink")
            for index, (name, key) in enumerate(SEGMENTS):
                budget = budgets.get(key)
                text = f"{mode:8} {clock:9} {name:13} {'-' if budget is None else f'{budget:.3f}':>7}"
                for which in ("earliest", "latest"):
                    row = segments.get(which)
                    found = segment(row, index) if row else None
                    if found is None:
                        text += f"  {'missing':>8} {'':>5} FAIL"
                        continue
                    delay, passed = found
                    limit = budget_of(budgets, key, row)
                    result = "PASS" if limit is not None and delay <= limit else "FAIL"
                    if limit != budget:
                        result += f" against the band's {limit:.3f}"
                    text += f"  {delay:8.3f} {passed:5d} {result}"
                    if limit is not None and delay > limit:
                        faults.append(f"{clock} {which} sink in {mode}: {name} {delay:.3f} over its budget of "
                                      f"{limit:g}, {plural(passed, 'cell')}")
                segment_lines.append(text)
            totals = f"{mode:8} {clock:9} {'total':13} {'':>7}"
            for which in ("earliest", "latest"):
                row = segments.get(which)
                if row and row["arrival"] is not None and row["cells"] is not None:
                    totals += f"  {row['arrival'] - row['port']:8.3f} {row['cells']:5d}     "
                else:
                    totals += f"  {'missing':>8} {'':5}     "
            segment_lines.append(totals.rstrip())
            for which, row in segments.items():
                where_text = ", ".join(f"{POINTS[index]} {name}" for index, name in
                                       ((2, row["tap"]), (3, row["branch"]), (4, row["last_stage"])))
                sink_lines.append(f"{mode:8} {clock:9} {which:8} {row['pin']}: {where_text}")
                faults.extend(missing_points(row, f"{clock} {which} sink in {mode}"))

            # segments of the named sinks against the same budgets
            for row in select("segments", sink="named", **where):
                subject = f"{clock} named sink {row['pin']} in {mode}"
                for index, (name, key) in enumerate(SEGMENTS):
                    budget = budget_of(budgets, key, row)
                    text = f"{mode:8} {clock:9} {name:13} {'-' if budget is None else f'{budget:.3f}':>7}"
                    found = segment(row, index)
                    if found is None:
                        named_lines.append(f"{text}  {'missing':>8} {'':>5} FAIL  {row['pin']}")
                        continue
                    delay, passed = found
                    result = "PASS" if budget is not None and delay <= budget else "FAIL"
                    named_lines.append(f"{text}  {delay:8.3f} {passed:5d} {result}  {row['pin']}")
                    if budget is not None and delay > budget:
                        faults.append(f"{subject}: {name} {delay:.3f} over its budget of {budget:g}, "
                                      f"{plural(passed, 'cell')}")
                total = f"{mode:8} {clock:9} {'total':13} {'':>7}"
                if row["arrival"] is not None and row["cells"] is not None:
                    total += f"  {row['arrival'] - row['port']:8.3f} {row['cells']:5d}       {row['pin']}"
                else:
                    total += f"  {'missing':>8} {'':5}       {row['pin']}"
                named_lines.append(total)
                where_text = ", ".join(f"{POINTS[index]} {name}" for index, name in
                                       ((2, row["tap"]), (3, row["branch"]), (4, row["last_stage"])))
                named_point_lines.append(f"{mode:8} {clock:9} {row['pin']}: {where_text}")
                faults.extend(missing_points(row, subject))

            # judgement of each group
            groups = select("tree", **where) + select("ahead", **where)
            if not any(row["kind"] == "tree" for row in groups):
                faults.append(f"no tree figures for {clock} in {mode} at the {tree_corner} corner")
            for row in groups:
                group = row["kind"]
                skew = row["latest"] - row["earliest"]
                over = []
                derated = select("derated", group=group, **where)
                derated_text = f"{'':>7}"
                if len(derated) != 1:
                    faults.append(f"{clock} {group} in {mode}: no derated insertion")
                else:
                    derated_text = f"{derated[0]['latest']:7.3f}"
                    if derated[0]["latest"] > arguments.insertion:
                        text = (f"derated insertion {derated[0]['latest']:.3f} over {arguments.insertion:g} at "
                                f"{derated[0]['latest_pin']}, {row['latest']:.3f} without derate")
                        if group == "tree" and "latest" in segments:
                            text += ", of which " + ", ".join(f"{name} {delay:.3f}" for name, delay, _ in
                                                              spans(segments["latest"]))
                        over.append(("insertion over", text))
                if group == "tree" and skew > skew_limit:
                    text = f"skew {skew:.3f} over {skew_limit:g} from {row['earliest_pin']} to {row['latest_pin']}"
                    # sinks below the same tap share their trunk, so a trunk difference lies between taps
                    if len(segments) == 2:
                        parts = []
                        for index, (name, _) in enumerate(SEGMENTS):
                            early, late = segment(segments["earliest"], index), segment(segments["latest"], index)
                            if early is not None and late is not None and abs(late[0] - early[0]) >= 0.0005:
                                parts.append((late[0] - early[0], "tap spread" if name == "trunk" else name))
                        if parts:
                            text += ", of which " + ", ".join(f"{name} {value:.3f}"
                                                              for value, name in sorted(parts, reverse=True))
                    over.append(("skew over", text))
                result = "; ".join(label for label, _ in over) or "within limits"
                skew_text = f"{skew:7.3f}" if group == "tree" else f"{'':>7}"
                lines.append(f"{group:6} {mode:8} {row['corner']:7} {clock:9} {row['sinks']:6d} "
                             f"{row['earliest']:7.3f} {row['latest']:7.3f} {derated_text} {skew_text}  {result}")
                faults.extend(f"{clock} {group} in {mode}: {text}" for _, text in over)

    # every named sink has its segments or a fault in each mode
    for mode in tree_modes:
        where = {"mode": mode, "corner": tree_corner}
        traced = [row["pin"] for row in select("segments", sink="named", **where)]
        told = [row for row in select("fault", **where) if row["text"].startswith("named sink ")]
        for name in named_sinks:
            matches = [pin for pin in traced if names_sink(name, pin)]
            reasons = [row for row in told if row["text"].startswith(f"named sink {name}: ")]
            for row in reasons:
                subject = f"named sink {name} in {mode}"
                if row["clock"] != "-":
                    subject = f"{row['clock']} {subject}"
                faults.append(f"{subject}: {row['text'][len(f'named sink {name}: '):]}")
            if len(matches) > 1:
                faults.append(f"named sink {name} in {mode}: {len(matches)} sinks, {', '.join(matches)}")
            elif not matches and not reasons:
                faults.append(f"named sink {name} in {mode}: no segment points")
        for row in told:
            if not any(row["text"].startswith(f"named sink {name}: ") for name in named_sinks):
                faults.append(f"{row['clock']} in {mode}: {row['text']}")

    # long nets of the trees, and any net left without wires
    fast_clocks = list(skew_limits)
    net_lines = []
    for mode in tree_modes:
        where = {"mode": mode, "corner": tree_corner}
        wires = select("wires", **where)
        if len(wires) != 1:
            faults.append(f"no count of routed nets in {mode} at the {tree_corner} corner")
            continue
        if wires[0]["nets"] == 0:
            net_lines.append(f"{mode:8} routed lengths are not available, as the layout holds no routed wires")
            continue
        nets = [row for row in select("net", **where) if row["clock"] in fast_clocks]
        unrouted = [row for row in nets if row["routed"] is None and row["driver"] != "-" and row["loads"] > 0]
        long_nets = [row for row in nets if row["routed"] is not None and row["routed"] > arguments.long_net]
        for row in sorted(long_nets, key=lambda row: row["routed"], reverse=True) + unrouted:
            routed = "unrouted" if row["routed"] is None else f"{row['routed']:.3f}"
            ratio = f"{row['routed'] / row['planned']:.2f}" if row["routed"] is not None and row["planned"] else "-"
            net_lines.append(f"{mode:8} {row['clock']:9} {routed:>10} {row['planned']:10.3f} {ratio:>6}  "
                             f"{row['net']:34} {row['driver']}")
        for row in unrouted:
            faults.append(f"{row['clock']} net {row['net']} in {mode}: no routed wires, with the driver "
                          f"{row['driver']} and {plural(row['loads'], 'load')}")
        counts = ", ".join(f"{sum(row['clock'] == clock for row in nets)} of {clock}" for clock in fast_clocks)
        net_lines.append(f"{mode:8} {len(long_nets)} of the {len(nets)} tree nets ({counts}) over "
                         f"{arguments.long_net:g} um")

    lines += ["", "Trunk points, in ns without derates:", "",
              f"{'mode':8} {'clock':9} {'point':6} {'arrival':>8}  pin"]
    lines += point_lines
    lines += ["", f"Segments of the earliest and the latest sink of each tree at the {tree_corner} corner, in ns "
              "without derates, with the cells that each one passes and its budget:", "",
              f"{'mode':8} {'clock':9} {'segment':13} {'budget':>7}  {'earliest':>8} {'cells':>5} {'':4}"
              f"  {'latest':>8} {'cells':>5}"]
    lines += segment_lines
    lines += ["", "Points of the two sinks:", ""] + sink_lines
    lines += ["", f"Segments of the named sinks at the {tree_corner} corner, in ns without derates, against the same "
              "budgets:", "",
              f"{'mode':8} {'clock':9} {'segment':13} {'budget':>7}  {'named':>8} {'cells':>5} {'':4}  sink"]
    lines += named_lines
    lines += ["", "Points of the named sinks:", ""] + named_point_lines
    lines += ["", f"Nets of the trees of {' and '.join(fast_clocks)} from the OCC output down with over "
              f"{arguments.long_net:g} um of routed wire, longest first. The planned length is the half perimeter "
              "of the box of the net's pins, from which the router's hold on clock nets counts:", "",
              f"{'mode':8} {'clock':9} {'routed um':>10} {'planned um':>10} {'ratio':>6}  {'net':34} driver"]
    lines += net_lines

    # duty cycle at the latest sink and over the whole tree
    lines += ["", f"High and low phase at the latest sink of each tree, and the shortest of each over all its "
              f"clock pins, in ns against {arguments.duty:.0%} of the period:", "",
              f"{'mode':8} {'corner':7} {'clock':9} {'period':>7} {'limit':>6}  {'high':>6} {'low':>6}  "
              f"{'least high':>10} {'least low':>9}  result"]
    for mode in tree_modes:
        for corner in duty_corners:
            for clock in skew_limits:
                found = select("duty", mode=mode, corner=corner, clock=clock)
                subject = f"duty cycle of {clock} in {mode} at {corner}"
                if len(found) != 1:
                    faults.append(f"{subject}: no figures")
                    lines.append(f"{mode:8} {corner:7} {clock:9} {'missing':>7}  FAIL")
                    continue
                row = found[0]
                limit = arguments.duty * row["period"]
                short = [(phase, row[f"shortest_{phase}"], row[f"{phase}_pin"]) for phase in ("high", "low")
                         if row[f"shortest_{phase}"] < limit]
                for phase, value, pin in short:
                    faults.append(f"{subject}: {phase} phase {value:.3f} below {limit:.3f} at {pin}, "
                                  f"{row['high']:.3f} high and {row['low']:.3f} low at the latest sink {row['pin']}")
                lines.append(f"{mode:8} {corner:7} {clock:9} {row['period']:7.3f} {limit:6.3f}  {row['high']:6.3f} "
                             f"{row['low']:6.3f}  {row['shortest_high']:10.3f} {row['shortest_low']:9.3f}  "
                             f"{'FAIL' if short else 'PASS'}")

    # enable checks at the clock selects in every session
    lines += ["", "Enable checks at the OCC clock selects: the worst slack of setup to the rising edge and of hold past "
              "the falling edge of the clock beside each enable, in ns with the constraints' derates:", "",
              f"{'mode':8} {'corner':7} {'select':34} {'pin':3} {'clock':9} {'setup':>7} {'hold':>7}  result"]
    for mode, corner, _ in sessions:
        if mode not in enable_pins:
            faults.append(f"enable checks in {mode}: the mode has no list of enable pins")
            continue
        for select_cell in selects:
            for pin in ("A2", "B2"):
                found = [row for row in rows if row["kind"] == "enable" and row["mode"] == mode
                                       and row["corner"] == corner and row["select"] == select_cell and row["pin"] == pin]
                subject = f"enable check of {select_cell}/{pin} in {mode} at {corner}"
                if len(found) != 1:
                    faults.append(f"{subject}: no figures")
                    lines.append(f"{mode:8} {corner:7} {select_cell:34} {pin:3} {'missing':>9}  FAIL")
                    continue
                row = found[0]
                expected = pin in enable_pins[mode]
                setup_text = "-" if row["setup"] is None else f"{row['setup']:.3f}"
                hold_text = "-" if row["hold"] is None else f"{row['hold']:.3f}"
                if expected:
                    result = "PASS"
                    for check in ("setup", "hold"):
                        if row[check] is None:
                            result = "FAIL"
                            faults.append(f"{subject}: no {check} check")
                        elif row[check] < 0:
                            result = "FAIL"
                            faults.append(f"{subject}: {check} slack {row[check]:.3f}")
                elif row["setup"] is None and row["hold"] is None:
                    result = "constant"
                else:
                    result = "FAIL"
                    faults.append(f"{subject}: checked, but the mode's list holds a constant there")
                lines.append(f"{mode:8} {corner:7} {select_cell:34} {pin:3} {row['clock']:9} {setup_text:>7} "
                             f"{hold_text:>7}  {result}")

    # clock pin slew of every clock in every session
    lines += ["", "Slew at the clock pins of registers, latches, clock gates and macros, against the Liberty "
              "max_transition or a lower clock-path limit of the constraints; the pin with the least margin:", "",
              f"{'mode':8} {'corner':7} {'clock':9} {'pins':>6} {'over':>5} {'slew ns':>8} {'limit ns':>8}  "
              "result  pin"]
    for mode, corner, clocks in sessions:
        if mode in enable_modes:
            for row in select("fault", mode=mode, corner=corner):
                faults.append(f"{row['clock']} in {mode} at {corner}: {row['text']}")
            continue
        for clock in clocks:
            found = select("slew", mode=mode, corner=corner, clock=clock)
            subject = f"slew of {clock} in {mode} at {corner}"
            if len(found) != 1:
                faults.append(f"{subject}: no figures")
                continue
            row = found[0]
            result = "PASS"
            if row["pins"] == 0:
                result = "FAIL"
                faults.append(f"{subject}: no clock pin carries the clock")
            elif row["over"]:
                result = "FAIL"
                faults.append(f"{subject}: {row['over']} of {row['pins']} clock pins over their limit, worst "
                              f"{row['worst']:.3f} ns against {row['limit']:.3f} at {row['worst_pin']}")
            lines.append(f"{mode:8} {corner:7} {clock:9} {row['pins']:6d} {row['over']:5d} {row['worst']:8.3f} "
                         f"{row['limit']:8.3f}  {result:6}  {row['worst_pin']}")
        for row in select("fault", mode=mode, corner=corner):
            if mode in tree_modes and corner == tree_corner and row["text"].startswith("named sink "):
                continue
            if (mode not in tree_modes or corner != tree_corner or row["clock"] not in skew_limits
                    or row["text"].startswith("ports ")):
                faults.append(f"{row['clock']} in {mode} at {corner}: {row['text']}")

    # registers on the port paths against the mean arrival, and the hold slack of the inputs
    lines += ["", "Clock arrival at the registers on each port group's paths, in ns, against the mean arrival that "
              "the port budgets count from (mean) and the register that stands for it (reference). Hold slack "
              f"of the group's inputs at the {arguments.hold_corner} corner, with the constraints' derates:", "",
              f"{'mode':8} {'corner':7} {'ports':10} {'clock':9} {'regs':>5} {'mean':>6} {'ref':>6} {'first':>6} "
              f"{'last':>6} {'offset':>7} {'hold':>6}  result"]
    corners = list(dict.fromkeys(corner for mode, corner, _ in sessions if mode in tree_modes))
    if arguments.hold_corner not in corners:
        faults.append(f"no figures at the {arguments.hold_corner} corner, where the hold of the port groups is read")
    for mode in tree_modes:
        for corner in corners:
            for group in port_groups:
                found = select("ports", mode=mode, corner=corner, group=group)
                untimed = select("untimed", mode=mode, corner=corner, group=group)
                subject = f"ports {group} in {mode} at {corner}"
                if untimed and not found:
                    lines.append(f"{mode:8} {corner:7} {group:10} {untimed[0]['clock']:9} not timed in this mode")
                    continue
                if len(found) != 1:
                    faults.append(f"{subject}: no figures")
                    lines.append(f"{mode:8} {corner:7} {group:10} {'':9} missing  FAIL")
                    continue
                row = found[0]
                result = "PASS"
                hold_text = "-"
                if corner == arguments.hold_corner:
                    hold_text = row["hold"]
                    if row["hold"] in ("-", "none"):
                        result = "FAIL"
                        faults.append(f"{subject}: no hold path from the inputs")
                    elif float(row["hold"]) < 0:
                        result = "FAIL"
                        faults.append(f"{subject}: hold slack {row['hold']} at {row['hold_pin']}")
                lines.append(f"{mode:8} {corner:7} {group:10} {row['clock']:9} {row['registers']:5d} "
                             f"{row['mean']:6.3f} {row['reference_arrival']:6.3f} {row['earliest']:6.3f} "
                             f"{row['latest']:6.3f} {row['offset']:+7.3f} {hold_text:>6}  {result}")

    with open(arguments.output, "w") as report:
        report.write("\n".join(lines + (["", "Faults:", ""] + faults if faults else [])) + "\n")
    print("\n".join(lines), flush=True)
    for fault in faults:
        print(f"clock report: {fault}", file=sys.stderr)
    if faults:
        print(f"clock report: failed, {len(faults)} faults", file=sys.stderr)
        return 1
    print("clock report: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
