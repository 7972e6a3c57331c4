# Router patches from a DEF

# The database's scripting interface does not return the offsets of a wire's
# patches (RECT in DEF), so ECO 2 reads them from the DEF that OpenROAD
# writes, where each stands on a line of its own after its point.
#
# Run as: python3 flow/eco2_def.py DEF OUT, to write every patch as
# 'net layer x1 y1 x2 y2' in database units.

import re
import sys

NET = re.compile(r"\s*- (\S+)")
PATCH = re.compile(r"(?:NEW|ROUTED) (\S+) \( (\S+) (\S+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")


def patches(def_file):
    """Each routed net's patches, as (layer, x, y, dx1, dy1, dx2, dy2) in
    the order of its wire"""
    found = {}
    net = None
    in_nets = False
    with open(def_file) as text:
        for line in text:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            match = NET.match(line)
            if match:
                net = match.group(1)
                found[net] = []
            for patch in PATCH.findall(line):
                if "*" in patch[1:3]:
                    sys.exit(f"eco2_def: a patch of {net} has no full point: {line.strip()}")
                found[net].append((patch[0],) + tuple(int(value) for value in patch[1:]))
            if "RECT" in line and not PATCH.search(line):
                sys.exit(f"eco2_def: a patch of {net} is not read: {line.strip()}")
    if not in_nets:
        sys.exit(f"eco2_def: {def_file} has no NETS section")
    return found


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: eco2_def.py DEF OUT")
    count = 0
    with open(sys.argv[2], "w") as out:
        for net, boxes in patches(sys.argv[1]).items():
            for layer, x, y, dx1, dy1, dx2, dy2 in boxes:
                out.write(f"{net} {layer} {x + dx1} {y + dy1} {x + dx2} {y + dy2}\n")
                count += 1
    print(f"eco2_def: {count} patches of {sys.argv[1]} written to {sys.argv[2]}")
