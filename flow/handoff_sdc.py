import argparse
import os
import re
import sys
import textwrap

parser = argparse.ArgumentParser()
parser.add_argument("sdc")
parser.add_argument("--arrivals", required=True, help="file of 'clock early late register' lines in ps")
parser.add_argument("--corner", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    print("FAIL sdc: %s: %s" % (args.sdc, message))
    sys.exit(1)


arrivals = {}
with open(args.arrivals) as lines:
    for line in lines:
        if line.strip():
            words = line.split()
            if len(words) not in (3, 4):
                fail("%s: cannot read '%s'" % (args.arrivals, line.strip()))
            arrivals[words[0]] = {"early": float(words[1]), "late": float(words[2])}

# FLATTEN
# Files that the constraints source from their own folder are inlined. Anything else that is sourced belongs to an
# installation and is refused, except the port budget helper, whose references are replaced by numbers below.
SOURCE_HERE = re.compile(r"^source \[file join \[file dirname \[info script\]\] (\S+)\]$")
SOURCE_HELPER = re.compile(r"^source \S+/sdc\.tcl$")


def flatten(path):
    lines = []
    with open(path) as sdc:
        for line in sdc.read().splitlines():
            here = SOURCE_HERE.match(line.strip())
            if here:
                lines += flatten(os.path.join(os.path.dirname(path), here.group(1)))
            elif line.strip().startswith("source") and not SOURCE_HELPER.match(line.strip()):
                fail("sources %s" % line.split()[1])
            else:
                lines.append(line)
    return lines


lines = flatten(args.sdc)

# RESOLVE
TREE = re.compile(r"^if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{$")
REFERENCE = re.compile(r"^set (\w+) \[at_mean_arrival (\w+)\]$")
NUMBER = re.compile(r"^set (\w+) (-?[0-9.]+)$")
PORT_DELAY = re.compile(r"^(set_(?:input|output)_delay) \{\*\}\$(\w+) -(max|min) (\S+) (.*)$")
SHIFT_ENABLE = "set_case_analysis 1 [get_ports scan_en]"

references = {}
numbers = {}
output = []
index = 0
while index < len(lines):
    line = lines[index]
    text = line.strip()
    index += 1

    # The hand-off is timed with the tree built, so the clocks are propagated without the flow's switch.
    if TREE.match(text):
        body = []
        while index < len(lines) and lines[index].strip() != "}":
            body.append(lines[index].strip())
            index += 1
        index += 1
        if body != ["set_propagated_clock [all_clocks]"]:
            fail("unexpected body under the clock tree switch: %s" % body)
        output.append("set_propagated_clock [all_clocks]")
        continue

    if SOURCE_HELPER.match(text):
        times = " and ".join("%.1f to %.1f ps (%s)" % (arrival["early"], arrival["late"], clock)
                             for clock, arrival in sorted(arrivals.items()))
        note = ("At %s that register's clock arrives at %s. The late arrival is added to every input's -max and taken "
                "off every output's -max, the early one added to every input's -min and taken off every output's -min, "
                "as a timer does with the register as reference pin." % (args.corner.upper(), times))
        output += ["# " + part for part in textwrap.wrap(note, 116)]
        continue

    reference = REFERENCE.match(text)
    if reference:
        name, clock = reference.groups()
        if clock not in arrivals:
            fail("no arrival measured for %s" % clock)
        references[name] = clock
        continue

    number = NUMBER.match(text)
    if number:
        numbers[number.group(1)] = float(number.group(2))

    delay = PORT_DELAY.match(text)
    if delay:
        command, name, side, value, rest = delay.groups()
        if name not in references:
            fail("port delay on $%s, which is no clock reference" % name)
        if value.startswith("$"):
            if value[1:] not in numbers:
                fail("port delay of $%s, which is no number" % value[1:])
            value = numbers[value[1:]]
        clock = references[name]
        # With a reference pin the sign-off's timer takes the register's late arrival for every -max and its early
        # arrival for every -min, at inputs and outputs alike.
        late = side == "max"
        shift = arrivals[clock]["late" if late else "early"]
        if command == "set_output_delay":
            shift = -shift
        output.append("%s -clock %s -%s %.2f %s" % (command, clock, side, float(value) + shift, rest))
        continue

    # OpenSTA passes no clock edge through an ICG whose SE is held at 1, so shift is held at the scan flops' SE pins
    # instead of the port. The clock gates then pass the clock and their SE paths are timed as gating checks.
    if text == SHIFT_ENABLE:
        output.append("# Held at the scan flops' SE pins, because a timer may pass no clock edge through a clock gate whose")
        output.append("# SE is held at 1, which would leave every gated flop unclocked.")
        output.append('set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] '
                      '-filter "lib_pin_name == SE"]')
        continue

    if "at_mean_arrival" in text or "mean_clock_arrival" in text or "clock_tree_built" in text or "{*}" in text:
        fail("unresolved line: %s" % text)
    output.append(line)

if not references:
    fail("no port delay counts from the clock arrival")

with open(args.out, "w") as sdc:
    sdc.write("\n".join(output).rstrip() + "\n")
print("SDC %s from %s at %s, %d clock references resolved" % (args.out, args.sdc, args.corner, len(references)))
