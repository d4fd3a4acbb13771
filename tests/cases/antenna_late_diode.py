# Gate whose only diffusion joins on Metal3

import pya

# Drawing layers by their GDS numbers in the SG13G2 Layout Rules (Rev. 0.4), section 3
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)

layout = pya.Layout()
layout.dbu = 0.001
cell = layout.create_cell(topcell)


def draw(layer, left, bottom, right, top):
    index = layout.layer(*layer)
    cell.shapes(index).insert(pya.DBox(left, bottom, right, top))


# Transistor with a 0.13 x 0.6 um gate and its poly contact
draw(ACTIV, 0.0, 0.0, 2.0, 0.6)
draw(GATPOLY, 0.935, -0.2, 1.065, 1.2)
draw(GATPOLY, 0.8, 1.2, 1.2, 1.6)
draw(CONT, 0.92, 1.32, 1.08, 1.48)
draw(METAL1, 0.8, 1.2, 1.2, 1.6)
draw(VIA1, 0.905, 1.305, 1.095, 1.495)

# Gate wire on Metal2, 300 um long, far over the 200:1 ratio of Ant.b
draw(METAL2, 0.75, 1.15, 301.0, 1.65)

# Diffusion that the net reaches only through Metal3 at the wire's far end
draw(VIA2, 300.405, 1.305, 300.595, 1.495)
draw(METAL3, 300.2, 1.15, 305.0, 1.65)
draw(VIA2, 304.405, 1.305, 304.595, 1.495)
draw(METAL2, 304.2, 1.15, 305.0, 1.65)
draw(VIA1, 304.405, 1.305, 304.595, 1.495)
draw(METAL1, 304.2, 1.15, 305.0, 1.65)
draw(CONT, 304.42, 1.32, 304.58, 1.48)
draw(ACTIV, 304.1, 1.1, 305.1, 1.7)

layout.write(gds)
print(f"antenna bad case: {gds}, gate on 150 um2 of Metal2, diffusion joined on Metal3 only")
