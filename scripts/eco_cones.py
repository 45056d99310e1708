#!/usr/bin/env python3
# ==============================================================================
#  eco_cones.py : changed registers and their fan-in cones
# ==============================================================================

import argparse
import gzip
import hashlib
import json
import os
import random
import re
import subprocess
import sys
import time


class Undecided(Exception):
    pass


# ------------------------------------------------------------------------------
#  Boolean functions
# ------------------------------------------------------------------------------

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|(\S))")


class Function:
    """A Liberty function compiled to a lambda over (mask, *variables)."""

    def __init__(self, text, tree=None):
        self.text = text
        self.tree = tree if tree is not None else parse_function(text)
        self.variables = []
        collect_variables(self.tree, self.variables)
        names = {variable: f"v{index}" for index, variable in enumerate(self.variables)}
        arguments = "".join(f", {names[variable]}" for variable in self.variables)
        self.call = eval(f"lambda M{arguments}: {python_source(self.tree, names)}")


def parse_function(text):
    tokens = []
    for match in FUNCTION_TOKEN.finditer(text):
        name, constant, symbol = match.groups()
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", int(constant)))
        elif symbol:
            tokens.append(("op", symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in (("op", "+"), ("op", "|")):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor():
        node = parse_and()
        while peek() == ("op", "^"):
            take()
            node = ("xor", [node, parse_and()])
        return node

    def parse_and():
        factors = [parse_unary()]
        while True:
            kind, value = peek()
            if (kind, value) in (("op", "*"), ("op", "&")):
                take()
            elif not (kind in ("name", "const") or value in ("(", "!")):
                break
            factors.append(parse_unary())
        return factors[0] if len(factors) == 1 else ("and", factors)

    def parse_unary():
        if peek() == ("op", "!"):
            take()
            return ("not", parse_unary())
        node = parse_primary()
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def parse_primary():
        kind, value = take() if position < len(tokens) else ("end", None)
        if kind == "name":
            return ("var", value)
        if kind == "const":
            return ("const", value)
        if (kind, value) == ("op", "("):
            node = parse_or()
            if peek() != ("op", ")"):
                raise Undecided(f"unbalanced parentheses in function \"{text}\"")
            take()
            return node
        raise Undecided(f"cannot parse function \"{text}\"")

    tree = parse_or()
    if position != len(tokens):
        raise Undecided(f"cannot parse function \"{text}\"")
    return tree


def collect_variables(node, variables):
    kind, value = node
    if kind == "var":
        if value not in variables:
            variables.append(value)
    elif kind == "not":
        collect_variables(value, variables)
    elif kind in ("and", "or", "xor"):
        for child in value:
            collect_variables(child, variables)


def python_source(node, names):
    kind, value = node
    if kind == "var":
        return names[value]
    if kind == "const":
        return "M" if value else "0"
    if kind == "not":
        return f"(M ^ {python_source(value, names)})"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(python_source(child, names) for child in value) + ")"


# ------------------------------------------------------------------------------
#  Liberty
# ------------------------------------------------------------------------------

GROUP_OPEN = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?(.*?)"?\s*;')


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.ff = None
        self.gating = False
        self.memory = False
        self.state_groups = []
        self.kind = None
        self.problem = None

    def pin(self, name):
        return self.pins.setdefault(name, {"direction": None, "function": None,
                                           "clock": False, "bits": [name]})


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        types = {}
        stack = []
        cell = None
        try:
            handle = opener(path, "rt")
            lines = handle.readlines()
            handle.close()
        except OSError as error:
            raise Undecided(f"cannot read Liberty {path}: {error}")

        for line in lines:
            depth = len(stack)
            if "{" in line:
                match = GROUP_OPEN.match(line)
                group = (match.group(1), match.group(2).strip()) if match else ("", "")
                if depth == 1 and group[0] == "cell":
                    cell = None if group[1] in cells else Cell(group[1])
                    if cell:
                        cells[cell.name] = cell
                elif depth == 1 and group[0] == "type":
                    types[group[1]] = {}
                elif depth == 2 and cell and group[0] in ("pin", "bus"):
                    cell.pin(group[1])
                elif depth == 2 and cell and group[0] == "ff":
                    cell.ff = {"states": [name.strip() for name in group[1].split(",")]}
                elif depth == 2 and cell and group[0] == "memory":
                    cell.memory = True
                elif depth == 2 and cell and group[0] in ("latch", "latch_bank", "ff_bank", "statetable"):
                    cell.state_groups.append(group[0])
                stack.append(group)
                stack.extend([("", "")] * (line.count("{") - 1))
            elif depth in (2, 3) and ":" in line:
                match = ATTRIBUTE.match(line)
                if match:
                    key, value = match.group(1), match.group(2).strip()
                    outer = stack[1]
                    if depth == 2 and outer[0] == "type":
                        types[outer[1]][key] = value
                    elif depth == 2 and cell and key == "clock_gating_integrated_cell":
                        cell.gating = True
                    elif depth == 3 and cell and stack[2][0] in ("pin", "bus"):
                        pin = cell.pin(stack[2][1])
                        if key in ("direction", "function", "bus_type"):
                            pin[key] = value
                        elif key in ("clock", "clock_gate_clock_pin") and value == "true":
                            pin["clock"] = True
                    elif depth == 3 and cell and stack[2][0] == "ff":
                        cell.ff[key] = value
            closes = line.count("}")
            if closes:
                del stack[len(stack) - closes:]
                if len(stack) < 2:
                    cell = None

        for cell in cells.values():
            for name, pin in cell.pins.items():
                if "bus_type" in pin and len(pin["bits"]) == 1 and pin["bits"][0] == name:
                    width = types.get(pin["bus_type"])
                    if not width:
                        raise Undecided(f"{path}: bus type {pin['bus_type']} of {cell.name} not found")
                    first, last = int(width["bit_from"]), int(width["bit_to"])
                    step = -1 if first >= last else 1
                    pin["bits"] = [f"{name}[{bit}]" for bit in range(first, last + step, step)]

    for cell in cells.values():
        classify(cell)
    return cells


def classify(cell):
    inputs = [name for name, pin in cell.pins.items() if pin["direction"] == "input"]
    outputs = [name for name, pin in cell.pins.items() if pin["direction"] == "output"]
    if any(pin["direction"] not in ("input", "output", "internal") for pin in cell.pins.values()):
        cell.kind, cell.problem = "unknown", "a pin of unsupported direction"
    elif cell.memory:
        cell.kind = "macro"
    elif cell.gating:
        cell.kind = "gate"
    elif cell.ff and not cell.state_groups:
        cell.kind = "register"
        setup_register(cell)
    elif cell.ff or cell.state_groups:
        cell.kind, cell.problem = "unknown", "latch or state table"
    elif outputs and all(cell.pins[name]["function"] for name in outputs):
        cell.kind = "logic"
        for name in outputs:
            function = Function(cell.pins[name]["function"])
            stray = [variable for variable in function.variables if variable not in inputs]
            if stray:
                cell.kind, cell.problem = "unknown", f"function of {name} names {stray}"
                return
            cell.pins[name]["compiled"] = function
    else:
        cell.kind, cell.problem = "unknown", "an output without a function"


def setup_register(cell):
    # The register's variable holds the value taken from the data input, so a
    # flop storing the complement (next_state "!D") compares with one that does not.
    ff = cell.ff
    if "next_state" not in ff or "clocked_on" not in ff or len(ff["states"]) != 2:
        cell.kind, cell.problem = "unknown", "flip-flop without next_state or clocked_on"
        return
    tree = parse_function(ff["next_state"])
    ff["inverted"] = tree[0] == "not"
    ff["parts"] = {"next": Function(ff["next_state"], tree[1] if ff["inverted"] else tree),
                   "clock": Function(ff["clocked_on"])}
    clear = "async1" if ff["inverted"] else "async0"
    preset = "async0" if ff["inverted"] else "async1"
    if "clear" in ff:
        ff["parts"][clear] = Function(ff["clear"])
    if "preset" in ff:
        ff["parts"][preset] = Function(ff["preset"])
    ff["clock_pins"] = set(ff["parts"]["clock"].variables)

    state, complement = ff["states"]
    for name, pin in cell.pins.items():
        if pin["direction"] != "output":
            continue
        if not pin["function"]:
            cell.kind, cell.problem = "unknown", f"output {name} without a function"
            return
        function = Function(pin["function"])
        if any(variable not in (state, complement) for variable in function.variables):
            cell.kind, cell.problem = "unknown", f"output {name} is not a function of the state"
            return
        pin["compiled"] = function


# ------------------------------------------------------------------------------
#  Verilog netlist
# ------------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+\s*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=\#])
  | (?P<other>.)
""", re.S | re.X)


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.connections = {}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.vectors = {}
        self.instances = []
        with open(path) as handle:
            self.text = handle.read()
        self.tokens = []
        for match in VERILOG_TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind == "space":
                continue
            if kind == "other":
                self.fail(match.start(), f"unexpected character {match.group()!r}")
            value = match.group()[1:] if kind == "escaped" else match.group()
            self.tokens.append((kind if kind != "escaped" else "name", value, match.start()))
        self.position = 0
        self.parse()
        del self.text, self.tokens

    def fail(self, offset, message):
        line = self.text.count("\n", 0, offset) + 1
        raise Undecided(f"{self.path} line {line}: {message}")

    def peek(self):
        if self.position < len(self.tokens):
            return self.tokens[self.position]
        return ("end", "", len(self.text))

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end" or (expected and token[1] != expected):
            self.fail(token[2], f"expected {expected or 'more'}, found {token[1]!r}")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        if token[0] != "name":
            self.fail(token[2], f"expected a name, found {token[1]!r}")
        return token[1]

    def integer(self):
        token = self.take()
        if token[0] != "number" or not token[1].isdigit():
            self.fail(token[2], f"expected a plain index, found {token[1]!r}")
        return int(token[1])

    def parse(self):
        self.take("module")
        self.module = self.name()
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] in ("input", "output", "inout"):
                self.fail(self.peek()[2], "port declarations in the module header are not supported")
            self.name()
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")

        while self.peek()[1] != "endmodule":
            token = self.peek()
            if token[1] in ("input", "output", "inout", "wire"):
                self.declaration()
            elif token[1] in ("assign", "reg", "always", "initial", "module", "parameter", "localparam"):
                self.fail(token[2], f"'{token[1]}' statements are not supported in a gate netlist")
            elif token[0] == "name":
                self.instance()
            else:
                self.fail(token[2], f"unparsed statement at {token[1]!r}")
        self.take("endmodule")
        if self.position != len(self.tokens):
            self.fail(self.peek()[2], "more than one module; a flat netlist is expected")

    def declaration(self):
        kind = self.take()[1]
        if kind == "inout":
            self.fail(self.peek()[2], "inout ports are not supported")
        span = None
        if self.peek()[1] == "[":
            self.take("[")
            first = self.integer()
            self.take(":")
            last = self.integer()
            self.take("]")
            span = (first, last)
        while True:
            name = self.name()
            bits = [name]
            if span:
                self.vectors[name] = span
                bits = self.expand(name)
            if kind in ("input", "output"):
                for bit in bits:
                    self.ports[bit] = kind
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def expand(self, name):
        first, last = self.vectors[name]
        step = -1 if first >= last else 1
        return [f"{name}[{bit}]" for bit in range(first, last + step, step)]

    def instance(self):
        master_token = self.take()
        if self.peek()[1] == "#":
            self.fail(self.peek()[2], "parameterised instances are not supported")
        instance = Instance(self.name(), master_token[1])
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                self.fail(self.peek()[2], "positional connections are not supported")
            self.take(".")
            pin = self.name()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            if pin in instance.connections:
                self.fail(master_token[2], f"pin {pin} of {instance.name} is connected twice")
            if bits:
                instance.connections[pin] = bits
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances.append(instance)

    def expression(self):
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            bits = []
            while True:
                following = self.tokens[self.position + 1:self.position + 2]
                if self.peek()[0] == "number" and following and following[0][1] == "{":
                    self.fail(self.peek()[2], "replication is not supported")
                bits.extend(self.expression())
                if self.peek()[1] == "}":
                    self.take("}")
                    return bits
                self.take(",")
        if token[0] == "number":
            self.take()
            return self.constant(token)
        name = self.name()
        if self.peek()[1] != "[":
            return self.expand(name) if name in self.vectors else [name]
        self.take("[")
        first = self.integer()
        if self.peek()[1] == ":":
            self.take(":")
            last = self.integer()
            self.take("]")
            step = -1 if first >= last else 1
            return [f"{name}[{bit}]" for bit in range(first, last + step, step)]
        self.take("]")
        return [f"{name}[{first}]"]

    def constant(self, token):
        text = token[1].replace("_", "").replace(" ", "")
        if "'" not in text:
            self.fail(token[2], f"unsized constant {text}")
        size, value = text.split("'")
        value = value.lstrip("sS")
        base, digits = value[0].lower(), value[1:]
        if any(digit in "xXzZ?" for digit in digits):
            self.fail(token[2], f"constant {text} is not a plain 0/1 value")
        number = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
        width = int(size)
        return [f"1'b{(number >> bit) & 1}" for bit in range(width - 1, -1, -1)]


# ------------------------------------------------------------------------------
#  Design model
# ------------------------------------------------------------------------------

class Design:
    """Nets, drivers, topologically ordered logic and the compare points."""

    def __init__(self, netlist, library):
        self.path = netlist.path
        self.index = {"1'b0": 0, "1'b1": 1}
        self.names = ["1'b0", "1'b1"]
        self.drivers = {0: ("const", None, 0), 1: ("const", None, 1)}
        self.instances = {}
        self.registers = {}
        self.register_outputs = {}
        self.sources = []
        self.constants = []
        self.points = {}
        self.data_pins = {}
        self.logic_inputs = {}
        self.loaded = set()
        operations = []

        # Ports
        for bit, direction in netlist.ports.items():
            net = self.net(bit)
            if direction == "input":
                self.drive(net, ("port", bit, None))
                self.sources.append((net, f"port:{bit}", None))
            else:
                self.loaded.add(net)
                self.points[f"port {bit}"] = {"value": (None, [net])}
                self.data_pins[f"port {bit}"] = [net]

        # Instances
        unknown = {}
        for instance in netlist.instances:
            # Fill, decap and tap cells connect to nothing.
            if not instance.connections:
                continue
            cell = library.get(instance.master)
            if cell is None or cell.kind == "unknown":
                reason = "not in the Liberty files" if cell is None else cell.problem
                unknown.setdefault(instance.master, (reason, instance.name))
                continue
            if instance.name in self.instances:
                raise Undecided(f"{self.path}: instance {instance.name} appears twice")
            self.instances[instance.name] = instance
            pins = self.connect(instance, cell)
            if cell.kind == "logic":
                self.add_logic(instance, cell, pins, operations)
            elif cell.kind == "register":
                self.add_register(instance, cell, pins)
            else:
                self.add_boundary_cell(instance, cell, pins)
        if unknown:
            listed = "; ".join(f"{master} ({reason}, e.g. {name})"
                               for master, (reason, name) in sorted(unknown.items())[:6])
            raise Undecided(f"{self.path}: unknown cell function: {listed}")

        self.check_drivers()
        self.operations = self.order(operations)

    def net(self, name):
        if name not in self.index:
            self.index[name] = len(self.names)
            self.names.append(name)
        return self.index[name]

    def drive(self, net, driver):
        if net in self.drivers:
            raise Undecided(f"{self.path}: net {self.names[net]} has more than one driver")
        self.drivers[net] = driver

    def connect(self, instance, cell):
        pins = {}
        for pin, bits in instance.connections.items():
            if pin not in cell.pins:
                raise Undecided(f"{self.path}: {instance.name} connects pin {pin}, which "
                                f"{cell.name} does not have")
            expected = cell.pins[pin]["bits"]
            if len(bits) != len(expected):
                raise Undecided(f"{self.path}: {instance.name} pin {pin} has {len(bits)} bits, "
                                f"{cell.name} has {len(expected)}")
            for bit, net in zip(expected, bits):
                pins[bit] = self.net(net)
        return pins

    def require(self, instance, cell, pins, names):
        missing = [name for name in names if name not in pins]
        if missing:
            raise Undecided(f"{self.path}: {instance.name} ({cell.name}) leaves {missing} unconnected")
        self.loaded.update(pins[name] for name in names)
        return [pins[name] for name in names]

    def add_logic(self, instance, cell, pins, operations):
        for name, pin in cell.pins.items():
            if pin["direction"] != "output" or name not in pins:
                continue
            function = pin["compiled"]
            inputs = self.require(instance, cell, pins, function.variables)
            if not inputs:
                value = 1 if function.call(1) else 0
                self.drive(pins[name], ("const", instance.name, value))
                self.constants.append((pins[name], value))
                continue
            self.drive(pins[name], ("logic", instance.name, name))
            self.logic_inputs.setdefault(instance.name, []).extend(inputs)
            operations.append((function, pins[name], inputs, instance.name))

    def add_register(self, instance, cell, pins):
        ff = cell.ff
        point = f"register {instance.name}"
        self.registers[instance.name] = (instance, cell)
        self.points[point] = {}
        self.data_pins[point] = []
        for part, function in ff["parts"].items():
            inputs = self.require(instance, cell, pins, function.variables)
            self.points[point][part] = (function, inputs)
            if part != "clock":
                self.data_pins[point].extend(inputs)
        for name, pin in cell.pins.items():
            if pin["direction"] == "output" and name in pins:
                self.register_outputs.setdefault(instance.name, []).append(pins[name])
                self.drive(pins[name], ("register", instance.name, name))
                self.sources.append((pins[name], f"register:{instance.name}",
                                     self.state_output(ff, pin["compiled"])))

    @staticmethod
    def state_output(ff, function):
        state, complement = ff["states"]
        inverted = ff["inverted"]

        def output(mask, value):
            stored = value ^ mask if inverted else value
            arguments = {state: stored, complement: stored ^ mask}
            return function.call(mask, *[arguments[name] for name in function.variables])
        return output

    def add_boundary_cell(self, instance, cell, pins):
        for name, pin in cell.pins.items():
            for bit in pin["bits"]:
                if bit not in pins:
                    continue
                if pin["direction"] == "output":
                    self.drive(pins[bit], (cell.kind, instance.name, bit))
                    self.sources.append((pins[bit], f"{cell.kind}:{instance.name}/{bit}", None))
                elif pin["direction"] == "input":
                    point = f"{cell.kind} {instance.name}/{bit}"
                    part = "clock" if pin["clock"] else "value"
                    self.loaded.add(pins[bit])
                    self.points[point] = {part: (None, [pins[bit]])}
                    self.data_pins[point] = [] if pin["clock"] else [pins[bit]]

    def check_drivers(self):
        undriven = [self.names[net] for net in self.loaded if net not in self.drivers]
        if undriven:
            raise Undecided(f"{self.path}: {len(undriven)} nets are read but not driven, "
                            f"e.g. {', '.join(sorted(undriven)[:5])}")

    def order(self, operations):
        producer = {operation[1]: number for number, operation in enumerate(operations)}
        waiting = [0] * len(operations)
        readers = [[] for _ in operations]
        for number, (_, _, inputs, _) in enumerate(operations):
            for net in inputs:
                if net in producer:
                    waiting[number] += 1
                    readers[producer[net]].append(number)
        ready = [number for number, count in enumerate(waiting) if count == 0]
        ordered = []
        while ready:
            number = ready.pop()
            function, output, inputs, _ = operations[number]
            ordered.append((function.call, output, inputs, function))
            for reader in readers[number]:
                waiting[reader] -= 1
                if waiting[reader] == 0:
                    ready.append(reader)
        if len(ordered) != len(operations):
            stuck = sorted({operations[number][3] for number, count in enumerate(waiting) if count})
            raise Undecided(f"{self.path}: combinational loop, {len(stuck)} cells in or behind it, "
                            f"e.g. {', '.join(stuck[:5])}")
        return ordered

    def simulate(self, mask, value_of, aliases):
        values = [0] * len(self.names)
        values[1] = mask
        for net, value in self.constants:
            values[net] = mask if value else 0
        for net, key, transform in self.sources:
            value = value_of(aliases.get(key, key))
            values[net] = transform(mask, value) if transform else value
        for call, output, inputs, _ in self.operations:
            values[output] = call(mask, *[values[net] for net in inputs])
        return values

    def point_values(self, values, mask):
        for point, parts in self.points.items():
            result = {}
            for part, (function, inputs) in parts.items():
                if function is None:
                    result[part] = values[inputs[0]]
                else:
                    result[part] = function.call(mask, *[values[net] for net in inputs])
            yield point, result


# ------------------------------------------------------------------------------
#  Random simulation
# ------------------------------------------------------------------------------

# Passes cycle through input weights: a negative bias ANDs extra random words
# (fewer ones), a positive one ORs them, so wide decodes see both polarities.
BIASES = (0, -1, 1, 0, -2, 2, 0, -3)


def signatures(designs, aliases, seed, passes, width):
    mask = (1 << width) - 1
    digests = [{} for _ in designs]
    for number in range(passes):
        bias = BIASES[number % len(BIASES)]
        cache = {}

        def value_of(key):
            if key not in cache:
                generator = random.Random(f"{seed}/{number}/{key}")
                word = generator.getrandbits(width)
                for _ in range(abs(bias)):
                    extra = generator.getrandbits(width)
                    word = word & extra if bias < 0 else word | extra
                cache[key] = word
            return cache[key]

        for design, digest, alias in zip(designs, digests, aliases):
            values = design.simulate(mask, value_of, alias)
            for point, parts in design.point_values(values, mask):
                entry = digest.setdefault(point, {})
                for part, value in parts.items():
                    # An inactive asynchronous input equals an absent one.
                    if part.startswith("async") and value == 0:
                        continue
                    entry.setdefault(part, hashlib.blake2b(digest_size=16)).update(
                        number.to_bytes(2, "little") + value.to_bytes(width // 8, "little"))
            del values
    return [{point: {part: hashed.hexdigest() for part, hashed in parts.items()}
             for point, parts in digest.items()} for digest in digests]


def changed_parts(release, new):
    return sorted(part for part in set(release) | set(new) if release.get(part) != new.get(part))


def register_signature(parts):
    return "/".join(f"{part}={parts[part]}" for part in sorted(parts))


# ------------------------------------------------------------------------------
#  Proof
# ------------------------------------------------------------------------------

# Simulation shows a difference but cannot show equality. The pairs that it
# found equal go into one miter, which ABC sweeps with SAT. An output swept to
# constant 0 is proved equal, and every other output is solved on its own.

class Blif:
    def __init__(self):
        self.lines = []
        self.inputs = {}
        self.outputs = []
        self.count = 0

    def node(self, inputs, output, rows):
        self.lines.append(".names " + " ".join(inputs + [output]))
        self.lines.extend(rows)

    def input(self, key):
        return self.inputs.setdefault(key, f"i{len(self.inputs)}")

    def emit(self, tree, names, output=None):
        kind, value = tree
        if kind == "var" and output is None:
            return names[value]
        if output is None:
            self.count += 1
            output = f"t{self.count}"
        if kind == "var":
            self.node([names[value]], output, ["1 1"])
        elif kind == "const":
            self.node([], output, ["1"] if value else [])
        elif kind == "not":
            self.node([self.emit(value, names)], output, ["0 1"])
        else:
            inputs = [self.emit(child, names) for child in value]
            if kind == "and":
                rows = ["1" * len(inputs) + " 1"]
            elif kind == "or":
                rows = ["-" * place + "1" + "-" * (len(inputs) - place - 1) + " 1"
                        for place in range(len(inputs))]
            else:
                rows = ["01 1", "10 1"]
            self.node(inputs, output, rows)
        return output

    def design(self, prefix, design, aliases):
        self.node([], f"{prefix}0", [])
        self.node([], f"{prefix}1", ["1"])
        for net, value in design.constants:
            self.node([], f"{prefix}{net}", ["1"] if value else [])
        for net, key, transform in design.sources:
            source = self.input(aliases.get(key, key))
            if transform is None:
                rows = ["1 1"]
            else:
                rows = {(0, 1): ["1 1"], (1, 0): ["0 1"], (0, 0): [],
                        (1, 1): ["- 1"]}[(transform(1, 0), transform(1, 1))]
            self.node([source], f"{prefix}{net}", rows)
        for _, output, inputs, function in design.operations:
            names = {variable: f"{prefix}{net}" for variable, net in zip(function.variables, inputs)}
            self.emit(function.tree, names, f"{prefix}{output}")

    def part(self, prefix, design, point, part):
        entry = design.points[point].get(part)
        if entry is None:
            return f"{prefix}0"
        function, inputs = entry
        if function is None:
            return f"{prefix}{inputs[0]}"
        names = {variable: f"{prefix}{net}" for variable, net in zip(function.variables, inputs)}
        return self.emit(function.tree, names)

    def miter(self, release_side, new_side):
        output = f"o{len(self.outputs)}"
        self.node([release_side, new_side], output, ["01 1", "10 1"])
        self.outputs.append(output)

    def write(self, path):
        with open(path, "w") as handle:
            handle.write(".model miter\n")
            handle.write(".inputs " + " ".join(self.inputs.values()) + "\n")
            handle.write(".outputs " + " ".join(self.outputs) + "\n")
            handle.write("\n".join(self.lines))
            handle.write("\n.end\n")


def run_abc(abc, script, folder, timeout):
    # ABC can hang when TMPDIR is a long path, so it gets the system's own.
    environment = dict(os.environ, TMPDIR="/tmp")
    try:
        result = subprocess.run([abc, "-c", script], cwd=folder, env=environment,
                                capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        raise Undecided(f"{abc} not found, so the equal compare points cannot be proved")
    except subprocess.TimeoutExpired:
        raise Undecided(f"the proof did not finish in {timeout} s")
    output = result.stdout + result.stderr
    with open(os.path.join(folder, "abc.log"), "a") as handle:
        handle.write(output)
    problems = [line for line in output.splitlines()
                if "Error" in line or "non-driven" in line or "Cannot" in line]
    if result.returncode != 0 or problems:
        raise Undecided(f"ABC failed: {(problems or output.splitlines()[-1:] or ['no output'])[0]}")
    return output


def aiger_outputs(path, expected):
    with open(path, "rb") as handle:
        header = handle.readline().split()
        if len(header) < 6 or header[0] != b"aig":
            raise Undecided(f"{path} is not a binary AIGER file")
        latches, outputs = int(header[3]), int(header[4])
        if outputs != expected:
            raise Undecided(f"{path} has {outputs} outputs, the miter has {expected}")
        for _ in range(latches):
            handle.readline()
        return [int(handle.readline()) for _ in range(outputs)]


def prove(pairs, release, new, aliases, abc, folder, conflicts, timeout):
    """Return the (pair, part) entries of the miter that differ."""
    os.makedirs(folder, exist_ok=True)
    blif = Blif()
    blif.design("r", release, {})
    blif.design("n", new, aliases)
    entries = []
    for release_point, new_point in pairs:
        for part in sorted(set(release.points[release_point]) | set(new.points[new_point])):
            blif.miter(blif.part("r", release, release_point, part),
                       blif.part("n", new, new_point, part))
            entries.append(((release_point, new_point), part))
    if not entries:
        return []
    blif.write(os.path.join(folder, "miter.blif"))
    open(os.path.join(folder, "abc.log"), "w").close()

    run_abc(abc, f"read_blif miter.blif; strash; &get -n; &fraig -C {conflicts}; &ps; &w swept.aig",
            folder, timeout)
    literals = aiger_outputs(os.path.join(folder, "swept.aig"), len(entries))
    open_outputs = [number for number, literal in enumerate(literals) if literal != 0]
    if not open_outputs:
        return []

    script = "; ".join(f"&r swept.aig; &put; cone -O {number}; sat -C {conflicts}"
                       for number in open_outputs)
    output = run_abc(abc, script, folder, timeout)
    answers = re.findall(r"^(SATISFIABLE|UNSATISFIABLE|UNDECIDED)", output, re.M)
    if len(answers) != len(open_outputs):
        raise Undecided(f"the proof gave {len(answers)} answers for {len(open_outputs)} outputs")
    undecided = [entries[number] for number, answer in zip(open_outputs, answers)
                 if answer == "UNDECIDED"]
    if undecided:
        raise Undecided(f"{len(undecided)} compare points are neither proved equal nor different, "
                        f"e.g. {undecided[0][0][1]} {undecided[0][1]}")
    return [entries[number] for number, answer in zip(open_outputs, answers) if answer == "SATISFIABLE"]


# ------------------------------------------------------------------------------
#  Cones and report
# ------------------------------------------------------------------------------

def driver_record(design, net):
    kind, name, pin = design.drivers[net]
    if kind == "const":
        return {"const": pin} if name is None else {"const": pin, "cell": name}
    if kind == "port":
        return {"port": name}
    if kind == "register":
        return {"register": name, "pin": pin}
    if kind == "macro":
        return {"macro": name, "pin": pin}
    if kind == "gate":
        return {"clock_gate": name, "pin": pin}
    return {"cell": name, "pin": pin}


def pin_map(instance):
    return {pin: bits[0] if len(bits) == 1 else bits for pin, bits in instance.connections.items()}


def cones(design, points):
    cells = {}
    boundary = {}
    visited = set()
    stack = [net for point in points for net in design.data_pins.get(point, [])]
    while stack:
        net = stack.pop()
        if net in visited:
            continue
        visited.add(net)
        kind, name, _ = design.drivers[net]
        if kind != "logic":
            boundary[design.names[net]] = driver_record(design, net)
        elif name not in cells:
            instance = design.instances[name]
            cells[name] = {"name": name, "master": instance.master, "pins": pin_map(instance)}
            stack.extend(design.logic_inputs[name])
    return [cells[name] for name in sorted(cells)], dict(sorted(boundary.items()))


def register_record(design, name, status):
    instance, cell = design.registers[name]
    clock_pins = sorted(pin for pin in cell.ff["clock_pins"] if pin in instance.connections)
    clock_net = instance.connections[clock_pins[0]][0] if clock_pins else None
    return {"name": name, "master": instance.master, "status": status, "pins": pin_map(instance),
            "clock_net": clock_net,
            "clock_driver": driver_record(design, design.index[clock_net]) if clock_net else None}


def group_name(point):
    name = point.split(" ", 1)[1].split("$", 1)[0]
    return re.sub(r"\[\d+\]", "[*]", name)


def summary(counts, changed, new_points, removed_points, renamed, removed, clock_changes, out):
    lines = [f"{counts['release_registers']} release and {counts['new_netlist_registers']} new netlist "
             f"registers, {counts['compare_points']} compare points, {counts['vectors']} vectors "
             f"and a proof of {counts['proved_parts']} equal parts, {counts['seconds']} s",
             f"{counts['new_registers']} new, {counts['changed_registers']} changed, {len(removed)} removed "
             f"and {len(renamed)} renamed registers, {counts['changed_points'] - counts['changed_registers']} "
             f"other changed compare points"]
    groups = {}
    for point in new_points:
        key = ("new", point.split(" ", 1)[0], group_name(point), "")
        groups[key] = groups.get(key, 0) + 1
    for entry in changed:
        key = ("changed", entry["point"].split(" ", 1)[0], group_name(entry["point"]),
               f"{','.join(entry['parts'])} by {entry['found_by']}")
        groups[key] = groups.get(key, 0) + 1
    for (status, kind, group, note), count in sorted(groups.items(), key=lambda item: item[0][0] != "new"):
        lines.append(f"  {status:8s} {kind:8s} {group:44s} {count:4d}  {note}".rstrip())
    lines += [f"  renamed  {partner} -> {name}" for name, partner in sorted(renamed.items())]
    lines += [f"  removed  {name}" for name in removed]
    lines += [f"  removed  {point}" for point in removed_points if not point.startswith("register ")]
    lines += [f"  clock    {point} has a changed clock function" for point in clock_changes]
    lines.append(f"cones {counts['cone_cells']} cells, {counts['boundary_nets']} boundary nets, report {out}")
    for line in lines:
        print(f"eco_cones: {line}")


# ------------------------------------------------------------------------------
#  Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Changed registers and fan-in cones of two netlists.")
    parser.add_argument("--release", required=True, help="netlist of the signed-off release")
    parser.add_argument("--new", required=True, help="netlist of the patched design")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty files of cells and macros")
    parser.add_argument("--out", required=True, help="JSON report")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--passes", type=int, default=8)
    parser.add_argument("--width", type=int, default=8192, help="vectors per pass, a multiple of 8")
    parser.add_argument("--abc", default="yosys-abc", help="ABC program for the proof")
    parser.add_argument("--conflicts", type=int, default=1000000, help="SAT conflict limit")
    parser.add_argument("--timeout", type=int, default=600, help="limit of each ABC run in seconds")
    args = parser.parse_args()

    try:
        return run(args)
    except Undecided as error:
        print(f"eco_cones: FAIL {error}")
        return 1


def run(args):
    start = time.time()
    if args.width % 8 or args.width <= 0 or args.passes <= 0:
        raise Undecided("--width must be a positive multiple of 8 and --passes positive")

    library = read_liberty(args.liberty)
    release = Design(Netlist(args.release), library)
    new = Design(Netlist(args.new), library)

    # Renamed registers
    # A register found in one netlist only is paired by its next-state
    # signature, and each pairing is fed back so that registers reading it can
    # pair in turn.
    release_only = sorted(set(release.registers) - set(new.registers))
    new_only = sorted(set(new.registers) - set(release.registers))
    aliases = {}
    renamed = {}
    while True:
        digests = signatures([release, new], [{}, aliases], args.seed, args.passes, args.width)
        unpaired_release = [name for name in release_only if name not in renamed.values()]
        unpaired_new = [name for name in new_only if name not in renamed]
        release_by_signature = {}
        for name in unpaired_release:
            signature = register_signature(digests[0][f"register {name}"])
            release_by_signature.setdefault(signature, []).append(name)
        new_by_signature = {}
        for name in unpaired_new:
            signature = register_signature(digests[1][f"register {name}"])
            new_by_signature.setdefault(signature, []).append(name)
        found = 0
        for signature, names in new_by_signature.items():
            partners = release_by_signature.get(signature, [])
            if len(names) == 1 and len(partners) == 1:
                renamed[names[0]] = partners[0]
                aliases[f"register:{names[0]}"] = f"register:{partners[0]}"
                found += 1
        if not found:
            break
    removed = [name for name in release_only if name not in renamed.values()]
    read_removed = [name for name in removed
                    if any(net in release.loaded for net in release.register_outputs.get(name, []))]

    # Compare points
    pairs = [(point, point) for point in sorted(set(release.points) & set(new.points))]
    pairs += [(f"register {partner}", f"register {name}") for name, partner in sorted(renamed.items())]
    paired = {point for pair in pairs for point in pair}
    new_points = sorted(point for point in new.points if point not in paired)
    removed_points = sorted(point for point in release.points if point not in paired)
    changed = []
    equal = []
    for release_point, new_point in pairs:
        parts = changed_parts(digests[0][release_point], digests[1][new_point])
        if parts:
            changed.append({"point": new_point, "parts": parts, "found_by": "simulation"})
        else:
            equal.append((release_point, new_point))

    folder = os.path.splitext(args.out)[0] + ".proof"
    differing = prove(equal, release, new, aliases, args.abc, folder, args.conflicts, args.timeout)
    found_by_proof = {}
    for (_, new_point), part in differing:
        found_by_proof.setdefault(new_point, []).append(part)
    for point, parts in sorted(found_by_proof.items()):
        changed.append({"point": point, "parts": sorted(parts), "found_by": "proof"})
    changed.sort(key=lambda entry: entry["point"])

    # Cones in the new netlist
    built = [entry["point"] for entry in changed] + new_points
    cone_cells, boundary = cones(new, built)
    registers = [register_record(new, point.split(" ", 1)[1],
                                 "new" if point in new_points else "changed")
                 for point in built if point.startswith("register ")]
    clock_changes = [entry["point"] for entry in changed if "clock" in entry["parts"]]

    counts = {
        "release_registers": len(release.registers),
        "new_netlist_registers": len(new.registers),
        "compare_points": len(pairs) + len(new_points) + len(removed_points),
        "vectors": args.passes * args.width,
        "proved_parts": sum(len(set(release.points[release_point]) | set(new.points[new_point]))
                            for release_point, new_point in equal)
                        - len(differing),
        "changed_points": len(changed),
        "changed_registers": sum(1 for entry in changed if entry["point"].startswith("register ")),
        "changed_by_proof": len(found_by_proof),
        "new_points": len(new_points),
        "new_registers": sum(1 for point in new_points if point.startswith("register ")),
        "removed_registers": len(removed),
        "renamed_registers": len(renamed),
        "cone_cells": len(cone_cells),
        "boundary_nets": len(boundary),
        "seconds": round(time.time() - start, 1),
    }
    report = {
        "release": args.release,
        "new": args.new,
        "seed": args.seed,
        "counts": counts,
        "changed": changed,
        "new_points": new_points,
        "removed_points": removed_points,
        "removed_registers": removed,
        "renamed_registers": [{"new": name, "release": partner} for name, partner in sorted(renamed.items())],
        "clock_changes": clock_changes,
        "registers": registers,
        "cone": cone_cells,
        "boundary": boundary,
    }
    with open(args.out, "w") as handle:
        json.dump(report, handle, indent=1)
        handle.write("\n")

    summary(counts, changed, new_points, removed_points, renamed, removed, clock_changes, args.out)
    if read_removed:
        print(f"eco_cones: FAIL {len(read_removed)} release registers are read by logic but are missing "
              f"from the new netlist and pair with no new register: {', '.join(read_removed[:8])}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
