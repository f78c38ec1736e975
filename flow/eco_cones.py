#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import itertools
import random
import re
import sys
import time
from collections import defaultdict

CONSTANTS = {"1'b0": 0, "1'b1": 1}


# LIBERTY

class Pin:
    def __init__(self, name, bus):
        self.name = name
        self.bus = bus
        self.direction = None
        self.function = None
        self.clock = False
        self.role = None
        self.bus_type = None
        self.bits = [name]


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.types = {}
        self.kind = "comb"
        self.icg = False
        self.state = None
        self.next_state = None
        self.bit_pin = {}
        self.outputs = {}
        self.invert_state = False


GROUP_RE = re.compile(r'\s*(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{')
ATTRIBUTE_RE = re.compile(r'\s*(\w+)\s*:\s*(.*?)\s*;?\s*$')
PIN_ROLES = {"clock_gate_test_pin": "test", "clock_gate_enable_pin": "enable", "clock_gate_clock_pin": "clock",
             "clock_gate_out_pin": "out"}


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            lines = handle.read().split("\n")
        types = {}
        stack = []
        for line in lines:
            if "{" in line:
                match = GROUP_RE.match(line)
                kind, argument = (match.group(1), match.group(2).strip('"')) if match else ("?", "")
                top = stack[-1] if stack else ("?", None)
                entry = None
                if kind == "cell":
                    entry = Cell(argument)
                    cells[argument] = entry
                elif kind in ("pin", "bus") and top[0] == "cell":
                    entry = []
                    for name in argument.split(","):
                        pin = Pin(name.strip().strip('"'), kind == "bus")
                        top[1].pins[pin.name] = pin
                        entry.append(pin)
                elif kind in ("ff", "latch", "statetable") and top[0] == "cell":
                    top[1].kind = "seq"
                    if kind != "statetable":
                        top[1].state = [name.strip().strip('"') for name in argument.split(",")]
                    entry = top[1]
                elif kind == "type":
                    entry = {}
                    (top[1].types if top[0] == "cell" else types)[argument] = entry
                stack.append((kind, entry))
            elif ":" in line and stack and stack[-1][1] is not None:
                kind, entry = stack[-1]
                match = ATTRIBUTE_RE.match(line)
                if match:
                    key, value = match.group(1), match.group(2).strip('"')
                    if kind in ("pin", "bus"):
                        for pin in entry:
                            if key == "direction":
                                pin.direction = value
                            elif key == "function":
                                pin.function = value
                            elif key == "clock":
                                pin.clock = value == "true"
                            elif key == "bus_type":
                                pin.bus_type = value
                            elif key in PIN_ROLES and value == "true":
                                pin.role = PIN_ROLES[key]
                    elif kind == "cell" and key == "clock_gating_integrated_cell":
                        entry.icg = True
                    elif kind in ("ff", "latch") and key in ("next_state", "data_in"):
                        entry.next_state = value
                    elif kind == "type":
                        entry[key] = value
            for _ in range(line.count("}")):
                if stack:
                    stack.pop()

        for cell in cells.values():
            if cell.bit_pin:
                continue
            for pin in cell.pins.values():
                if pin.bus:
                    kind = cell.types.get(pin.bus_type) or types.get(pin.bus_type)
                    first, last = int(kind["bit_from"]), int(kind["bit_to"])
                    step = -1 if first > last else 1
                    pin.bits = ["%s[%d]" % (pin.name, index) for index in range(first, last + step, step)]
                for bit in pin.bits:
                    cell.bit_pin[bit] = pin
            outputs = [pin for pin in cell.pins.values() if pin.direction == "output"]
            if cell.icg:
                cell.kind = "icg"
            elif cell.kind == "comb" and (not outputs or any(pin.bus or not pin.function for pin in outputs)):
                cell.kind = "macro"
            if cell.kind == "comb":
                cell.outputs = {pin.name: compile_function(pin.function) for pin in outputs}
            elif cell.kind == "seq":
                cell.outputs = {pin.name: compile_function(pin.function) for pin in outputs if pin.function}
                cell.invert_state = state_polarity(cell)
    return cells


# FUNCTIONS

EXPRESSION_TOKEN_RE = re.compile(r"[A-Za-z_][\w\[\]\.]*|[01]|[!'*&+|^()]")
COMPILED = {}


def compile_function(text):
    if text in COMPILED:
        return COMPILED[text]
    tokens = []
    for token in EXPRESSION_TOKEN_RE.findall(text):
        # Liberty reads two operands side by side as an AND.
        if tokens and (tokens[-1] not in "!*&+|^(") and (token not in "'*&+|^)"):
            tokens.append("*")
        tokens.append(token)
    variables = []
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = "(%s|%s)" % (left, parse_xor())
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = "(%s^%s)" % (left, parse_and())
        return left

    def parse_and():
        left = parse_unary()
        while peek() in ("*", "&"):
            take()
            left = "(%s&%s)" % (left, parse_unary())
        return left

    def parse_unary():
        if peek() == "!":
            take()
            return "(M^%s)" % parse_unary()
        operand = parse_atom()
        while peek() == "'":
            take()
            operand = "(M^%s)" % operand
        return operand

    def parse_atom():
        token = take()
        if token == "(":
            inner = parse_or()
            if take() != ")":
                raise ValueError("unbalanced function %r" % text)
            return inner
        if token == "0":
            return "0"
        if token == "1":
            return "M"
        if token not in variables:
            variables.append(token)
        return "v%d" % variables.index(token)

    code = parse_or()
    if position[0] != len(tokens):
        raise ValueError("cannot read function %r" % text)
    arguments = "".join(", v%d" % index for index in range(len(variables)))
    compiled = (eval("lambda M%s: %s" % (arguments, code)), tuple(variables))
    COMPILED[text] = compiled
    return compiled


def state_polarity(cell):
    # The register value is what the data pin loads, so a cell that stores the complement of D (QN flops
    # store IQN = !D) has its first state variable inverted against the value.
    if not cell.next_state:
        return False
    function, variables = compile_function(cell.next_state)
    data = "D" if "D" in variables else variables[0]
    loads_one = function(1, *[1 if name == data else 0 for name in variables])
    loads_zero = function(1, *[0 for name in variables])
    return loads_one == 0 and loads_zero == 1


# VERILOG

TOKEN_RE = re.compile(r"\\(\S+)|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT_RE = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)
ESCAPE_RE = re.compile(r"([\[\]/\\])")
PUNCTUATION = set("(){}[]:;,.=#")


def router_name(escaped):
    return ESCAPE_RE.sub(r"\\\1", escaped)


def display_name(name):
    return name.replace("\\", "")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.inputs = []
        self.outputs = []
        self.insts = {}
        self.driver = {}
        self.loads = {}
        self.problems = []


def constant_bits(token):
    width, value = token.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base == "s":
        base, digits = digits[0].lower(), digits[1:]
    number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
    width = int(width) if width else 32
    return ["1'b%d" % ((number >> index) & 1) for index in range(width - 1, -1, -1)]


def read_verilog(path, cells):
    with open(path) as handle:
        text = COMMENT_RE.sub(" ", handle.read())
    tokens = [router_name(match.group(1)) if match.group(1) else match.group(0) for match in TOKEN_RE.finditer(text)]
    netlist = Netlist(path)
    buses = {}
    position = 0
    assigns = 0

    def expression():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            if tokens[position][0].isdigit() and "'" not in tokens[position] and tokens[position + 1] == "{":
                count = int(tokens[position])
                position += 1
                inner = expression()
                position += 1
                return inner * count
            bits = []
            while True:
                bits.extend(expression())
                token = tokens[position]
                position += 1
                if token == "}":
                    return bits
        position += 1
        if token[0].isdigit():
            return constant_bits(token) if "'" in token else constant_bits("32'd" + token)
        if tokens[position] == "[":
            first = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                last = int(tokens[position + 3])
                position += 5
                step = -1 if first > last else 1
                return ["%s[%d]" % (token, index) for index in range(first, last + step, step)]
            position += 3
            return ["%s[%d]" % (token, first)]
        if token in buses:
            first, last = buses[token]
            step = -1 if first > last else 1
            return ["%s[%d]" % (token, index) for index in range(first, last + step, step)]
        return [token]

    while tokens[position] != "module":
        position += 1
    netlist.name = tokens[position + 1]
    while tokens[position] != ";":
        position += 1
    position += 1
    while tokens[position] != "endmodule":
        keyword = tokens[position]
        if keyword in ("input", "output", "inout", "wire", "tri", "reg", "supply0", "supply1"):
            position += 1
            span = None
            if tokens[position] == "[":
                span = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while True:
                name = tokens[position]
                if span:
                    buses[name] = span
                    step = -1 if span[0] > span[1] else 1
                    bits = ["%s[%d]" % (name, index) for index in range(span[0], span[1] + step, step)]
                else:
                    bits = [name]
                if keyword == "input":
                    netlist.inputs.extend(bits)
                elif keyword in ("output", "inout"):
                    netlist.outputs.extend(bits)
                position += 1
                if tokens[position] == ";":
                    break
                position += 1
            position += 1
        elif keyword == "assign":
            position += 1
            left = expression()
            position += 1
            right = expression()
            position += 1
            for target, source in zip(left, right):
                netlist.insts["$assign%d" % assigns] = ["$assign", {"A": source, "Y": target}]
                assigns += 1
        else:
            master = keyword
            position += 1
            if tokens[position] == "#":
                depth = 0
                position += 1
                while True:
                    depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                    position += 1
                    if depth == 0:
                        break
            name = tokens[position]
            position += 2
            cell = cells.get(master)
            if cell is None:
                netlist.problems.append("no Liberty cell %s for %s" % (master, name))
            connections = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    raise ValueError("%s: positional connections at %s are not read" % (path, name))
                pin = tokens[position + 1]
                position += 3
                bits = [] if tokens[position] == ")" else expression()
                position += 1
                if cell is not None and pin in cell.pins:
                    pin_bits = cell.pins[pin].bits
                    if len(bits) != len(pin_bits) and bits:
                        netlist.problems.append("%s/%s takes %d bits, %d connected" % (name, pin, len(pin_bits), len(bits)))
                    for pin_bit, net in zip(pin_bits, bits):
                        connections[pin_bit] = net
                elif cell is not None:
                    netlist.problems.append("%s has no pin %s (%s)" % (master, pin, name))
            position += 2
            netlist.insts[name] = [master, connections]
    return netlist


def index_netlist(netlist, cells):
    driver = {}
    loads = defaultdict(int)
    for bit in netlist.inputs:
        driver[bit] = (None, bit)
    for bit in netlist.outputs:
        loads[bit] += 1
    for name, (master, connections) in netlist.insts.items():
        cell = cells.get(master)
        if cell is None:
            continue
        for pin_bit, net in connections.items():
            if net in CONSTANTS:
                continue
            if cell.bit_pin[pin_bit].direction == "output":
                if net in driver:
                    netlist.problems.append("net %s has two drivers, %s and %s" % (net, driver[net][0], name))
                driver[net] = (name, pin_bit)
            else:
                loads[net] += 1
    netlist.driver = driver
    netlist.loads = loads


def assign_cell():
    cell = Cell("$assign")
    for name, direction in (("A", "input"), ("Y", "output")):
        pin = Pin(name, False)
        pin.direction = direction
        cell.pins[name] = pin
        cell.bit_pin[name] = pin
    cell.pins["Y"].function = "A"
    cell.outputs = {"Y": compile_function("A")}
    return cell


# SIMULATION

def word_index(name):
    found = re.findall(r"\\?\[(\d+)\\?\]", name)
    return int(found[-1]) if found else 0


class Stimulus:
    def __init__(self, seed, patterns, plan=()):
        self.seed = seed
        self.base = patterns
        self.plan = defaultdict(list)
        for slot, (pattern, keys) in enumerate(plan):
            for key in keys:
                self.plan[key].append((patterns + slot, pattern))
        self.patterns = patterns + len(plan)
        self.mask = (1 << self.patterns) - 1
        half, eighth = patterns // 2, patterns // 8
        self.uniform = (1 << half) - 1
        self.sparse = ((1 << eighth) - 1) << half
        self.dense = ((1 << eighth) - 1) << (half + eighth)
        self.small = self.mask ^ self.uniform ^ self.sparse ^ self.dense
        self.cache = {}
        self.words = {}

    def value(self, key):
        value = self.cache.get(key)
        if value is None:
            bits = random.Random("%d/%s" % (self.seed, "/".join(key))).getrandbits
            first, second, third = bits(self.base), bits(self.base), bits(self.base)
            value = (first & self.uniform) | (first & second & third & self.sparse)
            value |= (first | second | third) & self.dense
            if word_index(key[-1]) < 4:
                value |= first & self.small
            else:
                value |= first & self.small & ~self.word(key)
            if self.patterns > self.base:
                value |= bits(self.patterns - self.base) << self.base
                for slot, pattern in self.plan.get(key, ()):
                    value = value & ~(1 << slot) | (((value >> pattern) & 1) << slot)
            self.cache[key] = value
        return value

    def word(self, key):
        # Bits at 1/8 and 7/8 make narrow terms toggle. In the last quarter a bus is a small number (bits above 3
        # at zero) in about half the patterns, chosen per bus, so that an address decode against a small constant
        # fires while other buses, such as the counters it clears, keep random high bits.
        base = "/".join(key[:-1] + (re.sub(r"\\?\[\d+\\?\]([^\[]*)$", r"\1", key[-1]),))
        chosen = self.words.get(base)
        if chosen is None:
            chosen = random.Random("%d/word/%s" % (self.seed, base)).getrandbits(self.base) & self.small
            self.words[base] = chosen
        return chosen


def source_keys(netlist, cells, holds):
    keys = {}
    for bit in netlist.inputs:
        if bit not in holds and bit not in netlist.clocks:
            keys[bit] = ("port", bit)
    for name, (master, connections) in netlist.insts.items():
        cell = cells[master]
        if cell.kind in ("seq", "macro"):
            for pin_bit, net in connections.items():
                if cell.bit_pin[pin_bit].direction == "output":
                    state = cell.kind == "seq" and cell.state is not None and pin_bit in cell.outputs
                    keys[net] = ("state", name) if state else ("macro", name, pin_bit)
    return keys


def rare_plan(netlists, cells, holds, values, patterns, floor, seed, copies=4, widest=48, steps=600):
    # A condition that random patterns meet only a few times, such as a register write to one address, is
    # replayed in extra patterns that keep the values of its own sources and draw every other source afresh.
    # The changes it gates then show at many endpoints, and its net has enough toggles to be matched.
    chooser = random.Random("%d/rare" % seed)
    seen = set()
    plan = []
    for netlist, simulated in zip(netlists, values):
        keys = source_keys(netlist, cells, holds)
        for _, _, net in netlist.program:
            value = simulated.get(net, 0)
            count = value.bit_count()
            if not (0 < count < floor or 0 < patterns - count < floor):
                continue
            support = set()
            stack = [net]
            visited = set()
            while stack and len(visited) < steps and len(support) <= widest:
                item = stack.pop()
                if item in visited:
                    continue
                visited.add(item)
                if item in keys:
                    support.add(keys[item])
                    continue
                origin = netlist.driver.get(item)
                if origin and origin[0] is not None:
                    master, connections = netlist.insts[origin[0]]
                    if cells[master].kind == "comb":
                        stack.extend(other for pin_bit, other in connections.items()
                                     if cells[master].bit_pin[pin_bit].direction != "output")
            if stack or len(support) > widest or not support:
                continue
            minority = value if count < floor else value ^ ((1 << patterns) - 1)
            positions = [index for index, bit in enumerate(reversed(bin(minority)[2:])) if bit == "1"]
            pattern = chooser.choice(positions)
            signature = (frozenset(support), pattern)
            if signature in seen:
                continue
            seen.add(signature)
            plan.extend([(pattern, signature[0])] * copies)
    if len(plan) > patterns:
        plan = chooser.sample(plan, patterns)
    return plan


def clock_nets(netlist, cells):
    found = set()
    stack = []
    for name, (master, connections) in netlist.insts.items():
        cell = cells[master]
        if cell.kind == "comb":
            continue
        for pin_bit, net in connections.items():
            pin = cell.bit_pin[pin_bit]
            if pin.clock or pin.role == "clock" or (cell.kind == "icg" and pin.direction == "output"):
                stack.append(net)
    while stack:
        net = stack.pop()
        if net in found or net in CONSTANTS:
            continue
        found.add(net)
        source = netlist.driver.get(net)
        if source and source[0] is not None:
            master, connections = netlist.insts[source[0]]
            if cells[master].kind == "comb":
                for pin_bit, other in connections.items():
                    if cells[master].bit_pin[pin_bit].direction != "output":
                        stack.append(other)
    return found


def levelize(netlist, cells):
    users = defaultdict(list)
    waiting = {}
    for name, (master, connections) in netlist.insts.items():
        cell = cells[master]
        if cell.kind != "comb":
            continue
        count = 0
        for pin_bit, net in connections.items():
            if cell.bit_pin[pin_bit].direction == "output":
                continue
            source = netlist.driver.get(net)
            if source and source[0] is not None and cells[netlist.insts[source[0]][0]].kind == "comb":
                users[source[0]].append(name)
                count += 1
        waiting[name] = count
    ready = [name for name, count in waiting.items() if count == 0]
    order = []
    while ready:
        name = ready.pop()
        order.append(name)
        for user in users[name]:
            waiting[user] -= 1
            if waiting[user] == 0:
                ready.append(user)
    if len(order) != len(waiting):
        stuck = sorted(name for name, count in waiting.items() if count > 0)
        netlist.problems.append("combinational loop through %d cells, e.g. %s" % (len(stuck), " ".join(stuck[:5])))
    program = []
    for name in order:
        master, connections = netlist.insts[name]
        for pin, (function, variables) in cells[master].outputs.items():
            if pin in connections:
                program.append((function, tuple(connections.get(variable, "$open") for variable in variables),
                                connections[pin]))
    return program


def simulate(netlist, cells, stimulus, holds, key_of=lambda name: name):
    mask = stimulus.mask
    values = {"1'b0": 0, "1'b1": mask, "$open": 0}
    for bit in netlist.inputs:
        if bit in holds:
            values[bit] = mask if holds[bit] else 0
        elif bit in netlist.clocks:
            values[bit] = 0
        else:
            values[bit] = stimulus.value(("port", bit))
    for name, (master, connections) in netlist.insts.items():
        cell = cells[master]
        if cell.kind == "comb":
            continue
        for pin_bit, net in connections.items():
            pin = cell.bit_pin[pin_bit]
            if pin.direction != "output":
                continue
            if cell.kind == "icg":
                values[net] = 0
            elif cell.kind == "macro":
                values[net] = stimulus.value(("macro", key_of(name), pin_bit))
            elif cell.state is None or pin.name not in cell.outputs:
                values[net] = stimulus.value(("macro", key_of(name), pin_bit))
            else:
                state = stimulus.value(("state", key_of(name)))
                if cell.invert_state:
                    state ^= mask
                function, variables = cell.outputs[pin.name]
                environment = {cell.state[0]: state, cell.state[1]: state ^ mask}
                values[net] = function(mask, *[environment.get(variable, 0) for variable in variables])
    for master_function, inputs, output in netlist.program:
        values[output] = master_function(mask, *[values.get(net, 0) for net in inputs])
    return values


def prepare(netlist, cells):
    index_netlist(netlist, cells)
    netlist.clocks = clock_nets(netlist, cells)
    netlist.program = levelize(netlist, cells)


def endpoints(netlist, cells):
    found = {}
    for name, (master, connections) in netlist.insts.items():
        cell = cells[master]
        if cell.kind == "comb":
            continue
        for pin_bit, net in connections.items():
            pin = cell.bit_pin[pin_bit]
            if pin.direction == "input" and not pin.clock and pin.role not in ("clock", "test"):
                found[(name, pin_bit)] = net
    for bit in netlist.outputs:
        found[("", bit)] = bit
    return found


def matches(endpoint, patterns):
    text = display_name(endpoint[0] or endpoint[1])
    return any(fnmatch.fnmatchcase(text, pattern) for pattern in patterns)


def endpoint_label(endpoint):
    name, pin = endpoint
    return display_name(pin) if not name else "%s/%s" % (display_name(name), pin)


def group_endpoints(items):
    groups = defaultdict(list)
    for name, pin in items:
        plain = display_name(name) if name else display_name(pin)
        base = re.sub(r"\$.*$", "", plain)
        match = re.match(r"^(.*)\[(\d+)\]$", base)
        key = (match.group(1) if match else base, pin if name else "")
        groups[key].append(int(match.group(2)) if match else None)
    lines = []
    for (base, pin), indices in sorted(groups.items()):
        numbers = sorted(index for index in indices if index is not None)
        text = base if not numbers else "%s[%s]" % (base, ranges(numbers))
        lines.append("  %-60s %-8s %d" % (text, pin, len(indices)))
    return lines


def ranges(numbers):
    parts = []
    start = previous = numbers[0]
    for number in numbers[1:] + [None]:
        if number is not None and number == previous + 1:
            previous = number
            continue
        parts.append(str(start) if start == previous else "%d:%d" % (previous, start))
        if number is not None:
            start = previous = number
    return ",".join(reversed(parts))


# CONE COPY

class Patch:
    def __init__(self):
        self.nets = []
        self.insts = []
        self.registers = []
        self.disconnects = []
        self.connects = []
        self.endpoints = []
        self.released = []
        self.copied = defaultdict(int)
        self.reused = set()
        self.inverters = 0
        self.reworked = 0
        self.notes = []


def sanitize(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", display_name(name))


def pick_master(cells, usage, function, inputs):
    candidates = [name for name, cell in cells.items() if cell.kind == "comb" and len(cell.outputs) == 1
                  and [pin.function for pin in cell.pins.values() if pin.direction == "output"] == [function]
                  and sum(1 for pin in cell.pins.values() if pin.direction == "input") == inputs]
    if not candidates:
        raise ValueError("no Liberty cell with function %s" % function)
    return min(candidates, key=lambda name: (-usage.get(name, 0), name))


def gate_for(table, operands, cells, usage):
    # Pins may share an operand, and an operand may come inverted at the cost of one inverter, since the
    # library has no two-input multiplexer.
    rows = 1 << operands
    full = (1 << rows) - 1
    masks = [sum(1 << row for row in range(rows) if (row >> index) & 1) for index in range(operands)]
    choices = [(index, inverted) for index in range(operands) for inverted in (0, 1)]
    best = None
    for name, cell in cells.items():
        if cell.kind != "comb" or len(cell.outputs) != 1 or name.startswith("$"):
            continue
        pin, (function, variables) = next(iter(cell.outputs.items()))
        inputs = [other for other in cell.pins.values() if other.direction == "input"]
        if not operands <= len(variables) <= 4 or len(inputs) != len(variables):
            continue
        for assignment in itertools.product(choices, repeat=len(variables)):
            if len({index for index, _ in assignment}) != operands:
                continue
            if function(full, *[masks[index] ^ (full if inverted else 0) for index, inverted in assignment]) != table:
                continue
            rank = (1 + len({index for index, inverted in assignment if inverted}), len(variables),
                    -usage.get(name, 0), name)
            if best is None or rank < best[0]:
                best = (rank, name, pin, list(zip(variables, assignment)))
    return best


def common_prefix(first, second):
    size = 0
    for left, right in zip(first, second):
        if left != right:
            break
        size += 1
    return size


def build_patch(old, new, cells, old_values, new_values, changed, added, arguments, patterns):
    prefix = arguments.prefix
    mask = (1 << patterns) - 1
    floor = max(1, int(patterns * arguments.minority))
    usage = defaultdict(int)
    for master, _ in new.insts.values():
        usage[master] += 1
    inverter = pick_master(cells, usage, "!A", 1)
    buffer = pick_master(cells, usage, "A", 1)
    patch = Patch()
    taken = set(old.insts) | set(old.driver) | set(old.loads)

    def fresh(name):
        candidate = name
        serial = 1
        while candidate in taken:
            candidate = "%s_%d" % (name, serial)
            serial += 1
        taken.add(candidate)
        return candidate

    # OLD NETS BY SIGNATURE
    best = {}
    for net, value in old_values.items():
        if net in old.clocks or net not in old.driver or net in CONSTANTS:
            continue
        count = value.bit_count()
        if count < floor or count > patterns - floor:
            continue
        source = old.driver[net][0]
        master = old.insts[source][0] if source else ""
        if master == "$assign":
            continue
        penalty = 1 if master.startswith("HB") or master.startswith("CK") or cells.get(master, Cell("")).kind == "icg" else 0
        rank = (penalty, old.loads.get(net, 0), net)
        current = best.get(value)
        if current is None or rank < current:
            best[value] = rank

    new_loads = defaultdict(list)
    for name, (master, connections) in new.insts.items():
        cell = cells[master]
        for pin_bit, net in connections.items():
            if cell.bit_pin[pin_bit].direction != "output":
                new_loads[net].append((name, pin_bit))

    def kept(name):
        return name in old.insts and cells[old.insts[name][0]].kind != "comb"

    mapped = {}
    copies = {}
    inverted = {}
    ties = {}
    pending = []

    def add_instance(name, master, kind):
        patch.insts.append((name, master))
        patch.copied[kind] += 1
        if kind == "flops":
            patch.registers.append(name)

    def tie(value):
        if value not in ties:
            master = pick_master(cells, usage, str(value), 0)
            name = fresh("%stie%d" % (prefix, value))
            net = fresh(name + "_y")
            add_instance(name, master, "ties")
            patch.nets.append(net)
            pin = next(pin.name for pin in cells[master].pins.values() if pin.direction == "output")
            patch.connects.append((net, name, pin))
            ties[value] = net
        return ties[value]

    def copy_output(source, pin_bit, net):
        target = fresh(prefix + sanitize(net))
        patch.nets.append(target)
        patch.connects.append((target, copies[source], pin_bit))
        return target

    def ensure_copy(source):
        if source in copies:
            return
        master, connections = new.insts[source]
        cell = cells[master]
        if cell.kind == "comb":
            name = fresh(prefix + sanitize(source))
            kind = "logic"
            if len(cell.outputs) == 1 and [pin.function for pin in cell.pins.values() if pin.direction == "output"] == ["!A"]:
                kind = "inverters"
            elif [pin.function for pin in cell.pins.values() if pin.direction == "output"] in (["0"], ["1"]):
                kind = "ties"
        else:
            # Registers keep their names, so that they pair with the resynthesised netlist's.
            name = fresh(source)
            kind = {"seq": "flops", "icg": "clock gates", "macro": "macros"}[cell.kind]
        copies[source] = name
        add_instance(name, master, kind)
        for pin_bit, net in connections.items():
            pin = cell.bit_pin[pin_bit]
            if pin.direction == "output":
                continue
            if cell.kind != "comb" and (pin.clock or pin.role == "clock"):
                patch.connects.append((clock_source(source, pin_bit, net), name, pin_bit))
            else:
                pending.append((net, name, pin_bit))

    def clock_source(source, pin_bit, net):
        candidates = [(common_prefix(source, other), common_prefix(source[::-1], other[::-1]), other, other_pin)
                      for other, other_pin in new_loads[net] if kept(other) and other != source
                      and other_pin in old.insts[other][1]]
        if candidates:
            _, _, other, other_pin = max(candidates, key=lambda item: (item[0], item[1], item[2]))
            return old.insts[other][1][other_pin]
        origin = new.driver.get(net)
        if origin and origin[0] is None and origin[1] in old.driver:
            return origin[1]
        if origin and kept(origin[0]):
            return old.insts[origin[0]][1][origin[1]]
        raise ValueError("no clock in the old netlist for %s/%s (net %s)" % (source, pin_bit, net))

    def resolve(net):
        if net in mapped:
            return mapped[net]
        if net in CONSTANTS:
            result = tie(CONSTANTS[net])
        else:
            origin = new.driver.get(net)
            if origin is None:
                raise ValueError("net %s has no driver in the new netlist" % net)
            source, pin_bit = origin
            master = new.insts[source][0] if source else None
            cell = cells[master] if master else None
            value = new_values.get(net)
            count = value.bit_count() if value is not None else 0
            if source is None:
                if net not in old.driver or old.driver[net][0] is not None:
                    raise ValueError("input port %s is not in the old netlist" % net)
                result = net
            elif master == "$assign":
                result = resolve(new.insts[source][1]["A"])
            elif cell.kind != "comb" and kept(source):
                result = old.insts[source][1].get(pin_bit)
                if result is None:
                    raise ValueError("%s/%s is not connected in the old netlist" % (source, pin_bit))
                patch.reused.add(result)
            elif cell.kind != "comb":
                ensure_copy(source)
                result = copy_output(source, pin_bit, net)
            elif floor <= count <= patterns - floor and value in best:
                result = best[value][2]
                patch.reused.add(result)
            elif floor <= count <= patterns - floor and (value ^ mask) in best:
                original = best[value ^ mask][2]
                patch.reused.add(original)
                result = invert(original)
            else:
                ensure_copy(source)
                result = copy_output(source, pin_bit, net)
        mapped[net] = result
        return result

    def invert(net):
        if net not in inverted:
            name = fresh("%sinv%d" % (prefix, patch.inverters))
            output = fresh(name + "_y")
            patch.insts.append((name, inverter))
            patch.nets.append(output)
            patch.connects.append((net, name, "A"))
            patch.connects.append((output, name, "Y"))
            patch.inverters += 1
            inverted[net] = output
        return inverted[net]

    def matched(value):
        if value is None:
            return False
        count = value.bit_count()
        return floor <= count <= patterns - floor and (value in best or (value ^ mask) in best)

    gates = {}

    def gate_choice(option):
        (form, other_flip), operands, _, flip = option
        full = (1 << (1 << operands)) - 1
        masks = [value & full for value in (0b10101010, 0b11001100, 0b11110000)[:operands]]
        select = masks[1] ^ (full if flip else 0)
        if form == 1:
            table = masks[0] & select
        elif form == 2:
            table = masks[0] | select
        else:
            table = (select & (masks[2] ^ (full if other_flip else 0))) | (~select & full & masks[0])
        if (table, operands) not in gates:
            gates[(table, operands)] = gate_for(table, operands, cells, usage)
        return gates[(table, operands)]

    def rework(source, pin_bit):
        # An endpoint whose new function is its old net gated by one net of its new cone, or switched by one
        # net to another, takes one gate on the old net. The new netlist often merges such a clear into the
        # adder, so that a walk alone would copy the whole adder.
        net = new.insts[source][1][pin_bit]
        previous = old.insts[source][1].get(pin_bit)
        if previous is None or previous in CONSTANTS or previous in old.clocks:
            return None
        origin = new.driver.get(net)
        if origin and origin[0] is not None and cells[new.insts[origin[0]][0]].kind == "comb":
            master, connections = new.insts[origin[0]]
            if all(matched(new_values.get(other)) for pin, other in connections.items()
                   if cells[master].bit_pin[pin].direction == "input"):
                return None
        target, before = new_values[net], old_values[previous]
        cone = []
        level = [net]
        seen = {net}
        for _ in range(arguments.rework_depth):
            following = []
            for item in level:
                origin = new.driver.get(item)
                if not origin or origin[0] is None:
                    continue
                master, connections = new.insts[origin[0]]
                if cells[master].kind != "comb":
                    continue
                for pin, other in connections.items():
                    if cells[master].bit_pin[pin].direction == "input" and other not in seen and other in new_values \
                            and other not in new.clocks and floor <= new_values[other].bit_count() <= patterns - floor:
                        seen.add(other)
                        following.append(other)
            cone.extend(following)
            level = following
        difference = target ^ before
        options = []
        for select in cone:
            for flip in (0, mask):
                gate = new_values[select] ^ flip
                if target == before & gate:
                    options.append(((1, 0), 2, [previous, select], flip))
                elif target == before | gate:
                    options.append(((2, 0), 2, [previous, select], flip))
                elif not difference & ~gate & mask:
                    for other in cone:
                        for other_flip in (0, mask):
                            if other != select and (target ^ new_values[other] ^ other_flip) & gate == 0:
                                options.append(((3, other_flip), 3, [previous, select, other], flip))
            if len(options) >= 24:
                break
        walk = cost([net])
        found = None
        for option in options:
            choice = gate_choice(option)
            if choice is None:
                continue
            price = choice[0][0] + cost(option[2][1:])
            if price < walk and (found is None or price < found[0]):
                found = (price, option, choice)
        if found is None:
            return None
        _, (_, _, nets, _), choice = found
        _, master, output_pin, assignment = choice
        resolved = [previous] + [resolve(other) for other in nets[1:]]
        drain()
        patch.reused.add(previous)
        name = fresh("%srework%d" % (prefix, patch.reworked))
        output = fresh(name + "_y")
        add_instance(name, master, "logic")
        patch.nets.append(output)
        for pin, (index, inverted_input) in assignment:
            patch.connects.append((invert(resolved[index]) if inverted_input else resolved[index], name, pin))
        patch.connects.append((output, name, output_pin))
        patch.reworked += 1
        return output

    def cost(nets, limit=400):
        counted = set()
        stack = list(nets)
        total = 0
        while stack and total < limit:
            net = stack.pop()
            if net in mapped or net in counted or net in CONSTANTS:
                continue
            counted.add(net)
            origin = new.driver.get(net)
            if origin is None or origin[0] is None:
                continue
            source = origin[0]
            master, connections = new.insts[source]
            cell = cells[master]
            if master == "$assign":
                stack.append(connections["A"])
            elif cell.kind != "comb" or source in copies or source in counted:
                total += 0 if kept(source) or source in copies or source in counted else 1
                counted.add(source)
            elif matched(new_values.get(net)):
                value = new_values[net]
                total += 0 if value in best or best[value ^ mask][2] in inverted else 1
            else:
                counted.add(source)
                total += 1
                stack.extend(other for pin, other in connections.items() if cell.bit_pin[pin].direction == "input")
        return total

    def drain():
        while pending:
            net, name, pin_bit = pending.pop()
            patch.connects.append((resolve(net), name, pin_bit))

    # NEW BOUNDARY CELLS
    for source, pin_bit in added:
        if source and not kept(source):
            ensure_copy(source)
        drain()

    # CHANGED ENDPOINTS
    released = []
    for source, pin_bit in changed + [endpoint for endpoint in added if kept(endpoint[0]) or not endpoint[0]]:
        if source:
            net = new.insts[source][1][pin_bit]
            target = rework(source, pin_bit) if arguments.rework_depth and source in old.insts else None
            if target is None:
                target = resolve(net)
            drain()
            previous = old.insts[source][1].get(pin_bit)
            if previous is not None:
                patch.disconnects.append((previous, source, pin_bit))
                if previous not in released:
                    released.append(previous)
            patch.connects.append((target, source, pin_bit))
        else:
            # An output port keeps its own net, so the new cone drives it through a buffer and the old driver
            # lets go of it.
            target = resolve(pin_bit)
            drain()
            name = fresh("%sport%d" % (prefix, len(patch.endpoints)))
            patch.insts.append((name, buffer))
            patch.copied["buffers"] += 1
            origin = old.driver.get(pin_bit)
            if origin and origin[0] is not None:
                patch.disconnects.append((pin_bit, origin[0], origin[1]))
                patch.notes.append("old driver %s/%s of port %s left unconnected" % (origin[0], origin[1], pin_bit))
            patch.connects.append((target, name, "A"))
            patch.connects.append((pin_bit, name, "Y"))
        patch.endpoints.append((source, pin_bit))
    patch.released = [net for net in released if net not in patch.reused]
    return patch


# TCL

def tcl_word(text):
    if text and "{" not in text and "}" not in text and not text.endswith("\\"):
        return "{%s}" % text
    return re.sub(r'([\\{}\[\]$;" ])', r"\\\1", text)


def pin_path(name, pin_bit):
    return "%s/%s" % (name, pin_bit) if name else pin_bit


def tcl_list(items):
    words = [tcl_word(item) for item in items]
    lines = []
    for start in range(0, len(words), 6):
        lines.append("    " + " ".join(words[start:start + 6]))
    return "{\n%s\n}" % "\n".join(lines) if lines else "{}"


def write_tcl(path, patch, arguments):
    lines = ["# Generated by flow/eco_cones.py from %s and %s" % (arguments.old, arguments.new)]
    lines.append("set eco_new_cells %s" % tcl_list([name for name, _ in patch.insts]))
    lines.append("set eco_new_registers %s" % tcl_list(patch.registers))
    lines.append("set eco_endpoints %s" % tcl_list([pin_path(*endpoint) for endpoint in patch.endpoints]))
    lines.append("set eco_released_nets %s" % tcl_list(patch.released))
    lines.append("")
    lines.append("# NEW NETS")
    lines += ["make_net %s" % tcl_word(net) for net in patch.nets]
    lines.append("")
    lines.append("# NEW INSTANCES")
    lines += ["make_instance %s %s" % (tcl_word(name), master) for name, master in patch.insts]
    lines.append("")
    lines.append("# DISCONNECTIONS")
    lines += ["disconnect_pin %s %s" % (tcl_word(net), tcl_word(pin_path(name, pin)))
              for net, name, pin in patch.disconnects]
    lines.append("")
    lines.append("# CONNECTIONS")
    lines += ["connect_pin %s %s" % (tcl_word(net), tcl_word(pin_path(name, pin))) for net, name, pin in patch.connects]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def tcl_commands(path):
    with open(path) as handle:
        text = handle.read()
    commands = []
    position = 0
    words = []
    while position < len(text):
        char = text[position]
        if char == "\n" or char == ";":
            if words:
                commands.append(words)
            words = []
            position += 1
        elif char in " \t":
            position += 1
        elif char == "#" and not words:
            position = text.find("\n", position)
            position = len(text) if position < 0 else position
        elif char == "{":
            depth = 0
            start = position
            while True:
                if text[position] == "\\":
                    position += 2
                    continue
                depth += {"{": 1, "}": -1}.get(text[position], 0)
                position += 1
                if depth == 0:
                    break
            words.append(text[start + 1:position - 1])
        else:
            word = []
            while position < len(text) and text[position] not in " \t\n;":
                if text[position] == "\\" and position + 1 < len(text):
                    position += 1
                word.append(text[position])
                position += 1
            words.append("".join(word))
    if words:
        commands.append(words)
    return commands


# SELF-CHECK

def apply_tcl(path, old, cells):
    patched = Netlist(path)
    patched.inputs = list(old.inputs)
    patched.outputs = list(old.outputs)
    patched.insts = dict(old.insts)
    known = set(old.driver) | set(old.loads)
    created = []
    touched = set()
    errors = []
    for words in tcl_commands(path):
        command = words[0]
        if command == "set":
            continue
        if command == "make_net":
            if words[1] in known:
                errors.append("net %s exists" % words[1])
            known.add(words[1])
        elif command == "make_instance":
            if words[1] in patched.insts:
                errors.append("instance %s exists" % words[1])
            elif words[2] not in cells:
                errors.append("no Liberty cell %s" % words[2])
            else:
                patched.insts[words[1]] = [words[2], {}]
                touched.add(words[1])
                created.append(words[1])
        elif command in ("connect_pin", "disconnect_pin"):
            net, path_text = words[1], words[2]
            name, _, pin_bit = path_text.rpartition("/")
            if name not in patched.insts or pin_bit not in cells[patched.insts[name][0]].bit_pin:
                errors.append("%s: no pin %s" % (command, path_text))
                continue
            if name not in touched:
                master, connections = patched.insts[name]
                patched.insts[name] = [master, dict(connections)]
                touched.add(name)
            connections = patched.insts[name][1]
            if net not in known:
                errors.append("%s: no net %s" % (command, net))
            elif command == "disconnect_pin":
                if connections.get(pin_bit) != net:
                    errors.append("disconnect_pin: %s is not on %s" % (path_text, net))
                connections.pop(pin_bit, None)
            else:
                if pin_bit in connections:
                    errors.append("connect_pin: %s is already on %s" % (path_text, connections[pin_bit]))
                connections[pin_bit] = net
        else:
            errors.append("unknown command %s" % command)
    for name in created:
        master, connections = patched.insts[name]
        for pin in cells[master].pins.values():
            if pin.direction == "input":
                for bit in pin.bits:
                    if bit not in connections:
                        errors.append("new instance %s has %s open" % (name, bit))
    return patched, created, errors


def clock_root(netlist, cells, net):
    inverted = False
    seen = 0
    while seen < 1000:
        seen += 1
        origin = netlist.driver.get(net)
        if origin is None:
            return (None, net, inverted)
        if origin[0] is None:
            return ("port", net, inverted)
        master, connections = netlist.insts[origin[0]]
        cell = cells[master]
        inputs = [bit for bit, pin in cell.bit_pin.items() if pin.direction == "input"]
        if cell.kind != "comb" or len(inputs) != 1:
            return (origin[0], origin[1], inverted)
        if cell.outputs[origin[1]][0](1, 1) == 0:
            inverted = not inverted
        net = connections[inputs[0]]
    return (None, net, inverted)


def self_check(tcl_path, old, new, cells, holds, arguments):
    started = time.time()
    patched, created, errors = apply_tcl(tcl_path, old, cells)
    prepare(patched, cells)
    errors += patched.problems
    if errors:
        return False, "%d edit errors, first: %s" % (len(errors), errors[0]), errors
    seed = arguments.seed + 1000003
    prefix = arguments.prefix

    def key_of(name):
        if name not in new.insts and name.startswith(prefix) and name[len(prefix):] in new.insts:
            return name[len(prefix):]
        return name

    stimulus, patched_values, new_values = signatures(patched, new, cells, holds, seed, arguments.patterns * 4,
                                                      arguments.minority, key_of)
    patterns = stimulus.patterns
    patched_endpoints = endpoints(patched, cells)
    compared = 0
    for (name, pin_bit), net in sorted(endpoints(new, cells).items()):
        if net in new.clocks or matches((name, pin_bit), arguments.keep):
            continue
        own = name
        other = patched_endpoints.get((own, pin_bit))
        if other is None:
            errors.append("endpoint %s is missing after the patch" % endpoint_label((own, pin_bit)))
        elif patched_values.get(other, 0) != new_values.get(net, 0):
            errors.append("endpoint %s differs after the patch" % endpoint_label((own, pin_bit)))
        compared += 1

    for name in created:
        source = key_of(name)
        if source == name:
            continue
        master, connections = patched.insts[name]
        for pin_bit, net in connections.items():
            pin = cells[master].bit_pin[pin_bit]
            if pin.clock or pin.role == "clock":
                want = clock_root(new, cells, new.insts[source][1][pin_bit])
                have = clock_root(patched, cells, net)
                if (want[0], want[1], want[2]) != (have[0], have[1], have[2]):
                    errors.append("%s/%s clocked from %s, wanted %s" % (name, pin_bit, have[:2], want[:2]))
    for net in set(patched.driver) - set(old.driver):
        if not patched.loads.get(net):
            errors.append("new net %s has no load" % net)
    summary = "%d endpoints compared at %d patterns (seed %d) in %.0f s" % (compared, patterns, seed,
                                                                           time.time() - started)
    if errors:
        return False, "%s, %d mismatches, first: %s" % (summary, len(errors), errors[0]), errors
    return True, summary, errors


def signatures(old, new, cells, holds, seed, patterns, minority, key_of=lambda name: name):
    first = Stimulus(seed, patterns)
    values = [simulate(old, cells, first, holds, key_of), simulate(new, cells, first, holds)]
    plan = rare_plan((old, new), cells, holds, values, patterns, max(1, int(patterns * minority)), seed)
    del values
    stimulus = Stimulus(seed, patterns, plan)
    return stimulus, simulate(old, cells, stimulus, holds, key_of), simulate(new, cells, stimulus, holds)


# MAIN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="released netlist")
    parser.add_argument("--new", required=True, help="netlist resynthesised from the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True, action="extend")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in both netlists")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--minority", type=float, default=0.01, help="least share of the rarer value to match a net")
    parser.add_argument("--rework-depth", type=int, default=6,
                        help="levels of the new cone searched for a gating net, 0 to copy cones only")
    parser.add_argument("--expect", action="append", default=[], help="glob of instances expected to change")
    parser.add_argument("--keep", action="append", default=[],
                        help="glob of endpoints that keep their old cone, such as test outputs")
    parser.add_argument("--verify", action="store_true", help="check the existing --tcl file only")
    arguments = parser.parse_args()

    started = time.time()
    log = []

    def say(text=""):
        print(text, flush=True)
        log.append(text)

    cells = read_liberty(arguments.liberty)
    cells["$assign"] = assign_cell()
    say("liberty: %d cells from %d files (%.0f s)" % (len(cells), len(arguments.liberty), time.time() - started))
    holds = {}
    for item in arguments.hold:
        port, _, value = item.partition("=")
        holds[port] = int(value)
    old = read_verilog(arguments.old, cells)
    new = read_verilog(arguments.new, cells)
    for netlist in (old, new):
        prepare(netlist, cells)
        for port in holds:
            if port not in netlist.inputs:
                netlist.problems.append("held port %s is not an input" % port)
        say("%s: %d instances, %d clock nets (%.0f s)" % (netlist.path, len(netlist.insts), len(netlist.clocks),
                                                          time.time() - started))
        if netlist.problems:
            for problem in netlist.problems[:20]:
                say("  ERROR %s" % problem)
            say("FAIL eco_cones: %d problems reading %s" % (len(netlist.problems), netlist.path))
            sys.exit(1)

    if arguments.verify:
        passed, summary, errors = self_check(arguments.tcl, old, new, cells, holds, arguments)
        for error in errors[:20]:
            say("  %s" % error)
        say("%s eco_cones: %s" % ("PASS" if passed else "FAIL", summary))
        sys.exit(0 if passed else 1)

    # SIGNATURES
    stimulus, old_values, new_values = signatures(old, new, cells, holds, arguments.seed, arguments.patterns,
                                                  arguments.minority)
    say("simulated %d patterns, %d of them replaying rare conditions (seed %d, %.0f s)"
        % (stimulus.patterns, stimulus.patterns - stimulus.base, arguments.seed, time.time() - started))

    # ENDPOINT COMPARISON
    old_endpoints = endpoints(old, cells)
    new_endpoints = endpoints(new, cells)
    changed = []
    added = []
    compared = 0
    for endpoint, net in sorted(new_endpoints.items()):
        if net in new.clocks:
            continue
        if endpoint not in old_endpoints:
            added.append(endpoint)
            continue
        compared += 1
        if new_values.get(net, 0) != old_values.get(old_endpoints[endpoint], 0):
            changed.append(endpoint)
    old_only = [endpoint for endpoint in old_endpoints if endpoint not in new_endpoints]
    lost = sorted({name for name, _ in old_only if name and name not in new.insts})
    kept = [endpoint for endpoint in changed if matches(endpoint, arguments.keep)]
    changed = [endpoint for endpoint in changed if endpoint not in kept]
    unexpected = [endpoint for endpoint in changed + added if arguments.expect and not matches(endpoint, arguments.expect)]

    patch = build_patch(old, new, cells, old_values, new_values, changed, added, arguments, stimulus.patterns)
    write_tcl(arguments.tcl, patch, arguments)
    elapsed = time.time() - started

    # REPORT
    say()
    say("ENDPOINTS")
    say("  compared            %d" % compared)
    say("  changed             %d" % len(changed))
    say("  new                 %d" % len(added))
    say("  kept                %d (changed, left as they are)" % len(kept))
    say("  old only            %d (pins the new netlist lacks, such as scan inputs)" % len(old_only))
    if lost:
        say("  WARNING %d instances of the old netlist are not in the new one, e.g. %s" % (len(lost), lost[0]))
    say()
    say("PATCH")
    for kind in ["flops", "inverters", "logic"] + sorted(set(patch.copied) - {"flops", "inverters", "logic"}):
        say("  copied %-12s %d" % (kind, patch.copied.get(kind, 0)))
    say("  copied total        %d" % sum(patch.copied.values()))
    say("  old nets reused     %d" % len(patch.reused))
    say("  inverters added     %d" % patch.inverters)
    say("  endpoints reworked  %d (one gate on the old net)" % patch.reworked)
    say("  new nets            %d" % len(patch.nets))
    say("  disconnections      %d" % len(patch.disconnects))
    say("  connections         %d" % len(patch.connects))
    for note in patch.notes:
        say("  WARNING %s" % note)
    if arguments.expect:
        say()
        say("UNEXPECTED ENDPOINTS (outside %s): %d" % (" ".join(arguments.expect), len(unexpected)))
        if unexpected:
            say("\n".join(group_endpoints(unexpected)))
    if kept:
        say()
        say("KEPT ENDPOINTS (changed, but %s keep the old cone)" % " ".join(arguments.keep))
        say("\n".join(group_endpoints(kept)))
    say()
    say("CHANGED ENDPOINTS")
    say("\n".join(group_endpoints(changed)))
    say()
    say("NEW ENDPOINTS")
    say("\n".join(group_endpoints(added)))
    say()
    say("RELEASED NETS: %d" % len(patch.released))
    for start in range(0, len(patch.released), 8):
        say("  " + " ".join(patch.released[start:start + 8]))
    say()
    say("patch written to %s in %.0f s" % (arguments.tcl, elapsed))

    passed, summary, errors = self_check(arguments.tcl, old, new, cells, holds, arguments)
    for error in errors[:20]:
        say("  %s" % error)
    say("%s eco_cones: %s, %d cells copied, total %.0f s" % ("PASS" if passed else "FAIL", summary,
                                                           sum(patch.copied.values()), time.time() - started))
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(log) + "\n")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
