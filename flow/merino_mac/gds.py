import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
top_name = "merino_mac"
tile_name = "merino_slice"


def fail(message):
    print(f"Error: {message}")
    sys.exit(1)


# layer map and reader settings from the platform's technology
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    *[os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in "L R SL".split()],
    os.path.abspath(tile_lef),
]

layout = pya.Layout()
layout.read(def_file, options)
if not layout.has_cell(top_name):
    fail(f"{def_file} has no cell {top_name}")
used = {layout.cell(index).name for index in layout.cell(top_name).each_child_cell()}

# the cells' own layouts take the place of their abstracts
replace = pya.LoadLayoutOptions()
replace.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for vt in "L R SL".split():
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"), replace)

# the tile's vias and inner cells keep names of their own, so that only the
# kit cells and the tile itself meet those of the block
tile = pya.Layout()
tile.read(tile_gds)
if not tile.has_cell(tile_name):
    fail(f"{tile_gds} has no cell {tile_name}")
kit = set()
for vt in "L R SL".split():
    library = pya.Layout()
    library.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))
    kit |= {cell.name for cell in library.each_cell()}
for cell in tile.each_cell():
    if cell.name != tile_name and cell.name not in kit:
        tile.rename_cell(cell.cell_index(), f"{tile_name}_{cell.name}")
renamed = os.path.join(work, f"{tile_name}.gds")
tile.write(renamed)
layout.read(renamed, replace)

# only the block's tree is kept
for index in [cell.cell_index() for cell in layout.top_cells() if cell.name != top_name]:
    layout.delete_cell_rec(index)
empty = sorted(name for name in used if layout.cell(name).bbox().empty())
if empty:
    fail(f"no layout for {len(empty)} cells: {' '.join(empty[:10])}")

layout.write(output)
print(f"wrote {output}: {len(used)} cells under {top_name}")
