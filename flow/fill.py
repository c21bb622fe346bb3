# Fill of a block's stream

import os
import sys
import time

import pya

# Drawn layers that fill keeps clear of, as (layer, datatype)
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
TRANS = (26, 0)
NWELL = (31, 0)
NBULAY = (32, 0)
PWELL_BLOCK = (46, 21)
NO_METAL_FILL = (160, 0)
FILL, NO_FILL, SLIT, PIN = 22, 23, 24, 2

# Fill pattern by layer: grid pitch and gap in x and y, minimum and maximum piece width, distance
# from the layer's own drawn shapes, and distance from the die edge
# Metal fill keeps 1 um from the wires on Metal4 and Metal5, 0.5 um on Metal1 and Metal3, and on Metal2
# only the rule's 0.42 um, since the lane's Metal2 routing leaves least room. TopMetal fill keeps 3.05 um,
# because the kit's own fill found its 3.0 um rule unreliable at exactly 3.0. GatPoly is not filled:
# the cells alone give more than its 15% minimum, and Activ fill takes the room that poly fill would need.
PATTERNS = {
    "Activ": (1, (5.0, 5.0), (1.6, 1.6), 1.0, 5.0, 0.42, 2.0),
    "Metal1": (8, (5.5, 5.5), (0.5, 0.5), 1.0, 5.0, 0.5, 1.0),
    "Metal2": (10, (5.5, 5.5), (0.5, 0.5), 1.0, 5.0, 0.42, 1.0),
    "Metal3": (30, (5.5, 5.5), (0.5, 0.5), 1.0, 5.0, 0.5, 1.0),
    "Metal4": (50, (6.0, 6.0), (1.0, 1.0), 1.0, 5.0, 1.0, 1.0),
    "Metal5": (67, (6.0, 6.0), (2.0, 2.0), 1.0, 5.0, 1.0, 1.0),
    "TopMetal1": (126, (13.05, 13.05), (3.05, 3.05), 5.0, 10.0, 3.05, 3.05),
    "TopMetal2": (134, (13.05, 13.05), (3.05, 3.05), 5.0, 10.0, 3.05, 3.05),
}

METALS = {name: pattern[0] for name, pattern in PATTERNS.items() if name != "Activ"}

# Distance of metal fill from the wires of near-critical nets, on their own layer and on the layers
# next to it, where fill would face the wire across the dielectric
CRITICAL_SPACE = 3.0
CRITICAL_OVERLAP = 2.0

blocks = set(blocks.split()) if "blocks" in globals() else set()
over_blocks = set(over_blocks.split()) if "over_blocks" in globals() else set()

# Read the stream, which must hold the design's top cell alone
layout = pya.Layout()
layout.read(in_file)
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != top_name:
    print(f"fill: FAIL expected the single top cell {top_name}, found {' '.join(cell.name for cell in tops)}")
    sys.exit(1)
top = tops[0]
die = top.bbox()
print(f"fill: {top_name}, {die.width() * layout.dbu:.2f} x {die.height() * layout.dbu:.2f} um")


def um(value):
    return round(value / layout.dbu)


def shapes(layer, area):
    index = layout.find_layer(*layer)
    if index is None:
        return pya.Region()
    iterator = top.begin_shapes_rec(index)
    iterator.region = area
    region = pya.Region(iterator)
    region.merge()
    return region


def sized(layer, distance, area):
    return shapes(layer, area).sized(um(distance))


def edges_of(layer, distance, area):
    region = shapes(layer, area)
    return region.sized(um(distance)) - region.sized(-um(distance))


# Find the hardened blocks and every cell with devices, since device fill never goes over a cell
device_cells = set()
for cell in layout.each_cell():
    for layer in (ACTIV, GATPOLY, NWELL):
        index = layout.find_layer(*layer)
        if index is not None and not cell.bbox_per_layer(index).empty():
            device_cells.add(cell.cell_index())
block_area = pya.Region()
device_area = pya.Region()
found = set()
for instance in top.each_inst():
    if instance.cell.name in blocks:
        block_area.insert(instance.bbox())
        found.add(instance.cell.name)
    if instance.cell_index in device_cells:
        device_area.insert(instance.bbox())
block_area.merge()
device_area.merge()
if blocks - found:
    print(f"fill: FAIL no instance of {' '.join(sorted(blocks - found))}")
    sys.exit(1)


def read_def(path, lefs):
    tech_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech")
    technology = pya.Technology()
    technology.load(os.path.join(tech_dir, "sg13g2.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = os.path.join(tech_dir, "sg13g2.map")
    config.lef_files = [os.path.abspath(lef) for lef in lefs.split()]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.net_property_name = "net"
    design = pya.Layout()
    design.read(os.path.abspath(path), options)
    if design.dbu != layout.dbu:
        print(f"fill: FAIL {path} has another database unit")
        sys.exit(1)
    return design, design.top_cells()[0]


# Take the wires of the near-critical nets from the routed DEF
critical = {name: pya.Region() for name in METALS}
with open(nets) as stream:
    critical_nets = {line.strip() for line in stream if line.strip()}
design, design_top = read_def(def_file, lefs)
routed = set()
for name, number in METALS.items():
    index = design.find_layer(number, 0)
    if index is None:
        continue
    for shape in design_top.shapes(index).each():
        net = shape.property("net")
        if net in critical_nets:
            critical[name].insert(shape.polygon)
            routed.add(net)
    critical[name].merge()
print(f"fill: {len(critical_nets)} near-critical nets, {len(routed)} of them routed")

# Take the parent's own shapes over each placement of this block, on the layers that both draw
# The top's chip grid crosses every lane on TopMetal2, so the lane's fill on that layer keeps clear of it.
parent_shapes = {}
if "parent_def" in globals():
    parent, parent_top = read_def(parent_def, parent_lefs)
    placements = [instance.cplx_trans for instance in parent_top.each_inst() if instance.cell.name == top_name]
    if not placements:
        print(f"fill: FAIL {parent_def} places no {top_name}")
        sys.exit(1)
    for name in parent_layers.split():
        drawn = pya.Region()
        for datatype in (0, PIN):
            index = parent.find_layer(METALS[name], datatype)
            if index is not None:
                drawn.insert(parent_top.begin_shapes_rec(index))
        local = pya.Region()
        for placement in placements:
            local += drawn.transformed(placement.inverted())
        parent_shapes[name] = local & pya.Region(die)
        print(f"fill: {name} of {parent_top.name} over {len(placements)} placements, "
              f"{parent_shapes[name].area() / die.area() * 100:.1f}% of the die")


def fill_area(name):
    number, pitch, gap, min_width, max_width, halo, inset = PATTERNS[name]
    area = pya.Region(die.enlarged(-um(inset), -um(inset)))
    if name not in over_blocks:
        area -= block_area.sized(um(inset))
    if name == "Activ":
        area -= device_area
    near = area.sized(um(halo + 2.0))
    area -= shapes((number, 0), near).sized(um(halo)) + shapes((number, PIN), near).sized(um(halo))
    area -= shapes((number, NO_FILL), near) + sized((number, FILL), gap[0], near)
    if name in parent_shapes:
        area -= parent_shapes[name].sized(um(halo))
    if name == "Activ":
        area -= sized(GATPOLY, 1.1, near) + sized(CONT, 1.1, near) + sized(TRANS, 1.0, near)
        area -= edges_of(NWELL, 1.0, near) + edges_of(NBULAY, 1.0, near) + sized(PWELL_BLOCK, 1.5, near)
    else:
        names = list(METALS)
        position = names.index(name)
        area -= critical[name].sized(um(CRITICAL_SPACE))
        for neighbour in names[max(position - 1, 0):position] + names[position + 1:position + 2]:
            area -= critical[neighbour].sized(um(CRITICAL_OVERLAP))
        trans_space = 4.9 if name.startswith("Top") else 1.0
        area -= sized(TRANS, trans_space, near) + shapes(NO_METAL_FILL, near)
        area -= shapes((number, SLIT), near)
    return area


def dice(name, area):
    number, pitch, gap, min_width, max_width, halo, inset = PATTERNS[name]
    cuts = pya.Region()
    x = die.left
    while x < die.right:
        cuts.insert(pya.Box(x, die.bottom, x + um(gap[0]), die.top))
        x += um(pitch[0])
    y = die.bottom
    while y < die.top:
        cuts.insert(pya.Box(die.left, y, die.right, y + um(gap[1])))
        y += um(pitch[1])
    pieces = area - cuts
    pieces = pieces.sized(-um(min_width / 2)).sized(um(min_width / 2))

    # Drop any piece that breaks the fill's own width, space or size rules
    space = min(gap)
    bad = pieces.width_check(um(min_width) - 1).edges() + pieces.space_check(um(space) - 1).edges()
    dropped = pieces.interacting(bad) + pieces.with_bbox_max(um(max_width) + 1, None)
    return pieces - dropped, dropped.count()


# Fill each layer in turn
for name, (number, *_) in PATTERNS.items():
    started = time.time()
    pieces, dropped = dice(name, fill_area(name))
    index = layout.layer(number, FILL)
    top.shapes(index).insert(pieces)
    share = pieces.area() / die.area() * 100
    print(f"fill: {name} {share:.1f}% of the die in {pieces.count()} shapes ({dropped} dropped), {time.time() - started:.0f} s")

# Write without time stamps, so that a rerun gives the same bytes
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out_file, options)
print(f"fill: wrote {out_file}")
