# Active and metal fill

import math
import time
from dataclasses import dataclass, field

import pya

started = time.time()


def report(message):
    print(f"fill: {message} ({time.time() - started:.0f} s)", flush=True)


# Layers of the SG13G2 Layout Rules (Rev. 0.4), section 3, as (layer, datatype)
LAYERS = {
    "Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "TRANS": (26, 0), "NWell": (31, 0), "nBuLay": (32, 0),
    "PWell:block": (46, 21), "NoMetFiller": (160, 0),
    "Metal1": (8, 0), "Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0), "Metal5": (67, 0),
    "TopMetal1": (126, 0), "TopMetal2": (134, 0),
}
PIN = 2
MASK = 20
FILLER = 22
NOFILL = 23
SLIT = 24


@dataclass
class Rule:
    layer: str
    width: tuple
    space: float
    density: tuple
    keepouts: dict
    well_edges: dict = field(default_factory=dict)
    outside_cells: bool = False


# Filler rules of the SG13G2 Layout Rules (Rev. 0.4) in um and percent: smallest and largest filler width, space
# between fillers, global density window, and space to other layers. Activ:filler is section 5.6 (AFil.a1, a, b,
# g, g1, c1, c, e, i, and d on both sides of a well edge), Metal(n):filler 5.18 (MFil.a1, a2, b, c, d) with the
# windows of 5.16 (M1.j, k) and 5.17 (Mn.j, k), TopMetal1:filler 5.23 (TM1Fil.a, a1, b, c, d) with 5.22 (TM1.c, d),
# TopMetal2:filler 5.26 (TM2Fil.a, a1, b, c, d) with 5.25 (TM2.c, d).
def metal_rule(name):
    return Rule(name, (1.0, 5.0), 0.42, (35.0, 60.0), {name: 0.42, "TRANS": 1.0})


def top_metal_rule(name):
    return Rule(name, (5.0, 10.0), 3.0, (25.0, 70.0), {name: 3.0, "TRANS": 4.9})


RULES = [
    Rule("Activ", (1.0, 5.0), 0.42, (35.0, 55.0),
         {"Activ": 0.42, "GatPoly": 1.1, "Cont": 1.1, "TRANS": 1.0, "PWell:block": 1.5},
         well_edges={"NWell": 1.0, "nBuLay": 1.0}, outside_cells=True),
    metal_rule("Metal1"), metal_rule("Metal2"), metal_rule("Metal3"), metal_rule("Metal4"), metal_rule("Metal5"),
    top_metal_rule("TopMetal1"), top_metal_rule("TopMetal2"),
]

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu
threads = int(globals().get("threads", "4"))
block_names = set(globals().get("blocks", "").split())
reserved_band = float(globals().get("tm2_band", "0"))
# A feed-through channel that the level leaves to the level above, as written by the pins stage, takes no fill on the
# layers that it opens
channel_file = globals().get("channel", "")
channel_layers = ("Metal2", "Metal3", "Metal4", "Metal5")
report(f"read {input}, top cell {top.name}")


def microns(value):
    return value * dbu


def units(value):
    return int(round(value / dbu))


# Drawing grid of the SG13G2 Layout Rules, section 3.1
GRID = units(0.005)


def layer_index(name, datatype=None):
    number, drawing = LAYERS[name]
    return layout.layer(number, drawing if datatype is None else datatype)


# Find the die
die = pya.Box()
for info in layout.layer_infos():
    if info.layer == 189:
        die += pya.Region(top.shapes(layout.layer(info))).bbox()
if die.empty():
    die = top.bbox()
die_area = die.area()
report(f"die {microns(die.width()):.2f} x {microns(die.height()):.2f} um")

# Find the blocks. A macro or partition brings its own density, and its outline keeps the level's fill out on
# each layer that it draws or fills on.
blocks = [inst for inst in top.each_inst() if inst.cell.name in block_names]
report(f"{len(blocks)} blocks: {', '.join(sorted({inst.cell.name for inst in blocks})) or 'none'}")


def block_boxes(index, filler):
    boxes = pya.Region()
    for inst in blocks:
        box = inst.cell.bbox_per_layer(index) + inst.cell.bbox_per_layer(filler)
        if not box.empty():
            boxes.insert(box.transformed(inst.cplx_trans))
    return boxes


def block_area(name):
    areas = {}
    for inst in blocks:
        if inst.cell.name not in areas:
            areas[inst.cell.name] = counted(inst.cell.begin_shapes_rec, name).area()
    return sum(areas[inst.cell.name] for inst in blocks)


# Collect the level's own shapes
def own_shapes(index):
    shapes = top.begin_shapes_rec(index)
    if blocks:
        shapes.unselect_cells(sorted({inst.cell_index for inst in blocks}))
    return shapes


# Collect the shapes that the density rules count: drawing and filler, Activ's mask too, less the metals' slits
def counted(shapes_of, name):
    region = pya.Region(shapes_of(layer_index(name))) + pya.Region(shapes_of(layer_index(name, FILLER)))
    if name == "Activ":
        region += pya.Region(shapes_of(layer_index(name, MASK)))
    else:
        region -= pya.Region(shapes_of(layer_index(name, SLIT)))
    return region


# Collect the cell outlines. Sign-off allows no device layer over a placed cell, so Activ:filler keeps off them.
cell_outlines = pya.Region()
for inst in top.each_inst():
    if not inst.cell.bbox_per_layer(layer_index("Activ")).empty():
        cell_outlines.insert(inst.bbox())
report(f"{cell_outlines.count()} cell outlines")


# Find where a layer's filler may go, tile by tile. Each tile gives up half the filler space at its edges, so that
# squares in neighbouring tiles keep the full space.
def fill_area(rule):
    margin = max(rule.keepouts.values())
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.tile_size(200.0, 200.0)
    processor.tile_border(2 * margin, 2 * margin)

    # The top's TopMetal2 pairs cross a partition near its north and south edges: leave that band to the top
    allowed = pya.Region(die).sized(-units(margin)) - block_boxes(layer_index(rule.layer), layer_index(rule.layer, FILLER)).sized(units(margin))
    if rule.layer == "TopMetal2" and reserved_band > 0:
        band = units(reserved_band + rule.space)
        allowed -= pya.Region(pya.Box(die.left, die.bottom, die.right, die.bottom + band))
        allowed -= pya.Region(pya.Box(die.left, die.top - band, die.right, die.top))
    if channel_file and rule.layer in channel_layers:
        with open(channel_file) as handle:
            x0, y0, x1, y1 = (units(float(value)) for value in handle.read().split())
        allowed -= pya.Region(pya.Box(x0, y0, x1, y1)).sized(units(rule.space))
    processor.input("allowed", allowed)

    blocked = []
    if rule.outside_cells:
        processor.input("cells", cell_outlines)
        blocked.append("cells")
    inputs = 0
    for name, distance in rule.keepouts.items():
        indexes = [layer_index(name)]
        if LAYERS[name][1] == 0:
            indexes.append(layer_index(name, PIN))
        for index in indexes:
            processor.input(f"keep{inputs}", own_shapes(index))
            blocked.append(f"keep{inputs}.sized({units(distance)})")
            inputs += 1
    for name, distance in rule.well_edges.items():
        processor.input(f"well{inputs}", own_shapes(layer_index(name)))
        blocked.append(f"(well{inputs}.merged.sized({units(distance)}) - well{inputs}.merged.sized({-units(distance)}))")
        inputs += 1
    exclusions = [layer_index(rule.layer, NOFILL), layer_index(rule.layer, SLIT)]
    if rule.layer != "Activ":
        exclusions.append(layer_index("NoMetFiller"))
    for index in exclusions:
        processor.input(f"exclude{inputs}", own_shapes(index))
        blocked.append(f"exclude{inputs}")
        inputs += 1

    area = pya.Region()
    processor.output("area", area)
    processor.queue(f"_output(area, (_tile.sized({-units(rule.space / 2)}) & allowed) - ({' + '.join(blocked)}))")
    processor.execute(f"fill area of {rule.layer}")
    return area


# Fill a region with squares, and return them with the part of the region left free
def squares(region, size, gap, index):
    cell = layout.create_cell("fill_square")
    cell.shapes(index).insert(pya.Box(0, 0, size, size))
    scratch = layout.create_cell("fill_scratch")
    left = pya.Region()
    pitch = size + gap

    # The placer picks each polygon's own origin, which can lie off the drawing grid, so fill one grid step inside
    # the area and then move each square down and to the left onto the grid
    scratch.fill_region_multi(region.sized(-GRID), cell.cell_index(), pya.Box(0, 0, size, size), pya.Vector(pitch, 0),
                              pya.Vector(0, pitch), pya.Vector(gap, gap), left, pya.Box())
    scratch.flatten(True)
    placed = pya.Region()
    for shape in scratch.shapes(index).each():
        box = shape.bbox()
        placed.insert(box.moved(-(box.left % GRID), -(box.bottom % GRID)))
    layout.delete_cell(scratch.cell_index())
    if layout.has_cell("fill_square"):
        layout.delete_cell(cell.cell_index())
    return placed, region - placed.sized(gap)


# Keep an evenly spread share of the squares
def thinned(region, keep):
    boxes = sorted((polygon.bbox() for polygon in region.each()), key=lambda box: (box.bottom, box.left))
    kept = pya.Region()
    for number, box in enumerate(boxes):
        if math.floor((number + 1) * keep) > math.floor(number * keep):
            kept.insert(box)
    return kept


# Fill each layer whose own density lies under the rule's minimum: large squares, then small squares in what is
# left, both at the rule's space. Where that passes the middle of the density window, small squares are dropped
# first, because they sit in the narrow gaps beside wires and add the most capacitance, then large ones.
results = []
for rule in RULES:
    index = layer_index(rule.layer)
    filler = layout.layer(LAYERS[rule.layer][0], FILLER)
    outlines = block_boxes(index, filler).merged()
    own_area = die_area - outlines.area()
    own = (counted(own_shapes, rule.layer) - outlines).area()
    low, high = rule.density
    before = 100.0 * own / own_area
    blocks_area = block_area(rule.layer)
    if before >= low:
        report(f"{rule.layer} {before:.2f}% of the own area, within {low:.0f} to {high:.0f}%: no fill")
        results.append((rule.layer, own + blocks_area, 0))
        continue

    area = fill_area(rule)
    report(f"{rule.layer} {before:.2f}% of the own area, {100.0 * area.area() / own_area:.2f}% free for fill")
    space = units(rule.space)
    large, rest = squares(area, units(rule.width[1]), space, filler)
    small, _ = squares(rest, units(rule.width[0]), space, filler)

    # Drop one square of each pair closer than the rule's space, which the passes leave now and then where fill of
    # different origins meets
    crowded = (large + small).space_check(space).second_edges()
    if not crowded.is_empty():
        report(f"{rule.layer} {crowded.count()} pairs of squares under the filler space, one of each dropped")
        large = large.not_interacting(crowded)
        small = small.not_interacting(crowded)

    # Thin to the middle of the window
    excess = own + large.area() + small.area() - (low + high) / 200.0 * own_area
    for kind in ("small", "large"):
        region = small if kind == "small" else large
        if excess <= 0 or region.is_empty():
            continue
        kept = thinned(region, max(0.0, 1.0 - excess / region.area()))
        excess -= region.area() - kept.area()
        report(f"{rule.layer} kept {kept.count()} of {region.count()} {kind} squares")
        if kind == "small":
            small = kept
        else:
            large = kept

    top.shapes(filler).insert(large)
    top.shapes(filler).insert(small)
    added = large.area() + small.area()
    report(f"{rule.layer} {large.count()} squares of {rule.width[1]:.2f} um and {small.count()} of "
           f"{rule.width[0]:.2f} um, {100.0 * (own + added) / own_area:.2f}% of the own area")
    results.append((rule.layer, own + blocks_area, added))

# Report the global densities, blocks included
report("global density before and after fill:")
for name, drawn, added in results:
    print(f"fill:   {name:10s} {100.0 * drawn / die_area:6.2f}% {100.0 * (drawn + added) / die_area:6.2f}%")

# Write the GDS without a date, so that the same layout gives the same file
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds, options)
report(f"wrote {gds}")
