import re
import sys

import pya

# the layer file's LEF path is relative to the DEF's folder, so the LEFs are
# given here in full. Without the technology LEF every via of the routing is
# lost, and without the cells' LEFs every flipped cell is misplaced, each with
# a warning only.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_cell)
if top is None:
    print(f"error: {def_file} has no cell {top_cell}")
    sys.exit(1)

# the cells' abstracts give way to their layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cell_gds.split():
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top_cell).copy_tree(top)

errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    elif cell.name != top_cell and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is not placed")
        errors += 1

# every via that the wiring places must have come through
used = set()
with open(def_file) as handle:
    wiring = False
    for line in handle:
        if re.match(r"(SPECIALNETS|NETS) ", line):
            wiring = True
        elif re.match(r"END (SPECIALNETS|NETS)", line):
            wiring = False
        elif wiring:
            match = re.search(r"\)\s+(\w+)\s*;?\s*$", line)
            if match:
                used.add(match.group(1))
for name in sorted(used):
    if merged.cell(f"VIA_{name}") is None:
        print(f"error: via {name} of the wiring is missing")
        errors += 1
print(f"{len(used)} kinds of via in the wiring")

if errors:
    print(f"error: {errors} faults, {out_file} not written")
    sys.exit(1)
# no time stamps, so that the same layout gives the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
merged.write(out_file, save)
print(f"wrote {out_file}")
