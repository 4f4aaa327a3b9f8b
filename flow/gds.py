import re
import sys

import pya

# arguments, given as -rd name=value
given = globals()
tech_file = given["tech_file"]
def_file = given["def_file"]
out_file = given["out_file"]
lef_files = given["lef_files"].split()
gds_files = given["gds_files"].split()
black_boxes = set(given["black_boxes"].split())

# The technology's LEF paths count from the DEF's folder, so every LEF is named here in
# full. Without the technology LEF the vias of the routing would be lost.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.produce_regions = False
options.lefdef_config.produce_placement_blockages = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

library = pya.Layout()
for path in gds_files:
    library.read(path)

# Every cell of the LEFs takes its drawing from the kit's GDS. Macros without a layout stay
# empty, and are compared at their LEF pins. Vias keep the shapes that the DEF gives them.
macros = set()
for path in lef_files:
    with open(path) as lef:
        macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))
missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name not in macros:
        continue
    cell.clear()
    if cell.name in black_boxes:
        continue
    if not library.has_cell(cell.name):
        missing.append(cell.name)
        continue
    cell.copy_tree(library.cell(cell.name))

if missing:
    print("cells without a layout: " + " ".join(sorted(missing)))
    sys.exit(1)

layout.write(out_file)
print(f"wrote {out_file}")
