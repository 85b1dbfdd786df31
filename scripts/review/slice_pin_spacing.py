# Slice clock pin spacing

import sys

import odb

lef_path = "build/top/ahc_slice.lef"
odb_path = "build/top/results/asap7/ahc_cluster/base/6_final.odb"
window = 1.0
near_pins = 4


def gap(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0)
    dy = max(a[1] - b[3], b[1] - a[3], 0)
    return (dx * dx + dy * dy) ** 0.5


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def overlaps(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


# Read the pins of the abstract
print(f"Reading {lef_path}")
pins = {}
obstructions = []
section = None
layer = None
for line in open(lef_path):
    words = line.split()
    if not words:
        continue
    if words[0] == "PIN":
        section = words[1]
        pins[section] = []
    elif words[0] == "OBS":
        section = "OBS"
    elif words[0] == "END" and len(words) > 1 and words[1] == section:
        section = None
    elif words[0] == "LAYER" and section:
        layer = words[1]
    elif words[0] == "RECT" and section:
        box = tuple(float(value) for value in words[1:5])
        if section == "OBS":
            obstructions.append((layer, box))
        else:
            pins[section].append((layer, box))
if "core_clk" not in pins or len(pins["core_clk"]) != 1:
    sys.exit("slice_pin_spacing.py: the abstract has no single core_clk shape")
clock_layer, clock_box = pins["core_clk"][0]
clock_x = (clock_box[0] + clock_box[2]) / 2
print(f"LEF core_clk on {clock_layer}, {clock_box[2] - clock_box[0]:.3f} x {clock_box[3] - clock_box[1]:.3f} um, "
      f"centre x {clock_x:.3f} um")

# List the nearest pins on the same layer, west and east
same_layer = []
for name, shapes in pins.items():
    for shape_layer, box in shapes:
        if name != "core_clk" and shape_layer == clock_layer:
            same_layer.append(((box[0] + box[2]) / 2 - clock_x, name, box))
for side, members in (("west", sorted((m for m in same_layer if m[0] < 0), reverse=True)),
                      ("east", sorted(m for m in same_layer if m[0] > 0))):
    for offset, name, box in members[:near_pins]:
        print(f"LEF {side} {clock_layer} pin {name:24s} centre {offset:+8.3f} um, edge gap {gap(box, clock_box):.3f} um")
print(f"LEF {clock_layer} pins in all: {len(same_layer) + 1}")

# List every pin within half a micron, on any layer
for offset, name, shape_layer in sorted(((box[0] + box[2]) / 2 - clock_x, name, shape_layer)
                                        for name, shapes in pins.items() for shape_layer, box in shapes
                                        if name != "core_clk" and abs((box[0] + box[2]) / 2 - clock_x) < 0.5):
    print(f"LEF beside core_clk: {name:24s} {shape_layer} centre {offset:+8.3f} um")
nearby = [(layer, box) for layer, box in obstructions
          if layer == clock_layer and overlaps(box, grow(clock_box, window))]
print(f"LEF {clock_layer} obstructions within {window} um of the clock pin: {len(nearby)}")
for layer, box in nearby:
    print(f"  obstruction {box}, edge gap {gap(box, clock_box):.3f} um")

# Open the routed top
print(f"Reading {odb_path}")
database = odb.dbDatabase.create()
odb.read_db(database, odb_path)
block = database.getChip().getBlock()
tech = database.getTech()
dbu = block.getDbUnitsPerMicron()


def microns(rect):
    return (rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu)


# Place a master's box in the block
# Only the orientations of rows and slices occur here.
def placed(inst, box):
    width = inst.getMaster().getWidth()
    height = inst.getMaster().getHeight()
    x0, y0, x1, y1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
    orient = inst.getOrient()
    if orient in ("MY", "R180"):
        x0, x1 = width - x1, width - x0
    if orient in ("MX", "R180"):
        y0, y1 = height - y1, height - y0
    if orient not in ("R0", "MX", "MY", "R180"):
        sys.exit(f"slice_pin_spacing.py: {inst.getName()} has orientation {orient}")
    x, y = inst.getLocation()
    return ((x + x0) / dbu, (y + y0) / dbu, (x + x1) / dbu, (y + y1) / dbu)


def via_boxes(shape):
    via = shape.getTechVia() if shape.getTechVia() is not None else shape.getVia()
    x, y = shape.getViaXY()
    found = []
    for box in via.getBoxes():
        if box.getTechLayer() is not None:
            found.append((box.getTechLayer().getName(), ((x + box.xMin()) / dbu, (y + box.yMin()) / dbu,
                                                         (x + box.xMax()) / dbu, (y + box.yMax()) / dbu)))
    return found


def wire_shapes(wire):
    shapes = []
    iterator = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    iterator.begin(wire)
    while iterator.getNextPath(path):
        while iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                shapes += via_boxes(shape)
            else:
                shapes.append((shape.getTechLayer().getName(), (shape.xMin() / dbu, shape.yMin() / dbu,
                                                                shape.xMax() / dbu, shape.yMax() / dbu)))
    return shapes


# Collect the shapes of other nets, pins and obstructions in each region
# One pass over the block serves every region. The abstract's obstruction
# on the pin layer covers the whole slice, pin included, so an obstruction
# of the pin's own slice that overlaps the pin is left out.
def foreign_shapes(regions):
    found = [[] for _ in regions]

    def keep(layer_name, rect, owner, skip=None):
        for index, (region, net, inst, pin_box) in enumerate(regions):
            if skip is not None and skip(net, inst, pin_box):
                continue
            if overlaps(rect, region):
                found[index].append((layer_name, rect, owner))

    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            for name, box in wire_shapes(wire):
                keep(name, box, "wire " + net.getName(), lambda own_net, inst, pin_box, net=net:
                     own_net.getId() == net.getId())
        for special in net.getSWires():
            for sbox in special.getWires():
                if sbox.isVia():
                    via = sbox.getTechVia() if sbox.getTechVia() is not None else sbox.getBlockVia()
                    x, y = sbox.getViaXY()
                    for box in via.getBoxes():
                        if box.getTechLayer() is not None:
                            keep(box.getTechLayer().getName(), ((x + box.xMin()) / dbu, (y + box.yMin()) / dbu,
                                                                (x + box.xMax()) / dbu, (y + box.yMax()) / dbu),
                                 "power " + net.getName())
                elif sbox.getTechLayer() is not None:
                    keep(sbox.getTechLayer().getName(), (sbox.xMin() / dbu, sbox.yMin() / dbu, sbox.xMax() / dbu,
                                                          sbox.yMax() / dbu), "power " + net.getName())
    union = (min(r[0][0] for r in regions), min(r[0][1] for r in regions),
             max(r[0][2] for r in regions), max(r[0][3] for r in regions))
    for inst in block.getInsts():
        if not overlaps(microns(inst.getBBox()), union):
            continue
        for iterm in inst.getITerms():
            is_clock = iterm.getMTerm().getName() == "core_clk"
            for mpin in iterm.getMTerm().getMPins():
                for box in mpin.getGeometry():
                    if box.getTechLayer() is None:
                        continue
                    keep(box.getTechLayer().getName(), placed(inst, box), f"pin {inst.getName()}/{iterm.getMTerm().getName()}",
                         lambda net, own_inst, pin_box, inst=inst, is_clock=is_clock:
                         is_clock and own_inst.getId() == inst.getId())
        for box in inst.getMaster().getObstructions():
            if box.getTechLayer() is None:
                continue
            rect = placed(inst, box)
            keep(box.getTechLayer().getName(), rect, f"obstruction {inst.getName()}",
                 lambda net, own_inst, pin_box, inst=inst, rect=rect:
                 own_inst.getId() == inst.getId() and overlaps(rect, pin_box))
    for blockage in block.getObstructions():
        box = blockage.getBBox()
        keep(box.getTechLayer().getName(), microns(box), "block obstruction")
    return found


# Check the trunk wire at every slice clock pin
slices = [inst for inst in block.getInsts() if inst.getMaster().getName() == "ahc_slice"]
if len(slices) != 8:
    sys.exit(f"slice_pin_spacing.py: found {len(slices)} slices")
regions = []
for inst in sorted(slices, key=lambda item: item.getName()):
    iterm = inst.findITerm("core_clk")
    pin_box = microns(iterm.getBBox())
    check = placed(inst, iterm.getMTerm().getMPins()[0].getGeometry()[0])
    if max(abs(a - b) for a, b in zip(check, pin_box)) > 1e-6:
        sys.exit(f"slice_pin_spacing.py: {inst.getName()} clock pin placed at {check}, database has {pin_box}")
    regions.append((grow(pin_box, 2 * window), iterm.getNet(), inst, pin_box))
print("Collecting the shapes near the eight clock pins")
neighbours = foreign_shapes(regions)
worst = {}
for (region, net, inst, pin_box), others in zip(regions, neighbours):
    rule = net.getNonDefaultRule()
    near = grow(pin_box, window)
    own = [(name, box) for name, box in wire_shapes(net.getWire()) if overlaps(box, near)]
    own.append((clock_layer, pin_box))
    rule_name = rule.getName() if rule is not None else "none"
    print(f"TOP {inst.getName()} core_clk at ({pin_box[0]:.3f}, {pin_box[1]:.3f}) um, net {net.getName()}, "
          f"rule {rule_name}, {len(own)} own shapes and {len(others)} other shapes near the pin")
    for layer_name in sorted(set(name for name, box in own)):
        layer = tech.findLayer(layer_name)
        if layer.getType() != "ROUTING":
            continue
        minimum = layer.getSpacing() / dbu
        required = minimum
        if rule is not None and rule.getLayerRule(layer) is not None:
            required = rule.getLayerRule(layer).getSpacing() / dbu
        own_boxes = [box for name, box in own if name == layer_name]
        span = (min(b[0] for b in own_boxes), min(b[1] for b in own_boxes),
                max(b[2] for b in own_boxes), max(b[3] for b in own_boxes))
        nearest = None
        for own_box in own_boxes:
            for other_layer, other_box, owner in others:
                if other_layer == layer_name:
                    distance = gap(own_box, other_box)
                    if nearest is None or distance < nearest[0]:
                        nearest = (distance, owner, other_box)
        print(f"  {layer_name}: {len(own_boxes)} shapes over ({span[0]:.3f}, {span[1]:.3f}) to "
              f"({span[2]:.3f}, {span[3]:.3f}) um")
        if nearest is None:
            print(f"  {layer_name}: no other shape within {window} um")
            continue
        verdict = "kept" if nearest[0] >= required - 1e-6 else "NOT KEPT"
        box = nearest[2]
        print(f"  {layer_name}: nearest {nearest[0]:.3f} um ({nearest[1]} at ({box[0]:.3f}, {box[1]:.3f}) to "
              f"({box[2]:.3f}, {box[3]:.3f}) um), rule {required:.3f} um, "
              f"4x minimum {4 * minimum:.3f} um, {verdict}")
        if layer_name not in worst or nearest[0] < worst[layer_name][0]:
            worst[layer_name] = (nearest[0], inst.getName(), required)
for layer_name, (distance, name, required) in sorted(worst.items()):
    print(f"WORST {layer_name}: {distance:.3f} um at {name}, rule {required:.3f} um")

# Print the trunk rule
rule = slices[0].findITerm("core_clk").getNet().getNonDefaultRule()
if rule is not None:
    for layer_name in ("M4", "M5", "M6", "M7"):
        layer = tech.findLayer(layer_name)
        layer_rule = rule.getLayerRule(layer)
        if layer_rule is None:
            print(f"RULE {rule.getName()} {layer_name}: no layer rule")
            continue
        print(f"RULE {rule.getName()} {layer_name}: width {layer_rule.getWidth() / dbu:.3f} um, "
              f"spacing {layer_rule.getSpacing() / dbu:.3f} um (minimum {layer.getSpacing() / dbu:.3f} um)")
