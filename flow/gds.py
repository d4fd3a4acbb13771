# Final GDS

import re
import sys

import pya

lef_files = lefs.split()
cell_files = cells.split()

# Read the DEF with the cells left empty, to be filled from their own GDS
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.map_file = layer_map
lefdef.macro_resolution_mode = 2
lefdef.dbu = 0.001
layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()
print(f"gds: read {design}, top cell {top.name}")

# Fill the cells from the kit's and the SRAM's GDS
for path in cell_files:
    layout.read(path)
    print(f"gds: merged {path}")

# Drop the library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

# Fail on a used cell that is still empty. The SRAM's bit-cell kit has empty cells of its own.
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
empty = []
for index in top.each_child_cell():
    child = layout.cell(index)
    if child.bbox().empty() and not child.name.startswith("VIA_") and not allowed_empty.fullmatch(child.name):
        empty.append(child.name)
if empty:
    print(f"gds: ERROR {len(empty)} cells have no layout, such as {empty[:5]}")
    sys.exit(1)

# Put every pin shape on the metal's drawing datatype too, so that the top's wires meet metal at the pins
copied = 0
for info in layout.layer_infos():
    if info.datatype != 2:
        continue
    pin_layer = layout.layer(info)
    drawing_layer = layout.layer(info.layer, 0)
    pins = pya.Region(top.begin_shapes_rec(pin_layer))
    drawing = pya.Region(top.begin_shapes_rec(drawing_layer))
    missing = pins - drawing
    if not missing.is_empty():
        top.shapes(drawing_layer).insert(missing)
        copied += missing.count()
print(f"gds: {copied} pin shapes copied to drawing")

layout.write(gds)
print(f"gds: wrote {gds}")
