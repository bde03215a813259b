# GDS of the routed block

import re
import sys

import pya

# Take the arguments that KLayout passes with -rd
lef_files = lefs.split()
gds_files = gds.split()

# Read the DEF with the platform's layer map, every LEF given by its full path.
# LEF paths in the .lyt count from the DEF's folder, and a via lost that way is only a warning.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(def_file, options)
print(f"merge_gds: read {def_file} with {len(lef_files)} LEF files")

# Fill the cells with their layouts
for name in gds_files:
    layout.read(name)
    print(f"merge_gds: read {name}")

# Copy the design's own tree into a fresh layout, leaving the libraries' other cells behind
merged = pya.Layout()
merged.dbu = layout.dbu
top_cell = merged.create_cell(top)
top_cell.copy_tree(layout.cell(top))

# Every cell must have a layout, except the macros that the platform ships without one
empty = []
allowed = []
for cell in merged.each_cell():
    if cell.cell_index() == top_cell.cell_index() or not cell.is_empty():
        continue
    (allowed if re.fullmatch(allow_empty, cell.name) else empty).append(cell.name)
for name in sorted(allowed):
    print(f"merge_gds: {name} has no layout and stays empty")
if empty:
    print(f"merge_gds: FAIL cells without a layout: {' '.join(sorted(empty))}")
    sys.exit(1)

# Count the vias on V1 to V7 through the via cells, which a wrong LEF path would leave empty
vias = 0
for info in merged.layer_infos():
    if info.datatype == 0 and info.layer in (21, 25, 35, 45, 55, 65, 75):
        shapes = top_cell.begin_shapes_rec(merged.layer(info))
        while not shapes.at_end():
            vias += 1
            shapes.next()
print(f"merge_gds: {vias} via cuts under the top cell")
if vias == 0:
    print("merge_gds: FAIL the top cell has no vias")
    sys.exit(1)

merged.write(out)
print(f"merge_gds: wrote {out}")
