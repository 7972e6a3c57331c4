#!/usr/bin/env python3
"""Scan chain description"""

import argparse
import os
import re
import sys
from collections import Counter

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
failures = []


def fail(message):
    print(f"chain_description: FAIL {message}")
    failures.append(message)


def note(message):
    print(f"chain_description: {message}")


def read_directions():
    """{cell: {pin: direction}} from the kit's cell and SRAM LEF files."""
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef",
                        "RM_IHPSG13_2P_256x32_c2_bm_bist.lef")
    directions = {}
    for path in (os.path.join(platform, "lef", "sg13g2_stdcell.lef"), sram):
        cell = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    cell = words[1]
                elif words[:1] == ["PIN"]:
                    pin = words[1]
                elif words[:1] == ["DIRECTION"] and cell and pin:
                    directions.setdefault(cell, {})[pin] = words[1]
    return directions


def expression(tokens, index):
    """The net of a connection or an assign side, and the next index."""
    token = tokens[index]
    if token == "{":
        depth = 0
        while True:
            depth += {"{": 1, "}": -1}.get(tokens[index], 0)
            index += 1
            if depth == 0:
                return None, index
    name = token[1:] if token.startswith("\\") else token
    index += 1
    if tokens[index] == "[" and not token.startswith("\\"):
        name += "[" + tokens[index + 1] + "]"
        index += 3
    return name, index


def read_netlist(path):
    """Ports, instances and net aliases of a flat structural netlist."""
    with open(path) as netlist:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", netlist.read(), flags=re.S)
    tokens = TOKEN.findall(text)
    ports = {}
    instances = {}
    aliases = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("module", "wire", "input", "output", "inout"):
            end = tokens.index(";", index)
            if token in ("input", "output", "inout"):
                words = tokens[index + 1:end]
                bits = [None]
                if words[0] == "[":
                    high, low = int(words[1]), int(words[3])
                    bits = range(min(high, low), max(high, low) + 1)
                    words = words[5:]
                for name in (word for word in words if word != ","):
                    name = name.lstrip("\\")
                    for bit in bits:
                        ports[name if bit is None else f"{name}[{bit}]"] = token
            index = end + 1
        elif token == "assign":
            left, index = expression(tokens, index + 1)
            right, index = expression(tokens, index + 1)
            aliases.append((left, right))
            index += 1
        elif token == "endmodule":
            break
        else:
            cell, name = token, tokens[index + 1].lstrip("\\")
            index += 3
            connections = {}
            while tokens[index] != ")":
                if tokens[index] == ".":
                    pin = tokens[index + 1]
                    if tokens[index + 3] == ")":
                        index += 4
                    else:
                        net, index = expression(tokens, index + 3)
                        connections[pin] = net
                        index += 1
                else:
                    index += 1
            instances[name] = (cell, connections)
            index += 2
    return ports, instances, aliases


def trace(ports, instances, aliases, directions):
    # Join the nets that assign statements make one
    root = {}

    def find(net):
        while root.get(net, net) != net:
            net = root[net]
        return net

    for left, right in aliases:
        if left and right:
            root[find(left)] = find(right)

    drivers = {}
    for name, (cell, connections) in instances.items():
        for pin, net in connections.items():
            if net and directions.get(cell, {}).get(pin) == "OUTPUT":
                drivers[find(net)] = (name, pin)

    def driver(net):
        return drivers.get(find(net))

    input_of = {find(port): port for port, direction in ports.items() if direction == "input"}

    # Follow a net back through buffers to the net that drives them
    def through_buffers(net):
        net = find(net)
        while True:
            found = driver(net)
            if found is None or not BUFFER.match(instances[found[0]][0]):
                return net
            net = find(instances[found[0]][1]["A"])

    # Name each clock net by the port behind it: through buffers, clock
    # gates and the functional input of each test mux, which test_mode 0
    # selects
    domains = {}

    def domain(net):
        start = find(net)
        path = []
        net = start
        while net not in domains:
            path.append(net)
            if net in input_of:
                domains[net] = input_of[net]
                break
            found = driver(net)
            if found is None:
                domains[net] = None
                break
            cell, connections = instances[found[0]]
            pins = set(connections)
            if BUFFER.match(cell) or INVERTER.match(cell):
                net = find(connections["A"])
            elif {"GCLK", "CLK"} <= pins:
                net = find(connections["CLK"])
            elif {"A0", "A1", "S"} <= pins and through_buffers(connections["S"]) == find("test_mode"):
                net = find(connections["A0"])
            else:
                domains[net] = None
                break
        for step in path:
            domains[step] = domains[net]
        return domains[start]

    # Follow each scan output back to a scan input
    chains = {}
    scan_inputs = sorted(int(port[8:-1]) for port in ports if re.fullmatch(r"scan_in\[\d+\]", port))
    seen = Counter()
    for chain in scan_inputs:
        scan_in = f"scan_in[{chain}]"
        scan_out = f"scan_out[{chain}]"
        if ports.get(scan_out) != "output":
            fail(f"chain {chain} has no port {scan_out}")
            continue
        elements = []
        inversions = 0
        net = find(scan_out)
        visited = set()
        while True:
            if net in visited:
                fail(f"chain {chain} loops at net {net}")
                break
            visited.add(net)
            if net in input_of:
                if input_of[net] != scan_in:
                    fail(f"chain {chain} traces from {scan_out} back to {input_of[net]}, not {scan_in}")
                break
            found = driver(net)
            if found is None:
                fail(f"chain {chain} breaks at net {net}, which nothing drives")
                break
            name, pin = found
            cell, connections = instances[name]
            if BUFFER.match(cell):
                net = find(connections.get("A", ""))
            elif INVERTER.match(cell):
                inversions += 1
                net = find(connections.get("A", ""))
            elif {"SCD", "SCE"} <= set(connections) and pin == "Q":
                elements.append(("flop", name, domain(connections["CLK"]), connections["SCE"]))
                net = find(connections["SCD"])
            elif "GATE_N" in connections and pin == "Q":
                elements.append(("lockup", name, domain(connections["GATE_N"]), None))
                net = find(connections["D"])
            else:
                fail(f"chain {chain} passes {cell} {name}/{pin}, which is no scan element")
                break
            if not net:
                fail(f"chain {chain} breaks at {name}, whose input is not connected")
                break
        elements.reverse()
        chains[chain] = (scan_in, scan_out, elements, inversions)
        seen.update(element[1] for element in elements)

    # Hold every chain to its clocks, lockups and enable
    enable = {find("scan_en")}
    for chain, (scan_in, scan_out, elements, inversions) in chains.items():
        previous = None
        for kind, name, clock, scan_enable in elements:
            if clock is None:
                fail(f"chain {chain}: {name} has no clock port behind it")
            if kind == "flop":
                net = find(scan_enable)
                path = []
                while net not in enable:
                    path.append(net)
                    found = driver(net)
                    if found is None or not BUFFER.match(instances[found[0]][0]):
                        fail(f"chain {chain}: {name} takes its scan enable from {net}, not from scan_en")
                        break
                    net = find(instances[found[0]][1]["A"])
                else:
                    enable.update(path)
                if previous and previous[0] == "flop" and previous[2] != clock:
                    fail(f"chain {chain}: {previous[1]} ({previous[2]}) feeds {name} ({clock}) with no lockup latch")
            elif previous is None or previous[0] != "flop" or previous[2] != clock:
                fail(f"chain {chain}: lockup {name} on {clock} does not follow a flop of its clock")
            previous = (kind, name, clock)
    flops = [name for name, (cell, connections) in instances.items() if {"SCD", "SCE", "Q"} <= set(connections)]
    missing = [name for name in flops if name not in seen]
    if missing:
        fail(f"{len(missing)} scan flops are on no chain, {missing[0]} among them")
    twice = [name for name, count in seen.items() if count > 1]
    if twice:
        fail(f"{len(twice)} elements are on more than one chain, {twice[0]} among them")
    note(f"{len(flops)} scan flops in the netlist")
    return chains


def compare(chains, report):
    """Compare the traced order with the stitcher's report."""
    listed = {}
    with open(report) as lines:
        for line in lines:
            words = line.split()
            if len(words) >= 4 and words[0] == "chain":
                listed.setdefault(int(words[1]), []).append((words[2], words[3].replace("\\", "")))
    for chain, (scan_in, scan_out, elements, inversions) in chains.items():
        traced = [(kind, name) for kind, name, clock, enable in elements]
        if traced != listed.get(chain, []):
            differ = next((position for position, pair in enumerate(zip(traced, listed.get(chain, [])))
                           if pair[0] != pair[1]), min(len(traced), len(listed.get(chain, []))))
            fail(f"chain {chain} differs from the stitcher's report at position {differ + 1}")
    note(f"order agrees with {report}" if not failures else f"compared with {report}")


def write(chains, netlist, output):
    commit = os.environ.get("VIEWS_COMMIT", "unknown")
    with open(output, "w") as description:
        description.write(f"# Scan chains of carabid_pcr, traced in {os.path.basename(netlist)}\n")
        description.write(f"# Written by scripts/write_chain_description.py at commit {commit}\n")
        description.write("# Each chain shifts on the rising edge of test_clk with scan_en and test_mode at 1.\n")
        description.write("# A clock is named by the functional clock port whose root the flop sits behind.\n")
        description.write("#\n")
        description.write("# chain scan_in scan_out flops polarity clocks lockup_latches\n")
        for chain, (scan_in, scan_out, elements, inversions) in chains.items():
            clocks = []
            for kind, name, clock, enable in elements:
                if kind == "flop" and clocks[-1:] != [clock]:
                    clocks.append(clock)
            lockups = [name for kind, name, clock, enable in elements if kind == "lockup"]
            length = sum(1 for element in elements if element[0] == "flop")
            polarity = "inverted" if inversions % 2 else "true"
            description.write(f"chain {chain} {scan_in} {scan_out} {length} {polarity} "
                              f"{','.join(str(clock) for clock in clocks)} {','.join(lockups) or '-'}\n")
        description.write("#\n")
        description.write("# Order from scan_in to scan_out: chain position kind instance clock\n")
        for chain, (scan_in, scan_out, elements, inversions) in chains.items():
            position = 0
            for kind, name, clock, enable in elements:
                position += 1
                description.write(f"{chain} {position} {kind} {name} {clock}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--output", help="the description to write; without it the chains are only traced")
    parser.add_argument("--report", help="the stitcher's report to compare with, when it exists")
    arguments = parser.parse_args()
    if not os.path.exists(arguments.netlist):
        fail(f"{arguments.netlist} is missing")
        sys.exit(1)

    note(f"reading {arguments.netlist}")
    ports, instances, aliases = read_netlist(arguments.netlist)
    chains = trace(ports, instances, aliases, read_directions())
    if not chains:
        fail("the netlist has no scan_in ports")
    for chain, (scan_in, scan_out, elements, inversions) in chains.items():
        clocks = []
        for kind, name, clock, enable in elements:
            if clocks[-1:] != [clock]:
                clocks.append(clock)
        length = sum(1 for element in elements if element[0] == "flop")
        lockups = sum(1 for element in elements if element[0] == "lockup")
        note(f"chain {chain}: {scan_in} to {scan_out}, {length} flops, {lockups} lockup latches, "
             f"clocks {' -> '.join(str(clock) for clock in clocks)}")

    if arguments.report and os.path.exists(arguments.report):
        compare(chains, arguments.report)
    elif arguments.report:
        note(f"no stitcher's report at {arguments.report}, so the order is not compared")
    if failures:
        print(f"chain_description: FAIL {len(failures)} faults in {arguments.netlist}")
        sys.exit(1)
    if arguments.output:
        write(chains, arguments.netlist, arguments.output)
        note(f"written {arguments.output}")
    print(f"chain_description: PASS {len(chains)} chains traced from scan_in to scan_out")


if __name__ == "__main__":
    main()
