#!/usr/bin/env python3
# Supply grid current density

import argparse
import math
import os
import sys
from collections import defaultdict

# DC limits of the kit, from the SG13G2 Process Specification, Rev. 1.2, section 2.15, Maximum Current Densities.
# The kit states them for 11 years at 105 C (note A.v) and gives no figure at 125 C, so they are used as stated and the
# margin is printed. A wire's limit is in mA per um of width.
WIRE_LIMITS = {"TopMetal1": 15.0, "TopMetal2": 16.0}

# A via's limit is in mA a cut. The technology LEF repeats each figure as DCCURRENTDENSITY AVERAGE, which LEF
# reads in mA/um2 of cut area on a cut layer, so the two disagree. The stricter one is taken, because the kit
# gives no reason to prefer either: (process specification in mA a via, LEF figure, cut side in um).
VIA_LIMITS = {"TopVia1": (1.4, 1.4, 0.42), "TopVia2": (10.0, 10.0, 0.90)}
CUT_LAYERS = {("Metal5", "TopMetal1"): "TopVia1", ("TopMetal1", "TopMetal2"): "TopVia2"}

# Nodes lie on a shape's edge or centre line, so containment allows this much in um
TOLERANCE = 0.005

# The IR run joins a via to the nearest grid node of each layer, up to 2 um outside the via on these layouts, and
# the current files don't name the via. So each via element is charged to every via within this reach in um, which
# can only overstate a via's current where vias lie close together.
VIA_REACH = 5.0

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
          "Node1 Y location", "Current"]


class InputError(Exception):
    pass


def via_limit(cut):
    specification, lef, side = VIA_LIMITS[cut]
    return min(specification, lef * side * side)


# Layout

def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text).split()
            text = []
    if text:
        raise InputError("the DEF ends inside a statement")


def section(lines, name):
    for line in lines:
        if line.startswith(f"END {name}"):
            return
        yield line


def transform(orient, x, y):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


def read_layout(path, nets, wire_layer, cut_layer):
    """Shapes of the nets on the wire layer and vias on the cut layer, in um"""
    scale = None
    die = None
    via_types = {}
    wires = []
    vias = []
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    with open(path) as source:
        lines = iter(source)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) / scale for word in words if word.lstrip("-").isdigit()]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] == "VIAS":
                for words in statements(section(lines, "VIAS")):
                    name, via = read_via(words, scale)
                    via_types[name] = via
            elif words[0] == "PINS":
                for words in statements(section(lines, "PINS")):
                    wires.extend(read_pin(words, scale, nets, wire_layer))
            elif words[0] == "SPECIALNETS":
                for words in statements(section(lines, "SPECIALNETS")):
                    net_wires, net_vias = read_special_net(words, scale, nets, wire_layer, cut_layer, via_types)
                    wires.extend(net_wires)
                    vias.extend(net_vias)
                break
    if scale is None or die is None:
        raise InputError(f"{path} has no UNITS or DIEAREA")
    return die, wires, vias


def read_via(words, scale):
    name = words[1]
    fields = {}
    rects = []
    index = 2
    while index < len(words):
        if words[index] == "+" and index + 1 < len(words):
            key = words[index + 1]
            index += 2
            values = []
            while index < len(words) and words[index] not in ("+", ";"):
                values.append(words[index])
                index += 1
            if key == "RECT":
                rects.append(values)
            else:
                fields[key] = values
        else:
            index += 1
    if "LAYERS" in fields:
        bottom, cut, top = fields["LAYERS"]
        cut_x, cut_y = (float(value) / scale for value in fields["CUTSIZE"])
        space_x, space_y = (float(value) / scale for value in fields["CUTSPACING"])
        rows, columns = (int(value) for value in fields["ROWCOL"])
        enclosure = [float(value) / scale for value in fields["ENCLOSURE"]]
        if "ORIGIN" in fields or "OFFSET" in fields or "PATTERN" in fields:
            raise InputError(f"via {name} has an origin, offset or pattern, which this check does not read")
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        half_x = width / 2 + max(enclosure[0], enclosure[2])
        half_y = height / 2 + max(enclosure[1], enclosure[3])
        return name, {"layers": (bottom, cut, top), "cuts": rows * columns, "half": (half_x, half_y),
                      "array": f"{rows}x{columns}"}
    # A via drawn as rectangles: its cut layer is the one named most often
    layers = defaultdict(list)
    for values in rects:
        numbers = [float(value) / scale for value in values[1:] if value not in ("(", ")")]
        layers[values[0]].append(numbers)
    return name, {"rects": dict(layers)}


def read_pin(words, scale, nets, wire_layer):
    if "NET" not in words or words[words.index("NET") + 1] not in nets:
        return []
    net = words[words.index("NET") + 1]
    shapes = []
    pending = []
    index = 0
    while index < len(words):
        word = words[index]
        if word == "LAYER":
            layer = words[index + 1]
            first = words.index("(", index)
            second = words.index("(", first + 1)
            numbers = [float(words[at]) / scale for at in (first + 1, first + 2, second + 1, second + 2)]
            pending.append((layer, numbers))
            index = second + 4
        elif word in ("PLACED", "FIXED", "COVER"):
            x, y = float(words[index + 2]) / scale, float(words[index + 3]) / scale
            orient = words[index + 5]
            for layer, (x0, y0, x1, y1) in pending:
                if layer != wire_layer:
                    continue
                ax, ay = transform(orient, x0, y0)
                bx, by = transform(orient, x1, y1)
                shapes.append({"net": net, "box": (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)),
                               "kind": "pin"})
            pending = []
            index += 6
        else:
            index += 1
    return shapes


def read_special_net(words, scale, nets, wire_layer, cut_layer, via_types):
    net = words[1]
    if net not in nets:
        return [], []
    wires = []
    vias = []
    layer = None
    width = 0.0
    point = None
    index = 2
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW"):
            if word == "SHIELD":
                index += 1
            layer = words[index + 1]
            width = float(words[index + 2]) / scale
            point = None
            index += 3
        elif word in ("RECT", "POLYGON") and words[index - 1] == "+":
            if words[index + 1] == wire_layer:
                raise InputError(f"net {net} has a {word} shape on {wire_layer}, which this check does not read")
            layer = None
            point = None
            index += 2
        elif word == "(" and layer is not None:
            end = words.index(")", index)
            values = words[index + 1:end]
            x = point[0] if values[0] == "*" else float(values[0]) / scale
            y = point[1] if values[1] == "*" else float(values[1]) / scale
            if point is not None and layer == wire_layer and width > 0:
                wires.append({"net": net, "box": wire_box(point, (x, y), width), "kind": "wire"})
            point = (x, y)
            index = end + 1
        elif word in via_types and point is not None:
            via = via_types[word]
            steps = [(0.0, 0.0)]
            if index + 1 < len(words) and words[index + 1] == "DO":
                count_x, count_y = int(words[index + 2]), int(words[index + 4])
                step_x, step_y = float(words[index + 6]) / scale, float(words[index + 7]) / scale
                steps = [(i * step_x, j * step_y) for i in range(count_x) for j in range(count_y)]
                index += 7
            if "rects" in via and cut_layer in via["rects"]:
                raise InputError(f"via {word} is drawn as rectangles on {cut_layer}, which this check does not read")
            if "layers" in via and via["layers"][1] == cut_layer:
                for step_x, step_y in steps:
                    vias.append({"net": net, "name": word, "centre": (point[0] + step_x, point[1] + step_y), **via})
            if "layers" in via:
                bottom, _, top = via["layers"]
                layer = top if layer == bottom else bottom
            index += 1
        elif word not in via_types and index > 0 and words[index - 1] == ")" and word.isidentifier() \
                and word not in ("NEW", "ROUTED"):
            raise InputError(f"net {net} places via {word}, which the DEF does not define")
        else:
            index += 1
    return wires, vias


def wire_box(start, end, width):
    (x0, y0), (x1, y1) = start, end
    if y0 == y1:
        return (min(x0, x1), y0 - width / 2, max(x0, x1), y0 + width / 2)
    if x0 == x1:
        return (x0 - width / 2, min(y0, y1), x0 + width / 2, max(y0, y1))
    raise InputError(f"a diagonal wire from {start} to {end}")


# Currents

def read_currents(path):
    """Rows of (net, layer0, x0, y0, layer1, x1, y1, amperes)"""
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    rows = []
    with open(path) as source:
        header = source.readline().rstrip("\n").split(",")
        if header != HEADER:
            raise InputError(f"{path}: the first line is not the expected header")
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split(",")
            try:
                if len(fields) != 7 or not fields[0] or not fields[3]:
                    raise ValueError
                values = (fields[0], float(fields[1]), float(fields[2]), fields[3], float(fields[4]),
                          float(fields[5]), float(fields[6]))
                if not all(math.isfinite(value) for value in values[1:3] + values[4:]):
                    raise ValueError
            except ValueError:
                raise InputError(f"{path}:{number}: can't read the line '{line.strip()}'")
            rows.append(values)
    if not rows:
        raise InputError(f"{path} lists no current")
    return rows


# Checks

def inside(box, x, y):
    return box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE


class Grid:
    """Boxes sorted into square cells for lookup by point"""

    def __init__(self, items, box_of, cell=20.0):
        self.cell = cell
        self.cells = defaultdict(list)
        for item in items:
            x0, y0, x1, y1 = box_of(item)
            for i in range(int(x0 // cell), int(x1 // cell) + 1):
                for j in range(int(y0 // cell), int(y1 // cell) + 1):
                    self.cells[(i, j)].append(item)

    def at(self, x, y):
        return self.cells.get((int(x // self.cell), int(y // self.cell)), [])

    def near(self, x, y, reach):
        found = []
        for i in range(int((x - reach) // self.cell), int((x + reach) // self.cell) + 1):
            for j in range(int((y - reach) // self.cell), int((y + reach) // self.cell) + 1):
                found.extend(item for item in self.cells.get((i, j), []) if item not in found)
        return found


def describe(shape):
    x0, y0, x1, y1 = shape["box"]
    if shape["kind"] == "pin":
        return f"pin {x1 - x0:.2f} x {y1 - y0:.2f} um"
    if x1 - x0 >= y1 - y0:
        return f"horizontal {y1 - y0:.2f} um"
    return f"vertical {x1 - x0:.2f} um"


def check_wires(rows, net, layer, wires):
    """Current per um of width of each wire element on the layer"""
    grid = Grid(sorted(wires, key=lambda shape: shape["kind"] == "pin"), lambda shape: shape["box"])
    found = []
    for layer0, x0, y0, layer1, x1, y1, amperes in rows:
        if layer0 != layer or layer1 != layer:
            continue
        horizontal = abs(x1 - x0) >= abs(y1 - y0)
        first = [shape for shape in grid.at(x0, y0) if shape["net"] == net and inside(shape["box"], x0, y0)]
        second = [shape for shape in grid.at(x1, y1) if shape["net"] == net and inside(shape["box"], x1, y1)]
        if not first or not second:
            raise InputError(f"{net} {layer} element ({x0}, {y0}) to ({x1}, {y1}) lies on no shape of the layout")

        def across(shape):
            box = shape["box"]
            return box[3] - box[1] if horizontal else box[2] - box[0]

        # Take the widest shape that holds both ends; across a joint, the narrower side of it
        both = [shape for shape in first if shape in second]
        if both:
            shape = max(both, key=across)
        else:
            shape = min(max(first, key=across), max(second, key=across), key=across)
        milliamperes = abs(amperes) * 1000.0
        density = milliamperes / across(shape)
        found.append({"density": density, "ratio": density / WIRE_LIMITS[layer], "current": milliamperes,
                      "width": across(shape), "where": f"({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f})",
                      "shape": describe(shape), "net": net})
    return found


def check_vias(rows, net, cut, vias):
    """Current a cut of each via of the cut layer, shared evenly between its cuts"""
    lower, upper = next(pair for pair, name in CUT_LAYERS.items() if name == cut)
    candidates = [via for via in vias if via["net"] == net]
    grid = Grid(candidates, lambda via: (via["centre"][0] - via["half"][0], via["centre"][1] - via["half"][1],
                                         via["centre"][0] + via["half"][0], via["centre"][1] + via["half"][1]))
    totals = defaultdict(float)
    resistors = 0
    shared = 0
    for layer0, x0, y0, layer1, x1, y1, amperes in rows:
        if {layer0, layer1} != {lower, upper}:
            continue
        resistors += 1
        near = {}
        for x, y in ((x0, y0), (x1, y1)):
            for via in grid.near(x, y, VIA_REACH):
                half_x, half_y = via["half"]
                centre_x, centre_y = via["centre"]
                gap = math.hypot(max(0.0, abs(x - centre_x) - half_x), max(0.0, abs(y - centre_y) - half_y))
                if gap <= VIA_REACH:
                    near[id(via)] = via
        if not near:
            raise InputError(f"{net} {cut} element ({x0}, {y0}) to ({x1}, {y1}) has no via within {VIA_REACH} um")
        shared += len(near) > 1
        for key in near:
            totals[key] += abs(amperes) * 1000.0
    found = []
    limit = via_limit(cut)
    for via in candidates:
        if id(via) not in totals:
            continue
        per_cut = totals[id(via)] / via["cuts"]
        found.append({"density": per_cut, "ratio": per_cut / limit, "current": totals[id(via)], "cuts": via["cuts"],
                      "where": f"({via['centre'][0]:.2f}, {via['centre'][1]:.2f})", "shape": f"{via['array']} array",
                      "net": net})
    return found, resistors, shared


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True, help="level, for the report")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF of the level")
    parser.add_argument("--ir", required=True, help="folder of the IR run with NET.current.csv")
    parser.add_argument("--layer", required=True, choices=sorted(WIRE_LIMITS))
    parser.add_argument("--via", choices=sorted(VIA_LIMITS), help="cut layer beneath the wires")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--show", type=int, default=5)
    arguments = parser.parse_args()
    name = arguments.name

    def say(text):
        print(f"current density {name}: {text}", flush=True)

    layer, cut = arguments.layer, arguments.via
    say(f"{layer} limit {WIRE_LIMITS[layer]:g} mA/um (process specification and technology LEF agree)")
    if cut:
        specification, lef, side = VIA_LIMITS[cut]
        say(f"{cut} limit {via_limit(cut):.3f} mA a cut: process specification {specification:g} mA a via, technology "
            f"LEF {lef:g} mA/um2 on a {side:g} um cut, {lef * side * side:.3f} mA")

    try:
        say(f"reading {arguments.layout}")
        die, wires, vias = read_layout(arguments.layout, set(arguments.nets), layer, cut)
        say(f"{len(wires)} {layer} shapes and {len(vias)} {cut or 'no'} vias of {' '.join(arguments.nets)}")
        if not wires:
            raise InputError(f"the layout has no {layer} shape of {' '.join(arguments.nets)}")
        if cut and not vias:
            raise InputError(f"the layout has no {cut} via of {' '.join(arguments.nets)}")
        elements = []
        cuts = []
        for net in arguments.nets:
            path = os.path.join(arguments.ir, f"{net}.current.csv")
            rows = read_currents(path)
            if os.path.getmtime(arguments.layout) > os.path.getmtime(path):
                say(f"note, the layout is newer than {path}, so the IR run may have seen an earlier grid")
            found = check_wires(rows, net, layer, wires)
            if not found:
                raise InputError(f"{path} lists no {layer} element")
            elements.extend(found)
            message = f"{net}: {len(rows)} elements in {path}, {len(found)} on {layer}"
            if cut:
                via_found, resistors, shared = check_vias(rows, net, cut, vias)
                if not via_found:
                    raise InputError(f"{path} lists no {cut} element")
                cuts.extend(via_found)
                message += f", {resistors} through {len(via_found)} {cut} vias ({shared} charged to more than one)"
            say(message)
    except InputError as error:
        say(f"FAIL, {error}")
        sys.exit(1)

    # Show the worst of each kind of shape, then the worst overall
    failures = 0
    for kind, found, unit in ((layer, elements, "mA/um"), (cut, cuts, "mA a cut")):
        if not kind:
            continue
        worst = sorted(found, key=lambda item: item["ratio"], reverse=True)
        groups = {}
        for item in worst:
            groups.setdefault(item["shape"], item)
        say(f"worst {kind} element of each shape:")
        for shape, item in sorted(groups.items(), key=lambda entry: -entry[1]["ratio"]):
            print(f"    {item['net']} {shape} at {item['where']}: {item['current']:.4g} mA, "
                  f"{item['density']:.4g} {unit}, {100 * item['ratio']:.2f}% of the limit")
        over = [item for item in worst if item["ratio"] > 1.0]
        say(f"worst {kind} elements:")
        for item in worst[:arguments.show]:
            print(f"    {item['net']} {item['shape']} at {item['where']}: {item['current']:.4g} mA, "
                  f"{item['density']:.4g} {unit}, {100 * item['ratio']:.2f}% of the limit")
        say(f"{kind}: {len(over)} of {len(found)} over the limit, worst at {100 * worst[0]['ratio']:.2f}% of it")
        failures += len(over)

    if failures:
        say(f"FAIL, {failures} elements over their limit")
        sys.exit(1)
    say("PASS")


if __name__ == "__main__":
    main()
