import re
import sys

import pya


def fail(message):
    print("FAIL gds: " + message)
    sys.exit(1)


layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    fail("top cells %s, expected %s" % (" ".join(tops), top))
top_cell = layout.cell(top)

# DIE
with open(routed) as layout_def:
    for line in layout_def:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("DIEAREA"):
            break
points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
die = pya.DBox(min(x for x, y in points), min(y for x, y in points), max(x for x, y in points), max(y for x, y in points))
box = top_cell.dbbox()
print("GDS top %s, bbox %s, die %s, dbu %g" % (top, box, die, layout.dbu))
if box != die:
    fail("bbox %s differs from the die %s" % (box, die))

# REFERENCES
# Every cell placed under the top must hold a layout, except the register files, which have none in the kit.
used = {}
for instance in top_cell.each_inst():
    name = instance.cell.name
    used[name] = used.get(name, 0) + instance.size()
empty = sorted(name for name in used if layout.cell(name).is_empty())
black_boxes = [name for name in empty if re.fullmatch(allow_empty, name)]
missing = [name for name in empty if name not in black_boxes]
print("GDS %d masters, %d instances, empty: %s" % (len(used), sum(used.values()), " ".join(empty) or "none"))
if missing:
    fail("%d masters without layout: %s" % (len(missing), " ".join(missing[:10])))
cells = [name for name in used if name not in black_boxes and "_ASAP7_" in name]
print("PASS gds: one top cell, bbox equal to the die, %d standard-cell masters and %d vias resolved, black boxes %s"
      % (len(cells), len(used) - len(cells) - len(black_boxes), " ".join(black_boxes)))
