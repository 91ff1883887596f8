# Herbarium-DQP GDS merge

import os
import re
import sys

import pya

platform = globals()["platform"]
flavours = ("R", "L", "SL")

# Read the routed design with the platform's layer map, its LEFs named by
# absolute path, since the technology file counts them from the DEF's folder
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in flavours
] + [os.path.join(platform, "lef", f"{macro}.lef") for macro in macros.split()]
layout = pya.Layout()
layout.read(design_def, options)
top = layout.top_cell()
print(f"read {design_def}: top cell {top.name}, {layout.cells()} cells")

# Put each cell's own layout in place of its LEF abstract; the via cells
# that the DEF reader makes stay as they are
libraries = []
for flavour in flavours:
    library = pya.Layout()
    library.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds"))
    libraries.append(library)
replaced = 0
missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    source = next((library.cell(cell.name) for library in libraries if library.has_cell(cell.name)), None)
    if source is None:
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
    replaced += 1

# Cells without a layout may only be those that the pattern allows, which
# are left empty
refused = [name for name in missing if not re.fullmatch(empty, name)]
if refused:
    print(f"error: no layout for {len(refused)} cells: {' '.join(sorted(refused)[:20])}")
    sys.exit(1)
for name in missing:
    layout.cell(name).clear()
print(f"replaced {replaced} cells by their layout, left {len(missing)} empty: {' '.join(sorted(missing))}")

# Write it as GDS, whatever the file's name
writer = pya.SaveLayoutOptions()
writer.format = "GDS2"
layout.write(gds, writer)
print(f"wrote {gds}")
