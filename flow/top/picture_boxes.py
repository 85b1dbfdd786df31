"""Top picture boxes."""

import os
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["TOP_PICTURE_ODB"])
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron()
output = open(os.environ["TOP_PICTURE_BOXES"], "w")
bus = os.environ.get("TOP_PICTURE_BUS") == "1"


def write(kind, x1, y1, x2, y2):
    output.write(f"{kind} {x1 / scale:.3f} {y1 / scale:.3f} {x2 / scale:.3f} {y2 / scale:.3f}\n")


def wire_shapes(net):
    wire = net.getWire()
    if wire is None:
        return
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            if not item.shape.isVia():
                yield item.shape


# Outline
die = block.getDieArea()
write("die", die.xMin(), die.yMin(), die.xMax(), die.yMax())

# Cells by kind
clock_nets = {net.getName() for net in block.getNets() if net.getSigType() == "CLOCK"}
counts = {}
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    if master.isBlock():
        kind = "slice"
    elif master.isFiller() or master.getName().startswith(("DECAP", "FILLER", "TAPCELL")):
        continue
    elif inst.getName().startswith("clock_trunk") or any(
            term.getNet() is not None and term.getNet().getName() in clock_nets and term.isOutputSignal()
            for term in inst.getITerms()):
        kind = "clock"
    elif master.isSequential():
        kind = "flop"
    else:
        kind = "cell"
    counts[kind] = counts.get(kind, 0) + 1
    write(kind, box.xMin(), box.yMin(), box.xMax(), box.yMax())

# Trunk wires, and the memory-side bus when asked
for net in block.getNets():
    name = net.getName()
    if name.startswith("clock_trunk"):
        kind = "trunk"
    elif bus and name.startswith("mem_") or bus and any(term.getName().startswith("mem_") for term in net.getBTerms()):
        kind = "bus"
    else:
        continue
    for shape in wire_shapes(net):
        counts[kind] = counts.get(kind, 0) + 1
        write(kind, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())

# Power straps on M9
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == "M9":
                counts["strap"] = counts.get("strap", 0) + 1
                write("strap", box.xMin(), box.yMin(), box.xMax(), box.yMax())
output.close()
print("Boxes: " + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))
if not counts.get("slice") or not counts.get("trunk") or not counts.get("strap"):
    sys.exit("picture_boxes.py: no slice, trunk wire or strap found")
