#!/usr/bin/env python3
"""Compare the register port's crossing bounds in the constraints with the time that the handshake gives."""
import argparse
import re
import sys

# Each held group is taken two cycles of the capturing clock after the edge at which its flag's first synchronizer
# stage takes the flag, and the bound counts from the same launch edge. What is left must cover the clock skew
# between that stage and the registers that take the group.
CROSSINGS = (
    ("request fields", "request_held", "clk"),
    ("read data", "read_held", "cfg_clk"),
)
CYCLES = 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--clocks", default="constraints/func.sdc")
    parser.add_argument("--interfaces", default="constraints/interfaces.sdc")
    parser.add_argument("--margin", type=float, default=500.0, help="ps that each bound must leave")
    arguments = parser.parse_args()

    periods = {}
    with open(arguments.clocks) as handle:
        for line in handle:
            found = re.match(r"\s*create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)", line)
            if found:
                periods[found.group(1)] = float(found.group(2))

    bounds = {}
    with open(arguments.interfaces) as handle:
        for line in handle:
            found = re.match(r"\s*set_max_delay\s+([\d.]+)\s+.*-from\s+\$(\w+)\s+-to\s+\[get_clocks\s+(\w+)\]", line)
            if found:
                bounds[(found.group(2), found.group(3))] = float(found.group(1))

    failures = 0
    for name, group, clock in CROSSINGS:
        if clock not in periods or (group, clock) not in bounds:
            print("FAIL crossing_bounds: no period for %s or no bound from $%s to %s" % (clock, group, clock))
            failures += 1
            continue
        available = CYCLES * periods[clock]
        left = available - bounds[(group, clock)]
        verdict = "PASS" if left >= arguments.margin else "FAIL"
        failures += verdict == "FAIL"
        print("%s crossing_bounds: %s bounded at %.0f ps of %.0f ps, %.0f ps left (at least %.0f)"
              % (verdict, name, bounds[(group, clock)], available, left, arguments.margin))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
