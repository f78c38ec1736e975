import argparse
import difflib
import re
import sys
import tomllib

PITCH = 50.0  # um between two sites of one supply
PAD = 16.0  # um, side of the bump pad over the straps


def inside(polygon, x, y):
    crossings = 0
    for (x1, y1), (x2, y2) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            crossings += 1
    return crossings % 2 == 1


parser = argparse.ArgumentParser()
parser.add_argument("def_file", help="routed DEF")
parser.add_argument("--compare", metavar="CONFIG", help="sign-off configuration whose [power] sources must equal the sites")
arguments = parser.parse_args()

# READ THE DEF
text = open(arguments.def_file).read()
units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.MULTILINE).group(1))
die_area = re.search(r"^DIEAREA (.*?);", text, re.MULTILINE).group(1)
die = [(float(x) / units, float(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die_area)]
special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.MULTILINE | re.DOTALL).group(0)

# M9 STRAPS
# Each strap is a vertical stripe path, written as its centre line and width.
straps = {"VDD": [], "VSS": []}
for net_text in re.split(r"^\s*- ", special, flags=re.MULTILINE)[1:]:
    net = net_text.split()[0]
    if net not in straps:
        continue
    pattern = r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\*|\d+) (\d+) \)"
    for width, x, y_start, x_end, y_end in re.findall(pattern, net_text):
        if x_end not in ("*", x):
            continue
        low, high = sorted((float(y_start), float(y_end)))
        straps[net].append((float(x) / units, float(width) / units, low / units, high / units))
for net, found in straps.items():
    if not found:
        sys.exit(f"no M9 straps of {net} in {arguments.def_file}")

# BUMP SITES
# Rows of sites every 50 um, with VDD and VSS alternating every 25 um along a row. A site counts only over the L.
width = max(x for x, y in die)
height = max(y for x, y in die)
sources = {"VDD": [], "VSS": []}
sites = {"VDD": 0, "VSS": 0}
row = PITCH / 2
while row < height:
    column = PITCH / 2
    net_index = 0
    while column < width:
        net = ("VDD", "VSS")[net_index % 2]
        if inside(die, column, row):
            under = [x for x, strap_width, low, high in straps[net] if abs(x - column) <= PAD / 2 and low <= row <= high]
            if not under:
                sys.exit(f"no {net} strap under the site at ({column:.1f}, {row:.1f}) um")
            sites[net] += 1
            sources[net] += [(x, row) for x in under]
        column += PITCH / 2
        net_index += 1
    row += PITCH


def listing(points):
    return [f'    ["{layer}", {x:.3f}, {y:.3f}],' for layer, x, y in points]


built = {net: listing(("M9", x, y) for x, y in sources[net]) for net in ("VDD", "VSS")}

# TOML
if not arguments.compare:
    for net in ("VDD", "VSS"):
        print(f"# {sites[net]} sites of {net}, {len(sources[net])} points on its straps")
        print(f"sources.{net} = [", *built[net], "]", sep="\n")
    sys.exit(0)

# AGAINST THE CONFIGURATION
with open(arguments.compare, "rb") as handle:
    committed = tomllib.load(handle).get("power", {}).get("sources", {})
difference = []
for net in ("VDD", "VSS"):
    difference += difflib.unified_diff(listing(committed.get(net, [])), built[net], f"{arguments.compare} sources.{net}",
                                       f"{arguments.def_file} sources.{net}", lineterm="")
counts = f"{len(sources['VDD'])} VDD and {len(sources['VSS'])} VSS points"
if difference:
    print(*difference, sep="\n")
    print(f"FAIL feed_points: {counts} from the DEF differ from [power] in {arguments.compare} (make bumps prints them)")
    sys.exit(1)
print(f"PASS feed_points: {counts} from the DEF, as in [power] of {arguments.compare}")
