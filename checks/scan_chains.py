#!/usr/bin/env python3
"""Trace the scan chains of a structural netlist and write their lengths as plusargs."""

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\[\d+:\d+\]|[(){},.;=:\[\]]")

SCAN_FLOP = re.compile(r"__s(e)?df\w*_\d+$")
LOCKUP = re.compile(r"__dlx\w*_\d+$")
PASS = re.compile(r"__(buf|clkbuf|dlygate\w*|clkdlybuf\w*|dlymetal\w*|bufbuf|inv|clkinv|bufinv)_\d+$")


class NetlistError(Exception):
    pass


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path, top):
    with open(path) as source:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", source.read(), flags=re.S)
    tokens = TOKEN.findall(text)

    instances = {}
    aliases = {}
    in_top = False
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            in_top = tokens[position + 1] == top
            position = tokens.index(";", position) + 1
            continue
        if token == "endmodule":
            in_top = False
            position += 1
            continue
        if not in_top:
            position += 1
            continue
        end = tokens.index(";", position)
        statement = tokens[position:end]
        position = end + 1
        if statement[0] in ("input", "output", "inout", "wire"):
            continue
        if statement[0] == "assign":
            if len(statement) != 4 or statement[2] != "=":
                raise NetlistError("unparsed assign: " + " ".join(statement))
            aliases[net_name(statement[1])] = net_name(statement[3])
            continue
        if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
            raise NetlistError("unparsed statement: " + " ".join(statement[:12]))
        cell = statement[0]
        name = net_name(statement[1])
        pins = {}
        index = 3
        while index < len(statement) - 1:
            if statement[index] == ",":
                index += 1
                continue
            if statement[index] != "." or statement[index + 2] != "(":
                raise NetlistError(f"unparsed connection of {name}: " + " ".join(statement[index:index + 6]))
            pin = statement[index + 1]
            depth = 1
            close = index + 3
            while depth:
                depth += {"(": 1, ")": -1}.get(statement[close], 0)
                close += 1
            expression = statement[index + 3:close - 1]
            if len(expression) == 1:
                pins[pin] = net_name(expression[0])
            index = close
        instances[name] = (cell, pins)
    if not instances:
        raise NetlistError(f"no instances of module {top} in {path}")
    return instances, aliases


def trace_chains(instances, aliases, chains):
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
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in outputs:
                found.append(("end", outputs[current]))
            for name, pin in sinks.get(current, []):
                cell, pins = instances[name]
                if SCAN_FLOP.search(cell) and pin == "SCD":
                    found.append(("flop", name))
                elif LOCKUP.search(cell) and pin == "D":
                    found.append(("lockup", name))
                elif PASS.search(cell) and pin == "A":
                    pending.extend(net for pin, net in pins.items() if pin in ("X", "Y"))
        return found

    results = []
    placed = set()
    for chain in range(chains):
        net = f"scan_in[{chain}]"
        flops = 0
        lockups = 0
        last = None
        while True:
            found = next_stage(net)
            if len(found) != 1:
                raise NetlistError(f"chain {chain}: after {flops} flops, net {net} leads to {found or 'nothing'}")
            kind, target = found[0]
            if kind == "end":
                if target != chain:
                    raise NetlistError(f"chain {chain} ends on scan_out[{target}]")
                break
            if target in placed:
                raise NetlistError(f"chain {chain}: {target} is met twice")
            placed.add(target)
            if kind == "flop":
                flops += 1
                last = target
            else:
                lockups += 1
            net = instances[target][1].get("Q")
            if net is None:
                raise NetlistError(f"chain {chain}: {target} has no Q net")
        results.append((chain, flops, lockups, last))

    unchained = [name for name, (cell, pins) in instances.items() if SCAN_FLOP.search(cell) and name not in placed]
    return results, unchained


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--output", required=True, help="plusargs file for the testbench")
    parser.add_argument("--spares", default="", help="name prefix of spare flops, which stand outside the chains")
    arguments = parser.parse_args()

    try:
        instances, aliases = read_netlist(arguments.netlist, arguments.top)
        results, unchained = trace_chains(instances, aliases, arguments.chains)
    except (OSError, NetlistError, ValueError, IndexError) as error:
        print(f"scan chains: {error}", file=sys.stderr)
        return 1

    for chain, flops, lockups, last in results:
        print(f"scan chains: chain {chain} flops {flops} lockup latches {lockups} last {last}")
    spares = [name for name in unchained if arguments.spares and name.startswith(arguments.spares)]
    unchained = [name for name in unchained if name not in spares]
    if spares:
        print(f"scan chains: {len(spares)} spare flops on no chain, such as {spares[0]}")
    if unchained:
        print(f"scan chains: {len(unchained)} scan flops on no chain, such as {unchained[0]}", file=sys.stderr)
        return 1
    with open(arguments.output, "w") as plusargs:
        for chain, flops, lockups, last in results:
            plusargs.write(f"+chain{chain}_length={flops}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
