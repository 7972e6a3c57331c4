# ID version wires into the patched database

import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco2_def import patches  # noqa: E402

build = os.environ["FLOW_BUILD"]
reports = os.path.join(build, "reports")
Decoder = odb.dbWireDecoder


def read(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def shapes(net):
    """Every box of a net's wire, with its layer or via, in wire order"""
    wire = net.getWire()
    found = []
    if wire is None:
        return found
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                name = via.getName()
            else:
                name = shape.getTechLayer().getName()
            found.append((name, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return found


def layers_of(found):
    return sorted({shape[0] for shape in found})


# Copy one net's wire, opcode by opcode, from the routed scratch block
def copy_wire(source_net, target_net, target_block, rects):
    tech = target_block.getTech()
    if target_net.getWire() is not None:
        odb.dbWire_destroy(target_net.getWire())
    wire = odb.dbWire_create(target_net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    decoder = Decoder()
    decoder.begin(source_net.getWire())
    junctions = {}
    rects = list(rects)
    while True:
        opcode = decoder.next()
        if opcode == Decoder.END_DECODE:
            break
        if opcode == Decoder.PATH:
            encoder.newPath(tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
        elif opcode == Decoder.JUNCTION:
            encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType())
        elif opcode == Decoder.SHORT:
            encoder.newPathShort(junctions[decoder.getJunctionValue()],
                                 tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
        elif opcode == Decoder.VWIRE:
            encoder.newPathVirtualWire(junctions[decoder.getJunctionValue()],
                                       tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
        elif opcode == Decoder.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif opcode == Decoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif opcode == Decoder.TECH_VIA:
            via = tech.findVia(decoder.getTechVia().getName())
            if via is None:
                sys.exit(f"eco2_splice: no via {decoder.getTechVia().getName()}")
            junctions[decoder.getJunctionId()] = encoder.addTechVia(via)
        elif opcode == Decoder.RECT:
            if not rects:
                sys.exit(f"eco2_splice: {source_net.getName()} has more patches than its DEF")
            encoder.addRect(*rects.pop(0)[3:])
        elif opcode == Decoder.ITERM:
            source = decoder.getITerm()
            instance = target_block.findInst(source.getInst().getName())
            encoder.addITerm(instance.findITerm(source.getMTerm().getName()))
        elif opcode == Decoder.BTERM:
            encoder.addBTerm(target_block.findBTerm(decoder.getBTerm().getName()))
        else:
            sys.exit(f"eco2_splice: {source_net.getName()} has opcode {opcode}, which is not copied")
    encoder.end()
    if rects:
        sys.exit(f"eco2_splice: {source_net.getName()} has fewer patches than its DEF")


start = read(os.environ["ECO_START"])
patched = read(os.path.join(build, "eco2_1_patch.odb"))
scratch = read(os.path.join(build, "eco2_route_scratch.odb"))
with open(os.path.join(reports, "eco2_nets.txt")) as names:
    nets = [line.strip() for line in names if line.strip()]
offsets = patches(os.path.join(build, "eco2_route_scratch.def"))
missing = [name for name in nets if name not in offsets]
if missing:
    sys.exit(f"eco2_splice: the scratch DEF does not route {' '.join(missing)}")

# Copy each changed net's new wire, and check it against the scratch copy
changes = {}
for name in nets:
    source = scratch.findNet(name)
    target = patched.findNet(name)
    if source is None or target is None:
        sys.exit(f"eco2_splice: no net {name}")
    if source.getWire() is None:
        if len(source.getITerms()) + len(source.getBTerms()) > 1:
            sys.exit(f"eco2_splice: {name} has pins but no wire")
        new = []
    else:
        copy_wire(source, target, patched, offsets[name])
        new = shapes(target)
        if new != shapes(source):
            sys.exit(f"eco2_splice: the copy of {name} differs from its route")
    old_net = start.findNet(name)
    old = shapes(old_net) if old_net is not None else []
    changes[name] = (layers_of(old), layers_of(new))
    print(f"eco2_splice: {name}: {len(old)} shapes on {','.join(layers_of(old)) or '-'}"
          f" became {len(new)} on {','.join(layers_of(new)) or '-'}")

# Nets changed on each layer, the layers of their old wires and new ones
by_layer = {}
for name, (old, new) in changes.items():
    for layer in set(old) | set(new):
        by_layer.setdefault(layer, []).append(name)
with open(os.path.join(reports, "eco2_layers.txt"), "w") as out:
    for layer in sorted(by_layer):
        line = f"{layer:<10} {len(by_layer[layer]):>3} nets  {' '.join(sorted(by_layer[layer]))}"
        out.write(line + "\n")
        print(f"eco2_splice: {line}")

odb.write_db(patched.getDb(), os.path.join(build, "eco2_2_route.odb"))
print(f"eco2_splice: written {build}/eco2_2_route.odb")
