# Clock trunk sizing

import argparse
import gzip
import math
import os
import re
import sys

LN9 = math.log(9.0)


def fail(message):
    sys.exit(f"trunk_sizing: {message}")


def read_text(path):
    if not os.path.exists(path):
        fail(f"missing {path}")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# Layer geometry from the technology LEF and the deck's width rules
def read_layers(lef_path, deck_path):
    lef = read_text(lef_path)
    deck = read_text(deck_path)
    layers = {}
    for name in ("M4", "M5", "M6", "M7"):
        body = re.search(rf"^LAYER {name}\n(.*?)^END {name}", lef, re.S | re.M)
        if not body:
            fail(f"no layer {name} in {lef_path}")
        text = body.group(1)
        width = float(re.search(r"^\s*WIDTH ([\d.]+)", text, re.M).group(1))
        spacing = float(re.search(r"^\s*SPACING ([\d.]+)", text, re.M).group(1))
        direction = re.search(r"DIRECTION (\w+)", text).group(1)
        table = [float(v) for v in re.search(r"WIDTHTABLE ([\d. ]+);", text).group(1).split()]
        wide = re.search(r"WIDTH ([\d.]+) ([\d.]+) ;", text)
        maximum = re.search(rf'{name}\.W\.2 : Max\. \w+ width of {name} : (\d+)nm', deck)
        if not re.search(rf'"{name}\.W\.3"', deck) or not maximum or not wide:
            fail(f"no width rules for {name}")
        multiples = []
        for entry in table:
            multiple = round(entry / width)
            if entry <= int(maximum.group(1)) / 1000.0 and multiple % 2 == 1:
                multiples.append(multiple)
        layers[name] = {
            "width": width, "spacing": spacing, "direction": direction,
            "multiples": multiples, "wide_spacing": float(wide.group(2)),
        }
    return layers


# Per-um resistance and capacitance from the extraction rules
# Each layer uses the table with metal on both neighbouring layers, the
# densest context the rules describe. Columns are spacing, coupling to each
# neighbour and ground capacitance (pF/um), and the rules hold one width only.
def read_rcx(path, layers):
    text = read_text(path)
    for name, layer in layers.items():
        index = int(name[1:])
        resistance = re.search(rf"^Metal {index} RESOVER 0\nDIST count \d+ width [\d.]+\n(.*?)\n", text, re.M)
        block = re.search(rf"^Metal {index} OVER {index - 1} UNDER {index + 1}\nDIST count \d+ width ([\d.]+)\n(.*?)END DIST",
                          text, re.S | re.M)
        widths = re.search(rf"^Metal {index} RESOVER\nWIDTH Table (\d+) entries", text, re.M)
        if not resistance or not block or not widths:
            fail(f"no extraction tables for {name} in {path}")
        layer["rcx_widths"] = int(widths.group(1))
        layer["r"] = float(resistance.group(1).split()[3]) * 1000.0
        rows = [[float(v) for v in line.split()] for line in block.group(2).strip().splitlines()]
        layer["cap_table"] = [(row[0], row[1] * 1000.0, row[2] * 1000.0) for row in rows]


# Per-um values the flow's placement and routing estimates use
def read_set_rc(path):
    values = {}
    for match in re.finditer(r"set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)", read_text(path)):
        values[match.group(1)] = (float(match.group(2)) * 1000.0, float(match.group(3)))
    return values


def interpolate(x, points):
    if x <= points[0][0]:
        return points[0][1]
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if x <= x1:
            return y0 + (y1 - y0) * (x - x0) / (x1 - x0)
    return points[-1][1]


# Capacitance per um with both neighbours at the given clearance
# Past the last spacing with coupling the rules fold the neighbours into the
# ground term, so the largest ground value from there on is taken.
def wire_cap(layer, clearance):
    table = layer["cap_table"]
    coupling = interpolate(clearance, [(s, cc) for s, cc, _ in table])
    coupled = [row for row in table if row[1] > 0]
    if clearance > coupled[-1][0]:
        ground = max(cg for s, cc, cg in table if cc == 0)
        coupling = 0.0
    else:
        ground = interpolate(clearance, [(s, cg) for s, _, cg in table])
    return ground + 2.0 * coupling, ground, coupling


# Wire model for one rule
# extracted: what the sign-off extraction gives, whatever the width.
# scaled: R ~ 1/w, C = w * area part + the edges, with the area part taken as
# the ground term at minimum spacing, where the neighbours take the fringe.
def wire_rc(layer, multiple, clearance, scaled):
    total, _, _ = wire_cap(layer, clearance)
    if not scaled:
        return layer["r"], total
    area = wire_cap(layer, layer["spacing"])[1]
    return layer["r"] / multiple, total + (multiple - 1) * area


# Liberty tables
def read_liberty(path, cells):
    text = read_text(path)
    found = {}
    for name in cells:
        start = text.find(f"cell ({name})")
        if start < 0:
            fail(f"no cell {name} in {path}")
        end = text.find("\n  cell (", start + 1)
        body = text[start:end if end > 0 else len(text)]
        pin = re.search(r"pin \((A)\) \{.*?capacitance : ([\d.]+);", body, re.S)
        tables = {}
        for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
            match = re.search(rf"{kind} \(\w+\) \{{\s*index_1 \(\"([^\"]+)\"\);\s*index_2 \(\"([^\"]+)\"\);\s*values \((.*?)\);", body, re.S)
            if not match:
                fail(f"no {kind} for {name} in {path}")
            slews = [float(v) for v in match.group(1).split(",")]
            loads = [float(v) for v in match.group(2).split(",")]
            rows = [[float(v) for v in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", match.group(3))]
            tables[kind] = (slews, loads, rows)
        inverting = "negative_unate" in body
        found[name] = {"cap": float(pin.group(2)), "tables": tables, "inverting": inverting, "area": float(re.search(r"area : ([\d.]+)", body).group(1))}
    return found


def lookup(table, slew, load):
    slews, loads, rows = table

    def bracket(axis, value):
        index = max(0, min(len(axis) - 2, next((i - 1 for i, v in enumerate(axis) if v >= value), len(axis) - 1)))
        return index, (value - axis[index]) / (axis[index + 1] - axis[index])

    i, u = bracket(slews, slew)
    j, v = bracket(loads, load)
    return ((1 - u) * (1 - v) * rows[i][j] + u * (1 - v) * rows[i + 1][j]
            + (1 - u) * v * rows[i][j + 1] + u * v * rows[i + 1][j + 1])


# One driver and its branches
# Each branch is (R, C, load at its end). The gate is looked up at the whole
# load, which leaves out resistive shielding and overstates its delay. The
# wire adds 0.38 RC of its own and 0.69 R times the pin load at its end, and
# its slew is ln 9 times its Elmore delay, added to the gate's in quadrature.
def stage(cell, edge, slew_in, branches):
    load = sum(c + pin for _, c, pin in branches)
    gate = lookup(cell["tables"][f"cell_{edge}"], slew_in, load)
    gate_slew = lookup(cell["tables"][f"{edge}_transition"], slew_in, load)
    results = []
    for resistance, capacitance, pin in branches:
        wire = 0.38 * resistance * capacitance * 1e-3 + 0.69 * resistance * pin * 1e-3
        elmore = resistance * (capacitance / 2.0 + pin) * 1e-3
        results.append((gate, wire, math.hypot(gate_slew, LN9 * elmore)))
    return load, results


# Uniform repeater chain at its settled input slew
def chain(cell, r, c, step):
    results = {}
    for edge in ("rise", "fall"):
        slew = 40.0
        for _ in range(50):
            _, [(gate, wire, slew_out)] = stage(cell, edge, slew, [(r * step, c * step, cell["cap"])])
            if abs(slew_out - slew) < 0.01:
                break
            slew = slew_out
        results[edge] = (gate, wire, slew)
    worst = max(results.values(), key=lambda item: item[0] + item[1])
    delay = worst[0] + worst[1]
    return {"gate": worst[0], "wire": worst[1], "slew": max(v[2] for v in results.values()),
            "per_100": delay / step * 100.0, "delay": delay}


# Top geometry as the flow's floorplan derives it
def geometry(slice_width, slice_height, channel, margin):
    pitch = round((slice_width + channel) / 0.432) * 0.432
    width = 3 * pitch + slice_width + 2 * margin
    spine = round((width / 2 - 2 * margin - 2 * slice_height) / 0.27) * 0.27
    height = 2 * slice_height + spine + 2 * margin
    core_left = margin
    spine_bottom = margin + slice_height
    spine_middle = spine_bottom + spine / 2.0
    taps = [core_left + column * pitch + slice_width / 2.0 for column in range(4)]
    return {
        "width": width, "height": height, "pitch": pitch, "spine": spine,
        "pin": (core_left / 2.0, 0.0), "entry": (core_left + 1.0, spine_bottom + 2.0),
        "centre": (width / 2.0, spine_middle), "halves": [(taps[0] + taps[1]) / 2.0, (taps[2] + taps[3]) / 2.0],
        "taps": taps, "spine_middle": spine_middle, "slice_reach": spine / 2.0,
    }


def count_for(length, step):
    return max(1, math.ceil(length / step))


# Pin to slice clock pin along the trunk that clock_trunk.tcl builds
# Horizontal runs use the horizontal layer and vertical runs the vertical one.
# Buffers sit every length/count along each run and at its end, so the buffer
# at a branch point drives the first piece of every branch.
def trunk_path(shape, cell, driver, horizontal, vertical, step, slice_pin, edge):
    rh, ch = horizontal
    rv, cv = vertical
    pin_x, pin_y = shape["pin"]
    entry_x, entry_y = shape["entry"]
    centre_x, middle = shape["centre"]
    half_x = shape["halves"][1]
    tap_x = shape["taps"][3]
    rows = []
    arrival = 0.0
    slew = 5.0

    # Port driver to the root buffer, north in the core margin
    first = (entry_y - pin_y) * rv + (entry_x - pin_x) * rh, (entry_y - pin_y) * cv + (entry_x - pin_x) * ch
    load, [(gate, wire, slew)] = stage(driver, edge, slew, [(first[0], first[1], cell["cap"])])
    arrival += gate + wire
    rows.append(("port driver to root", entry_y - pin_y + entry_x - pin_x, load, gate, wire, slew, arrival))

    def run(label, length_h, length_v, fanout):
        nonlocal arrival, slew
        length = length_h + length_v
        count = count_for(length, step)
        piece = length / count
        for index in range(1, count + 1):
            start, stop = piece * (index - 1), piece * index
            horizontal_part = max(0.0, min(stop, length_h) - min(start, length_h))
            resistance = horizontal_part * rh + (piece - horizontal_part) * rv
            capacitance = horizontal_part * ch + (piece - horizontal_part) * cv
            if index == 1:
                branches = [(resistance, capacitance, cell["cap"])] * fanout
            else:
                branches = [(resistance, capacitance, cell["cap"])]
            load, [(gate, wire, slew_out), *_] = stage(cell, edge, slew, branches)
            arrival += gate + wire
            slew = slew_out
            rows.append((f"{label} {index}/{count}", piece, load, gate, wire, slew, arrival))

    run("root to centre", centre_x - entry_x, middle - entry_y, 1)
    run("centre to half", half_x - centre_x, 0.0, 2)

    # Half point to the tap: the half net feeds a tap chain and a slice chain
    # to each of its two columns, which share a wire each way
    length = tap_x - half_x
    count = count_for(length, step)
    piece = length / count
    branches = [(piece * rh, piece * ch, 2 * cell["cap"])] * 2
    load, [(gate, wire, slew), *_] = stage(cell, edge, slew, branches)
    arrival += gate + wire
    rows.append((f"half to tap 1/{count}", piece, load, gate, wire, slew, arrival))
    for index in range(2, count + 1):
        load, [(gate, wire, slew)] = stage(cell, edge, slew, [(piece * rh, piece * ch, cell["cap"])])
        arrival += gate + wire
        rows.append((f"half to tap {index}/{count}", piece, load, gate, wire, slew, arrival))

    # Slice buffer at the tap to the two slice clock pins of its column
    reach = shape["slice_reach"]
    load, [(gate, wire, slew), *_] = stage(cell, edge, slew, [(reach * rv, reach * cv, slice_pin)] * 2)
    arrival += gate + wire
    rows.append(("tap to slice pins", reach, load, gate, wire, slew, arrival))
    total = (entry_y - pin_y + entry_x - pin_x) + (centre_x - entry_x) + (middle - entry_y) + (half_x - centre_x) + length + reach
    return rows, total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--slice-size", nargs=2, type=float, default=[193.5, 129.1], metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--slice-lib", default="build/slice/ahc_slice_slow.lib")
    parser.add_argument("--channel", type=float, default=10.0)
    parser.add_argument("--margin", type=float, default=2.16)
    parser.add_argument("--sdc", default="constraints/ahc_cluster.sdc")
    parser.add_argument("--target", type=float, default=33.0, help="ps per 100 um at SS")
    parser.add_argument("--slew-limit", type=float, default=50.0, help="ps at a repeater input at SS")
    arguments = parser.parse_args()
    platform = arguments.platform

    # Read the kit
    layers = read_layers(os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"), os.path.join(platform, "drc", "asap7.lydrc"))
    read_rcx(os.path.join(platform, "rcx_patterns.rules"), layers)
    set_rc = read_set_rc(os.path.join(platform, "setRC.tcl"))
    library_dir = os.path.join(platform, "lib", "NLDM")
    slvt = [f for f in os.listdir(library_dir) if re.match(r"asap7sc7p5t_INVBUF_SLVT_SS_.*\.lib\.gz$", f)]
    rvt = [f for f in os.listdir(library_dir) if re.match(r"asap7sc7p5t_INVBUF_RVT_SS_.*\.lib\.gz$", f)]
    if len(slvt) != 1 or len(rvt) != 1:
        fail(f"expected one SLVT and one RVT INVBUF SS library in {library_dir}")
    names = ["BUFx4_ASAP7_75t_SL", "BUFx6f_ASAP7_75t_SL", "BUFx8_ASAP7_75t_SL", "BUFx12f_ASAP7_75t_SL",
             "BUFx16f_ASAP7_75t_SL", "BUFx24_ASAP7_75t_SL"]
    cells = read_liberty(os.path.join(library_dir, slvt[0]), names)
    driving = re.search(r"set_driving_cell -lib_cell (\S+)", read_text(arguments.sdc))
    if not driving:
        fail(f"no set_driving_cell in {arguments.sdc}")
    driver = read_liberty(os.path.join(library_dir, rvt[0]), [driving.group(1)])[driving.group(1)]
    slice_view = read_text(arguments.slice_lib)
    slice_pin = re.search(r'pin\("core_clk"\) \{.*?capacitance : ([\d.]+);', slice_view, re.S)
    if not slice_pin:
        fail(f"no core_clk capacitance in {arguments.slice_lib}")
    slice_pin = float(slice_pin.group(1))

    print(f"Kit: {platform}")
    print(f"Liberty: {slvt[0]}, port driver {driving.group(1)} from {rvt[0]}, slice clock pin {slice_pin:.2f} fF")
    print()
    print("Layer data (R in ohm/um, C in fF/um; extraction rules have "
          + ", ".join(f"{n} {l['rcx_widths']}" for n, l in layers.items()) + " width entries)")
    print(f"{'layer':6}{'dir':6}{'width':>7}{'odd table widths':>20}{'R rcx':>8}{'R setRC':>9}{'C setRC':>9}"
          f"{'C rcx 1x sp':>12}{'2x sp':>8}{'3x sp':>8}{'4x sp':>8}{'5x sp':>8}")
    for name, layer in layers.items():
        caps = [wire_cap(layer, k * layer["spacing"])[0] for k in (1, 2, 3, 4, 5)]
        print(f"{name:6}{layer['direction'][0]:6}{layer['width']:7.3f}{str(layer['multiples']):>20}{layer['r']:8.2f}"
              f"{set_rc[name][0]:9.2f}{set_rc[name][1]:9.4f}" + "".join(f"{c:8.4f}" if i else f"{c:12.4f}" for i, c in enumerate(caps)))
    print()

    # Candidates: layer, width, clearance, buffer, best step
    print("Uniform chains at SS, rising or falling edge whichever is slower, step in um, slew at the repeater input")
    print(f"{'layer':6}{'width':>6}{'space':>6}{'model':>10}{'R':>7}{'C':>8}{'buffer':>22}{'step':>6}{'gate':>7}{'wire':>7}{'slew':>7}{'ps/100um':>10}")
    for name, layer in layers.items():
        for multiple in (1, 5, 9):
            if multiple not in layer["multiples"]:
                continue
            for spacing_multiple in (2, 3, 4, 5):
                clearance = spacing_multiple * layer["spacing"]
                if multiple > 1:
                    clearance = max(clearance, layer["wide_spacing"])
                for scaled in (False, True):
                    if multiple == 1 and scaled:
                        continue
                    r, c = wire_rc(layer, multiple, clearance, scaled)
                    for buffer_name, cell in cells.items():
                        feasible = []
                        for step in range(40, 401, 5):
                            result = chain(cell, r, c, float(step))
                            if result["slew"] <= arguments.slew_limit:
                                feasible.append((result["per_100"], step, result))
                        if not feasible:
                            continue
                        per_100, step, result = min(feasible)
                        if spacing_multiple in (2, 4) and multiple in (1, 5):
                            model = "scaled" if scaled else "extracted"
                            print(f"{name:6}{multiple:5}x{spacing_multiple:5}x{model:>10}{r:7.2f}{c:8.4f}{buffer_name:>22}{step:6d}"
                                  f"{result['gate']:7.1f}{result['wire']:7.1f}{result['slew']:7.1f}{per_100:10.1f}")
    print()

    # Choose the design on the whole trunk
    # The extraction does not see the width, so every design is timed at
    # minimum width. The router must keep the trunk on M6 and M7; M4 and M5
    # are shown for the case where it does not.
    shape = geometry(arguments.slice_size[0], arguments.slice_size[1], arguments.channel, arguments.margin)

    def pair_rc(pair, spacing_multiple):
        return [wire_rc(layers[name], 1, spacing_multiple * layers[name]["spacing"], False) for name in pair]

    def whole_trunk(cell, step, spacing_multiple, pair):
        horizontal, vertical = pair_rc(pair, spacing_multiple)
        worst = None
        for edge in ("rise", "fall"):
            rows, total = trunk_path(shape, cell, driver, horizontal, vertical, float(step), slice_pin, edge)
            slew = max(row[5] for row in rows[1:])
            if worst is None or rows[-1][6] > worst[0]:
                worst = (rows[-1][6], max(slew, worst[1]) if worst else slew, rows, total)
            else:
                worst = (worst[0], max(slew, worst[1]), worst[2], worst[3])
        return worst

    def buffer_count(step):
        centre_x, middle = shape["centre"]
        entry_x, entry_y = shape["entry"]
        return (1 + count_for(centre_x - entry_x + middle - entry_y, step)
                + 2 * count_for(shape["halves"][1] - centre_x, step) + 8 * count_for(shape["taps"][3] - shape["halves"][1], step))

    print(f"Whole trunk on M6 and M7 at minimum width, best step per buffer and spacing, slew at most {arguments.slew_limit:.0f} ps")
    print(f"{'space':>6}{'buffer':>22}{'step':>6}{'buffers':>8}{'max slew':>9}{'slice pin':>10}{'on M4/M5':>10}")
    choices = []
    for spacing_multiple in (2, 3, 4, 5):
        for buffer_name, cell in cells.items():
            feasible = []
            for step in range(60, 301, 5):
                arrival, slew, rows, total = whole_trunk(cell, step, spacing_multiple, ("M6", "M7"))
                if slew <= arguments.slew_limit:
                    feasible.append((round(arrival, 3), step, step, slew))
            if not feasible:
                continue
            arrival, _, step, slew = min(feasible)
            lower = whole_trunk(cell, step, spacing_multiple, ("M4", "M5"))[0]
            choices.append((arrival, spacing_multiple, buffer_name, step, slew))
            print(f"{spacing_multiple:5}x{buffer_name:>22}{step:6d}{buffer_count(step):8d}{slew:9.1f}{arrival:10.1f}{lower:10.1f}")
    if not choices:
        fail("no design keeps the slew limit")

    # Fewest buffers among the designs within 1 ps of the fastest, then the
    # smaller spacing and the smaller buffer
    fastest = min(choice[0] for choice in choices)
    near = [choice for choice in choices if choice[0] <= fastest + 1.0]
    arrival, spacing_multiple, buffer_name, step, slew = min(
        near, key=lambda item: (buffer_count(item[3]), item[1], cells[item[2]]["area"]))
    cell = cells[buffer_name]
    print()
    centre_x, middle = shape["centre"]
    entry_x, entry_y = shape["entry"]
    piece = (centre_x - entry_x + middle - entry_y) / count_for(centre_x - entry_x + middle - entry_y, step)
    print(f"Chosen: {buffer_name} at most {step} um apart, minimum width, spacing {spacing_multiple}x the minimum on M6 and M7")
    print(f"A chain of the longest piece, {piece:.1f} um, on each layer:")
    for name, layer in layers.items():
        r, c = wire_rc(layer, 1, spacing_multiple * layer["spacing"], False)
        result = chain(cell, r, c, piece)
        step_r, step_c = r * piece, c * piece
        print(f"  {name}: R {step_r:.0f} ohm, C {step_c:.2f} fF + pin {cell['cap']:.2f} fF; gate {result['gate']:.1f} ps "
              f"+ 0.38 x {step_r:.0f} x {step_c:.2f} + 0.69 x {step_r:.0f} x {cell['cap']:.2f} = {result['wire']:.1f} ps; "
              f"{result['per_100']:.1f} ps per 100 um, input slew {result['slew']:.1f} ps")
    print()

    # Whole trunk on the new outline
    print(f"Outline {shape['width']:.2f} x {shape['height']:.2f} um, spine {shape['spine']:.2f} um, "
          f"column pitch {shape['pitch']:.3f} um, {buffer_count(step)} trunk buffers")
    for label, pair in (("M6 and M7", ("M6", "M7")), ("M4 and M5", ("M4", "M5"))):
        worst_arrival, _, worst_rows, total = whole_trunk(cell, step, spacing_multiple, pair)
        print(f"Pin to slice clock pin on {label} ({total:.0f} um of trunk, the same to every slice clock pin), slower edge:")
        print(f"  {'stage':24}{'um':>8}{'load fF':>9}{'gate':>7}{'wire':>7}{'slew':>7}{'arrival':>9}")
        for name, length, load, gate, wire, slew, arrival in worst_rows:
            print(f"  {name:24}{length:8.1f}{load:9.2f}{gate:7.1f}{wire:7.1f}{slew:7.1f}{arrival:9.1f}")
        print(f"  arrival at every slice clock pin {worst_arrival:.1f} ps, {worst_arrival / total * 100:.1f} ps per 100 um")
    print()
    print(f"TOP_TRUNK_BUFFER = {buffer_name}")
    print(f"TOP_TRUNK_STEP = {step}")
    print(f"TOP_TRUNK_SPACING = {spacing_multiple}")


if __name__ == "__main__":
    main()
