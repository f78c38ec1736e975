import math
import re
import sys

routed = sys.argv[1]

# PINS AND OUTLINE
pins = []
with open(routed) as layout:
    for line in layout:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
        elif line.startswith("PINS"):
            break
    text = ""
    for line in layout:
        if line.startswith("END PINS"):
            break
        text += line

for entry in re.split(r"^\s+- ", text, flags=re.MULTILINE)[1:]:
    head = re.match(r"(\S+) \+ NET \S+.*?\+ DIRECTION (\w+)", entry)
    if not head or "+ SPECIAL" in entry:
        continue
    layer, x1, y1, x2, y2 = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry).groups()
    x, y = map(int, re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry).groups())
    centre = ((x + (int(x1) + int(x2)) / 2) / units, (y + (int(y1) + int(y2)) / 2) / units)
    pins.append((head.group(1), head.group(2).lower(), layer, centre))

# EDGES
# Each pin is put on the edge of the die polygon that it lies on. Horizontal edges run west to east, vertical ones
# south to north.
width = max(x for x, y in points)
height = max(y for x, y in points)
edges = []
for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
    if y1 == y2:
        name = "south" if y1 == 0 else "north" if y1 == height else "notch, horizontal"
    else:
        name = "west" if x1 == 0 else "east" if x1 == width else "notch, vertical"
    edges.append((name, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))


def distance(centre, span):
    x1, y1, x2, y2 = span
    return math.hypot(max(x1 - centre[0], 0, centre[0] - x2), max(y1 - centre[1], 0, centre[1] - y2))


def edge_of(centre):
    name, span = min(edges, key=lambda edge: distance(centre, edge[1]))
    return name, 1 if span[0] == span[2] else 0


groups = {}
for name, direction, layer, centre in pins:
    base, index = re.match(r"([^\[]+)(?:\[(\d+)\])?$", name).groups()
    edge, axis = edge_of(centre)
    group = groups.setdefault(base, {"direction": direction, "layers": set(), "edges": set(), "bits": []})
    group["layers"].add(layer)
    group["edges"].add(edge)
    group["bits"].append((int(index or 0), centre[axis]))

# TABLE
EDGE_ORDER = ["south", "west", "north", "notch, vertical", "notch, horizontal", "east"]
rows = []
for base, group in groups.items():
    bits = sorted(group["bits"])
    places = [place for index, place in bits]
    order = ""
    if len(bits) > 1:
        ascending = all(b > a for a, b in zip(places, places[1:]))
        descending = all(b < a for a, b in zip(places, places[1:]))
        order = "rising" if ascending else "falling" if descending else "mixed"
    name = "%s[%d:0]" % (base, len(bits) - 1) if len(bits) > 1 else base
    edge = " ".join(sorted(group["edges"]))
    rows.append((EDGE_ORDER.index(edge) if edge in EDGE_ORDER else len(EDGE_ORDER), edge, min(places), name, group["direction"], len(bits),
                 " ".join(sorted(group["layers"])), max(places), order))

columns = ("Port", "Dir", "Edge", "Layer", "From (um)", "To (um)", "Bit 0 first")
lines = [(name, direction, edge, layer, "%.3f" % low, "%.3f" % high if high != low else "",
          {"rising": "yes", "falling": "no", "mixed": "mixed", "": ""}[order])
         for rank, edge, low, name, direction, count, layer, high, order in sorted(rows)]
widths = [max(len(str(cell)) for cell in column) for column in zip(columns, *lines)]
rule = "  ".join("=" * width for width in widths)
print(rule)
print("  ".join(cell.ljust(width) for cell, width in zip(columns, widths)).rstrip())
print(rule)
for line in lines:
    print("  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip())
print(rule)
