#!/usr/bin/env python3
"""Scan chain map from a stitched netlist"""

import argparse
import re
import sys
from collections import defaultdict

CHAIN_COUNT = 16
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return re.sub(r"\s+", "", text)


def read_netlist(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)

    # Each instance maps its single-bit pins to nets, and every net lists its loads.
    instances = {}
    loads = defaultdict(list)
    aliases = defaultdict(list)
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule", "input", "output", "wire", "inout")):
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            aliases[net_name(right)].append(net_name(left))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)$", statement, re.S)
        if not match:
            continue
        master, name, body = match.groups()
        name = name.lstrip("\\")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){}]*?)\s*\)", body):
            if net and not net.startswith("{"):
                pins[pin] = net_name(net)
        instances[name] = (master, pins)

    # Only buffer and scan inputs matter to the trace.
    for name, (master, pins) in instances.items():
        for pin in ("A", "SI"):
            if pin in pins:
                loads[pins[pin]].append((name, pin))
    return instances, loads, aliases


def reached(start, instances, loads, aliases):
    """Scan inputs and scan outputs that a net reaches through buffers and inverters, with the inversion count."""
    found = []
    ports = []
    waiting = [(start, 0)]
    seen = set()
    while waiting:
        net, inversions = waiting.pop()
        if net in seen:
            continue
        seen.add(net)
        for other in aliases.get(net, []):
            waiting.append((other, inversions))
        if re.match(r"scan_out\[\d+\]$", net):
            ports.append((net, inversions))
        for name, pin in loads.get(net, []):
            master, pins = instances[name]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append((name, inversions))
            elif BUFFER.match(master) and pin == "A" and "Y" in pins:
                waiting.append((pins["Y"], inversions))
            elif INVERTER.match(master) and pin == "A" and "Y" in pins:
                waiting.append((pins["Y"], inversions + 1))
    return found, sorted(set(ports))


def trace(instances, loads, aliases):
    chains = []
    problems = []
    on_chain = {}
    for number in range(CHAIN_COUNT):
        net = f"scan_in[{number}]"
        flops = []
        inversions = 0
        ending = None
        while ending is None:
            found, ports = reached(net, instances, loads, aliases)
            if len(found) == 1 and not ports:
                flop, path_inversions = found[0]
                if flop in on_chain:
                    ending = f"a loop or a join at {flop}, already on chain {on_chain[flop]}"
                    break
                on_chain[flop] = number
                flops.append(flop)
                # SDFH stores SI and drives QN, so each flop inverts once.
                inversions += path_inversions + 1
                net = instances[flop][1].get("QN")
                if net is None:
                    ending = f"an open QN at {flop}"
            elif not found and len(ports) == 1 and ports[0][0] == f"scan_out[{number}]":
                inversions += ports[0][1]
                ending = "ok"
            elif not found and not ports:
                ending = f"no scan input and no scan_out[{number}] after {len(flops)} flops"
            else:
                names = [flop for flop, _ in found] + [port for port, _ in ports]
                ending = f"a fork to {', '.join(names[:4])} after {len(flops)} flops"
        if ending != "ok":
            problems.append(f"chain {number}: {ending}")
        chains.append((flops, inversions % 2))
    scan_flops = [name for name, (master, _) in instances.items() if SCAN_FLOP.match(master)]
    missing = [name for name in scan_flops if name not in on_chain]
    if missing:
        problems.append(f"{len(missing)} of {len(scan_flops)} scan flip-flops are on no chain, such as {missing[0]}")
    return chains, problems, len(scan_flops)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--map", required=True, help="chain map to write")
    parser.add_argument("--include", required=True, help="testbench include to write")
    arguments = parser.parse_args()

    print(f"scan chains: reading {arguments.netlist}")
    instances, loads, aliases = read_netlist(arguments.netlist)
    print(f"scan chains: {len(instances)} instances")
    chains, problems, flop_count = trace(instances, loads, aliases)

    for number, (flops, inverts) in enumerate(chains):
        print(f"scan chains: chain {number}: {len(flops)} flip-flops, {'inverting' if inverts else 'not inverting'}")
    for problem in problems:
        print(f"scan chains: FAIL {problem}")
    lengths = [len(flops) for flops, _ in chains]
    if problems or min(lengths) == 0:
        print("scan chains: FAIL no complete chain map")
        return 1

    with open(arguments.map, "w") as chain_map:
        chain_map.write(f"# Scan chain map of {arguments.netlist}, written by tests/scan/scan_chains.py\n")
        for number, (flops, inverts) in enumerate(chains):
            chain_map.write(f"chain {number} length {len(flops)} inverts {inverts}\n")
            for position, flop in enumerate(flops):
                chain_map.write(f"  {position} {flop}\n")
    with open(arguments.include, "w") as include:
        include.write("// Chain lengths and polarities, written by tests/scan/scan_chains.py\n")
        include.write(f"localparam int CHAIN_LENGTH [{CHAIN_COUNT}] = '{{{', '.join(str(n) for n in lengths)}}};\n")
        include.write(f"localparam bit CHAIN_INVERTS [{CHAIN_COUNT}] = "
                      f"'{{{', '.join(str(inverts) for _, inverts in chains)}}};\n")
    print(f"scan chains: {flop_count} scan flip-flops on {CHAIN_COUNT} chains, {min(lengths)} to {max(lengths)} long")
    print(f"scan chains: wrote {arguments.map} and {arguments.include}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
