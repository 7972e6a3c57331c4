#!/usr/bin/env python3
"""Hand-off timing model check"""

import argparse
import os
import re
import subprocess
import sys
import tempfile
import shutil
import tomllib

# Arcs that each mode's model must have: ports, the clock they relate to,
# and the kind of arc. \1 in a clock stands for the port's first group.
REQUIRED = {
    "func": [
        (r"lane_data(\d)\[\d+\]", r"lane_clk\1", "setup and hold"),
        (r"h(?!clk$)\w*(\[\d+\])?", "hclk", "setup and hold"),
        (r"llr_ready", "clk_core", "setup and hold"),
        (r"llr_\w+(\[\d+\])?", "clk_core", "clock to output"),
        (r"hrdata\[\d+\]", "hclk", "clock to output"),
    ],
    "shift": [
        (r"scan_in\[\d+\]", "test_clk", "setup and hold"),
        (r"scan_out\[\d+\]", "test_clk", "clock to output"),
    ],
}
CLOCKS = {
    "func": ["clk_core", "hclk", "lane_clk0", "lane_clk1", "lane_clk2", "lane_clk3"],
    "shift": ["test_clk"],
}
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-\[\]!]+|[(){};,:]')
failures = []


def fail(message):
    print(f"check_views_liberty: FAIL {message}")
    failures.append(message)


def note(message):
    print(f"check_views_liberty: {message}")


def parse(path):
    """The Liberty file as nested groups: [kind, arguments, attributes, groups]."""
    with open(path) as source:
        text = re.sub(r"/\*.*?\*/", " ", source.read(), flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = ["root", [], {}, []]
    stack = [root]
    index = 0
    while index < len(tokens):
        name = tokens[index]
        if name == "}":
            stack.pop()
            index += 1
        elif tokens[index + 1] == ":":
            end = tokens.index(";", index)
            stack[-1][2][name] = " ".join(tokens[index + 2:end]).strip('"')
            index = end + 1
        elif tokens[index + 1] == "(":
            end = tokens.index(")", index)
            arguments = [token.strip('"') for token in tokens[index + 2:end] if token != ","]
            if tokens[end + 1] == "{":
                group = [name, arguments, {}, []]
                stack[-1][3].append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1][2].setdefault(name, []).append(arguments)
                index = end + 2 if tokens[end + 1] == ";" else end + 1
        else:
            raise ValueError(f"{path}: unexpected '{name}' near token {index}")
    return root


def model_pins(path):
    """{pin: {'direction', 'clock', 'arcs': {(related, type): first delay}}}, and the library."""
    root = parse(path)
    libraries = [group for group in root[3] if group[0] == "library"]
    cells = [group for group in libraries[0][3] if group[0] == "cell"] if libraries else []
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, not one")
    pins = {}
    power = []

    def read_pin(group, inherited):
        attributes = dict(inherited)
        attributes.update(group[2])
        arcs = {}
        for timing in (child for child in group[3] if child[0] == "timing"):
            key = (timing[2].get("related_pin", ""), timing[2].get("timing_type", "combinational"))
            delays = [float(value) for table in timing[3] if table[0] in ("cell_rise", "cell_fall")
                      for row in table[2].get("values", []) for value in row[0].split(",")[:1]]
            arcs[key] = min(delays) if delays else None
        return {"direction": attributes.get("direction"), "clock": attributes.get("clock") == "true",
                "arcs": arcs}

    for group in cells[0][3]:
        if group[0] == "pin":
            pins[group[1][0]] = read_pin(group, {})
        elif group[0] == "bus":
            for member in (child for child in group[3] if child[0] == "pin"):
                pins[member[1][0]] = read_pin(member, group[2])
        elif group[0] == "pg_pin":
            power.append(group[1][0])
    return pins, power, libraries[0]


def netlist_ports(path):
    """{bit: direction} and the declarations [(direction, range, name)] of the top module."""
    ports = {}
    declarations = []
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^;]+);", line)
            if not match:
                continue
            direction, width, high, low, names = match.groups()
            for name in (name.strip().lstrip("\\") for name in names.split(",")):
                declarations.append((direction, width or "", name))
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
    return ports, declarations


def nominal(library):
    return float(library[2].get("nom_voltage", "nan")), float(library[2].get("nom_temperature", "nan"))


def kit_nominal(path):
    with open(path) as source:
        head = source.read(20000)
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", head)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", head)
    return float(voltage.group(1)), float(temperature.group(1))


def read_in_tools(path, cell, mode, declarations, work):
    """Read the model in Yosys and OpenSTA, and time a top with one block in
    OpenSTA; return OpenSTA's pin names."""
    result = subprocess.run(["yosys", "-q", "-p", f"read_liberty -lib {path}"], capture_output=True, text=True)
    if result.returncode:
        fail(f"Yosys does not read {path}: {(result.stdout + result.stderr).strip().splitlines()[-1:]}")

    top = os.path.join(work, "views_top.v")
    with open(top, "w") as netlist:
        netlist.write("module views_top (" + ", ".join(name for direction, width, name in declarations) + ");\n")
        for direction, width, name in declarations:
            netlist.write(f"  {direction} {width} {name};\n")
        netlist.write("  carabid_pcr u_block (" + ", ".join(f".{name}({name})" for direction, width, name in declarations)
                      + ");\nendmodule\n")
    clocks = CLOCKS[mode]
    script = os.path.join(work, "views_top.tcl")
    with open(script, "w") as commands:
        commands.write(f"read_liberty {path}\n")
        commands.write(f"foreach pin [get_lib_pins -of_objects [get_lib_cells {cell}]] "
                       "{ puts \"pin [get_name $pin]\" }\n")
        commands.write(f"read_verilog {top}\nlink_design views_top\n")
        for clock in clocks:
            commands.write(f"create_clock -name {clock} -period 10 [get_ports {clock}]\n")
        commands.write(f"set_input_delay 0 -clock {clocks[0]} [all_inputs -no_clocks]\n")
        commands.write(f"set_output_delay 0 -clock {clocks[0]} [all_outputs]\n")
        commands.write("report_checks -path_delay min_max -format end\n")
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script], capture_output=True, text=True)
    output = result.stdout + result.stderr
    with open(os.path.join(work, "views_top.log"), "w") as log:
        log.write(output)
    problems = [line for line in output.splitlines() if re.search(r"\b(Error|Warning)\b", line)]
    if result.returncode or problems or not re.search(r"\((MET|VIOLATED)\)$", output, re.M):
        fail(f"OpenSTA does not time a top with {path}: exit {result.returncode}, "
             f"{(problems or output.splitlines()[-1:])[:3]}")
    return {line.split()[1] for line in output.splitlines() if line.startswith("pin ")}



def sign_off_configuration(path):
    with open(path, "rb") as source:
        configuration = tomllib.load(source)
    included = configuration.get("include", [])
    if isinstance(included, str):
        included = [included]
    parts = [configuration]
    for name in included:
        parts += sign_off_configuration(name)
    return parts

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=sorted(REQUIRED))
    parser.add_argument("netlist")
    parser.add_argument("slow_model")
    parser.add_argument("fast_model")
    parser.add_argument("slow_kit_library")
    parser.add_argument("fast_kit_library")
    arguments = parser.parse_args()
    for path in (arguments.netlist, arguments.slow_model, arguments.fast_model,
                 arguments.slow_kit_library, arguments.fast_kit_library):
        if not os.path.exists(path):
            fail(f"{path} is missing")
    if failures:
        sys.exit(1)

    # Inputs that the configuration and its included files list as unread
    # carry no arc
    unread = set()
    for configuration in sign_off_configuration("signoff/carabid_pcr.toml"):
        unread |= {name for entry in configuration.get("allow", []) if entry.get("what") == "unread_input"
                   for name in entry.get("names", [])}
    ports, declarations = netlist_ports(arguments.netlist)
    work = tempfile.mkdtemp(prefix="check_views_liberty_")
    note(f"{len(ports)} port bits in {arguments.netlist}, unread inputs {' '.join(sorted(unread))}")

    delays = {}
    for corner, path, kit in (("slow", arguments.slow_model, arguments.slow_kit_library),
                              ("fast", arguments.fast_model, arguments.fast_kit_library)):
        try:
            pins, power, library = model_pins(path)
        except (ValueError, IndexError) as error:
            fail(f"{path} does not parse: {error}")
            continue
        cell = f"{library[1][0]}/carabid_pcr"
        tool_pins = read_in_tools(path, cell, arguments.mode, declarations, work)
        if set(pins) - tool_pins:
            fail(f"OpenSTA reads no pin {sorted(set(pins) - tool_pins)[0]} from {path}")

        # Corner
        if nominal(library) != kit_nominal(kit):
            fail(f"{path} is at {nominal(library)} V and C, the kit's {corner} corner at {kit_nominal(kit)}")

        # Ports
        for name, direction in sorted(ports.items()):
            if name not in pins:
                fail(f"{path} has no pin {name}")
            elif pins[name]["direction"] != direction:
                fail(f"{path}: pin {name} is {pins[name]['direction']}, the port {direction}")
        extra = sorted(set(pins) - set(ports))
        if extra:
            fail(f"{path} has pins that are no ports: {' '.join(extra[:5])}")

        # Clocks
        for clock in CLOCKS[arguments.mode]:
            pin = pins.get(clock, {"clock": False, "arcs": {}})
            tree = {kind for related, kind in pin["arcs"] if kind.endswith("clock_tree_path")}
            if not pin["clock"] or tree != {"min_clock_tree_path", "max_clock_tree_path"}:
                fail(f"{path}: {clock} is no clock pin with its insertion delays")

        # Arcs
        counts = {}
        for pattern, clock, kind in REQUIRED[arguments.mode]:
            for name in sorted(ports):
                match = re.fullmatch(pattern, name)
                if not match or name in unread or name in CLOCKS[arguments.mode]:
                    continue
                direction = "output" if kind == "clock to output" else "input"
                if ports[name] != direction:
                    continue
                related = match.expand(clock)
                kinds = {timing for source, timing in pins.get(name, {"arcs": {}})["arcs"] if source == related}
                needed = [{"rising_edge", "falling_edge"}] if kind == "clock to output" else \
                    [{"setup_rising", "setup_falling"}, {"hold_rising", "hold_falling"}]
                if any(not (kinds & choice) for choice in needed):
                    fail(f"{path}: {name} has no {kind} arc on {related}, only {sorted(kinds) or 'none'}")
                else:
                    what = kind + " on " + clock.replace("\\1", "N")
                    counts[what] = counts.get(what, 0) + 1
        note(f"{corner}: {len(pins)} pins and {len(power)} supply pins; "
             + ", ".join(f"{count} {what}" for what, count in counts.items()))
        delays[corner] = {(name, key): delay for name, pin in pins.items()
                          for key, delay in pin["arcs"].items() if delay is not None}

    # A fast model with the slow delays comes from a session with both
    # corners loaded
    if len(delays) == 2:
        shared = sorted(set(delays["slow"]) & set(delays["fast"]))
        slower = [key for key in shared if delays["fast"][key] >= delays["slow"][key]]
        if not shared:
            fail("the slow and fast models share no delay arc")
        elif slower:
            name, (related, kind) = slower[0]
            fail(f"{len(slower)} of {len(shared)} delays are no faster at the fast corner, "
                 f"{name} {kind}{' on ' + related if related else ''} among them")
        else:
            ratio = sum(delays["fast"][key] / delays["slow"][key] for key in shared) / len(shared)
            note(f"{len(shared)} delays, the fast ones at {ratio:.2f} of the slow on average")

    shutil.rmtree(work)
    if failures:
        print(f"check_views_liberty: FAIL {len(failures)} faults in the {arguments.mode} models")
        sys.exit(1)
    print(f"check_views_liberty: PASS {arguments.mode} models")


if __name__ == "__main__":
    main()
