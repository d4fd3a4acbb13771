# Fill squares as text

import pya

# Routing layers of the technology LEF by their GDS layer in the SG13G2 Layout Rules (Rev. 0.4), section 3
ROUTING = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1", 134: "TopMetal2"}
FILLER = 22

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()

# Write the top cell's own filler, one square a line in database units
count = 0
with open(shapes, "w") as listing:
    for number, name in ROUTING.items():
        index = layout.find_layer(number, FILLER)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            box = shape.bbox()
            listing.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
            count += 1
print(f"fill shapes: {count} squares of {top.name} in {shapes}")
