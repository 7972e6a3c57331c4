#!/usr/bin/env python3
"""Worst static drop of each supply net, and where it sits, from sign-off's IR output

Reads the node voltages that sign-off's IR check writes (NET.voltage.csv in
build/signoff/carabid_pcr/ir) and prints, for each net, the worst drop, the
cell and place of that node, and the extent of the nodes that drop more than
half as much. It judges nothing: the IR check's verdict is sign-off's.

    python3 scripts/ir_report.py [IR_FOLDER]
"""

import csv
import sys
from pathlib import Path

SUPPLY_VOLTS = 1.2
NETS = {"VDD": SUPPLY_VOLTS, "VSS": 0.0}

folder = Path(sys.argv[1] if len(sys.argv) > 1 else "build/signoff/carabid_pcr/ir")
status = 0
for net, level in NETS.items():
    path = folder / f"{net}.voltage.csv"
    if not path.exists():
        print(f"ir_report: FAIL no {path}")
        status = 1
        continue
    nodes = []
    with open(path) as source:
        for row in csv.DictReader(source):
            nodes.append((abs(float(row["Voltage"]) - level), float(row["X location"]),
                          float(row["Y location"]), row["Instance"], row["Layer"]))
    if not nodes:
        print(f"ir_report: FAIL {path} holds no node")
        status = 1
        continue
    drop, x, y, instance, layer = max(nodes)
    hot = [node for node in nodes if node[0] > drop / 2]
    print(f"ir_report: {net} worst {1000 * drop:.2f} mV ({100 * drop / SUPPLY_VOLTS:.3f}%) at "
          f"x {x:.1f} y {y:.1f} um on {layer} ({instance}); {len(hot)} of {len(nodes)} nodes over half of it, "
          f"x {min(n[1] for n in hot):.0f} to {max(n[1] for n in hot):.0f}, "
          f"y {min(n[2] for n in hot):.0f} to {max(n[2] for n in hot):.0f} um")
sys.exit(status)
