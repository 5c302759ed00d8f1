#!/usr/bin/env python3
"""Judge the clocks at every register clock pin in each mode and write the table of register groups and clocks."""

import argparse
import sys

COUNTS = {2: "two", 3: "three", 4: "four"}


def read_rows(path, mode, faults):
    rows, totals = [], {}
    with open(path) as figures:
        for number, line in enumerate(figures, 1):
            words = line.split()
            try:
                if words[0] == "row" and len(words) == 8:
                    group, source, rule, network, arrival = words[2:7]
                    rows.append({"group": group, "source": source, "rule": rule, "network": network,
                                 "arrival": arrival, "count": int(words[7])})
                elif words[0] == "registers" and len(words) == 3:
                    totals[words[0]] = int(words[2])
                else:
                    raise ValueError
                if words[1] != mode:
                    raise ValueError
            except (IndexError, ValueError):
                faults.append(f"{path}:{number}: unparsed line: {line.strip()}")
    if "registers" not in totals:
        faults.append(f"{path}: no count of registers")
    return rows, totals


def judge(clocks, rule):
    """The fault of a set of clocks against the one the register gets, or None."""
    names = [] if clocks == "none" else clocks.split("+")
    if not names:
        return "see no clock"
    if len(names) > 1:
        return f"see {COUNTS.get(len(names), len(names))} clocks, {' and '.join(names)}"
    if names[0] != rule:
        return f"see the wrong clock, {names[0]}"
    return None


def cell_text(entries):
    """One table cell: the clocks of the network, with the arrivals where they differ, counted when mixed."""
    parts = {}
    for row in entries:
        text = row["network"]
        if row["arrival"] != row["network"]:
            text += f" (arrivals {row['arrival']})"
        if judge(row["network"], row["rule"]) or judge(row["arrival"], row["rule"]):
            text += " *"
        parts[text] = parts.get(text, 0) + row["count"]
    if len(parts) == 1:
        return next(iter(parts))
    return ", ".join(f"{text} {count}" for text, count in sorted(parts.items()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="the DEF that the rows come from")
    parser.add_argument("--modes", required=True, help="the modes, in the order of the rows files")
    parser.add_argument("--output", required=True)
    parser.add_argument("rows", nargs="+", help="one file per mode")
    arguments = parser.parse_args()

    modes = arguments.modes.split()
    if len(modes) != len(arguments.rows):
        print("clock domains: one rows file per mode is needed", file=sys.stderr)
        return 1
    faults = []
    by_mode = {}
    for mode, path in zip(modes, arguments.rows):
        try:
            rows, totals = read_rows(path, mode, faults)
        except OSError as error:
            faults.append(f"{mode}: no rows: {error}")
            continue
        if not rows:
            faults.append(f"{mode}: no register in {path}")
        by_mode[mode] = rows

        counted = sum(row["count"] for row in rows)
        if totals.get("registers") is not None and totals["registers"] != counted:
            faults.append(f"{mode}: the rows hold {counted} registers of {totals['registers']}")

        for row in rows:
            subject = f"{mode}: {row['count']} registers of {row['group']} behind {row['source']}"
            if row["rule"] == "unknown":
                faults.append(f"{subject} have no rule for their source")
                continue
            for view in ("network", "arrival"):
                fault = judge(row[view], row["rule"])
                if fault:
                    where = "in the clock network" if view == "network" else "in the arrivals"
                    faults.append(f"{subject} {fault} {where}, where they get {row['rule']}")

    keys = sorted({(row["group"], row["source"]) for rows in by_mode.values() for row in rows})
    rules = {}
    for mode, rows in by_mode.items():
        for row in rows:
            rules.setdefault(row["source"], {})[mode] = row["rule"]

    table = [["Group", "Source", "Registers"] + modes]
    for group, source in keys:
        counts = {sum(row["count"] for row in rows if (row["group"], row["source"]) == (group, source))
                  for rows in by_mode.values()}
        line = [group, source, "/".join(str(count) for count in sorted(counts))]
        for mode in modes:
            entries = [row for row in by_mode.get(mode, []) if (row["group"], row["source"]) == (group, source)]
            line.append(cell_text(entries) if entries else "-")
        table.append(line)
    widths = [max(len(line[column]) for line in table) for column in range(len(table[0]))]

    lines = [f"Clocks at the register clock pins of {arguments.layout}", "",
             "Each register and SRAM clock pin is listed under its unit (the first level of its name) and its "
             "source, the OCC or clock mux at the root of its tree or the clock port of a register on the raw "
             "clock. A cell gives the clocks that the timer's clock network brings to the pins (all_registers "
             "-clock), and the clocks of the arrivals where these differ. A star marks pins that do not see "
             "exactly the clock of the rule below.", ""]
    for line in table:
        lines.append("  ".join(text.rjust(width) if column == 2 else text.ljust(width)
                               for column, (text, width) in enumerate(zip(line, widths))).rstrip())
    lines += ["", "Rules, the clock that each source gives its registers:", ""]
    rule_table = [["Source"] + modes] + [[source] + [rules[source].get(mode, "-") for mode in modes]
                                         for source in sorted(rules)]
    rule_widths = [max(len(line[column]) for line in rule_table) for column in range(len(rule_table[0]))]
    for line in rule_table:
        lines.append("  ".join(text.ljust(width) for text, width in zip(line, rule_widths)).rstrip())

    with open(arguments.output, "w") as report:
        report.write("\n".join(lines + (["", "Faults:", ""] + faults if faults else [])) + "\n")
    print("\n".join(lines), flush=True)
    for fault in faults:
        print(f"clock domains: {fault}", file=sys.stderr)
    if faults:
        print(f"clock domains: failed, {len(faults)} faults", file=sys.stderr)
        return 1
    print("clock domains: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
