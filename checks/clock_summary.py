#!/usr/bin/env python3
"""Judge the clock figures of each mode and corner against the tree limits and write the clock report."""

import argparse
import sys


def parse_limits(items):
    limits = {}
    for item in items:
        clock, _, value = item.partition("=")
        limits[clock] = float(value)
    return limits


def read_figures(path, faults):
    rows = []
    with open(path) as figures:
        for number, line in enumerate(figures, 1):
            words = line.split()
            where = f"{path}:{number}"
            try:
                if words[0] == "parasitics" and len(words) == 4 and words[3] in ("extracted", "estimated"):
                    rows.append(("parasitics", words[1], words[2], words[3]))
                elif words[0] in ("tree", "ahead") and len(words) == 9:
                    rows.append((words[0], words[1], words[2], words[3], int(words[4]),
                                 float(words[5]), float(words[6]), words[7], words[8]))
                elif words[0] == "slew" and len(words) == 4 and words[3] == "none":
                    rows.append(("slew", words[1], words[2], None))
                elif words[0] == "slew" and len(words) == 8:
                    rows.append(("slew", words[1], words[2], words[3], int(words[4]),
                                 float(words[5]), float(words[6]), words[7]))
                else:
                    raise ValueError
            except (IndexError, ValueError):
                faults.append(f"unparsed line {where}: {line.rstrip()}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="the DEF that the figures come from")
    parser.add_argument("--insertion", type=float, required=True, help="insertion limit in ns")
    parser.add_argument("--skew", action="append", default=[], help="CLOCK=NS")
    parser.add_argument("--tree-modes", required=True)
    parser.add_argument("--tree-corner", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("figures", nargs="+")
    arguments = parser.parse_args()

    skew_limits = parse_limits(arguments.skew)
    tree_modes = arguments.tree_modes.split()
    faults = []
    rows = []
    for path in arguments.figures:
        try:
            session = read_figures(path, faults)
        except OSError as error:
            faults.append(f"no figures: {error}")
            continue
        if not any(row[0] == "parasitics" for row in session) or not any(row[0] == "slew" for row in session):
            faults.append(f"{path} is incomplete")
        rows.extend(session)

    lines = [f"Clock trees of {arguments.layout}", ""]
    kinds = {}
    for row in rows:
        if row[0] == "parasitics":
            kinds.setdefault(row[3], set()).add(row[2])
    for kind, corners in sorted(kinds.items()):
        source = "from the routed wires" if kind == "extracted" else "from placement, as no wires were routed"
        lines.append(f"Parasitics {kind} {source} at the corners {', '.join(sorted(corners))}.")
    lines.append("Arrivals of the rising clock edge without derates. The tree group holds the register and SRAM "
                 "clock pins behind the OCC, and the ahead group the OCC's control registers, for which skew "
                 "is not judged.")
    lines.append("")

    header = f"{'group':6} {'mode':8} {'corner':7} {'clock':9} {'sinks':>6} {'min ns':>7} {'max ns':>7} {'skew ns':>7}  result"
    lines.append(header)
    for mode in tree_modes:
        for clock, skew_limit in skew_limits.items():
            found = [row for row in rows if row[0] in ("tree", "ahead") and row[1] == mode and row[3] == clock]
            if not any(row[0] == "tree" and row[2] == arguments.tree_corner for row in found):
                faults.append(f"no tree figures for {clock} in {mode} at the {arguments.tree_corner} corner")
            for group, _, corner, _, sinks, earliest, latest, earliest_pin, latest_pin in found:
                skew = latest - earliest
                over = []
                if latest > arguments.insertion:
                    over.append(f"insertion over {arguments.insertion:.2f} at {latest_pin}")
                if group == "tree" and skew > skew_limit:
                    over.append(f"skew over {skew_limit:.2f} ({earliest_pin} to {latest_pin})")
                result = "; ".join(over) if over else "within limits"
                skew_text = f"{skew:7.3f}" if group == "tree" else f"{'':>7}"
                lines.append(f"{group:6} {mode:8} {corner:7} {clock:9} {sinks:6d} {earliest:7.3f} {latest:7.3f} {skew_text}  {result}")
                faults.extend(f"{clock} {group} in {mode}: {text}" for text in over)

    lines.append("")
    slew_rows = [row for row in rows if row[0] == "slew" and row[3] is not None]
    if not slew_rows:
        lines.append("No clock-path transition limit is set in the constraints, so clock slews are not judged.")
    else:
        lines.append(f"{'mode':8} {'corner':7} {'clock':9} {'pins':>6} {'worst ns':>8} {'limit ns':>8}  result")
        for _, mode, corner, clock, pins, worst, limit, worst_pin in sorted(slew_rows):
            result = f"over at {worst_pin}" if worst > limit else "within limit"
            if pins == 0:
                result = "no pin carries the clock"
                faults.append(f"slew of {clock} in {mode} at {corner}: no pin carries the clock")
            elif worst > limit:
                faults.append(f"slew of {clock} in {mode} at {corner}: {worst:.3f} ns over {limit:.3f} at {worst_pin}")
            lines.append(f"{mode:8} {corner:7} {clock:9} {pins:6d} {worst:8.3f} {limit:8.3f}  {result}")

    with open(arguments.output, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    for fault in faults:
        print(f"clock report: {fault}", file=sys.stderr)
    if faults:
        print(f"clock report: failed, {len(faults)} faults", file=sys.stderr)
        return 1
    print("clock report: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
