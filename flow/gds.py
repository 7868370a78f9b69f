import os
import re
import sys

import pya

# inputs come as -rd name=value from the command line
design_def = globals()["def_file"]
output = globals()["gds_file"]
technology = globals()["tech_file"]
lef_files = globals()["lef_files"].split()
cell_gds = globals()["gds_files"].split()
allow_empty = re.compile(globals().get("allow_empty", "^$"))

# layout from the def
tech = pya.Technology()
tech.load(technology)
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(design_def, options)
top = layout.top_cell()

# cell layouts
# each cell that the def names takes its layout from the cell gds. a cell of the same name in a second
# file is skipped, so the partition's copies of the standard cells do not double up
library = pya.Layout()
load = pya.LoadLayoutOptions()
load.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in cell_gds:
    library.read(path, load)

# the def reader draws each lef macro from its pins and outline, and the vias itself, so every cell
# that a lef names as a macro takes its layout from the cell gds instead
macros = set()
for path in lef_files:
    with open(path) as lef:
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))

missing = []
for cell in list(layout.each_cell()):
    if cell.name not in macros:
        continue
    source = library.cell(cell.name)
    cell.clear()
    if source is None:
        if not allow_empty.search(cell.name):
            missing.append(cell.name)
        continue
    cell.copy_tree(source)

if missing:
    sys.stderr.write("gds: no layout for %d cells, such as %s\n" % (len(missing), missing[0]))
    sys.exit(1)

layout.write(output)
print("gds: %s with %d cells" % (output, layout.cells()))
