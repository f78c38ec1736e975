import re
import sys

box_lef, routed, tech, out = sys.argv[1:5]


def fail(message):
    print("FAIL lef: " + message)
    sys.exit(1)


def microns(value):
    return ("%.4f" % value).rstrip("0").rstrip(".")


# OUTLINE
# The die polygon of the routed DEF is cut into horizontal bands, and bands with the same spans are merged.
with open(routed) as layout:
    header = ""
    for line in layout:
        header += line
        if line.startswith("DIEAREA"):
            break
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", header).group(1))
points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
if len(points) < 4:
    fail("no die polygon in " + routed)
edges = [(points[i], points[(i + 1) % len(points)]) for i in range(len(points))]
if any(a[0] != b[0] and a[1] != b[1] for a, b in edges):
    fail("the die polygon is not rectilinear")

levels = sorted({y for x, y in points})
rectangles = []
for bottom, top in zip(levels, levels[1:]):
    middle = (bottom + top) / 2
    crossings = sorted(a[0] for a, b in edges if a[0] == b[0] and min(a[1], b[1]) < middle < max(a[1], b[1]))
    for left, right in zip(crossings[::2], crossings[1::2]):
        below = [r for r in rectangles if r[0] == left and r[2] == right and r[3] == bottom]
        if below:
            below[0][3] = top
        else:
            rectangles.append([left, bottom, right, top])

# LAYERS
# Only the routing layers that the block draws on are obstructed, so a layer that it leaves empty (Pad) stays free
# for the chip above it.
with open(tech) as technology:
    types = dict(re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+(\w+)", technology.read(), re.MULTILINE))
routing = [name for name, kind in types.items() if kind == "ROUTING"]
word = re.compile(r"(?<![\w\[])(%s)(?![\w\]])" % "|".join(routing))
used = set()
section = None
with open(routed) as layout:
    for line in layout:
        if line.startswith(("PINS", "VIAS", "SPECIALNETS", "NETS")):
            section = line.split()[0]
        elif line.startswith("END " + str(section)):
            section = None
        elif section:
            used.update(word.findall(line))

with open(box_lef) as lef:
    text = lef.read()
obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.MULTILINE | re.DOTALL)
if not obstruction:
    fail("no obstruction section in " + box_lef)
layers = [name for name in routing if name in used]
if not layers:
    fail("no routing layer in " + routed)

# WRITE
body = ["  OBS"]
for name in layers:
    body.append("    LAYER %s ;" % name)
    body += ["      RECT %s ;" % " ".join(microns(value) for value in rectangle) for rectangle in rectangles]
body.append("  END")
text = text[:obstruction.start()] + "\n".join(body) + "\n" + text[obstruction.end():]
with open(out, "w") as lef:
    lef.write(text)
print("LEF outline of %d rectangles, %s, obstructions on %s" % (
    len(rectangles), "; ".join(" ".join(microns(value) for value in rectangle) for rectangle in rectangles),
    " ".join(layers)))
