# GDS of the routed layout: the DEF streamed with the kit's layer map, and each cell's layout merged in
import os
import re
import sys

import pya

flow_home = os.environ["FLOW_HOME"]
platform = os.path.join(flow_home, "platforms", "asap7")

# The technology file's LEF paths count from the DEF's folder, so the LEFs are
# named here in full, or the routed vias would go missing.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = (
    [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
)

layout = pya.Layout()
layout.read(os.environ["DEF"], options)
top = layout.top_cell()

# Cell layouts by name
libraries = []
cells = {}
for path in os.environ["CELL_GDS"].split():
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
    for cell in library.each_cell():
        cells.setdefault(cell.name, cell)

# The SRAMs have no layout, so they stay black boxes with their LEF pins.
# The reader draws the vias itself, as cells named VIA_ after the LEF's vias.
black_box = re.compile(os.environ["BLACK_BOXES"])
missing = []
merged = 0
for index in list(top.each_child_cell()):
    cell = layout.cell(index)
    source = cells.get(cell.name)
    if source is None:
        if not black_box.fullmatch(cell.name) and not cell.name.startswith("VIA_"):
            missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
    merged += 1
# KLayout takes a message given to sys.exit for success, so the code is set
if missing:
    print("no layout for the cells " + " ".join(sorted(missing)), file=sys.stderr)
    sys.exit(1)

# The via structures are named after the LEF's vias alone, so two blocks on
# one chip would both define VIA_VIA12 and the like. STRUCTURE_PREFIX puts the
# block's name ahead of every structure that is neither the kit's nor a black
# box. ebu's GDS of release 2.0 was written without it and stays so.
prefix = os.environ.get("STRUCTURE_PREFIX", "")
renamed = 0
if prefix:
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name in cells or black_box.fullmatch(cell.name):
            continue
        cell.name = prefix + cell.name
        renamed += 1

# No time stamps in the header, so that a rebuild gives the same bytes
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(os.environ["GDS"], options)
print(f"GDS: {merged} cells merged, {renamed} structures renamed, top cell {top.name}, written to {os.environ['GDS']}")
