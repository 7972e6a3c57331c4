"""Compare OpenROAD databases by content.

Run as: openroad -python -no_init -exit scripts/same_layout.py A.odb B.odb

Prints, for each database, its instance count, its count of routed nets and
a SHA-256 digest over every instance (name, master, location, orientation),
every net (name and the pins it joins) and every routed wire shape. Exits 1
when the digests differ, so that two runs of a stage can be shown to have
made the same layout. Power and ground wiring (special nets' shapes) is not
part of the digest.
"""
import hashlib
import sys

import odb


def digest(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    h = hashlib.sha256()
    insts = sorted((i.getName(), i.getMaster().getName(), tuple(i.getLocation()), i.getOrient())
                   for i in block.getInsts())
    for inst in insts:
        h.update(repr(inst).encode())
    routed = 0
    for net in sorted(block.getNets(), key=lambda n: n.getName()):
        pins = sorted((it.getInst().getName(), it.getMTerm().getName()) for it in net.getITerms())
        h.update(repr((net.getName(), pins)).encode())
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape
                h.update(repr((box.xMin(), box.yMin(), box.xMax(), box.yMax())).encode())
        routed += 1
    return len(insts), routed, h.hexdigest()


if len(sys.argv) < 3:
    print("same_layout: give two databases or more")
    sys.exit(1)
digests = set()
for path in sys.argv[1:]:
    count, routed, value = digest(path)
    digests.add(value)
    print(f"same_layout: {path}: {count} instances, {routed} routed nets, {value}")
if len(digests) != 1:
    print("same_layout: DIFFER")
    sys.exit(1)
print("same_layout: SAME")
