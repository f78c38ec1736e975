#!/usr/bin/env python3
import argparse
import collections
import csv
import math
import re
import sys

FIXED_MACRO_MW = 8.0  # specification, 1.2 mW a bank and 0.8 mW for the candidate buffer
UNATTRIBUTED_LIMIT = 0.02
FOLDED_ARRAYS = ("g_bank",)
MACRO_UNIT = "macros (Liberty view)"
PHYSICAL_UNIT = "physical cells"
UNATTRIBUTED = "unattributed"

CLASSES = [
    ("flops", "flops"),
    ("clock gates", "gates"),
    ("clock buffers", "clock"),
    ("inverters behind flops", "inv/ff"),
    ("other inverters", "inv"),
    ("hold cells", "hold"),
    ("repair and port buffers", "buffers"),
    ("combinational logic", "logic"),
    ("tie cells", "ties"),
    ("physical cells", "phys"),
    ("macros", "macros"),
]

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rdata_out"}
INPUT_PIN = re.compile(r"^([A-E]\d?|CI|CLK|SE|SI|ENA|S|RESETN|SETN|\w+_in|\w*clk)$")
STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
KINDS = [
    ("flop", re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")),
    ("gate", re.compile(r"^ICG")),
    ("tie", re.compile(r"^TIE(HI|LO)")),
    ("physical", re.compile(r"^(TAPCELL|FILLER|DECAP)")),
    ("hold", re.compile(r"^HB\d")),
    ("inverter", re.compile(r"^(INV|CKINV)")),
    ("buffer", re.compile(r"^BUF")),
]


class Failure(Exception):
    pass


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.names, self.masters, self.pins = [], [], []
        self.port_direction = {}
        self.ranges = {}
        self.aliases = {}
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise Failure("cannot read the netlist %s (%s)" % (path, error.strerror))
        self.tokens = TOKEN.findall(COMMENT.sub(" ", text))
        self.position = 0
        try:
            self.parse()
        except ValueError:
            raise Failure("netlist %s: unparsed bus range near token %d" % (path, self.position))
        del self.tokens
        if not self.names:
            raise Failure("no cell instances in the netlist %s" % path)
        if len(set(self.names)) != len(self.names):
            raise Failure("netlist %s names an instance twice" % path)

    def next(self):
        if self.position >= len(self.tokens):
            raise Failure("netlist %s ends inside a statement" % self.path)
        token = self.tokens[self.position]
        self.position += 1
        return token

    def expect(self, wanted):
        token = self.next()
        if token != wanted:
            raise Failure("netlist %s: expected '%s', found '%s' near token %d"
                          % (self.path, wanted, token, self.position))

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def parse(self):
        while self.peek() is not None and self.peek() != "module":
            self.next()
        self.expect("module")
        self.top = self.next()
        if self.peek() == "(":
            while self.next() != ")":
                pass
        self.expect(";")
        while True:
            token = self.next()
            if token == "endmodule":
                break
            if token in DECLARATIONS:
                self.declaration(token)
            elif token == "assign":
                self.assignment()
            elif token == "module":
                raise Failure("netlist %s holds more than one module, it must be flat" % self.path)
            else:
                self.instance(token)

    def declaration(self, kind):
        width = None
        if self.peek() == "[":
            self.next()
            msb = int(self.next())
            self.expect(":")
            lsb = int(self.next())
            self.expect("]")
            width = (msb, lsb)
        while True:
            name = self.next().lstrip("\\")
            if width:
                self.ranges[name] = width
            if kind in ("input", "output", "inout"):
                self.port_direction[name] = kind
            token = self.next()
            if token == ";":
                return
            if token != ",":
                raise Failure("netlist %s: unparsed declaration of %s" % (self.path, name))

    def assignment(self):
        left = self.expression()
        self.expect("=")
        right = self.expression()
        self.expect(";")
        if len(left) != len(right):
            raise Failure("netlist %s: assign of unequal widths to %s" % (self.path, left))
        for target, source in zip(left, right):
            self.aliases[target] = source

    def expression(self):
        token = self.next()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                token = self.next()
                if token == "}":
                    return bits
                if token != ",":
                    raise Failure("netlist %s: unparsed concatenation near '%s'" % (self.path, token))
        if "'" in token:
            width = int(token.split("'")[0])
            return [None] * width
        if token[0].isdigit() or token in "()[]{},;.=":
            raise Failure("netlist %s: unparsed net '%s' near token %d" % (self.path, token, self.position))
        name = token.lstrip("\\")
        if self.peek() == "[":
            self.next()
            high = int(self.next())
            low = high
            if self.peek() == ":":
                self.next()
                low = int(self.next())
            self.expect("]")
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        return [name]

    def instance(self, master):
        name = self.next().lstrip("\\")
        if self.peek() == "#":
            raise Failure("netlist %s: parameters on instance %s are not supported" % (self.path, name))
        self.expect("(")
        pins = []
        if self.peek() == ")":
            self.next()
        else:
            while True:
                token = self.next()
                if token != ".":
                    raise Failure("netlist %s: instance %s connects by position, not by name" % (self.path, name))
                pin = self.next()
                self.expect("(")
                bits = [] if self.peek() == ")" else self.expression()
                self.expect(")")
                pins.append((pin, bits))
                token = self.next()
                if token == ")":
                    break
                if token != ",":
                    raise Failure("netlist %s: unparsed connection of %s near '%s'" % (self.path, name, token))
        self.expect(";")
        self.names.append(name)
        self.masters.append(master)
        self.pins.append(pins)


# NAMES AND KINDS
def unit_of(name):
    if "." not in name:
        return "top"
    unit = name.split(".")[0]
    for array in FOLDED_ARRAYS:
        if re.fullmatch(re.escape(array) + r"\[\d+\]", unit):
            return array + "[*]"
    return unit


def kind_of(master):
    if not STANDARD_CELL.search(master):
        return "macro"
    for kind, pattern in KINDS:
        if pattern.match(master):
            return kind
    return "logic"


def is_output(master, pin):
    if pin in OUTPUT_PINS:
        return True
    if INPUT_PIN.match(pin):
        return False
    raise Failure("pin %s of %s has no known direction" % (pin, master))


def is_clock_pin(kind, pin):
    return (kind in ("flop", "gate") and pin == "CLK") or (kind == "macro" and pin.endswith("clk"))


# GRAPH
class Design:
    def __init__(self, netlist):
        self.netlist = netlist
        count = len(netlist.names)
        self.kinds = [kind_of(master) for master in netlist.masters]
        self.inputs = [[] for _ in range(count)]
        self.outputs = [[] for _ in range(count)]
        self.driver = {}
        self.loads = collections.defaultdict(list)

        # connections
        for instance in range(count):
            master = netlist.masters[instance]
            for pin, bits in netlist.pins[instance]:
                output = is_output(master, pin)
                for bit in bits:
                    net = self.resolve(bit)
                    if net is None:
                        continue
                    if output:
                        if net in self.driver:
                            raise Failure("net %s has two drivers (%s and %s)"
                                          % (net, self.describe(self.driver[net]), netlist.names[instance]))
                        self.driver[net] = (instance, pin)
                        self.outputs[instance].append(net)
                    else:
                        self.loads[net].append((instance, pin))
                        self.inputs[instance].append((pin, net))

        # ports
        self.output_ports = set()
        for port, direction in netlist.port_direction.items():
            bits = self.port_bits(port)
            for net in bits:
                if direction == "input":
                    if net in self.driver:
                        raise Failure("input port %s is driven by %s" % (port, self.describe(self.driver[net])))
                    self.driver[net] = (None, port)
                else:
                    self.output_ports.add(net)

    def resolve(self, bit):
        seen = 0
        while bit in self.netlist.aliases and seen < 64:
            bit = self.netlist.aliases[bit]
            seen += 1
        return bit

    def port_bits(self, port):
        if port in self.netlist.ranges:
            high, low = self.netlist.ranges[port]
            step = -1 if high >= low else 1
            return [self.resolve("%s[%d]" % (port, bit)) for bit in range(high, low + step, step)]
        return [self.resolve(port)]

    def describe(self, source):
        instance, pin = source
        return "port %s" % pin if instance is None else self.netlist.names[instance]


# CLOCK NETWORK
def clock_network(design):
    kinds = design.kinds
    names = design.netlist.names

    # back from every clock pin, through the gates' CLK pins
    backward, clock_ports = set(), set()
    stack = [net for instance in range(len(kinds)) for pin, net in design.inputs[instance]
             if is_clock_pin(kinds[instance], pin)]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        source = design.driver.get(net)
        if source is None:
            continue
        instance, pin = source
        if instance is None:
            clock_ports.add(pin)
        elif kinds[instance] == "gate":
            stack.extend(net for pin, net in design.inputs[instance] if pin == "CLK")
        elif kinds[instance] not in ("flop", "macro"):
            backward.add(instance)
            stack.extend(net for pin, net in design.inputs[instance])

    # forward from the clock ports
    forward = set()
    stack = [net for port in clock_ports for net in design.port_bits(port)]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in design.loads.get(net, ()):
            if kinds[instance] == "gate" and pin == "CLK":
                stack.extend(design.outputs[instance])
            elif kinds[instance] not in ("flop", "macro", "gate") and instance not in forward:
                forward.add(instance)
                stack.extend(design.outputs[instance])

    # A clock buffer is on a path from a clock port to a clock pin, so it is found from both ends. Logic that only
    # gates a clock from the side is reached from the clock pins alone and stays out.
    buffers = forward & backward

    # clock pins below each buffer and gate, by unit
    sinks = {}

    def sinks_below(root):
        order, stack = [], [root]
        while stack:
            instance = stack.pop()
            if instance in sinks:
                continue
            order.append(instance)
            for net in design.outputs[instance]:
                for load, pin in design.loads.get(net, ()):
                    if load in buffers or (kinds[load] == "gate" and pin == "CLK"):
                        if load not in sinks:
                            stack.append(load)
        for instance in reversed(order):
            count = collections.Counter()
            for net in design.outputs[instance]:
                for load, pin in design.loads.get(net, ()):
                    if load in buffers or (kinds[load] == "gate" and pin == "CLK"):
                        count.update(sinks.get(load, ()))
                    elif is_clock_pin(kinds[load], pin):
                        count[unit_of(names[load])] += 1
            sinks[instance] = count
        return sinks[root]

    for instance in sorted(buffers) + [i for i in range(len(kinds)) if kinds[i] == "gate"]:
        sinks_below(instance)
    return buffers, sorted(clock_ports), sinks


# DATA CONES
# Registers, gate enables and macro pins are bit positions, grouped by unit so that a unit's count is one mask.
class Points:
    def __init__(self, keys):
        self.position, self.ranges = {}, []
        ordered = sorted(keys, key=lambda key: key[0])
        start = 0
        for index, (unit, key) in enumerate(ordered):
            self.position[key] = index
            if index + 1 == len(ordered) or ordered[index + 1][0] != unit:
                self.ranges.append((unit, start, index + 1))
                start = index + 1

    def share(self, reach):
        counts = {}
        length = reach.bit_length()
        for unit, low, high in self.ranges:
            if low >= length:
                break
            count = ((reach >> low) & ((1 << (high - low)) - 1)).bit_count()
            if count:
                counts[unit] = count
        total = sum(counts.values())
        return {unit: count / total for unit, count in counts.items()} if total else None


def cones(design, clock_buffers):
    kinds = design.kinds
    names = design.netlist.names
    count = len(kinds)
    boundary = {"flop", "gate", "macro"}
    data = [kinds[i] not in boundary and i not in clock_buffers for i in range(count)]

    # endpoints and startpoints
    # Logic at a macro's pins counts with the unit that holds the macro (g_bank[*], u_buffer), while the macro's
    # own power has a row of its own.
    keys = []
    for instance in range(count):
        kind = kinds[instance]
        if kind in ("flop", "gate"):
            keys.append((unit_of(names[instance]), (instance, None)))
        elif kind == "macro":
            unit = unit_of(names[instance])
            for pin, net in design.inputs[instance]:
                if not is_clock_pin(kind, pin):
                    keys.append((unit, (instance, pin, net)))
            for net in design.outputs[instance]:
                keys.append((unit, (instance, "out", net)))
    points = Points(keys)

    def endpoint(load, pin, net):
        kind = kinds[load]
        if kind in ("flop", "gate") and pin != "CLK":
            return points.position[(load, None)]
        if kind == "macro" and not is_clock_pin(kind, pin):
            return points.position[(load, pin, net)]
        return None

    def startpoint(source, net):
        instance, pin = source
        if instance is None:
            return None
        if kinds[instance] == "flop":
            return points.position[(instance, None)]
        if kinds[instance] == "macro":
            return points.position[(instance, "out", net)]
        return None

    # output cones, loads before drivers
    successors = [[] for _ in range(count)]
    predecessors = [[] for _ in range(count)]
    seed = [0] * count
    for instance in range(count):
        if not data[instance]:
            continue
        for net in design.outputs[instance]:
            for load, pin in design.loads.get(net, ()):
                if data[load]:
                    successors[instance].append(load)
                    predecessors[load].append(instance)
                else:
                    position = endpoint(load, pin, net)
                    if position is not None:
                        seed[instance] |= 1 << position
    forward = propagate(seed, successors, predecessors, data)

    # input cones, drivers before loads
    seed = [0] * count
    for instance in range(count):
        if not data[instance]:
            continue
        for pin, net in design.inputs[instance]:
            source = design.driver.get(net)
            if source is not None and (source[0] is None or not data[source[0]]):
                position = startpoint(source, net)
                if position is not None:
                    seed[instance] |= 1 << position
    backward = propagate(seed, predecessors, successors, data)
    return data, points, forward, backward


def propagate(seed, successors, predecessors, active):
    count = len(seed)
    reach = [None] * count
    pending = [len(successors[i]) for i in range(count)]
    ready = [i for i in range(count) if active[i] and pending[i] == 0]
    while ready:
        instance = ready.pop()
        value = seed[instance]
        for successor in successors[instance]:
            value |= reach[successor]
        reach[instance] = value
        for predecessor in predecessors[instance]:
            pending[predecessor] -= 1
            if pending[predecessor] == 0:
                ready.append(predecessor)
    return reach


# ATTRIBUTION
def classify(design, clock_buffers):
    kinds, names = design.kinds, design.netlist.names
    classes = []

    # A clock path outranks the cell's kind, so a buffer or delay cell in the tree counts as a clock buffer. Cells
    # that repair rebuilt (remap*) carry logic and are classed by their cell like synthesized ones.
    for instance, kind in enumerate(kinds):
        if kind == "macro":
            label = "macros"
        elif kind == "flop":
            label = "flops"
        elif kind == "gate":
            label = "clock gates"
        elif instance in clock_buffers:
            label = "clock buffers"
        elif kind == "tie":
            label = "tie cells"
        elif kind == "physical":
            label = "physical cells"
        elif kind == "hold" or names[instance].startswith("hold"):
            label = "hold cells"
        elif kind == "inverter":
            sources = [design.driver.get(net) for pin, net in design.inputs[instance]]
            behind = any(source and source[0] is not None and kinds[source[0]] == "flop" and source[1] == "QN"
                         for source in sources)
            label = "inverters behind flops" if behind else "other inverters"
        elif kind == "buffer":
            label = "repair and port buffers"
        else:
            label = "combinational logic"
        classes.append(label)
    return classes


def attribute(netlist_path):
    netlist = Netlist(netlist_path)
    design = Design(netlist)
    clock_buffers, clock_ports, sinks = clock_network(design)
    if not clock_ports:
        raise Failure("no clock port found behind the clock pins of %s" % netlist_path)
    data, points, forward, backward = cones(design, clock_buffers)
    classes = classify(design, clock_buffers)

    # A cell whose output cone reaches several units is split in proportion to the registers, gate enables and
    # macro pins of each unit that it reaches. A cone that ends only at output ports falls back to the input cone.
    shares, loops, input_cones = [], 0, 0
    for instance, kind in enumerate(design.kinds):
        name = netlist.names[instance]
        share = None
        if kind == "macro":
            share = {MACRO_UNIT: 1.0}
        elif kind == "flop":
            share = {unit_of(name): 1.0}
        elif kind == "gate" or instance in clock_buffers:
            below = sinks.get(instance)
            total = sum(below.values()) if below else 0
            share = {unit: value / total for unit, value in below.items()} if total else None
            if share is None and kind == "gate":
                share = {unit_of(name): 1.0}
        elif data[instance]:
            if forward[instance] is None or backward[instance] is None:
                loops += 1
            else:
                share = points.share(forward[instance])
                if share is None:
                    share = points.share(backward[instance])
                    input_cones += share is not None
        shares.append(share)
    summary = {
        "cells": len(netlist.names),
        "clock ports": clock_ports,
        "clock buffers": len(clock_buffers),
        "loops": loops,
        "input cones": input_cones,
        "split": sum(1 for share in shares if share and len(share) > 1),
    }
    return netlist.names, netlist.masters, classes, shares, summary


# POWER TABLE
def read_table(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise Failure("cannot read the instance table %s (%s)" % (path, error.strerror))
    with handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if not header:
            raise Failure("instance table %s is empty" % path)
        columns = {}
        for column in ("instance", "cell", "internal_w", "switching_w", "leakage_w"):
            if column not in header:
                raise Failure("instance table %s has no column %s (header: %s)" % (path, column, " ".join(header)))
            columns[column] = header.index(column)
        total_column = header.index("total_w") if "total_w" in header else None
        rows = {}
        for number, row in enumerate(reader, start=2):
            if len(row) != len(header):
                raise Failure("instance table %s line %d: %d fields where the header has %d"
                              % (path, number, len(row), len(header)))
            name = row[columns["instance"]].replace("\\", "")
            try:
                values = [float(row[columns[column]]) for column in ("internal_w", "switching_w", "leakage_w")]
                total = float(row[total_column]) if total_column is not None else sum(values)
            except ValueError:
                total = None
            if total is None or not all(math.isfinite(value) for value in values + [total]):
                raise Failure("instance table %s line %d: unparsed power figures" % (path, number))
            if abs(total - sum(values)) > 1e-12 + 1e-6 * abs(total):
                raise Failure("instance table %s line %d: total_w is not the sum of its parts" % (path, number))
            if name in rows:
                raise Failure("instance table %s line %d: instance %s appears twice" % (path, number, name))
            rows[name] = (row[columns["cell"]], values)
    if not rows:
        raise Failure("instance table %s has no rows" % path)
    return rows


def build(table_path, netlist_path):
    rows = read_table(table_path)
    names, masters, classes, shares, summary = attribute(netlist_path)

    # both sides must name the same cells
    index = {name: instance for instance, name in enumerate(names)}
    extra = [name for name in rows if name not in index and kind_of(rows[name][0]) != "physical"]
    if extra:
        raise Failure("instances of %s that are not in %s: %d, such as %s"
                      % (table_path, netlist_path, len(extra), ", ".join(extra[:3])))
    missing = [name for name in names if name not in rows]
    if missing:
        raise Failure("cells of %s that are not in %s: %d, such as %s"
                      % (netlist_path, table_path, len(missing), ", ".join(missing[:3])))
    changed = [name for name, (cell, values) in rows.items() if name in index and cell != masters[index[name]]]
    if changed:
        name = changed[0]
        raise Failure("instances with another cell in %s than in %s: %d, such as %s (%s against %s)"
                      % (table_path, netlist_path, len(changed), name, rows[name][0], masters[index[name]]))

    # sums by unit, class and both
    by_unit = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    by_class = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    matrix = collections.defaultdict(float)
    for name, (cell, values) in rows.items():
        instance = index.get(name)
        if instance is None:
            label, share = "physical cells", {PHYSICAL_UNIT: 1.0}
        else:
            label, share = classes[instance], shares[instance]
        for unit, fraction in (share or {UNATTRIBUTED: 1.0}).items():
            entry = by_unit[unit]
            for column in range(3):
                entry[column] += values[column] * fraction
            entry[3] += fraction
            matrix[unit, label] += sum(values) * fraction
        entry = by_class[label]
        for column in range(3):
            entry[column] += values[column]
        entry[3] += 1
    total = sum(sum(entry[:3]) for entry in by_class.values())
    return {"unit": by_unit, "class": by_class, "matrix": matrix, "summary": summary, "total": total}


# REPORT
def milliwatts(value):
    return value * 1e3


def unit_order(tables):
    units = set()
    for table in tables:
        units.update(table["unit"])
    others = [unit for unit in (MACRO_UNIT, PHYSICAL_UNIT) if unit in units]
    named = sorted(units - {MACRO_UNIT, PHYSICAL_UNIT, UNATTRIBUTED},
                   key=lambda unit: -max(sum(table["unit"].get(unit, [0.0] * 3)[:3]) for table in tables))
    return named + others + [UNATTRIBUTED]


def class_order(tables):
    labels = [label for label, short in CLASSES]
    present = set()
    for table in tables:
        present.update(table["class"])
    return [label for label in labels if label in present or label == "macros"]


def print_rows(title, rows, tables):
    width = max(len(row) for row in rows + ["total of the table"]) + 2
    if len(tables) == 1:
        table = tables[0][title]
        print("%-*s %9s %9s %9s %9s %8s" % (width, title, "internal", "switching", "leakage", "total mW", "cells"))
        for row in rows:
            entry = table.get(row, [0.0, 0.0, 0.0, 0.0])
            print("%-*s %9.3f %9.3f %9.3f %9.3f %8.0f" % (width, row, milliwatts(entry[0]), milliwatts(entry[1]),
                                                        milliwatts(entry[2]), milliwatts(sum(entry[:3])), entry[3]))
        sums = [sum(entry[column] for entry in table.values()) for column in range(4)]
        print("%-*s %9.3f %9.3f %9.3f %9.3f %8.0f" % (width, "total of the table", milliwatts(sums[0]),
                                                    milliwatts(sums[1]), milliwatts(sums[2]),
                                                    milliwatts(sum(sums[:3])), sums[3]))
        return
    before, after = tables[0][title], tables[1][title]
    print("%-*s %9s %9s %9s %8s %9s %9s %9s %8s %8s" % (width, title, "before", "after", "change", "change",
                                                     "internal", "switching", "leakage", "cells", "cells"))
    print("%-*s %9s %9s %9s %8s %9s %9s %9s %8s %8s" % (width, "", "mW", "mW", "mW", "%", "change", "change",
                                                     "change", "before", "after"))
    for row in rows + ["total of the table"]:
        if row == "total of the table":
            old = [sum(entry[column] for entry in before.values()) for column in range(4)]
            new = [sum(entry[column] for entry in after.values()) for column in range(4)]
        else:
            old = before.get(row, [0.0, 0.0, 0.0, 0.0])
            new = after.get(row, [0.0, 0.0, 0.0, 0.0])
        old_total, new_total = sum(old[:3]), sum(new[:3])
        percent = "%+8.1f" % (100.0 * (new_total - old_total) / old_total) if old_total else "%8s" % "-"
        print("%-*s %9.3f %9.3f %+9.3f %s %+9.3f %+9.3f %+9.3f %8.0f %8.0f"
              % (width, row, milliwatts(old_total), milliwatts(new_total), milliwatts(new_total - old_total), percent,
                 milliwatts(new[0] - old[0]), milliwatts(new[1] - old[1]), milliwatts(new[2] - old[2]),
                 old[3], new[3]))


def print_matrix(title, matrix, units, labels, signed=False):
    width = max(len(unit) for unit in units) + 2
    shorts = dict(CLASSES)
    cell, last = ("%+8.3f", "%+9.3f") if signed else ("%8.3f", "%9.3f")
    print(title)
    print("%-*s" % (width, "unit") + "".join("%8s" % shorts[label] for label in labels) + "%9s" % "total")
    for unit in units + ["total"]:
        if unit == "total":
            values = [sum(matrix.get((row, label), 0.0) for row in units) for label in labels]
        else:
            values = [matrix.get((unit, label), 0.0) for label in labels]
        print("%-*s" % (width, unit) + "".join(cell % milliwatts(value) for value in values)
              + last % milliwatts(sum(values)))


def report(tables, names):
    units, labels = unit_order(tables), class_order(tables)
    for name, table in zip(names, tables):
        summary = table["summary"]
        print("%s: %d cells, clock ports %s, %d clock buffers on the paths from them, %d cells placed by their input"
              " cone, %d split between units" % (name, summary["cells"], " ".join(summary["clock ports"]),
                                                summary["clock buffers"], summary["input cones"], summary["split"]))
    print()
    print("Workload power at TT by unit (mW)")
    print_rows("unit", units, tables)
    print()
    print("Workload power at TT by class (mW)")
    print_rows("class", labels, tables)
    print()
    matrices = [(table["matrix"], name) for table, name in zip(tables, names)]
    if len(tables) == 2:
        change = collections.defaultdict(float)
        for key in set(tables[0]["matrix"]) | set(tables[1]["matrix"]):
            change[key] = tables[1]["matrix"].get(key, 0.0) - tables[0]["matrix"].get(key, 0.0)
        matrices.append((change, "change"))
    # fillers and taps draw nothing and only widen the matrix
    if not any(value for table in tables for key, value in table["matrix"].items() if key[0] == PHYSICAL_UNIT):
        units = [unit for unit in units if unit != PHYSICAL_UNIT]
        labels = [label for label in labels if label != "physical cells"]
    for matrix, name in matrices:
        title = "Unit by class, total mW" + ("" if len(tables) == 1 else " (%s)" % name)
        print_matrix(title, matrix, units, labels, signed=name == "change")
        print()
    print("The macros' rows hold their Liberty-view power. The specification's fixed macro power (%.1f mW),"
          % FIXED_MACRO_MW)
    print("which the sign-off adds on top, is not in the table.")


def verdict(table, name):
    unattributed = sum(table["unit"].get(UNATTRIBUTED, [0.0] * 3)[:3])
    share = unattributed / table["total"] if table["total"] else 1.0
    figures = "%s%d cells, %.2f mW, unattributed %.2f mW (%.1f%%)" % (name, table["summary"]["cells"],
                                                                   milliwatts(table["total"]),
                                                                   milliwatts(unattributed), 100.0 * share)
    if table["summary"]["loops"]:
        figures += ", %d cells in combinational loops" % table["summary"]["loops"]
    if share > UNATTRIBUTED_LIMIT:
        return "FAIL power table: %s, above the %.0f%% limit" % (figures, 100.0 * UNATTRIBUTED_LIMIT)
    return "PASS power table: %s" % figures


def main():
    parser = argparse.ArgumentParser(description="Workload power by unit and by cell class.")
    parser.add_argument("table", help="instance table of the sign-off's power check (power/instances.tsv)")
    parser.add_argument("netlist", help="final Verilog netlist")
    parser.add_argument("--before", nargs=2, metavar=("TABLE", "NETLIST"), help="a run to compare against")
    arguments = parser.parse_args()

    runs = []
    if arguments.before:
        runs.append(("before", arguments.before[0], arguments.before[1]))
    runs.append(("after" if arguments.before else "table", arguments.table, arguments.netlist))
    tables = []
    for name, table_path, netlist_path in runs:
        try:
            tables.append(build(table_path, netlist_path))
        except Failure as error:
            print("FAIL power table: %s%s" % ("" if len(runs) == 1 else name + ", ", error))
            return 1
    report(tables, [name for name, _, _ in runs])
    lines = [verdict(table, "" if len(runs) == 1 else name + " ") for table, (name, _, _) in zip(tables, runs)]
    failed = [line for line in lines if line.startswith("FAIL")]
    for line in failed or lines:
        print(line)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
