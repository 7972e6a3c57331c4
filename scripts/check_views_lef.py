# Hand-off LEF check

import os
import re
import sys

import klayout.db as kdb
import odb

checkpoint = os.environ["CHECK_DB"]
abstract = os.environ["CHECK_LEF"]
failures = []


def fail(message):
    print(f"check_views_lef: FAIL {message}")
    failures.append(message)


def note(message):
    print(f"check_views_lef: {message}")


def finish():
    if failures:
        print(f"check_views_lef: FAIL {len(failures)} faults in {abstract}")
        sys.exit(1)
    print(f"check_views_lef: PASS {abstract}")
    sys.exit(0)


for path in (checkpoint, abstract):
    if not os.path.exists(path):
        fail(f"{path} is missing")
if failures:
    finish()

# Read the final database
database = odb.dbDatabase.create()
odb.read_db(database, checkpoint)
block = database.getChip().getBlock()
design = block.getName()
square_microns = block.getDefUnits() ** 2
die_polygon = kdb.Polygon([kdb.Point(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()])
die = kdb.Region(die_polygon)
outline = die.bbox()
notch = kdb.Region(outline) - die
if notch.is_empty():
    fail("the die has no notch")
note(f"die {outline}, notch {notch.bbox()} in DBU")

# Read the abstract back on the kit's technology
abstracts = odb.dbDatabase.create()
tech_lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef", "sg13g2_tech.lef")
odb.read_lef(abstracts, tech_lef)
library = odb.read_lef(abstracts, abstract)
master = abstracts.findMaster(design) if library else None
if master is None:
    fail(f"no macro {design} read from the abstract")
    finish()

# Outline and class
if master.getType() != "BLOCK":
    fail(f"class {master.getType()}, not BLOCK")
if master.getOrigin() != [0, 0]:
    fail(f"origin {master.getOrigin()}, not 0 0")
if (master.getWidth(), master.getHeight()) != (outline.width(), outline.height()):
    fail(f"size {master.getWidth()} by {master.getHeight()}, die {outline.width()} by {outline.height()}")


def shapes(boxes):
    region = kdb.Region()
    for box in boxes:
        region.insert(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return region


# Group the obstructions by layer
obstructions = {}
for box in master.getObstructions():
    obstructions.setdefault(box.getTechLayer().getName(), []).append(box)

overlap = shapes(obstructions.pop("OVERLAP", []))
if overlap.is_empty():
    fail("no outline on the OVERLAP layer")
elif not (overlap ^ die).is_empty():
    fail(f"the OVERLAP outline differs from the die by {(overlap ^ die).area()} DBU2")

# The routing layers up to the top supply layer are the block's, the
# ones above the chip's
with open("signoff/carabid_pcr.limits.toml") as source:
    top_supply_layer = re.search(r'^top_supply_layer = "(\w+)"', source.read(), re.M).group(1)
tech = abstracts.getTech()
top_level = tech.findLayer(top_supply_layer).getRoutingLevel()
block_layers = [layer for layer in tech.getLayers()
                if layer.getType() == "ROUTING" and layer.getRoutingLevel() <= top_level]
chip_layers = [layer.getName() for layer in tech.getLayers()
               if layer.getType() == "ROUTING" and layer.getRoutingLevel() > top_level]

# Compare the pins with the database's
pin_shapes = {}
pin_keepouts = {}
faces = {}
bterms = {bterm.getName(): bterm for bterm in block.getBTerms()}
mterms = {mterm.getName(): mterm for mterm in master.getMTerms()}
for name in sorted(set(mterms) - set(bterms)):
    fail(f"pin {name} is not a port of the block")
for name, bterm in sorted(bterms.items()):
    mterm = mterms.get(name)
    if mterm is None:
        fail(f"port {name} has no pin")
        continue
    if (mterm.getIoType(), mterm.getSigType()) != (bterm.getIoType(), bterm.getSigType()):
        fail(f"pin {name} is {mterm.getIoType()} {mterm.getSigType()}, "
             f"the port {bterm.getIoType()} {bterm.getSigType()}")
    expected = sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                      for bpin in bterm.getBPins() for box in bpin.getBoxes())
    found = sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                   for mpin in mterm.getMPins() for box in mpin.getGeometry())
    if found != expected:
        fail(f"pin {name} has shapes {found[:2]}, the port {expected[:2]}")
    for layer, *box in found:
        spacing = tech.findLayer(layer).getSpacing()
        pin_shapes.setdefault(layer, kdb.Region()).insert(kdb.Box(*box))
        pin_keepouts.setdefault(layer, kdb.Region()).insert(kdb.Box(*box).enlarged(spacing))
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue

    # Name the face of the outline that each signal pin touches
    pin = shapes(box for mpin in mterm.getMPins() for box in mpin.getGeometry())
    if not (pin & notch).is_empty():
        fail(f"pin {name} lies in the notch")
    touched = [edge for edge in die.edges()
               if not (kdb.Region(kdb.Box(edge.p1, edge.p2).enlarged(1)) & pin).is_empty()]
    if not touched:
        fail(f"pin {name} is not on the outline")
        continue
    edge = touched[0]
    middle = edge.bbox().center()
    if edge.dx() == 0:
        side = "west" if die_polygon.inside(middle + kdb.Vector(1, 0)) else "east"
        on_box = edge.x1 in (outline.left, outline.right)
    else:
        side = "south" if die_polygon.inside(middle + kdb.Vector(0, 1)) else "north"
        on_box = edge.y1 in (outline.bottom, outline.top)
    opposite = {"west": "east", "east": "west", "south": "north", "north": "south"}
    face = f"{side} edge" if on_box else f"notch's {opposite[side]} face"
    group = re.sub(r"\[\d+\]$", "", name)
    faces.setdefault(face, {}).setdefault(group, 0)
    faces[face][group] += 1
for face, groups in sorted(faces.items()):
    note(f"{face}: " + ", ".join(f"{group} {count}" if count > 1 else group for group, count in groups.items()))

# Each block layer must be obstructed over the block, away from its pins,
# and nowhere in the notch
for layer in block_layers:
    name = layer.getName()
    region = shapes(obstructions.pop(name, []))
    if region.is_empty():
        fail(f"no obstruction on {name}")
        continue
    inside_notch = region & notch
    if not inside_notch.is_empty():
        fail(f"obstruction on {name} reaches {inside_notch.area() / square_microns:.1f} um2 into the notch, "
             f"at {inside_notch.bbox()}")
    outside = region - kdb.Region(outline)
    if not outside.is_empty():
        fail(f"obstruction on {name} lies outside the outline at {outside.bbox()}")
    on_pins = region & pin_shapes.get(name, kdb.Region())
    if not on_pins.is_empty():
        fail(f"obstruction on {name} covers pins at {on_pins.bbox()}, so they cannot be reached")
    uncovered = die - region - pin_keepouts.get(name, kdb.Region())
    if not uncovered.is_empty():
        fail(f"{uncovered.area() / square_microns:.1f} um2 of {name} over the block is free, at {uncovered.bbox()}")
    note(f"{name}: {region.count()} rectangles, {region.area() / die.area() * 100:.2f}% of the block")
for name in sorted(obstructions):
    if name in chip_layers:
        fail(f"obstruction on {name}, which belongs to the chip")
    else:
        note(f"obstruction on {name}, not a routing layer")

# Read it once more with KLayout's LEF reader
layout = kdb.Layout()
options = kdb.LoadLayoutOptions()
options.lefdef_config.dbu = 1.0 / block.getDefUnits()
layout.read(abstract, options)
cell = layout.cell(design)
if cell is None:
    fail(f"KLayout reads no cell {design}")
else:
    note(f"KLayout reads {design} with {sum(1 for _ in layout.layer_indexes())} layers, "
         f"bounding box {cell.dbbox()}")
finish()
