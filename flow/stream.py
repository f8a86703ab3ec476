# Streams the routed DEF to GDS in KLayout, with the kit's cell layouts in place of their LEF views.
# Run as: klayout -zz -rd def=... -rd gds=... -rd tech=LYT -rd lefs="..." -rd cells="..." -rd empty=REGEX -r flow/stream.py
import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.paths_relative_to_cwd = True
config.lef_files = lefs.split()
config.macro_layout_files = cells.split()
config.macro_resolution_mode = 0
options.lefdef_config = config

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

# Every cell must have its layout, except the macros that the kit ships without one.
allowed = re.compile(empty)
cell_layouts = pya.Layout()
for path in cells.split():
    cell_layouts.read(path)
missing = []
for index in top.each_child_cell():
    name = layout.cell(index).name
    if name.startswith("VIA_"):
        continue
    if cell_layouts.cell(name) is None and not allowed.fullmatch(name):
        missing.append(name)
if missing:
    print("stream: no layout for %s" % ", ".join(sorted(set(missing))))
    sys.exit(1)

layout.write(gds)
print("stream: %s, %d cells below %s" % (gds, len(list(top.each_child_cell())), top.name))
