#!/usr/bin/env python3
"""Write the scan loads of the macro capture check from the chains of a routed netlist."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import LOCKUP, PASS, SCAN_FLOP, NetlistError, read_netlist  # noqa: E402

INVERTING = re.compile(r"__(inv|clkinv|bufinv)_\d+$")

# port order of the bench: clk0 and clk1 of each wrapper in turn
WRAPPERS = [f"u_buffer.u_bank{bank}_slice{slice_}" for bank in range(2) for slice_ in range(4)]
WRAPPERS.append("u_descriptors.u_ram")
LAST_REGISTERS = ["write_last", "read_last"]
PORTS = [(wrapper, port) for wrapper in WRAPPERS for port in range(2)]


def port_mask(selected):
    return sum(1 << index for index, port in enumerate(PORTS) if port in selected)


def bank_ports(bank, port):
    return {(f"u_buffer.u_bank{bank}_slice{slice_}", port) for slice_ in range(4)}


def last_registers(value, exceptions=()):
    loaded = {}
    for wrapper, port in PORTS:
        name = f"{wrapper}.{LAST_REGISTERS[port]}"
        loaded[name] = 0 if name in exceptions else value
    return loaded


# In the state before the last shift edge the writer writes a line of bank 0 (writing, one beat held,
# line bit 9 low). In the rule-following load the scheduler also issues a read of bank 1 for queue 0,
# whose context is valid with credits left, and reads the descriptor macro for a descriptor waiting in
# queue 0 (ring head one behind the tail). The loaded state itself selects nothing.
WRITE_SELECTS = {
    "u_writer.writing": 1,
    "u_writer.hold_count[0]": 1,
    "u_writer.hold_count[1]": 0,
    "u_writer.frame_line[9]": 0,
}
READ_SELECTS = {
    "u_scheduler.ctx_valid[0]": 1,
    "u_scheduler.ctx_line[0][9]": 1,
    "u_scheduler.credits[2]": 1,
    "u_scheduler.fragment_active": 0,
    "u_scheduler.ring_head[0][0]": 1,
}
LOADED_IDLE = {
    "u_writer.writing": 0,
    "u_writer.hold_count[0]": 0,
    "u_writer.hold_count[1]": 0,
    "u_scheduler.ctx_valid[0]": 0,
    "u_scheduler.ring_head[0][0]": 0,
}

# The parser holds a management frame one cycle from its class event, so the first capture pulse
# admits it and the second writes its first line to bank 0 and its descriptor.
SECOND_PULSE_ADMIT = {
    "u_parser.late_valid": 1,
    "u_parser.late_kind[0]": 1,
    "u_parser.late_kind[1]": 0,
    "u_parser.early_valid": 0,
    "u_parser.class_valid": 0,
    "u_parser.frame_open": 0,
}

# each pattern: state before the last shift edge, loaded state, and the ports that the last shift edge
# and the second capture pulse must open
PATTERNS = {
    "closed": {
        "before": {**WRITE_SELECTS, **READ_SELECTS},
        "loaded": {**last_registers(1), **LOADED_IDLE},
        "shift_open": bank_ports(0, 0) | bank_ports(1, 1) | {("u_descriptors.u_ram", 1)},
        "second_open": set(),
    },
    # The state before the last shift edge is the loaded state one place along each chain, so a register
    # just ahead of a last-cycle register holds 1 there. On release 2.4's chains that is a ring tail bit of
    # queue 3, which makes a descriptor read, so this pattern selects the read on purpose.
    "second": {
        "before": {"u_scheduler.ring_head[0][0]": 1},
        "loaded": {**last_registers(1), **LOADED_IDLE, **SECOND_PULSE_ADMIT},
        "shift_open": {("u_descriptors.u_ram", 1)},
        "second_open": bank_ports(0, 0) | {("u_descriptors.u_ram", 0)},
    },
    # the bad load: bank 0's write left open with write_last of slice 0 loaded 0
    "open": {
        "before": WRITE_SELECTS,
        "loaded": {**last_registers(1, {"u_buffer.u_bank0_slice0.write_last"}), **LOADED_IDLE},
        "shift_open": bank_ports(0, 0),
        "second_open": set(),
    },
}

RUNS = {"rule": ["closed", "second"], "bad": ["open"]}


def trace_order(instances, aliases, chains):
    """Flops of each chain from scan_in to scan_out, each with the inversions on its way from the one before."""
    sinks = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            sinks.setdefault(net, []).append((name, pin))
    outputs = {}
    for port, net in aliases.items():
        match = re.fullmatch(r"scan_out\[(\d+)\]", port)
        if match:
            outputs[net] = int(match.group(1))
    for chain in range(chains):
        outputs.setdefault(f"scan_out[{chain}]", chain)

    def next_stage(net):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in outputs:
                found.append(("end", outputs[current], inverted))
            for name, pin in sinks.get(current, []):
                cell, pins = instances[name]
                if SCAN_FLOP.search(cell) and pin == "SCD":
                    found.append(("flop", name, inverted))
                elif LOCKUP.search(cell) and pin == "D":
                    found.append(("lockup", name, inverted))
                elif PASS.search(cell) and pin == "A":
                    flip = 1 if INVERTING.search(cell) else 0
                    pending.extend((net, inverted ^ flip) for pin, net in pins.items() if pin in ("X", "Y"))
        return found

    orders = []
    for chain in range(chains):
        net = f"scan_in[{chain}]"
        order = []
        inverted = 0
        while True:
            found = next_stage(net)
            if len(found) != 1:
                raise NetlistError(f"chain {chain}: after {len(order)} flops, net {net} leads to {found or 'nothing'}")
            kind, target, flip = found[0]
            inverted ^= flip
            if kind == "end":
                if target != chain:
                    raise NetlistError(f"chain {chain} ends on scan_out[{target}]")
                break
            if kind == "flop":
                order.append((target, inverted))
                inverted = 0
            net = instances[target][1].get("Q")
            if net is None:
                raise NetlistError(f"chain {chain}: {target} has no Q net")
        orders.append(order)
    return orders


def find_register(name, places):
    matches = [flop for flop in places if flop == name or flop.startswith(name + "$")]
    if len(matches) != 1:
        raise NetlistError(f"register {name} matches {len(matches)} flops on the chains: {matches[:4]}")
    return places[matches[0]]


def build_stream(pattern, orders, places, shifts):
    """Bits for each shift cycle and chain, so that the loaded state and the state before it hold the values asked."""
    # bit j of a chain reaches position k after cycle j + k, inverted by the stages up to k
    parity = []
    for order in orders:
        running = 0
        row = []
        for flop, flip in order:
            running ^= flip
            row.append(running)
        parity.append(row)

    stream = [[None] * len(orders) for _ in range(shifts)]
    owner = {}
    for state, offset in (("loaded", 1), ("before", 2)):
        for name, value in pattern[state].items():
            chain, position = find_register(name, places)
            cycle = shifts - offset - position
            if cycle < 0:
                raise NetlistError(f"{name}: {shifts} shifts do not reach position {position}")
            bit = value ^ parity[chain][position]
            if stream[cycle][chain] is not None and stream[cycle][chain] != bit:
                raise NetlistError(f"{name} in the {state} state takes the bit that {owner[(cycle, chain)]} needs")
            stream[cycle][chain] = bit
            owner[(cycle, chain)] = f"{name} in the {state} state"

    # every other register loaded with 0
    for chain, order in enumerate(orders):
        for position in range(len(order)):
            cycle = shifts - 1 - position
            if stream[cycle][chain] is None:
                stream[cycle][chain] = parity[chain][position]
        for cycle in range(shifts):
            if stream[cycle][chain] is None:
                stream[cycle][chain] = 0
    return stream


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--output", required=True, help="folder for the bit files and plusargs")
    arguments = parser.parse_args()

    try:
        instances, aliases = read_netlist(arguments.netlist, arguments.top)
        orders = trace_order(instances, aliases, arguments.chains)
        places = {}
        for chain, order in enumerate(orders):
            for position, (flop, flip) in enumerate(order):
                places[flop] = (chain, position)
        shifts = max(len(order) for order in orders) + 1
        streams = {name: build_stream(pattern, orders, places, shifts) for name, pattern in PATTERNS.items()}
    except (OSError, NetlistError, ValueError, IndexError) as error:
        print(f"capture pattern: {error}", file=sys.stderr)
        return 1

    inverted = sum(flip for order in orders for flop, flip in order)
    print(f"capture pattern: {len(places)} flops on {len(orders)} chains, {shifts} shifts a load, "
          f"{inverted} inverting stages")
    for name, pattern in PATTERNS.items():
        shown = []
        for state in ("before", "loaded"):
            for register in pattern[state]:
                chain, position = find_register(register, places)
                if not register.endswith("_last"):
                    shown.append(f"{register}={pattern[state][register]} ({state}, chain {chain} position {position})")
        print(f"capture pattern: {name}: " + "; ".join(shown))

    os.makedirs(arguments.output, exist_ok=True)
    for run, names in RUNS.items():
        bits_path = os.path.join(arguments.output, f"{run}.bits")
        with open(bits_path, "w") as bits:
            for name in names:
                for row in streams[name]:
                    bits.write("".join(str(bit) for bit in reversed(row)) + "\n")
        with open(os.path.join(arguments.output, f"{run}.f"), "w") as plusargs:
            plusargs.write(f"+bits={bits_path}\n+shifts={shifts}\n+patterns={len(names)}\n")
            for index, name in enumerate(names):
                pattern = PATTERNS[name]
                loaded = port_mask({port for port in PORTS
                                    if pattern["loaded"].get(f"{port[0]}.{LAST_REGISTERS[port[1]]}") == 1})
                plusargs.write(f"+pattern{index}={name}\n")
                plusargs.write(f"+last{index}={loaded:05x}\n")
                plusargs.write(f"+shift_open{index}={port_mask(pattern['shift_open']):05x}\n")
                plusargs.write(f"+second_open{index}={port_mask(pattern['second_open']):05x}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
