"""Workload power by unit, from the sign-off power check's instance table (power/instances.tsv).

Usage: python3 scripts/power_by_unit.py build/signoff/full/power/instances.tsv

Cells are grouped by the first level of their hierarchical name. Cells without one (logic that synthesis
flattened, repair, hold and port buffers) count as "unnamed logic", the clock tree buffers as "clock tree".
The macros count with what their Liberty view gives; the specification's fixed macro power, which the sign-off
adds on top, is not in the table.
"""
import collections
import csv
import re
import sys

if len(sys.argv) != 2:
    sys.exit(__doc__)
totals = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0])
rows = 0
with open(sys.argv[1]) as handle:
    for row in csv.DictReader(handle, delimiter="\t"):
        rows += 1
        name, cell = row["instance"].lstrip("\\"), row["cell"]
        if cell.startswith("fakeregfile"):
            unit = "macros (Liberty view)"
        elif re.match(r"clk(buf|load|inv)", name):
            unit = "clock tree"
        elif "." in name:
            unit = re.sub(r"\\", "", name.split(".")[0])
            unit = re.sub(r"\[\d+\]$", "[*]", unit) if unit.startswith("g_bank") else unit
        else:
            unit = "unnamed logic"
        entry = totals[unit]
        entry[0] += float(row["internal_w"])
        entry[1] += float(row["switching_w"])
        entry[2] += float(row["leakage_w"])
        entry[3] += 1
if not rows:
    sys.exit("FAIL power by unit: no rows in %s" % sys.argv[1])
grand = sum(sum(entry[:3]) for entry in totals.values())
print("%-26s %9s %9s %9s %9s %8s" % ("unit", "internal", "switching", "leakage", "total mW", "cells"))
for unit, entry in sorted(totals.items(), key=lambda item: -sum(item[1][:3])):
    print("%-26s %9.2f %9.2f %9.3f %9.2f %8d" % (unit, entry[0] * 1e3, entry[1] * 1e3, entry[2] * 1e3,
                                                sum(entry[:3]) * 1e3, entry[3]))
print("%-26s %39.2f %8d" % ("total of the table", grand * 1e3, rows))
