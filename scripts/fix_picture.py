# Picture of a metal-only fix

import os

import pya

tech_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech")
wiring = [(8, 0), (19, 0), (10, 0), (29, 0), (30, 0), (49, 0), (50, 0), (66, 0), (67, 0)]


def flat_region(layout, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    return pya.Region(layout.top_cell().begin_shapes_rec(index))


# Read both streams
before = pya.Layout()
before.read(first)
after = pya.Layout()
after.read(second)
print(f"fix-picture: {first} against {second}")

# Collect the wiring that the fix added or removed, layer by layer
picture = pya.Layout()
picture.dbu = after.dbu
top = picture.create_cell(after.top_cell().name)
outline = picture.layer(189, 4)
top.shapes(outline).insert(after.top_cell().bbox())
changed = 0
for layer, datatype in wiring:
    difference = flat_region(before, layer, datatype) ^ flat_region(after, layer, datatype)
    top.shapes(picture.layer(layer, datatype)).insert(difference)
    changed += difference.count()
    print(f"fix-picture: {layer}/{datatype} {difference.count()} polygons changed")

# Cells of the used spares, as boxes on the boundary layer
used = 0
if "inventory" in globals():
    with open(inventory) as stream:
        for line in stream:
            fields = line.strip().split(",")
            if len(fields) == 7 and fields[6] and fields[0].startswith("spare_"):
                x, y = float(fields[4]), float(fields[5])
                top.shapes(outline).insert(pya.DBox(x, y, x + 6.0, y + 3.78))
                used += 1
print(f"fix-picture: {changed} changed polygons, {used} used spares")

# Draw it with the kit's colours
path = os.path.abspath(png_file) + ".gds"
picture.write(path)
view = pya.LayoutView()
view.load_layout(path, True)
view.load_layer_props(os.path.join(tech_dir, "sg13g2.lyp"))
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
box = picture.top_cell().dbbox()
view.zoom_box(box)
width = int(size) if "size" in globals() else 1600
height = max(200, int(width * box.height() / max(box.width(), 1)))
view.save_image(os.path.abspath(png_file), width, height)
os.remove(path)
print(f"fix-picture: wrote {png_file}, {width} x {height} pixels")
