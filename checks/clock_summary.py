#!/usr/bin/env python3
"""Judge the clock figures of each mode and corner against the tree limits and write the clock report."""

import argparse
import sys

SEGMENTS = ("port and OCC", "trunk", "tap tree", "leaf")

# fields of each kind of figure line, after the kind; a type of None takes the rest of the line as text
LAYOUTS = {
    "parasitics": (("mode", str), ("corner", str), ("source", str)),
    "tree": (("mode", str), ("corner", str), ("clock", str), ("sinks", int), ("earliest", float),
             ("latest", float), ("earliest_pin", str), ("latest_pin", str)),
    "derated": (("group", str), ("mode", str), ("corner", str), ("clock", str), ("derate", float),
                ("latest", float), ("latest_pin", str)),
    "port": (("mode", str), ("corner", str), ("clock", str), ("point", str), ("pin", str), ("arrival", float)),
    "occ": (("mode", str), ("corner", str), ("clock", str), ("point", str), ("pin", str), ("arrival", float),
            ("branches", int)),
    "tap": (("mode", str), ("corner", str), ("clock", str), ("point", str), ("pin", str), ("arrival", float),
            ("buffers", int), ("sinks", int), ("latest", float)),
    "segments": (("mode", str), ("corner", str), ("clock", str), ("sink", str), ("pin", str), ("tap", str),
                 ("last_stage", str), ("port", float), ("occ", float), ("tap_output", float),
                 ("last_input", float), ("arrival", float)),
    "fault": (("mode", str), ("corner", str), ("clock", str), ("text", None)),
    "slew": (("mode", str), ("corner", str), ("clock", str), ("pins", int), ("worst", float), ("limit", float),
             ("worst_pin", str)),
    "no_slew": (("mode", str), ("corner", str), ("none", str)),
}
LAYOUTS["ahead"] = LAYOUTS["tree"]
LAYOUTS["fork"] = LAYOUTS["occ"]


def parse_limits(items):
    limits = {}
    for item in items:
        clock, _, value = item.partition("=")
        limits[clock] = float(value)
    return limits


def parse_line(words):
    kind = words[0]
    if kind == "point":
        kind = words[4]
    elif kind == "slew" and len(words) == 4:
        kind = "no_slew"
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
    if kind == "segments" and row["sink"] not in ("earliest", "latest"):
        raise ValueError
    if kind == "no_slew" and row["none"] != "none":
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


def shares(row):
    return (row["occ"] - row["port"], row["tap_output"] - row["occ"], row["last_input"] - row["tap_output"],
            row["arrival"] - row["last_input"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="the DEF that the figures come from")
    parser.add_argument("--insertion", type=float, required=True, help="insertion limit in ns, judged derated")
    parser.add_argument("--skew", action="append", default=[], help="CLOCK=NS")
    parser.add_argument("--tree-modes", required=True)
    parser.add_argument("--tree-corner", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("figures", nargs="+")
    arguments = parser.parse_args()

    skew_limits = parse_limits(arguments.skew)
    tree_modes = arguments.tree_modes.split()
    tree_corner = arguments.tree_corner
    faults = []
    rows = []
    for path in arguments.figures:
        try:
            session = read_figures(path, faults)
        except OSError as error:
            faults.append(f"no figures: {error}")
            continue
        kinds = {row["kind"] for row in session}
        if "parasitics" not in kinds or not kinds & {"slew", "no_slew"}:
            faults.append(f"{path} is incomplete")
        rows.extend(session)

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
    for mode in tree_modes:
        for clock, skew_limit in skew_limits.items():
            where = {"mode": mode, "corner": tree_corner, "clock": clock}
            for row in select("fault", **where):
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
                    branches = f"drives {row['branches']} trunk buffer{'s' if row['branches'] != 1 else ''}"
                point_lines.append(
                    f"{mode:8} {clock:9} {label:6} {row['arrival']:8.3f}  {row['pin']:34} {branches}".rstrip())
            for row in taps:
                point_lines.append(f"{mode:8} {clock:9} {'tap':6} {row['arrival']:8.3f}  {row['pin']:34} "
                                   f"{row['buffers']} trunk buffers, {row['sinks']} sinks, latest {row['latest']:.3f}")
                if row["sinks"] == 0:
                    faults.append(f"{clock} tree in {mode}: the tap {row['pin']} drives no sink")
            if taps:
                spread = taps[-1]["arrival"] - taps[0]["arrival"]
                point_lines.append(f"{mode:8} {clock:9} {'spread':6} {spread:8.3f}  "
                                   f"{len(taps)} tap{'s' if len(taps) > 1 else ''}")

            # segment shares
            segments = {row["sink"]: row for row in select("segments", **where)}
            for which in ("earliest", "latest"):
                if which not in segments:
                    faults.append(f"{clock} tree in {mode}: no segment points for the {which} sink")
            found = {which: shares(row) for which, row in segments.items()}
            difference = None
            if len(found) == 2:
                difference = tuple(late - early for early, late in zip(found["earliest"], found["latest"]))
                found["difference"] = difference
            for which, values in found.items():
                pin = segments[which]["pin"] if which in segments else ""
                figures = " ".join(f"{value:8.3f}" for value in values)
                segment_lines.append(f"{mode:8} {clock:9} {which:10} {figures} {sum(values):8.3f}  {pin}".rstrip())
            for which, row in segments.items():
                segment_lines.append(f"{'':30} {which} below {row['tap']}, last stage {row['last_stage']}")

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
                            text += ", of which " + ", ".join(
                                f"{name} {value:.3f}" for name, value in zip(SEGMENTS, shares(segments["latest"])))
                        over.append(("insertion over", text))
                if group == "tree" and skew > skew_limit:
                    text = f"skew {skew:.3f} over {skew_limit:g} from {row['earliest_pin']} to {row['latest_pin']}"
                    # sinks below the same tap share their trunk, so a trunk difference lies between taps
                    if difference:
                        parts = sorted(zip(difference, ("port and OCC", "tap spread", "tap tree", "leaf")),
                                       reverse=True)
                        text += ", of which " + ", ".join(f"{name} {value:.3f}" for value, name in parts
                                                          if abs(value) >= 0.0005)
                    over.append(("skew over", text))
                result = "; ".join(label for label, _ in over) or "within limits"
                skew_text = f"{skew:7.3f}" if group == "tree" else f"{'':>7}"
                lines.append(f"{group:6} {mode:8} {row['corner']:7} {clock:9} {row['sinks']:6d} "
                             f"{row['earliest']:7.3f} {row['latest']:7.3f} {derated_text} {skew_text}  {result}")
                faults.extend(f"{clock} {group} in {mode}: {text}" for _, text in over)

    lines += ["", "Trunk points, in ns without derates:", "",
              f"{'mode':8} {'clock':9} {'point':6} {'arrival':>8}  pin"]
    lines += point_lines
    lines += ["", "Segment shares of the earliest and the latest sink of each tree, in ns without derates:", "",
              f"{'mode':8} {'clock':9} {'sink':10} {'port+OCC':>8} {'trunk':>8} {'tap tree':>8} {'leaf':>8} "
              f"{'total':>8}  pin"]
    lines += segment_lines

    lines.append("")
    slew_rows = select("slew")
    if not slew_rows:
        lines.append("No clock-path transition limit is set in the constraints, so clock slews are not judged.")
    else:
        lines.append(f"{'mode':8} {'corner':7} {'clock':9} {'pins':>6} {'worst ns':>8} {'limit ns':>8}  result")
        for row in sorted(slew_rows, key=lambda row: (row["mode"], row["corner"], row["clock"])):
            subject = f"slew of {row['clock']} in {row['mode']} at {row['corner']}"
            result = f"over at {row['worst_pin']}" if row["worst"] > row["limit"] else "within limit"
            if row["pins"] == 0:
                result = "no pin carries the clock"
                faults.append(f"{subject}: no pin carries the clock")
            elif row["worst"] > row["limit"]:
                faults.append(f"{subject}: {row['worst']:.3f} ns over {row['limit']:.3f} at {row['worst_pin']}")
            lines.append(f"{row['mode']:8} {row['corner']:7} {row['clock']:9} {row['pins']:6d} {row['worst']:8.3f} "
                         f"{row['limit']:8.3f}  {result}")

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
