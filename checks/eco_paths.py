#!/usr/bin/env python3
"""Judge the paths and slews through the nets of a metal-only change, from the timer's figures."""
import argparse
import sys
from collections import defaultdict


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slew-limit", type=float, required=True, help="ns, as the constraints set it")
    parser.add_argument("--setup-corner", default="slow")
    parser.add_argument("--hold-corner", default="fast")
    parser.add_argument("--output", required=True)
    parser.add_argument("figures", nargs="+")
    arguments = parser.parse_args()

    faults = []
    worst = defaultdict(lambda: None)
    endpoints = {}
    slews = defaultdict(float)
    nets = set()
    for path in arguments.figures:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            faults.append(f"{path} does not read: {error}")
            continue
        if not lines:
            faults.append(f"{path} is empty")
        for number, line in enumerate(lines, 1):
            words = line.split()
            if words[:1] == ["path"] and len(words) == 7:
                _, mode, corner, kind, net, slack, endpoint = words
                nets.add(net)
                if slack == "-":
                    continue
                key = (mode, corner, kind, net)
                worst[key] = float(slack)
                endpoints[key] = endpoint
            elif words[:1] == ["slew"] and len(words) == 5:
                _, mode, corner, net, slew = words
                slews[mode, corner, net] = max(slews[mode, corner, net], float(slew))
            else:
                faults.append(f"{path}:{number}: unparsed line")

    modes = sorted({key[0] for key in worst})
    rows = []
    for net in sorted(nets):
        row = [net]
        for mode in modes:
            setup = worst.get((mode, arguments.setup_corner, "setup", net))
            hold = worst.get((mode, arguments.hold_corner, "hold", net))
            row.append("-" if setup is None else f"{setup:+.3f}")
            row.append("-" if hold is None else f"{hold:+.3f}")
            for kind, slack in (("setup", setup), ("hold", hold)):
                if slack is not None and slack < 0:
                    corner = arguments.setup_corner if kind == "setup" else arguments.hold_corner
                    faults.append(f"{net}: {kind} slack {slack:+.3f} ns in {mode} at the {corner} corner, "
                                  f"at {endpoints[mode, corner, kind, net]}")
        slew = max((value for (mode, corner, name), value in slews.items()
                    if name == net and corner == arguments.setup_corner), default=None)
        row.append("-" if slew is None else f"{slew:.3f}")
        if slew is None:
            faults.append(f"{net}: no slew at the {arguments.setup_corner} corner")
        elif slew > arguments.slew_limit:
            faults.append(f"{net}: slew {slew:.3f} ns over the limit of {arguments.slew_limit} ns")
        if all(worst.get((mode, arguments.setup_corner, "setup", net)) is None for mode in modes):
            faults.append(f"{net}: no timed path in any mode")
        rows.append(row)

    header = ["net"] + [f"{mode} {kind}" for mode in modes for kind in ("setup", "hold")] + ["slew"]
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    with open(arguments.output, "w") as report:
        for row in [header] + rows:
            report.write("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip() + "\n")
    print(open(arguments.output).read(), end="")

    for fault in faults:
        print(f"eco paths: {fault}")
    if faults or not rows:
        print(f"eco paths: failed, {len(faults) or 1} faults")
        return 1
    print(f"eco paths: passed, {len(rows)} nets in {len(modes)} modes, setup at {arguments.setup_corner}, "
          f"hold at {arguments.hold_corner}, slew under {arguments.slew_limit} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
