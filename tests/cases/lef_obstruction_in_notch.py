#!/usr/bin/env python3
"""An abstract with an obstruction in the notch"""

import re
import sys

# Copy the abstract with one Metal3 rectangle added in the middle of the
# northwest notch, which spans a third of the width and half the height
source, target = sys.argv[1:3]
with open(source) as abstract:
    text = abstract.read()
size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
if size is None:
    sys.exit("lef_obstruction_in_notch: no SIZE in the abstract")
width, height = float(size.group(1)), float(size.group(2))
x, y = width / 6, height * 3 / 4
rectangle = f"      RECT {x - 5:.3f} {y - 5:.3f} {x + 5:.3f} {y + 5:.3f} ;\n"
obstructions = text.index("  OBS\n")
layer = re.compile(r"^    LAYER Metal3 ;\n", re.M).search(text, obstructions)
if layer is None:
    sys.exit("lef_obstruction_in_notch: no Metal3 obstruction in the abstract")
with open(target, "w") as abstract:
    abstract.write(f"# Bad case written by tests/cases/lef_obstruction_in_notch.py from {source}\n")
    abstract.write(text[:layer.end()] + rectangle + text[layer.end():])
print(f"lef_obstruction_in_notch: added a Metal3 obstruction at {x:.1f} {y:.1f} um")
