#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

CHAINS = 8
SCAN_FLOP = re.compile(r"^SDFH")
PASS_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(";", text.index("module")) + 1:]
    instances = {}
    loads = defaultdict(list)
    for match in INSTANCE.finditer(body):
        master, name, pins = match.group(1), net_name(match.group(2)), match.group(3)
        if master in ("input", "output", "wire", "inout", "assign", "module", "endmodule"):
            continue
        connections = {pin: net_name(net) for pin, net in CONNECTION.findall(pins)}
        instances[name] = (master, connections)
        if SCAN_FLOP.match(master) and "SI" in connections:
            loads[connections["SI"]].append(("SI", name))
        elif PASS_CELL.match(master) and "A" in connections:
            loads[connections["A"]].append(("A", name))
    return instances, loads


# NEXT LINK
# Repair may put buffers or inverter pairs into a link, so the search goes through them, counting the inversions.
def next_links(net, instances, loads, depth_limit=12):
    found = []
    front = [(net, 0)]
    for _ in range(depth_limit):
        later = []
        for current, inversions in front:
            port = re.fullmatch(r"scan_out\[(\d+)\]", current)
            if port:
                found.append(("port", int(port.group(1)), inversions))
                continue
            for pin, name in loads.get(current, []):
                master, connections = instances[name]
                if pin == "SI":
                    found.append(("flop", name, inversions))
                elif "Y" in connections:
                    later.append((connections["Y"], inversions + bool(INVERTING.match(master))))
        if not later:
            break
        front = later
    return found


def trace(instances, loads):
    chains = []
    faults = []
    for chain in range(CHAINS):
        net = "scan_in[%d]" % chain
        members = []
        visited = set()
        inversions = 0
        while True:
            links = next_links(net, instances, loads)
            if len(links) != 1:
                where = members[-1] if members else "scan_in[%d]" % chain
                faults.append("chain %d %s after %s" % (chain, "breaks" if not links else "branches", where))
                break
            kind, item, count = links[0]
            inversions += count
            if kind == "port":
                if item != chain:
                    faults.append("chain %d ends at scan_out[%d]" % (chain, item))
                break
            if item in visited:
                faults.append("chain %d loops at %s" % (chain, item))
                break
            members.append(item)
            visited.add(item)
            inversions += 1
            net = instances[item][1].get("QN", "")
        chains.append((members, inversions % 2))
    return chains, faults


# STITCH LOG
# The stitch step prints each chain's length and end flops. A chain's QN outputs invert it once a flop, and
# inverters that repair adds come in pairs, so the expected inversion is the parity of the length.
def read_stitch_log(path):
    stitched = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"SCAN chain (\d+): (\d+) flops, (\S+) to (\S+)\s*$", line)
            if match:
                first, last = (name.replace("\\", "") for name in match.group(3, 4))
                stitched[int(match.group(1))] = (int(match.group(2)), first, last)
    return stitched


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--stitch-log", required=True, help="log of the stitch step")
    parser.add_argument("--list", help="chain list to write, one flop a line")
    parser.add_argument("--header", help="SystemVerilog include with the stitched lengths and inversions")
    arguments = parser.parse_args()

    for path in (arguments.netlist, arguments.stitch_log):
        if not os.path.isfile(path):
            print("FAIL scan_chains: no file at '%s'" % path)
            return 1
    stitched = read_stitch_log(arguments.stitch_log)
    if sorted(stitched) != list(range(CHAINS)):
        print("FAIL scan_chains: %s gives chains %s, not 0 to %d" % (arguments.stitch_log, sorted(stitched), CHAINS - 1))
        return 1
    if arguments.header:
        with open(arguments.header, "w") as handle:
            lengths = ", ".join(str(stitched[chain][0]) for chain in range(CHAINS))
            inverted = ", ".join(str(stitched[chain][0] % 2) for chain in range(CHAINS))
            handle.write("localparam int CHAIN_LENGTH [%d] = '{%s};\n" % (CHAINS, lengths))
            handle.write("localparam bit CHAIN_INVERTED [%d] = '{%s};\n" % (CHAINS, inverted))

    instances, loads = read_netlist(arguments.netlist)
    scan_flops = {name for name, (master, _) in instances.items() if SCAN_FLOP.match(master)}
    if not scan_flops:
        print("FAIL scan_chains: no scan flop in %s" % arguments.netlist)
        return 1
    chains, faults = trace(instances, loads)

    # AGAINST THE STITCH
    for chain, (members, inverted) in enumerate(chains):
        length, first, last = stitched[chain]
        if len(members) != length:
            faults.append("chain %d holds %d flops, stitched %d" % (chain, len(members), length))
        elif members and (members[0] != first or members[-1] != last):
            faults.append("chain %d runs from %s to %s, stitched %s to %s" % (chain, members[0], members[-1], first, last))
        if inverted != length % 2:
            faults.append("chain %d has an odd number of inverters on its links" % chain)

    # COVERAGE
    seen = defaultdict(list)
    for chain, (members, _) in enumerate(chains):
        for name in members:
            seen[name].append(chain)
    twice = [name for name, where in seen.items() if len(where) > 1]
    missing = sorted(scan_flops - set(seen))
    faults += ["%s is on chains %s" % (name, seen[name]) for name in twice[:5]]
    faults += ["%s is on no chain" % name for name in missing[:5]]

    if arguments.list:
        with open(arguments.list, "w") as handle:
            for chain, (members, inverted) in enumerate(chains):
                handle.write("# chain %d length %d inverted %d\n" % (chain, len(members), inverted))
                handle.writelines("%d %s\n" % (chain, name) for name in members)

    lengths = " ".join(str(len(members)) for members, _ in chains)
    parities = "".join(str(parity) for _, parity in chains)
    chained = sum(len(set(members)) for members, _ in chains)
    detail = "lengths %s, inverted %s, %d of %d scan flops, %d missing, %d twice" % (
        lengths, parities, chained, len(scan_flops), len(missing), len(twice))
    if faults:
        print("FAIL scan_chains: %s: %s" % (detail, "; ".join(faults[:8])))
        return 1
    print("PASS scan_chains: %s, as stitched" % detail)
    return 0


if __name__ == "__main__":
    sys.exit(main())
