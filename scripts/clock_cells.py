#!/usr/bin/env python3
"""Stage delays of the clock cells from the slow-corner Liberty, for the clock structure's budget."""
import argparse
import bisect
import re
import sys

KIT = "sky130_fd_sc_hd__"

# trunk candidates: cell, input pin, output pin, inverting. Only the clock cells, whose rise and fall
# are balanced, may be chosen, so that the duty cycle holds; the others are listed for comparison.
TRUNK_CELLS = [
    ("clkbuf_16", "A", "X", False),
    ("clkbuf_8", "A", "X", False),
    ("clkinv_16", "A", "Y", True),
    ("clkinv_8", "A", "Y", True),
    ("inv_16", "A", "Y", True),
    ("buf_16", "A", "X", False),
]

# cells that the fast clock passes in the OCC, with their clock arcs
OCC_ARCS = [
    ("clkbuf_16", "A", "X", "port buffer"),
    ("a22o_4", "B1", "X", "clock select, fast side"),
    ("a22o_4", "A1", "X", "clock select, scan side"),
    ("mux2_4", "A0", "X", "clock mux (release 1.0)"),
    ("sdlclkp_4", "CLK", "GCLK", "pulse gate (release 1.0)"),
    ("dlclkp_4", "CLK", "GCLK", "clock gate"),
    ("sdlclkp_4", "CLK", "GCLK", "clock gate with test enable"),
    ("clkbuf_8", "A", "X", "leaf driver"),
    ("clkbuf_16", "A", "X", "leaf driver"),
]


def cell_text(text, cell):
    match = re.search(r'cell \("%s"\) \{' % re.escape(KIT + cell), text)
    if not match:
        sys.exit(f"clock cells: {KIT + cell} is not in the Liberty file")
    return group_body(text, match.end())


def group_body(text, start):
    depth = 1
    index = start
    while depth:
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    return text[start:index]


def groups(text, kind):
    for match in re.finditer(r'\b%s \("?([^")]*)"?\) \{' % kind, text):
        yield match.group(1), group_body(text, match.end())


def table(text, name):
    match = re.search(name + r' \("[^"]*"\) \{\s*index_1\("([^"]*)"\);\s*index_2\("([^"]*)"\);\s*values\((.*?)\);',
                      text, re.S)
    if not match:
        sys.exit(f"clock cells: no {name} table")
    slews = [float(value) for value in match.group(1).split(",")]
    loads = [float(value) for value in match.group(2).split(",")]
    values = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', match.group(3))]
    return slews, loads, values


def lookup(grid, slew, load):
    slews, loads, values = grid

    def bracket(axis, value):
        upper = max(1, min(len(axis) - 1, bisect.bisect_left(axis, value)))
        return upper - 1, upper

    s0, s1 = bracket(slews, slew)
    l0, l1 = bracket(loads, load)
    fs = (slew - slews[s0]) / (slews[s1] - slews[s0])
    fl = (load - loads[l0]) / (loads[l1] - loads[l0])
    low = values[s0][l0] + (values[s0][l1] - values[s0][l0]) * fl
    high = values[s1][l0] + (values[s1][l1] - values[s1][l0]) * fl
    return low + (high - low) * fs


class Arc:
    def __init__(self, text, cell, pin_in, pin_out):
        body = cell_text(text, cell)
        self.capacitance = None
        self.tables = None
        for name, pin in groups(body, "pin"):
            if name == pin_in:
                self.capacitance = float(re.search(r"\bcapacitance : ([0-9.]+)", pin).group(1))
            if name == pin_out:
                for _, timing in groups(pin, "timing"):
                    if re.search(r'related_pin : "%s"' % pin_in, timing):
                        self.tables = {kind: table(timing, kind) for kind in
                                       ("cell_rise", "cell_fall", "rise_transition", "fall_transition")}
                        break
        if self.capacitance is None or self.tables is None:
            sys.exit(f"clock cells: no arc {pin_in} to {pin_out} in {cell}")

    def edge(self, output_rises, slew, load):
        kind = "rise" if output_rises else "fall"
        return (lookup(self.tables["cell_" + kind], slew, load),
                lookup(self.tables[kind + "_transition"], slew, load))


def chain(arc, inverting, spacing, wire_cap, wire_res):
    """Settled stage delay for the rising clock edge along a chain of one cell every spacing um."""
    load = spacing * wire_cap + arc.capacitance
    wire = wire_res * spacing * (spacing * wire_cap / 2 + arc.capacitance)
    slews = [0.15, 0.15]
    for _ in range(20):
        # an inverter's output rises on a falling input
        rise, rise_slew = arc.edge(True, slews[1] if inverting else slews[0], load)
        fall, fall_slew = arc.edge(False, slews[0] if inverting else slews[1], load)
        slews = [rise_slew, fall_slew]
    if inverting:
        # a rising edge leaves every second stage rising
        delay = (rise + fall) / 2 + wire
        slew = max(rise_slew, fall_slew)
    else:
        delay = rise + wire
        slew = rise_slew
    return delay, slew, load


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("--wire-cap", type=float, default=0.20e-3, help="pF per um of trunk wire")
    parser.add_argument("--wire-res", type=float, default=0.08, help="ohm per um of trunk wire")
    parser.add_argument("--slew-limit", type=float, default=0.3, help="settled trunk slew, ns")
    parser.add_argument("--spacings", default="250,300,350,400,450,500,600,700,800,1000")
    args = parser.parse_args()
    text = open(args.liberty).read()
    spacings = [float(value) for value in args.spacings.split(",")]
    # ohm x pF gives ps
    wire_res = args.wire_res / 1000

    print("trunk: settled stage delay of the rising edge (ns), output slew (ns), ns per mm")
    print("%-10s %8s %8s %8s %8s %8s" % ("cell", "spacing", "load", "stage", "slew", "ns/mm"))
    best = None
    for cell, pin_in, pin_out, inverting in TRUNK_CELLS:
        arc = Arc(text, cell, pin_in, pin_out)
        for spacing in spacings:
            delay, slew, load = chain(arc, inverting, spacing, args.wire_cap, wire_res)
            per_mm = delay * 1000 / spacing
            eligible = cell.startswith("clk")
            if eligible and slew <= args.slew_limit and (best is None or per_mm < best[2]):
                best = (cell, spacing, per_mm, delay, slew)
            print("%-10s %8.0f %8.3f %8.3f %8.3f %8.3f" % (cell, spacing, load, delay, slew, per_mm))
    if best is None:
        sys.exit("clock cells: no trunk cell keeps the slew limit")
    print("trunk choice: %s every %.0f um, %.3f ns a stage, slew %.3f ns, %.3f ns per mm"
          % (best[0], best[1], best[3], best[4], best[2]))

    print()
    print("clock arcs at an input slew of 0.15 ns: rise, fall (ns) into 0.02, 0.05 and 0.10 pF")
    for cell, pin_in, pin_out, role in OCC_ARCS:
        arc = Arc(text, cell, pin_in, pin_out)
        cells = []
        for load in (0.02, 0.05, 0.10):
            rise = arc.edge(True, 0.15, load)[0]
            fall = arc.edge(False, 0.15, load)[0]
            cells.append("%.3f %.3f" % (rise, fall))
        print("%-10s %-5s %-32s %s" % (cell, pin_in, role, " | ".join(cells)))


if __name__ == "__main__":
    main()
