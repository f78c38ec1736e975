import re
import sys

import pya

# READ THE ROUTED DEF
# The LEF files are given by absolute path, because the technology file would look for them beside the DEF and the
# vias would then be lost with only a warning. The block's own abstract lies beside the DEF and must not be read.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef
layout = pya.Layout()
layout.read(routed, options)
top_cell = layout.top_cell()

# CELL LAYOUTS
library = pya.Layout()
for path in cells.split():
    library.read(path)

masters = set()
for path in lefs.split():
    with open(path) as lef:
        masters.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))

merged = 0
black_boxes = []
missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top_cell.cell_index() or cell.name not in masters:
        continue
    if library.has_cell(cell.name):
        cell.clear()
        cell.copy_tree(library.cell(cell.name))
        merged += 1
    elif re.fullmatch(allow_empty, cell.name):
        black_boxes.append(cell.name)
    else:
        missing.append(cell.name)

# WRITE
top_cell.name = top
if missing:
    print("GDS FAIL: no layout for " + " ".join(sorted(missing)))
    sys.exit(1)
layout.write(out)
print("GDS %d cell layouts merged, black boxes: %s, written to %s" % (merged, " ".join(sorted(black_boxes)), out))
