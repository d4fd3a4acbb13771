# Top GDS

import sys

import pya


def fail(message):
    print(f"top gds: ERROR {message}")
    sys.exit(1)


# Read the DEF with every cell and partition left empty, to be filled from its own GDS
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.map_file = layer_map
lefdef.macro_resolution_mode = 2
lefdef.dbu = 0.001
layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()
print(f"top gds: read {design}, top cell {top.name}")

# Fill the empty cells from the kit's cells, the partition and the SRAM. A cell that is already drawn keeps its
# layout, so the kit's cells inside the partition's GDS are shared with the top's.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in cells.split() + blocks.split():
    before = layout.cells()
    layout.read(path, merge)
    print(f"top gds: merged {path}, {layout.cells() - before} new cells")

# Check that the partition's own copies of shared cells match the kit's
for path in blocks.split():
    block = pya.Layout()
    block.read(path)
    for cell in block.each_cell():
        if cell.name.startswith("VIA_") or cell.bbox().empty():
            continue
        ours = layout.cell(cell.name)
        if ours is not None and ours.dbbox() != cell.dbbox():
            fail(f"cell {cell.name} of {path} differs from the one merged before it")

# Drop the library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

# Fail on a used cell that is still empty, apart from the SRAM's empty bit-cell kit cells
empty = []
for index in top.called_cells():
    child = layout.cell(index)
    if child.bbox().empty() and not child.name.startswith("VIA_") and "_BITKIT_" not in child.name:
        empty.append(child.name)
if empty:
    fail(f"{len(empty)} cells have no layout, such as {empty[:5]}")

# Count the partitions placed
partitions = [inst for inst in top.each_inst() if inst.cell.name == partition]
print(f"top gds: {len(partitions)} instances of {partition}")
if len(partitions) != 4:
    fail(f"expected four instances of {partition}")

# Put each of the top's own pin shapes on the metal's drawing datatype too, so that the wires meet metal at the pins
copied = 0
for info in layout.layer_infos():
    if info.datatype != 2:
        continue
    pins = pya.Region(top.shapes(layout.layer(info)))
    drawing_layer = layout.layer(info.layer, 0)
    missing = pins - pya.Region(top.begin_shapes_rec(drawing_layer))
    if not missing.is_empty():
        top.shapes(drawing_layer).insert(missing)
        copied += missing.count()
print(f"top gds: {copied} pin shapes copied to drawing")

layout.write(gds)
print(f"top gds: wrote {gds}")
