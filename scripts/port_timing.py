import argparse
import fnmatch
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--logs", required=True, help="folder of the flow's logs")
parser.add_argument("--signoff", required=True, help="folder of a sign-off run")
parser.add_argument("--groups", default="flow/port_groups.txt")
parser.add_argument("--tolerance", type=float, help="largest spread in ps between the four figures of a row")
args = parser.parse_args()

MODES = ("func", "shift")
CORNERS = ("ss", "ff")
SOURCES = ("flow", "model", "sdc", "signoff")
CHECKS = ("setup", "hold")


def fail(message):
    print("FAIL port_timing: %s" % message)
    sys.exit(1)


def number(text, where):
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError:
        fail("%s: '%s' is no slack" % (where, text))


# PORT GROUPS
groups = []
with open(args.groups) as lines:
    next(lines)
    for line in lines:
        if not line.strip():
            continue
        words = line.split()
        if len(words) < 3 or words[1] not in ("input", "output"):
            fail("%s: cannot read '%s'" % (args.groups, line.rstrip()))
        patterns = [word.replace("[", "[[]") for word in words[2:]]
        groups.append((words[0], words[1], patterns))
group_names = [name for name, _, _ in groups]


def group_of(port, direction):
    for name, side, patterns in groups:
        if side == direction and any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return name
    return None


# FLOW, MODELS AND HAND-OFF CONSTRAINTS
# Lines 'PORT mode corner group setup S hold H' of the flow's log and of each read-back
PORT = re.compile(r"^PORT (\w+) (\w+) (\w+) setup (\S+) hold (\S+)$")
figures = {}


def read_ports(source, path, modes, corners):
    if not os.path.isfile(path):
        fail("%s: no such report" % path)
    found = set()
    with open(path) as lines:
        for count, line in enumerate(lines, 1):
            if not line.startswith("PORT"):
                continue
            match = PORT.match(line.rstrip("\n"))
            where = "%s:%d" % (path, count)
            if not match or match.group(3) not in group_names:
                fail("%s: unparsed line '%s'" % (where, line.rstrip()))
            mode, corner, group, setup, hold = match.groups()
            if mode not in modes or corner not in corners:
                fail("%s: %s at %s does not belong in this report" % (where, mode, corner))
            key = (mode, corner, group)
            if key in found:
                fail("%s: %s %s %s reported twice" % (where, mode, corner, group))
            found.add(key)
            figures[(source,) + key] = {"setup": number(setup, where), "hold": number(hold, where)}
    for mode in modes:
        for corner in corners:
            for group in group_names:
                if (mode, corner, group) not in found:
                    fail("%s: no figure for %s %s %s" % (path, mode, corner, group))


read_ports("flow", os.path.join(args.logs, "eco.log"), MODES, CORNERS)
for mode in MODES:
    for corner in CORNERS:
        view = "%s_%s" % (mode, corner)
        read_ports("model", os.path.join(args.logs, "readback_model_%s.log" % view), (mode,), (corner,))
        read_ports("sdc", os.path.join(args.logs, "readback_sdc_%s.log" % view), (mode,), (corner,))


# SIGN-OFF
# Every endpoint's worst path, as 'slack max|min role port slack_ns endpoint startpoint'. An input group takes the
# paths that start at its ports, an output group those that end at them.
def read_signoff(mode, corner):
    path = os.path.join(args.signoff, "timing", mode, corner.upper(), "sta.tsv")
    if not os.path.isfile(path):
        fail("%s: no such report" % path)
    worst = {(group, check): None for group in group_names for check in CHECKS}
    ended = False
    with open(path) as lines:
        for count, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end":
                ended = True
            if fields[0] != "slack":
                continue
            where = "%s:%d" % (path, count)
            if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1"):
                fail("%s: unparsed line '%s'" % (where, line.rstrip()))
            slack = number(fields[4], where)
            if slack is None:
                fail("%s: unparsed line '%s'" % (where, line.rstrip()))
            check = "setup" if fields[1] == "max" else "hold"
            endpoint, startpoint = fields[5], fields[6]
            for port, direction in ((startpoint, "input"), (endpoint if fields[3] == "1" else "", "output")):
                group = group_of(port, direction)
                if group and (worst[(group, check)] is None or 1000 * slack < worst[(group, check)]):
                    worst[(group, check)] = 1000 * slack
    if not ended:
        fail("%s: the report ends early" % path)
    for group in group_names:
        figures[("signoff", mode, corner, group)] = {check: worst[(group, check)] for check in CHECKS}


for mode in MODES:
    for corner in CORNERS:
        read_signoff(mode, corner)

# TABLE
def cell(value):
    return "-" if value is None else "%.1f" % value


header = "%-5s %-6s %-11s" % ("mode", "corner", "group")
for check in CHECKS:
    header += "  | %-6s" % check + "".join("%9s" % source for source in SOURCES) + "%8s" % "spread"
print(header)
print("-" * len(header))
apart = []
for mode in MODES:
    for corner in CORNERS:
        for group in group_names:
            row = "%-5s %-6s %-11s" % (mode, corner.upper(), group)
            for check in CHECKS:
                values = [figures[(source, mode, corner, group)][check] for source in SOURCES]
                known = [value for value in values if value is not None]
                if len(known) == len(values):
                    spread = max(known) - min(known)
                    text = "%.1f" % spread
                elif known:
                    spread = float("inf")
                    text = "apart"
                else:
                    spread = 0.0
                    text = "-"
                if args.tolerance is not None and spread > args.tolerance:
                    apart.append("%s %s %s %s" % (mode, corner, group, check))
                row += "  | %-6s" % "" + "".join("%9s" % cell(value) for value in values) + "%8s" % text
            print(row)

print()
print("Slack in ps. flow: the ECO stage on its own extraction; model: the timing model in a wrapper with the hand-off")
print("constraints; sdc: the hand-off constraints with netlist and SPEF; signoff: %s." % args.signoff)
if args.tolerance is not None:
    if apart:
        fail("%d of %d figures differ by more than %.1f ps, first: %s"
             % (len(apart), 2 * len(MODES) * len(CORNERS) * len(group_names), args.tolerance, apart[0]))
    print("PASS port_timing: every figure within %.1f ps at every port group, mode and corner" % args.tolerance)
