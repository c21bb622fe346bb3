# Fill shapes of a filled stream as boxes

import sys

import pya

layers = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1", 134: "TopMetal2"}

layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()
if top.name != top_name:
    print(f"fill-boxes: FAIL top cell {top.name}, expected {top_name}")
    sys.exit(1)

# Write each polygon of the top cell's metal fill as boxes in database units
# Fill inside a hardened block belongs to the block's own extraction, so only the top cell's is taken.
total = 0
with open(out_file, "w") as stream:
    for number, name in layers.items():
        index = layout.find_layer(number, 22)
        if index is None:
            continue
        count = 0
        for polygon in pya.Region(top.shapes(index)).each():
            for piece in polygon.decompose_trapezoids(0):
                box = piece.bbox()
                stream.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
                count += 1
        print(f"fill-boxes: {name} {count}")
        total += count
if total == 0:
    print(f"fill-boxes: FAIL no metal fill in {gds_file}")
    sys.exit(1)
print(f"fill-boxes: wrote {total} boxes to {out_file}")
