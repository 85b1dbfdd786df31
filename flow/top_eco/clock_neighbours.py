# Clock wire neighbours of the ECO revision, compared with the base's
#
# Run with: openroad -python -no_init -exit flow/top_eco/clock_neighbours.py
#
# The revision changes no clock cell and no clock wire, but it removes the
# memory-side output chains that ran to the old east pins and routes new
# nets, so the signal wires beside the clock wires change. Sign-off's
# extraction counts each neighbour's coupling into the clock net's load, and
# the moved load moved the flat clock arrivals by up to 20.1 ps at SS
# (eco-flat-1), against the 5 ps that the specification allows. In the base,
# clknet_1_0_0_clock_trunk_tap3_1_net ran for 73 um between two chain nets on
# the adjacent M6 tracks, which gave it 12.1 fF of its 26.4 fF.
#
# CLOCK_NEIGHBOURS_MODE selects the step:
#   keepout: finds the nets that the revision routed on a track next to a
#     clock wire, where the base had none, takes their wires off and puts a
#     routing obstruction on the free tracks beside those clock wires, so
#     that the detailed route that follows takes the nets elsewhere.
#   shield: removes those obstructions again, and where the base had a
#     signal wire on a track next to a clock wire that the revision left
#     empty, puts a VSS shield wire on that track over the same length,
#     joined to a VSS strap of the spine by one via. A grounded neighbour
#     gives the clock net the load that the removed wire gave it.
#
# Settings (environment):
#   CLOCK_NEIGHBOURS_BASE     the base's routed database
#   CLOCK_NEIGHBOURS_INPUT    the revision's database
#   CLOCK_NEIGHBOURS_OUTPUT   the database written
#   CLOCK_NEIGHBOURS_REPORT   the report written
#   CLOCK_NEIGHBOURS_KEEPOUTS the file of obstructions (written by keepout,
#                             read by shield)

import os
import sys
from collections import defaultdict

import odb


def fail(message):
    print(f"clock_neighbours.py: {message}")
    sys.exit(1)


def setting(name):
    value = os.environ.get(name)
    if not value:
        fail(f"{name} is not set")
    return value


MODE = setting("CLOCK_NEIGHBOURS_MODE")
if MODE not in ("keepout", "shield"):
    fail(f"CLOCK_NEIGHBOURS_MODE is {MODE}, not keepout or shield")

# Layers whose neighbours are judged, and the horizontal ones that take a
# shield: M4 and M6 cross the spine's VSS straps on M5, which the shield
# reaches with one via. Shields on M5, M3 and M7 would need a jog to a strap,
# and are counted in the report but not drawn.
JUDGED_LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
SHIELD_LAYERS = {"M4": "VIA45", "M6": "VIA56"}
# Nets are moved only off M4 to M7: a keepout on M2 or M3 could bar a
# standard cell's pin
KEEPOUT_LAYERS = ("M4", "M5", "M6", "M7")
STRAP_LAYER = "M5"
# Neighbours up to two tracks away are judged (the second track gives about
# a third of the adjacent track's coupling)
TRACKS = 2
# Beside the trunk's own wires (nets named clock_trunk*), new neighbours are
# judged and kept out up to five tracks away. The trunk's wires are wide and
# long, so even a far neighbour's coupling moves every slice's clock pin: in
# top-eco-rev-9 two new north-bus nets four tracks from the trunk to slice
# pair 2 made 1.2 ps of slice 6's +2.9 ps against the base, and the flat
# insertion at SS came to 595.00 ps against the 595 ps limit (eco-flat-2).
# A scratch trial with five tracks there took slice 6's pin from +2.49 to
# +2.20 ps in the top-level session (runs/top_route.rst).
TRUNK_PREFIX = "clock_trunk"
TRUNK_TRACKS = 5
# A new neighbour is moved when it runs beside a clock wire for at least
# this long (um) on the adjacent track, or four times as long on a farther one
MIN_NEW_RUN_UM = 1.0
# A shield is drawn where the lost neighbour ran for at least this long (um)
MIN_SHIELD_UM = 1.0
# Clearance (um) kept between a shield's end and any other shape on its
# track, and between a shield's end and a corner on the tracks beside it
END_CLEARANCE_UM = 0.15
CORNER_CLEARANCE_UM = 0.08
# A shield may run on this far (um) past its neighbour's run to reach a
# VSS strap, which the spine has every 5.4 um
STRAP_REACH_UM = 3.0
BIN = 2000  # index bin, database units


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"no block in {path}")
    return db, chip.getBlock()


def wire_shapes(net, tech_layers):
    """Rectangles of a net's routed wire: (layer, x0, y0, x1, y1, kind)."""
    shapes = []
    wire = net.getWire()
    if wire is None:
        return shapes
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    # A net under a non-default rule (the clock trunk's) has its widths
    rule = net.getNonDefaultRule()

    def layer_width(layer):
        if rule is not None:
            layer_rule = rule.getLayerRule(layer)
            if layer_rule is not None:
                return layer_rule.getWidth()
        return layer.getWidth()

    layer = None
    width = None
    last = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            width = layer_width(layer)
            last = None
        elif opcode == odb.dbWireDecoder.RULE:
            path_rule = decoder.getRule()
            if path_rule is not None and layer is not None:
                width = path_rule.getWidth()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
            x, y = point[0], point[1]
            if last is not None and (last[0] != x or last[1] != y):
                half = width // 2
                x0, x1 = min(last[0], x), max(last[0], x)
                y0, y1 = min(last[1], y), max(last[1], y)
                shapes.append((layer.getName(), x0 - half, y0 - half, x1 + half, y1 + half, "wire"))
            last = (x, y)
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            x, y = last if last is not None else (None, None)
            if x is not None:
                for box in via.getBoxes():
                    box_layer = box.getTechLayer()
                    if box_layer is None or box_layer.getType() != "ROUTING":
                        continue
                    shapes.append((box_layer.getName(), x + box.xMin(), y + box.yMin(), x + box.xMax(),
                                   y + box.yMax(), "via"))
            layer = via.getTopLayer()
            width = layer_width(layer)
        elif opcode == odb.dbWireDecoder.RECT:
            # A patch (a small rectangle beside a point): its offsets are not
            # readable from Python, so a box of the layer's width around the
            # last point stands for it
            if last is not None and layer is not None:
                x, y = last
                reach = layer.getWidth()
                shapes.append((layer.getName(), x - reach, y - reach, x + reach, y + reach, "patch"))
    return shapes


def moved(transform, box):
    """A master's box placed by an instance's transform."""
    corners = []
    for x, y in ((box.xMin(), box.yMin()), (box.xMax(), box.yMax())):
        point = odb.Point(x, y)
        transform.apply(point)
        corners.append((point.x(), point.y()))
    (xa, ya), (xb, yb) = corners
    return min(xa, xb), min(ya, yb), max(xa, xb), max(ya, yb)


class Index:
    """Shapes of a database on the judged layers, binned by location."""

    def __init__(self, block, skip_keepouts=()):
        self.bins = defaultdict(list)
        self.net_shapes = defaultdict(set)
        self.clock_nets = []
        tech_layers = {layer.getName() for layer in block.getDataBase().getTech().getLayers()}
        count = 0
        for net in block.getNets():
            kind = net.getSigType()
            if kind in ("POWER", "GROUND"):
                owner = net.getName()
                for swire in net.getSWires():
                    for box in swire.getWires():
                        if box.isVia():
                            # the via's whole outline, on both of its metal layers
                            via = box.getTechVia() or box.getBlockVia()
                            layers = [via.getBottomLayer(), via.getTopLayer()] if via else []
                        else:
                            layers = [box.getTechLayer()]
                        for layer in layers:
                            if layer is None or layer.getName() not in JUDGED_LAYERS:
                                continue
                            self.add((layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "power"),
                                     owner)
                            count += 1
                continue
            if kind == "CLOCK":
                self.clock_nets.append(net)
            for shape in wire_shapes(net, tech_layers):
                if shape[0] not in JUDGED_LAYERS:
                    continue
                self.add(shape, net.getName())
                self.net_shapes[net.getName()].add(shape[:5])
                count += 1
        for obstruction in block.getObstructions():
            box = obstruction.getBBox()
            layer = box.getTechLayer()
            if layer is None or layer.getName() not in JUDGED_LAYERS:
                continue
            rect = (layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
            if rect in skip_keepouts:
                continue
            self.add(rect + ("obstruction",), "<obstruction>")
        for inst in block.getInsts():
            master = inst.getMaster()
            transform = inst.getTransform()
            for obs in master.getObstructions():
                layer = obs.getTechLayer()
                if layer is None or layer.getName() not in JUDGED_LAYERS:
                    continue
                x0, y0, x1, y1 = moved(transform, obs)
                self.add((layer.getName(), x0, y0, x1, y1, "obs"), "<" + inst.getName() + ">")
            for iterm in inst.getITerms():
                net = iterm.getNet()
                owner = net.getName() if net is not None else "<" + inst.getName() + ">"
                for mpin in iterm.getMTerm().getMPins():
                    for geometry in mpin.getGeometry():
                        layer = geometry.getTechLayer()
                        if layer is None or layer.getName() not in JUDGED_LAYERS:
                            continue
                        x0, y0, x1, y1 = moved(transform, geometry)
                        self.add((layer.getName(), x0, y0, x1, y1, "pin"), owner)
        for bterm in block.getBTerms():
            net = bterm.getNet()
            owner = net.getName() if net is not None else "<port>"
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    layer = box.getTechLayer()
                    if layer is None or layer.getName() not in JUDGED_LAYERS:
                        continue
                    self.add((layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "pin"), owner)
        self.count = count

    def add(self, shape, owner):
        layer, x0, y0, x1, y1, kind = shape
        entry = (layer, x0, y0, x1, y1, kind, owner)
        for bx in range(x0 // BIN, x1 // BIN + 1):
            for by in range(y0 // BIN, y1 // BIN + 1):
                self.bins[(layer, bx, by)].append(entry)

    def query(self, layer, x0, y0, x1, y1):
        seen = set()
        found = []
        for bx in range(x0 // BIN, x1 // BIN + 1):
            for by in range(y0 // BIN, y1 // BIN + 1):
                for entry in self.bins.get((layer, bx, by), ()):
                    if entry in seen:
                        continue
                    if entry[3] < x0 or entry[1] > x1 or entry[4] < y0 or entry[2] > y1:
                        continue
                    seen.add(entry)
                    found.append(entry)
        return found


def tech_info(block):
    tech = block.getDataBase().getTech()
    info = {}
    for layer in tech.getLayers():
        if layer.getType() != "ROUTING":
            continue
        info[layer.getName()] = {
            "layer": layer,
            "horizontal": layer.getDirection() == "HORIZONTAL",
            "pitch": layer.getPitch(),
            "width": layer.getWidth(),
        }
    return info


# The gap to a clock wire's first free track, by net and layer: the layer's
# spacing, or for a net under a non-default rule (the trunk's double
# spacing on M6 and M7) the first on-grid gap at or beyond the rule's spacing
FIRST_GAP = {}


def first_gap(name, layer, info):
    return FIRST_GAP.get((name, layer), info[layer]["pitch"] - info[layer]["width"])


def clock_segments(index, info):
    """The clock nets' straight wire segments on the judged layers."""
    segments = []
    for net in index.clock_nets:
        rule = net.getNonDefaultRule()
        if rule is not None:
            for layer in JUDGED_LAYERS:
                layer_rule = rule.getLayerRule(info[layer]["layer"])
                spacing = info[layer]["pitch"] - info[layer]["width"]
                if layer_rule is not None and layer_rule.getSpacing() > spacing:
                    steps = -(-(layer_rule.getSpacing() - spacing) // info[layer]["pitch"])
                    FIRST_GAP[(net.getName(), layer)] = spacing + steps * info[layer]["pitch"]
        for layer, x0, y0, x1, y1, kind in wire_shapes(net, None):
            if kind != "wire" or layer not in JUDGED_LAYERS:
                continue
            horizontal = info[layer]["horizontal"]
            length = (x1 - x0) if horizontal else (y1 - y0)
            across = (y1 - y0) if horizontal else (x1 - x0)
            if length <= across:
                continue  # a jog against the layer's direction
            segments.append((net.getName(), layer, x0, y0, x1, y1))
    return segments


def beside(segment, entry, info):
    """Run length and track distance of a shape beside a clock segment."""
    _, layer, x0, y0, x1, y1 = segment
    horizontal = info[layer]["horizontal"]
    pitch = info[layer]["pitch"]
    _, a0, b0, a1, b1, _, _ = entry
    if horizontal:
        run = min(x1, a1) - max(x0, a0)
        gap = max(b0 - y1, y0 - b1)
        offset = (b0 + b1) / 2 - (y0 + y1) / 2
    else:
        run = min(y1, b1) - max(y0, b0)
        gap = max(a0 - x1, x0 - a1)
        offset = (a0 + a1) / 2 - (x0 + x1) / 2
    # Tracks counted from the clock wire's edge and its first free track, so
    # that a trunk wire's neighbour beyond its rule's spacing is on track 1
    tracks = round((gap - first_gap(segment[0], layer, info)) / pitch) + 1 if gap >= 0 else 0
    return run, max(tracks, 1) if gap >= 0 else 0, offset


def window(segment, info, tracks=TRACKS):
    name, layer, x0, y0, x1, y1 = segment
    reach = first_gap(name, layer, info) + tracks * info[layer]["pitch"] - info[layer]["pitch"] // 2
    if info[layer]["horizontal"]:
        return x0, y0 - reach, x1, y1 + reach
    return x0 - reach, y0, x1 + reach, y1


def changed(index_a, index_b, owner, entry):
    """Whether a signal net's shape of one database is absent from the other's."""
    return entry[:5] not in index_b.net_shapes.get(owner, ())


def judged_tracks(segment):
    """How many tracks beside a clock segment the keepout step judges."""
    if MODE == "keepout" and segment[0].startswith(TRUNK_PREFIX):
        return TRUNK_TRACKS
    return TRACKS


def neighbours(segment, index, other_index, info, clock_names):
    """Signal shapes beside a clock segment that the other database lacks."""
    found = []
    limit = judged_tracks(segment)
    for entry in index.query(segment[1], *window(segment, info, limit)):
        owner = entry[6]
        if owner == segment[0] or owner in clock_names or owner.startswith("<") or entry[5] == "power":
            continue
        if entry[5] not in ("wire", "via", "patch"):
            continue
        run, tracks, offset = beside(segment, entry, info)
        if run <= 0 or tracks < 1 or tracks > limit:
            continue
        if not changed(index, other_index, owner, entry):
            continue
        found.append((entry, run, tracks, offset))
    return found


def free_intervals(index, layer, info, track, start, end, margin, ignore_owners=(), ignore_entries=()):
    """Intervals of a track between start and end that no shape comes near."""
    horizontal = info[layer]["horizontal"]
    half = info[layer]["width"] // 2
    spacing = info[layer]["pitch"] - info[layer]["width"]
    if horizontal:
        hits = index.query(layer, start - margin, track - half - spacing + 1, end + margin, track + half + spacing - 1)
    else:
        hits = index.query(layer, track - half - spacing + 1, start - margin, track + half + spacing - 1, end + margin)
    blocked = []
    for entry in hits:
        if entry[6] in ignore_owners or entry in ignore_entries:
            continue
        lo, hi = (entry[1], entry[3]) if horizontal else (entry[2], entry[4])
        blocked.append((lo - margin, hi + margin))
    blocked.sort()
    intervals = []
    cursor = start
    for lo, hi in blocked:
        if lo > cursor:
            intervals.append((cursor, min(lo, end)))
        cursor = max(cursor, hi)
        if cursor >= end:
            break
    if cursor < end:
        intervals.append((cursor, end))
    return [(lo, hi) for lo, hi in intervals if hi > lo]


def main():
    base_db, base = load(setting("CLOCK_NEIGHBOURS_BASE"))
    eco_db, eco = load(setting("CLOCK_NEIGHBOURS_INPUT"))
    output = setting("CLOCK_NEIGHBOURS_OUTPUT")
    report_path = setting("CLOCK_NEIGHBOURS_REPORT")
    keepout_path = setting("CLOCK_NEIGHBOURS_KEEPOUTS")
    dbu = eco.getDbUnitsPerMicron()
    info = tech_info(eco)
    report = []

    keepouts = set()
    if MODE == "shield":
        if not os.path.exists(keepout_path):
            fail(f"no keepout file {keepout_path}")
        with open(keepout_path) as file:
            for line in file:
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.split()
                if len(fields) != 5:
                    fail(f"{keepout_path}: cannot read line '{line.strip()}'")
                keepouts.add((fields[0],) + tuple(int(value) for value in fields[1:]))
        removed = 0
        for obstruction in list(eco.getObstructions()):
            box = obstruction.getBBox()
            layer = box.getTechLayer()
            rect = (layer.getName() if layer else "", box.xMin(), box.yMin(), box.xMax(), box.yMax())
            if rect in keepouts:
                odb.dbObstruction_destroy(obstruction)
                removed += 1
        if removed != len(keepouts):
            fail(f"found {removed} of the {len(keepouts)} keepout obstructions")
        report.append(f"keepout obstructions removed: {removed}")

    base_index = Index(base)
    eco_index = Index(eco)
    clock_names = {net.getName() for net in eco_index.clock_nets}
    base_clocks = {net.getName() for net in base_index.clock_nets}
    if clock_names != base_clocks:
        fail(f"the clock nets differ: {len(clock_names - base_clocks)} only in the revision, "
             f"{len(base_clocks - clock_names)} only in the base")
    segments = clock_segments(eco_index, info)
    base_segments = set(clock_segments(base_index, info))
    moved = [segment for segment in segments if segment not in base_segments]
    report.append(f"clock nets: {len(clock_names)}, straight clock segments: {len(segments)}, "
                  f"of them not in the base: {len(moved)}")
    print(report[-1])

    if MODE == "keepout":
        new_runs = defaultdict(float)
        flagged_segments = defaultdict(set)
        for segment in segments:
            if segment[1] not in KEEPOUT_LAYERS:
                continue
            for entry, run, tracks, offset in neighbours(segment, eco_index, base_index, info, clock_names):
                if entry[5] != "wire":
                    continue
                # Only the part of the run where the base had no signal wire on that track is new load
                layer = segment[1]
                horizontal = info[layer]["horizontal"]
                track = (entry[2] + entry[4]) // 2 if horizontal else (entry[1] + entry[3]) // 2
                lo = max(segment[2], entry[1]) if horizontal else max(segment[3], entry[2])
                hi = min(segment[4], entry[3]) if horizontal else min(segment[5], entry[4])
                new_part = sum(b - a for a, b in free_intervals(base_index, layer, info, track, lo, hi, 0,
                                                                 ignore_owners=("VSS", "VDD")))
                if new_part <= 0:
                    continue
                weight = 1.0 if tracks == 1 else 0.25
                new_runs[(entry[6], segment[0])] += new_part * weight / dbu
                flagged_segments[entry[6]].add(segment)
        per_net = defaultdict(float)
        for (owner, clock), run in new_runs.items():
            per_net[owner] = max(per_net[owner], run)
        moved_nets = sorted(owner for owner, run in per_net.items() if run >= MIN_NEW_RUN_UM)
        report.append(f"new signal neighbours of clock wires: {len(per_net)} nets, "
                      f"{len(moved_nets)} of them beside a clock wire for {MIN_NEW_RUN_UM} um or more")
        print(report[-1])
        for (owner, clock), run in sorted(new_runs.items(), key=lambda item: -item[1]):
            if owner in moved_nets:
                report.append(f"  move {owner} beside {clock}: {run:.2f} um (farther tracks counted a quarter)")
        # Keepouts on the free tracks beside each clock segment that a moved net ran beside
        keep_rects = set()
        moved_set = set(moved_nets)
        for owner in moved_nets:
            for segment in flagged_segments[owner]:
                _, layer, x0, y0, x1, y1 = segment
                horizontal = info[layer]["horizontal"]
                pitch = info[layer]["pitch"]
                half = info[layer]["width"] // 2
                spacing = first_gap(segment[0], layer, info)
                low, high = (y0, y1) if horizontal else (x0, x1)
                start, end = (x0, x1) if horizontal else (y0, y1)
                for side in (-1, 1):
                    for step in range(1, judged_tracks(segment) + 1):
                        # the tracks beside the wire's edges, wide or not
                        if side > 0:
                            track = high + spacing + half + (step - 1) * pitch
                        else:
                            track = low - spacing - half - (step - 1) * pitch
                        for lo, hi in free_intervals(eco_index, layer, info, track, start, end,
                                                     int(END_CLEARANCE_UM * dbu), ignore_owners=moved_set):
                            if hi - lo < pitch:
                                continue
                            if horizontal:
                                rect = (layer, int(lo), track - half, int(hi), track + half)
                            else:
                                rect = (layer, track - half, int(lo), track + half, int(hi))
                            keep_rects.add(rect)
        for owner in moved_nets:
            net = eco.findNet(owner)
            if net is None:
                fail(f"no net {owner}")
            wire = net.getWire()
            if wire is not None:
                odb.dbWire_destroy(wire)
        tech = eco.getDataBase().getTech()
        with open(keepout_path, "w") as file:
            file.write("# Routing obstructions beside clock wires, written by flow/top_eco/clock_neighbours.py\n")
            for rect in sorted(keep_rects):
                layer = tech.findLayer(rect[0])
                odb.dbObstruction_create(eco, layer, rect[1], rect[2], rect[3], rect[4])
                file.write(" ".join(str(value) for value in rect) + "\n")
        report.append(f"nets taken off: {len(moved_nets)}, keepout obstructions: {len(keep_rects)}")
        print(report[-1])

    if MODE == "shield":
        # Lost neighbours: base shapes beside a clock segment that the revision
        # lacks, as runs on their tracks, and each clock net's lost length
        # (a second-track run counted a quarter)
        lost = defaultdict(list)
        lost_length = defaultdict(float)
        unshielded = defaultdict(float)
        for segment in segments:
            if segment not in base_segments:
                continue
            for entry, run, tracks, offset in neighbours(segment, base_index, eco_index, info, clock_names):
                if entry[5] != "wire":
                    continue
                layer = segment[1]
                lost_length[segment[0]] += run * (1.0 if tracks == 1 else 0.25) / dbu
                if layer not in SHIELD_LAYERS:
                    unshielded[layer] += run / dbu
                    continue
                _, _, x0, y0, x1, y1 = segment
                track = (entry[2] + entry[4]) // 2
                lo, hi = max(x0, entry[1]), min(x1, entry[3])
                lost[(layer, track)].append((lo, hi, segment[0], 1.0 if tracks == 1 else 0.25))

        tech = eco.getDataBase().getTech()
        vss = eco.findNet("VSS")
        if vss is None:
            fail("no VSS net")
        swire = odb.dbSWire_create(vss, "ROUTED")
        margin = int(END_CLEARANCE_UM * dbu)
        corner = int(CORNER_CLEARANCE_UM * dbu)
        extend = int(STRAP_REACH_UM * dbu)
        counts = {"drawn": 0, "drawn_um": 0.0, "dropped_um": 0.0}
        restored = defaultdict(float)

        def draw(layer, track, lo, hi, clocks, purpose):
            """Shields on a track over the free parts of lo..hi; returns the length beside."""
            half = info[layer]["width"] // 2
            pitch = info[layer]["pitch"]
            via = tech.findVia(SHIELD_LAYERS[layer])
            if via is None:
                fail(f"no via {SHIELD_LAYERS[layer]}")
            reach = max(box.xMax() for box in via.getBoxes())
            beside_length = 0
            for free_lo, free_hi in free_intervals(eco_index, layer, info, track, lo - extend, hi + extend, margin):
                a, b = max(free_lo, lo), min(free_hi, hi)
                if b - a < MIN_SHIELD_UM * dbu:
                    counts["dropped_um"] += max(0, b - a) / dbu
                    continue
                # One via to a VSS strap under or over the free track, the
                # shield running on past its run to reach the strap
                straps = [entry for entry in eco_index.query(STRAP_LAYER, free_lo, track - half, free_hi,
                                                             track + half)
                          if entry[6] == "VSS" and entry[5] == "power"
                          and entry[2] <= track - pitch and entry[4] >= track + pitch]
                straps = [entry for entry in straps
                          if free_lo + reach + margin <= (entry[1] + entry[3]) // 2 <= free_hi - reach - margin]
                # and no other net's via on the tracks beside, within a cut's spacing
                straps = [entry for entry in straps
                          if not any(other[5] in ("via", "patch") for other in eco_index.query(
                              layer, (entry[1] + entry[3]) // 2 - 100, track - pitch - half,
                              (entry[1] + entry[3]) // 2 + 100, track + pitch + half))]
                if not straps:
                    counts["dropped_um"] += (b - a) / dbu
                    continue
                middle = (a + b) // 2
                strap = min(straps, key=lambda entry: abs((entry[1] + entry[3]) // 2 - middle))
                x_via = (strap[1] + strap[3]) // 2
                core = (a, b)
                a = min(a, x_via - reach - margin)
                b = max(b, x_via + reach + margin)
                # Keep the ends clear of corners on the tracks beside
                corners = eco_index.query(layer, a - corner, track - pitch - half, b + corner, track + pitch + half)
                for _ in range(4):
                    before = (a, b)
                    for entry in corners:
                        for x in (entry[1], entry[3]):
                            if abs(x - a) < corner:
                                a = x + corner
                            if abs(x - b) < corner:
                                b = x - corner
                    if (a, b) == before:
                        break
                length = max(0, min(b, core[1]) - max(a, core[0]))
                if b - a < MIN_SHIELD_UM * dbu or not (a + reach <= x_via <= b - reach):
                    counts["dropped_um"] += length / dbu
                    continue
                odb.dbSBox_create(swire, info[layer]["layer"], int(a), track - half, int(b), track + half, "NONE")
                odb.dbSBox_create(swire, via, x_via, track, "NONE")
                # Later shields keep clear of this one and of its via
                eco_index.add((layer, int(a), track - half, int(b), track + half, "shield"), "VSS")
                for box in via.getBoxes():
                    if box.getTechLayer() is not None and box.getTechLayer().getName() == layer:
                        eco_index.add((layer, x_via + box.xMin(), track + box.yMin(), x_via + box.xMax(),
                                       track + box.yMax(), "via"), "VSS")
                counts["drawn"] += 1
                counts["drawn_um"] += (b - a) / dbu
                beside_length += length
                report.append(f"  shield {layer} y {track / dbu:.3f} x {a / dbu:.3f} to {b / dbu:.3f}, "
                              f"via at x {x_via / dbu:.3f}, {purpose} {' '.join(sorted(clocks))}")
            return beside_length

        # First the lost runs, each track's runs merged
        for (layer, track), runs in sorted(lost.items()):
            runs.sort()
            merged = []
            for lo, hi, clock, weight in runs:
                if merged and lo <= merged[-1][1]:
                    merged[-1][1] = max(merged[-1][1], hi)
                    merged[-1][2][clock] = max(merged[-1][2].get(clock, 0), weight)
                else:
                    merged.append([lo, hi, {clock: weight}])
            for lo, hi, clocks in merged:
                length = draw(layer, track, lo, hi, clocks, "in place of a lost neighbour of")
                for clock, weight in clocks.items():
                    restored[clock] += weight * length / dbu

        # Then, for a clock net whose lost length was not all restored in
        # place (no room, no strap, or a run on M2, M3 or M5), shields on free
        # first tracks beside its own M4 and M6 wires, until the length is made up
        by_net = defaultdict(list)
        for segment in segments:
            if segment[1] in SHIELD_LAYERS:
                by_net[segment[0]].append(segment)
        made_up = 0.0
        for clock, length in sorted(lost_length.items(), key=lambda item: -item[1]):
            deficit = length - restored[clock]
            if deficit < MIN_SHIELD_UM:
                continue
            for segment in sorted(by_net[clock], key=lambda item: -((item[4] - item[2]) + (item[5] - item[3]))):
                if deficit < MIN_SHIELD_UM:
                    break
                _, layer, x0, y0, x1, y1 = segment
                half = info[layer]["width"] // 2
                gap = first_gap(clock, layer, info)
                for track in (y1 + gap + half, y0 - gap - half):
                    if deficit < MIN_SHIELD_UM:
                        break
                    # only as long as the deficit asks
                    hi = min(x1, x0 + int((deficit + 2 * END_CLEARANCE_UM) * dbu))
                    got = draw(layer, track, x0, hi, {clock: 1.0}, "making up the lost length of") / dbu
                    deficit -= got
                    restored[clock] += got
                    made_up += got
        report.insert(1, f"shields drawn: {counts['drawn']}, {counts['drawn_um']:.1f} um, of which "
                         f"{made_up:.1f} um beside clock wires that lost neighbours elsewhere; lost runs on "
                         f"M4 and M6 left without a shield in place: {counts['dropped_um']:.1f} um; lost runs "
                         f"on other layers: " + ", ".join(f"{value:.1f} um on {layer}"
                                                          for layer, value in sorted(unshielded.items())))
        print(report[1])
        left = {clock: lost_length[clock] - restored[clock] for clock in lost_length}
        worst = sorted(left.items(), key=lambda item: -item[1])[:10]
        report.append("clock nets with the most lost length still not restored (um):")
        for clock, value in worst:
            report.append(f"  {value:.1f} of {lost_length[clock]:.1f} beside {clock}")

    odb.write_db(eco_db, output)
    with open(report_path, "w") as file:
        file.write(f"# Clock wire neighbours, {MODE} step, written by flow/top_eco/clock_neighbours.py\n")
        file.write("\n".join(report) + "\n")
    print(f"clock_neighbours.py: {output} written")


main()
