# One gate with 100 um of Metal1 on its poly and no diode
# Run: klayout -b -r tests/cases/antenna_long_wire.py -rd out=FILE.gds

import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_long_wire")


def box(layer, x0, y0, x1, y1):
    top.shapes(layout.layer(layer, 0)).insert(pya.DBox(x0, y0, x1, y1))


# Draw a 0.13 x 0.5 um gate and its poly pad
box(1, 0.0, 0.0, 1.0, 0.5)
box(5, 0.4, -0.2, 0.53, 0.9)
box(5, 0.33, 0.9, 0.63, 1.3)

# Contact the pad and run the wire off it
box(6, 0.4, 1.02, 0.56, 1.18)
box(8, 0.3, 0.95, 100.3, 1.25)

layout.write(out)
print(f"antenna_long_wire: wrote {out}")
