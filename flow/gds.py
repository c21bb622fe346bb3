# Stream a routed DEF to GDS

import os
import sys

import pya

tech_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech")
def_file = os.path.abspath(def_file)
out_file = os.path.abspath(out_file)
lef_files = [os.path.abspath(path) for path in lefs.split()]
gds_files = [os.path.abspath(path) for path in gds.split()]

# Read the DEF with the kit's layer map, every macro left as a ghost cell
# Paths are absolute, because the reader counts relative ones from the DEF's folder.
technology = pya.Technology()
technology.load(os.path.join(tech_dir, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(tech_dir, "sg13g2.map")
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
print(f"gds: read {def_file}, {layout.cells()} cells")

# Fill each ghost cell from the first GDS that has it; cells that exist already are kept
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in gds_files:
    layout.read(path, merge)
    print(f"gds: merged {path}")

# Keep only the design's tree, and stop on any cell that no GDS supplied
# Cells that a GDS itself leaves empty (the SRAMs' bit-kit fillers) are kept as they are.
layout.delete_cells([cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()])
missing = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
if missing:
    print(f"gds: {len(missing)} cells have no layout: {' '.join(sorted(missing)[:20])}")
    sys.exit(1)
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index()]
if empty:
    print(f"gds: {len(empty)} cells are empty in their own GDS: {' '.join(sorted(empty))}")

# Write without time stamps, so that a rerun gives the same bytes
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out_file, options)
print(f"gds: wrote {out_file}, {layout.cells()} cells")
