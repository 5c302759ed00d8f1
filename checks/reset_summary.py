#!/usr/bin/env python3
"""Judge the reset figures of the layout sessions and write the table of the reset trees."""
import argparse
import sys
from pathlib import Path


def read_figures(paths, faults):
    trees, checks, arrivals = {}, {}, {}
    done = set()
    for path in paths:
        if not Path(path).is_file():
            faults.append(f"no figures in {path}")
            continue
        ended = False
        for line in Path(path).read_text().splitlines():
            fields = line.split()
            kind = fields[0] if fields else ""
            try:
                if kind == "tree" and len(fields) == 6:
                    corner, domain, sync, mux, pins = fields[1:]
                    trees[corner, domain] = (sync, mux, int(pins))
                elif kind == "check" and len(fields) == 7:
                    corner, domain, role, count, slack, pin = fields[1:]
                    checks[corner, domain, role] = (int(count), None if slack == "-" else float(slack), pin)
                elif kind == "arrival" and len(fields) == 6:
                    corner, domain, clock_arrival, latest, pin = fields[1:]
                    arrivals[corner, domain] = (float(clock_arrival), float(latest), pin)
                elif kind == "fault" and len(fields) >= 4:
                    corner, domain = fields[1:3]
                    where = f"at {corner}" if domain == "-" else f"{domain} at {corner}"
                    faults.append(f"{where}: {' '.join(fields[3:])}")
                    trees.setdefault((corner, domain), None)
                elif kind == "done" and len(fields) == 2:
                    ended = True
                    done.add(fields[1])
                else:
                    raise ValueError
            except ValueError:
                faults.append(f"unparsed line in {path}: {line}")
        if not ended:
            faults.append(f"{path} ends before its last domain")
    return trees, checks, arrivals, done


def judge(args, trees, checks, arrivals, done, faults):
    domains = args.domains.split()
    corners = args.corners.split()
    for corner in corners:
        if corner not in done:
            faults.append(f"no finished session at the {corner} corner")
    for domain in domains:
        counts = {}
        for corner in corners:
            if (corner, domain) not in trees:
                faults.append(f"{domain} at {corner}: no figures")
                continue
            if trees[corner, domain] is None:
                continue
            sync, mux, pins = trees[corner, domain]
            counts[corner] = pins
            if pins == 0:
                faults.append(f"{domain} at {corner}: no reset pins behind {mux}")
            for role in ("recovery", "removal"):
                if (corner, domain, role) not in checks:
                    faults.append(f"{domain} at {corner}: no {role} figures")
                    continue
                count, slack, pin = checks[corner, domain, role]
                if count == 0:
                    faults.append(f"{domain} at {corner}: no {role} paths from {sync}")
                    continue
                if count != pins:
                    faults.append(f"{domain} at {corner}: {count} of {pins} reset pins have a {role} check")
                if slack < 0:
                    faults.append(f"{domain} at {corner}: {role} slack {slack:.3f} ns at {pin}")
            if pins and (corner, domain) not in arrivals:
                faults.append(f"{domain} at {corner}: no arrival at the reset pins")
        if len(set(counts.values())) > 1:
            reached = ", ".join(f"{count} at {corner}" for corner, count in counts.items())
            faults.append(f"{domain} reaches a different number of reset pins by corner ({reached})")

    for domain, limit in args.limits.items():
        figure = arrivals.get((args.arrival_corner, domain))
        if figure and figure[1] > limit:
            faults.append(f"{domain} reset arrives {figure[1]:.3f} ns after its synchronizer's clock pin at the "
                          f"{args.arrival_corner} corner, over the limit of {limit:g} ns, at {figure[2]}")


def table(args, trees, checks, arrivals):
    corners = args.corners.split()
    header = ["domain", "reset pins", f"latest arrival {args.arrival_corner}"]
    header += [f"{role} {corner}" for role in ("recovery", "removal") for corner in corners]
    rows = []
    for domain in args.domains.split():
        tree = next((trees[corner, domain] for corner in corners if trees.get((corner, domain))), None)
        row = [domain, str(tree[2]) if tree else "-"]
        arrival = arrivals.get((args.arrival_corner, domain))
        row.append(f"{arrival[1]:.3f}" if arrival else "-")
        for role in ("recovery", "removal"):
            for corner in corners:
                check = checks.get((corner, domain, role))
                row.append(f"{check[1]:.3f}" if check and check[1] is not None else "-")
        rows.append(row)
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    lines = [f"reset trees of {args.layout} in func (ns), with arrivals counted from the synchronizer's clock pin", ""]
    for row in [header] + rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append("")
    for domain in args.domains.split():
        tree = next((trees[corner, domain] for corner in corners if trees.get((corner, domain))), None)
        arrival = arrivals.get((args.arrival_corner, domain))
        if tree:
            lines.append(f"{domain}: {tree[0]} through {tree[1]}" + (f", latest at {arrival[2]}" if arrival else ""))
    limits = ", ".join(f"{domain} {limit:g} ns" for domain, limit in args.limits.items())
    lines.append(f"arrival limit at the {args.arrival_corner} corner: {limits or 'none'}")
    return lines


def limit_pair(text):
    domain, _, value = text.partition("=")
    return domain, float(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--domains", required=True, help="reset domains, such as 'core eth reg'")
    parser.add_argument("--corners", required=True, help="corners of the sessions, such as 'slow fast'")
    parser.add_argument("--arrival-corner", default="slow")
    parser.add_argument("--arrival-limit", type=limit_pair, action="append", default=[], metavar="DOMAIN=NS")
    parser.add_argument("--output", required=True)
    parser.add_argument("figures", nargs="+")
    args = parser.parse_args()
    args.limits = dict(args.arrival_limit)
    unknown = set(args.limits) - set(args.domains.split())
    if unknown:
        parser.error(f"arrival limit for no reset domain: {', '.join(sorted(unknown))}")

    faults = []
    trees, checks, arrivals, done = read_figures(args.figures, faults)
    judge(args, trees, checks, arrivals, done, faults)
    lines = table(args, trees, checks, arrivals)
    verdict = [f"fault: {fault}" for fault in faults]
    verdict.append("passed" if not faults else f"failed, {len(faults)} fault{'s' if len(faults) > 1 else ''}")
    Path(args.output).write_text("\n".join(lines + [""] + verdict) + "\n")
    print("\n".join(lines))
    for line in verdict:
        print(f"reset report: {line.removeprefix('fault: ')}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
