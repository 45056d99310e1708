#!/usr/bin/env python3
# ==============================================================================
#  eco_spares.py : map a logic change onto the spare cells
# ==============================================================================

import argparse
import json
import math
import random
import re
import sys
import time

import eco_cones

# ------------------------------------------------------------------------------
#  Spare kinds and the functions that each can take
# ------------------------------------------------------------------------------

# Each entry maps a function's operands (by position) onto the kind's input
# pins. Joined inputs turn the complex gates into two-input ones, and the
# first operand, the later one by convention, takes a single pin.
FUNCTIONS = {
    "inv":   [("inv", {"A": 0}), ("nand", {"A": 0, "B": 0}), ("nor", {"A": 0, "B": 0})],
    "buf":   [("buf", {"A": 0})],
    "nand2": [("nand", {"A": 0, "B": 1}), ("oai21", {"A1": 1, "A2": 1, "B": 0}),
              ("oai22", {"A1": 0, "A2": 0, "B1": 1, "B2": 1})],
    "nor2":  [("nor", {"A": 0, "B": 1}), ("aoi21", {"A1": 1, "A2": 1, "B": 0}),
              ("aoi22", {"A1": 0, "A2": 0, "B1": 1, "B2": 1})],
    "or2":   [("mux", {"A1": 0, "A2": 0, "B1": 1, "B2": 1})],
    "ao21":  [("mux", {"A1": 0, "A2": 1, "B1": 2, "B2": 2})],
    "and2":  [("mux", {"A1": 0, "A2": 1})],
    "dffn":  [("flop", {"D": 0, "CLK": 1})],
}

TRUTH = {
    "inv":   lambda a: 1 - a[0],
    "buf":   lambda a: a[0],
    "nand2": lambda a: 1 - (a[0] & a[1]),
    "nor2":  lambda a: 1 - (a[0] | a[1]),
    "or2":   lambda a: a[0] | a[1],
    "ao21":  lambda a: (a[0] & a[1]) | a[2],
    "and2":  lambda a: a[0] & a[1],
}

# A flop's output is its QN, the complement of the registered input
SEQUENTIAL = {"dffn": "QN"}

SPARE_NAME = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
OUTPUT_PINS = ("Y", "QN", "CON", "SN")


def fail(message):
    print(f"eco_spares: FAIL {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
#  Layout and netlist
# ------------------------------------------------------------------------------

def read_positions(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    for match in pattern.finditer(section):
        name, master, x, y = match.groups()
        places[name.replace("\\", "")] = (int(x) / units, int(y) / units)
    return places, text


def nets_above(text, top_layer):
    """Signal nets with wires or vias above the top routing layer of a change."""
    top = int(re.fullmatch(r"M(\d+)", top_layer).group(1))
    high = re.compile(r"\bM(\d+)\b|\bVIA(\d)(\d)\b")
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    found = set()
    for entry in section.split("\n    - ")[1:]:
        for match in high.finditer(entry):
            level = int(match.group(1) or match.group(3))
            if level > top:
                found.add(entry.split()[0].replace("\\", ""))
                break
    return found


class Graph:
    """Pins of every net of the release's final netlist."""

    def __init__(self, design):
        self.design = design
        self.loads = {}
        self.driver = {}
        self.masters = {}
        self.pins = {}
        for name, instance in design.instances.items():
            self.masters[name] = instance.master
            self.pins[name] = {pin: bits[0] for pin, bits in instance.connections.items() if bits}
            for pin, net in self.pins[name].items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def reach(self, net, cone):
        """Kinds of endpoint that a net reaches through logic: cone or other."""
        kinds = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            for instance, pin in self.loads.get(current, []):
                if instance in self.design.registers or instance not in self.design.logic_inputs:
                    register = instance.split("$")[0]
                    kinds.add("cone" if register in cone and pin == "D" else "other")
                    continue
                if instance in seen:
                    continue
                seen.add(instance)
                stack.extend(net for pin, net in self.pins[instance].items() if pin in OUTPUT_PINS)
        if not self.loads.get(net):
            kinds.add("none")
        return kinds


# ------------------------------------------------------------------------------
#  Existing nets by function
# ------------------------------------------------------------------------------

def register_index(design):
    index = {}
    for name in design.registers:
        index[name.split("$")[0]] = name
    return index


def find_net(design, graph, registers, literals, contexts=64):
    """Nets whose function is exactly the AND of the given register literals."""
    variables = []
    for literal in literals:
        name = literal.lstrip("!")
        if name not in registers:
            fail(f"find: no register {name}")
        variables.append((registers[name], 0 if literal.startswith("!") else 1))
    count = len(variables)
    if count > 14:
        fail(f"find: {count} literals, at most 14")
    patterns = 1 << count
    width = patterns * contexts
    mask = (1 << width) - 1
    block = sum(1 << (bit * patterns) for bit in range(contexts))
    words = []
    for position in range(count):
        word = 0
        for pattern in range(patterns):
            if pattern >> position & 1:
                word |= 1 << pattern
        words.append(word * block)
    generator = random.Random(f"find/{' '.join(literals)}")
    cache = {}
    keys = {f"register:{name}": position for position, (name, _) in enumerate(variables)}

    def value_of(key):
        if key.startswith("port:scan_en") or key.startswith("port:scan_mode"):
            return 0
        if key not in cache:
            cache[key] = generator.getrandbits(width)
        return cache[key]

    # The simulator takes a register's stored state and derives QN from it, so
    # each variable's word is checked against its register's QN net below.
    def value_with_variables(key):
        if key in keys:
            return words[keys[key]]
        return value_of(key)

    values = design.simulate(mask, value_with_variables, {})
    target = mask
    for position, (name, polarity) in enumerate(variables):
        qn = design.index[design.instances[name].connections["QN"][0]]
        stored = values[qn] ^ mask
        if stored not in (words[position], words[position] ^ mask):
            fail(f"find: register {name} does not follow its variable")
        literal = stored if polarity else stored ^ mask
        target &= literal
    matches = [design.names[net] for net, value in enumerate(values) if value == target and net > 1]
    return matches


# ------------------------------------------------------------------------------
#  Change description
# ------------------------------------------------------------------------------

class Change:
    def __init__(self, path):
        self.finds = []
        self.pins = []
        self.gates = []
        self.gated = []
        self.connects = []
        self.rewires = []
        self.trees = []
        self.reserve = {}
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split("#", 1)[0].split()
                if not words:
                    continue
                verb, rest = words[0], words[1:]
                where = f"{path}:{number}"
                if verb == "find" and len(rest) >= 2:
                    self.finds.append((rest[0], rest[1:], where))
                elif verb == "pin" and len(rest) == 2:
                    self.pins.append((rest[0], rest[1], where))
                elif verb == "gate" and len(rest) >= 3 and rest[1] in FUNCTIONS:
                    self.gates.append({"name": rest[0], "function": rest[1], "inputs": rest[2:], "where": where})
                elif (verb == "gate_loads" and len(rest) >= 10 and rest[1] == "force" and rest[3] == "when"
                      and rest[6] == "limit" and rest[8] == "cone"):
                    self.gated.append({"register": rest[0], "value": int(rest[2]), "control": rest[4],
                                       "control_n": rest[5], "limit": int(rest[7]), "cone": rest[9:],
                                       "where": where})
                elif verb == "connect" and len(rest) == 2:
                    self.connects.append((rest[0], rest[1], where))
                elif verb == "rewire" and len(rest) >= 2:
                    self.rewires.append((rest[0], dict(item.split("=", 1) for item in rest[1:]), where))
                elif verb == "tree" and len(rest) in (2, 4) and (len(rest) == 2 or rest[2] == "complement"):
                    self.trees.append((rest[0], int(rest[1]), rest[3] if len(rest) == 4 else None, where))
                elif verb == "reserve" and len(rest) % 2 == 0:
                    self.reserve.update({rest[index]: int(rest[index + 1]) for index in range(0, len(rest), 2)})
                else:
                    fail(f"{where}: cannot read '{line.strip()}'")


# ------------------------------------------------------------------------------
#  Mapping
# ------------------------------------------------------------------------------

class Mapper:
    def __init__(self, design, graph, places, library, prefix):
        self.design = design
        self.graph = graph
        self.places = places
        self.library = library
        self.prefix = prefix
        self.nets = {}
        self.gates = []
        self.edits = []
        self.touched = set()
        self.free = {}
        self.group_place = {}
        for name in graph.masters:
            match = SPARE_NAME.match(name)
            if not match:
                continue
            group, kind = int(match.group(1)), match.group(2)
            self.free.setdefault(group, {}).setdefault(kind, []).append(name)
            self.group_place.setdefault(group, []).append(places[name])
        for group, kinds in self.free.items():
            for names in kinds.values():
                names.sort()
        self.group_place = {group: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
                            for group, points in self.group_place.items()}
        self.total = {group: {kind: len(names) for kind, names in kinds.items()} for group, kinds in self.free.items()}

    def net(self, name):
        """A name of the change, or an existing net written as =NET."""
        if name.startswith("="):
            if name[1:] in self.design.index:
                return name[1:]
        elif name in self.nets:
            return self.nets[name]
        fail(f"no net or name {name}")

    def new_net(self, name):
        net = f"{self.prefix}_{name}"
        if net in self.design.index:
            fail(f"new net {net} exists in the release")
        self.nets[name] = net
        self.edits.append(("net", net))
        self.touched.add(net)
        return net

    def place_of_net_driver(self, net):
        driver = self.graph.driver.get(net)
        if driver and driver[0] in self.places:
            return self.places[driver[0]]
        for gate in self.gates:
            if gate["output"] == net and gate.get("cell"):
                return self.places[gate["cell"]]
        return None

    def check_function(self, function, kind, mapping):
        master = self.library[self.spare_master(kind)]
        if function in SEQUENTIAL:
            if master.kind != "register" or SEQUENTIAL[function] not in master.pins:
                fail(f"{kind} is not a flop with {SEQUENTIAL[function]}")
            return
        output = next(pin for pin, data in master.pins.items() if data["direction"] == "output")
        compiled = master.pins[output]["compiled"]
        operands = max(mapping.values()) + 1
        for values in range(1 << operands):
            bits = [values >> position & 1 for position in range(operands)]
            # An input left out of the mapping stays on the group's tie-low net
            arguments = [bits[mapping[pin]] if pin in mapping else 0 for pin in compiled.variables]
            if compiled.call(1, *arguments) != TRUTH[function](bits):
                fail(f"{kind} with {mapping} does not give {function}")

    def spare_master(self, kind):
        for kinds in self.free.values():
            if kinds.get(kind):
                return self.graph.masters[kinds[kind][0]]
        for name, master in self.graph.masters.items():
            match = SPARE_NAME.match(name)
            if match and match.group(2) == kind:
                return master
        fail(f"no spare of kind {kind}")

    def assign(self, gate, points):
        """The free spare of a fitting kind with the least wire to the points."""
        best = None
        for group, place in self.group_place.items():
            for preference, (kind, mapping) in enumerate(FUNCTIONS[gate["function"]]):
                if self.free[group].get(kind):
                    cost = sum(abs(place[0] - x) + abs(place[1] - y) for x, y in points)
                    key = (round(cost, 3), preference, group)
                    if best is None or key < best[0]:
                        best = (key, group, kind, mapping)
                    break
        if best is None:
            fail(f"no spare left for {gate['name']} ({gate['function']})")
        _, group, kind, mapping = best
        cell = self.free[group][kind].pop(0)
        self.check_function(gate["function"], kind, mapping)
        anchor = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        gate.update({"cell": cell, "group": group, "kind": kind, "mapping": mapping,
                     "master": self.graph.masters[cell], "anchor": anchor,
                     "distance": round(abs(self.places[cell][0] - anchor[0]) + abs(self.places[cell][1] - anchor[1]), 2)})


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--change", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of the new nets")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cells", help="list of the spare cells used, for the picture")
    parser.add_argument("--reach", type=float, default=25.7, help="reach of a spare in um")
    parser.add_argument("--top-layer", default="M5", help="top routing layer of the change")
    args = parser.parse_args()
    start = time.time()

    library = eco_cones.read_liberty(args.liberty)
    # Lockup latches sit on the scan paths alone and are taken as boundaries.
    for cell in library.values():
        if cell.kind == "unknown" and cell.problem == "latch or state table":
            cell.kind = "macro"
    netlist = eco_cones.Netlist(args.netlist)
    design = eco_cones.Design(netlist, library)
    graph = Graph(design)
    places, def_text = read_positions(args.def_file)
    # Nets routed above the change's top layer must keep their wires
    frozen_nets = nets_above(def_text, args.top_layer)
    port_nets = set(netlist.ports)
    registers = register_index(design)
    change = Change(args.change)
    mapper = Mapper(design, graph, places, library, args.prefix)

    # Existing nets
    found = {}
    for name, literals, where in change.finds:
        matches = find_net(design, graph, registers, literals)
        if not matches:
            fail(f"{where}: no net is {' & '.join(literals)}")
        matches.sort(key=lambda net: (net in frozen_nets, len(graph.loads.get(net, [])), net))
        if matches[0] in frozen_nets:
            fail(f"{where}: every net that is {' & '.join(literals)} is routed above {args.top_layer}")
        mapper.nets[name] = matches[0]
        found[name] = {"net": matches[0], "literals": literals, "others": matches[1:]}
        print(f"eco_spares: {name} is net {matches[0]} ({len(graph.loads.get(matches[0], []))} loads; "
              f"{len(matches) - 1} other nets equal)")
    for name, pin_path, where in change.pins:
        instance, pin = pin_path.rsplit("/", 1)
        instance = registers.get(instance, instance)
        if instance not in graph.pins or pin not in graph.pins[instance]:
            fail(f"{where}: no pin {pin_path}")
        mapper.nets[name] = graph.pins[instance][pin]
        found[name] = {"net": graph.pins[instance][pin], "pin": pin_path}

    # New gates of the change
    gates = []
    for gate in change.gates:
        gate = dict(gate)
        gate["output"] = mapper.new_net(gate["name"])
        gates.append(gate)

    # Gated copies of a register's value: every net that carries the register
    # or its complement hands its loads in the cone's fan-in to a gated net,
    # which forces the value that the cone sees while the control is high.
    for entry in change.gated:
        where = entry["where"]
        cone = set()
        for pattern in entry["cone"]:
            expression = re.compile(re.escape(pattern).replace(r"\*", r"\d+"))
            cone.update(name for name in registers if expression.fullmatch(name))
        if not cone:
            fail(f"{where}: no register matches {entry['cone']}")
        register = entry["register"]
        nets = {1: find_net(design, graph, registers, [register]),
                0: find_net(design, graph, registers, ["!" + register])}
        if not nets[1] or not nets[0]:
            fail(f"{where}: {register} has no net of each polarity")
        base = re.sub(r"[\[\]\.]", "_", register.split(".")[-1]).strip("_")
        gated_count = 0
        added_loads = {}

        # Buffer and inverter stages from the register to each carrier: a
        # deep carrier's value arrives late
        def depth(net, seen=()):
            driver = graph.driver.get(net)
            if driver is None or driver[0] in design.registers or net in seen:
                return 0
            inputs = [item for pin, item in graph.pins[driver[0]].items() if pin not in OUTPUT_PINS]
            if len(inputs) != 1:
                return 0
            return 1 + depth(inputs[0], seen + (net,))
        for polarity in (1, 0):
            for net in sorted(nets[polarity]):
                moves = []
                for load, pin in graph.loads.get(net, []):
                    if load in design.registers:
                        if load.split("$")[0] in cone and pin == "D":
                            moves.append((load, pin))
                        continue
                    outputs = [net for name, net in graph.pins[load].items() if name in OUTPUT_PINS]
                    # A buffer or inverter of the register is a carrier itself
                    if any(output in nets[1] or output in nets[0] for output in outputs):
                        continue
                    kinds = set()
                    for output in outputs:
                        kinds |= graph.reach(output, cone)
                    if kinds == {"cone"}:
                        moves.append((load, pin))
                    elif "cone" in kinds:
                        fail(f"{where}: {load} reads {register} for the cone and for other logic")
                # The x1 gates drive at most limit loads each, split along the rows
                moves.sort(key=lambda move: (places[move[0]][1], places[move[0]][0]))
                parts = -(-len(moves) // entry["limit"])
                for part in range(parts):
                    chunk = moves[part * len(moves) // parts:(part + 1) * len(moves) // parts]
                    # The complement nearest the moved loads feeds the gate
                    points = [places[load] for load, _ in chunk]
                    centre = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

                    # Each load on a carrier slows the rest of its tree, so a
                    # lightly loaded or strong one is worth a few micrometres
                    # more wire, counting the gates that it already feeds, and
                    # so is each stage nearer the register
                    def remoteness(other):
                        place = mapper.place_of_net_driver(other)
                        if not place:
                            return 1e9
                        loads = len(graph.loads.get(other, [])) + added_loads.get(other, 0)
                        strength = re.search(r"x(\d+)", graph.masters.get(graph.driver[other][0], "x1"))
                        drive = int(strength.group(1)) if strength else 1
                        return (abs(place[0] - centre[0]) + abs(place[1] - centre[1]) + 6 * loads / drive
                                + 15 * depth(other))
                    # A buffer tree carries the register, while a gate that
                    # merely equals it sits on a data path of its own
                    # A port's net keeps its load, so its timing at the port stays
                    carriers = [other for other in nets[1 - polarity]
                                if other not in frozen_nets and other not in port_nets
                                and (graph.driver.get(other, ("", ""))[0] in design.registers
                                     or graph.masters.get(graph.driver.get(other, ("", ""))[0], "").startswith(("BUF", "INV")))]
                    complement = min(carriers or nets[1 - polarity], key=remoteness)
                    added_loads[complement] = added_loads.get(complement, 0) + 2
                    forced_high = (entry["value"] == 1) == (polarity == 1)
                    function, control = ("nand2", entry["control_n"]) if forced_high else ("nor2", entry["control"])
                    name = f"{base}_{gated_count}_{'high' if forced_high else 'low'}"
                    gates.append({"name": name, "function": function, "inputs": [f"={complement}", control],
                                  "output": mapper.new_net(name), "moved": chunk, "where": where})
                    gated_count += 1
        if not gated_count:
            fail(f"{where}: {register} has no load in the cone's fan-in")
        print(f"eco_spares: {register} reaches the cone over {gated_count} nets")

    # Inputs by name, after every new net exists
    for gate in gates:
        gate["input_nets"] = [mapper.net(name) for name in gate["inputs"]]

    # Register pins and existing cells that change their nets
    drives = {}
    for pin_path, net_name, where in change.connects:
        instance, pin = pin_path.rsplit("/", 1)
        instance = registers.get(instance, instance)
        if instance not in graph.pins or pin not in graph.pins[instance]:
            fail(f"{where}: no pin {pin_path}")
        drives.setdefault(net_name, []).append((instance, pin))
    for instance, pins, where in change.rewires:
        if instance not in graph.pins:
            fail(f"{where}: no instance {instance}")
        for pin, net_name in pins.items():
            if pin not in graph.pins[instance]:
                fail(f"{where}: {instance} has no pin {pin}")
            drives.setdefault(net_name, []).append((instance, pin))

    # Spares nearest to each gate, in the order of the change: a gate is placed
    # once a cell that it joins is placed, so each gate of a chain follows its
    # predecessor before the wide gated copies take the nearest spares.
    mapper.gates = gates
    for gate in gates:
        gate["drives"] = drives.get(gate["name"], [])

    def joined_points(gate):
        points = [point for point in (mapper.place_of_net_driver(net) for net in gate["input_nets"]) if point]
        points += [places[instance.replace("\\", "")] for instance, _ in gate.get("moved", []) + gate["drives"]]
        points += [places[other["cell"]] for other in gates
                   if gate["output"] in other["input_nets"] and other.get("cell")]
        return points

    mapper.held = {}
    for group, kinds in mapper.free.items():
        for kind, count in change.reserve.items():
            mapper.held.setdefault(group, {})[kind] = kinds.get(kind, [])[:count]
            kinds[kind] = kinds.get(kind, [])[count:]

    pending = list(gates)
    while pending:
        gate = next((gate for gate in pending if joined_points(gate)), None)
        if gate is None:
            fail(f"gates {[gate['name'] for gate in pending]} join no placed cell")
        mapper.assign(gate, joined_points(gate))
        pending.remove(gate)

    # Buffers for wide new nets: one in each group that holds two or more of
    # the net's loads. The complement's loads in that group take an inverter
    # of the local branch, so only one polarity travels between groups.
    for group, kinds in mapper.free.items():
        for kind, count in change.reserve.items():
            mapper.free[group][kind] = mapper.held.get(group, {}).get(kind, []) + mapper.free[group].get(kind, [])
    for net_name, limit, complement, where in change.trees:
        net = mapper.net(net_name)
        complement_net = mapper.net(complement) if complement else None
        readers = [gate for gate in gates if (net in gate["input_nets"] or complement_net in gate["input_nets"])
                   and gate["output"] != net]
        if len(readers) <= limit:
            continue
        by_group = {}
        for gate in readers:
            by_group.setdefault(gate["group"], []).append(gate)
        for group, members in sorted(by_group.items()):
            direct = [gate for gate in members if net in gate["input_nets"]]
            inverse = [gate for gate in members if complement_net in gate["input_nets"]]
            if len(direct) < 2 and not inverse:
                continue
            branch = mapper.new_net(f"{net_name}_{group:03d}")
            buffer = {"name": f"{net_name}_{group:03d}", "function": "buf", "inputs": [], "input_nets": [net],
                      "output": branch, "where": where, "drives": []}
            mapper.assign(buffer, [places[gate["cell"]] for gate in members])
            gates.append(buffer)
            for gate in direct:
                gate["input_nets"] = [branch if item == net else item for item in gate["input_nets"]]
            if inverse:
                local = mapper.new_net(f"{complement}_{group:03d}")
                inverter = {"name": f"{complement}_{group:03d}", "function": "inv", "inputs": [],
                            "input_nets": [branch], "output": local, "where": where, "drives": []}
                mapper.assign(inverter, [places[gate["cell"]] for gate in inverse] + [places[buffer["cell"]]])
                gates.append(inverter)
                for gate in inverse:
                    gate["input_nets"] = [local if item == complement_net else item for item in gate["input_nets"]]

    # Edits: spare inputs leave the tie net, moved loads join the gated nets
    for gate in gates:
        for pin, position in sorted(gate["mapping"].items()):
            mapper.touched.add(graph.pins[gate["cell"]][pin])
            mapper.edits.append(("connect", gate["cell"], pin, gate["input_nets"][position]))
            mapper.touched.add(gate["input_nets"][position])
        mapper.edits.append(("connect", gate["cell"], SEQUENTIAL.get(gate["function"], "Y"), gate["output"]))
        for instance, pin in gate.get("moved", []) + gate["drives"]:
            mapper.touched.add(graph.pins[instance][pin])
            mapper.edits.append(("connect", instance, pin, gate["output"]))
    for net_name, pins in drives.items():
        if any(gate["name"] == net_name for gate in gates):
            continue
        net = mapper.net(net_name)
        mapper.touched.add(net)
        for instance, pin in pins:
            mapper.touched.add(graph.pins[instance][pin])
            mapper.edits.append(("connect", instance, pin, net))

    above = sorted(net for net in mapper.touched if net in frozen_nets)
    if above:
        fail(f"touched nets routed above {args.top_layer}: {', '.join(above[:8])}")

    # Wire estimates: Manhattan distance from each driver to each load
    wires = []
    for gate in gates:
        cell_place = places[gate["cell"]]
        for net in gate["input_nets"]:
            source = mapper.place_of_net_driver(net)
            if source:
                wires.append((net, gate["cell"], abs(source[0] - cell_place[0]) + abs(source[1] - cell_place[1])))
        for instance, _ in gate.get("moved", []) + gate["drives"]:
            target = places[instance.replace("\\", "")]
            wires.append((gate["output"], instance, abs(target[0] - cell_place[0]) + abs(target[1] - cell_place[1])))
    beyond = [wire for wire in wires if wire[2] > args.reach]

    # Spares left
    used = {}
    for gate in gates:
        used.setdefault(gate["group"], {}).setdefault(gate["kind"], 0)
        used[gate["group"]][gate["kind"]] += 1
    left = {group: {kind: len(names) for kind, names in kinds.items()} for group, kinds in mapper.free.items()}

    # Spares left in each quadrant of the die, for the next change
    xs = [place[0] for place in mapper.group_place.values()]
    ys = [place[1] for place in mapper.group_place.values()]
    middle = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
    regions = {}
    for group, kinds in left.items():
        place = mapper.group_place[group]
        region = ("north" if place[1] >= middle[1] else "south") + "-" + ("east" if place[0] >= middle[0] else "west")
        entry = regions.setdefault(region, {"groups": 0, "cells": 0})
        entry["groups"] += 1
        for kind, count in kinds.items():
            entry[kind] = entry.get(kind, 0) + count
            entry["cells"] += count

    with open(args.edits, "w") as handle:
        handle.write(f"# Generated by scripts/eco_spares.py from {args.change}; edit the change, not this file\n")
        for edit in mapper.edits:
            if edit[0] == "net":
                handle.write(f"eco_net {edit[1]}\n")
            else:
                handle.write(f"eco_connect {{{edit[1]}}} {edit[2]} {{{edit[3]}}}\n")
        for net in sorted(mapper.touched):
            handle.write(f"eco_touched {{{net}}}\n")

    report = {
        "change": args.change,
        "found": found,
        "gates": [{key: gate[key] for key in ("name", "function", "cell", "master", "group", "kind", "mapping",
                                               "input_nets", "output", "anchor", "distance")}
                  | {"loads": [f"{instance}/{pin}" for instance, pin in gate.get("moved", []) + gate["drives"]]}
                  for gate in gates],
        "touched_nets": sorted(mapper.touched),
        "wires": [{"net": net, "to": to, "manhattan_um": round(length, 2)} for net, to, length in wires],
        "used": {f"{group:03d}": kinds for group, kinds in sorted(used.items())},
        "left": {f"{group:03d}": kinds for group, kinds in sorted(left.items())},
        "group_places": {f"{group:03d}": place for group, place in sorted(mapper.group_place.items())},
        "left_by_region": {"split_at_um": middle, "regions": regions},
    }
    with open(args.out, "w") as handle:
        json.dump(report, handle, indent=1)
        handle.write("\n")

    if args.cells:
        with open(args.cells, "w") as handle:
            handle.writelines(f"{gate['cell']}\n" for gate in gates)

    kinds_used = {}
    for gate in gates:
        kinds_used[gate["kind"]] = kinds_used.get(gate["kind"], 0) + 1
    print(f"eco_spares: {len(gates)} spare cells in {len(used)} groups "
          f"({', '.join(f'{count} {kind}' for kind, count in sorted(kinds_used.items()))}), "
          f"{len([edit for edit in mapper.edits if edit[0] == 'net'])} new nets, {len(mapper.touched)} touched nets")
    print(f"eco_spares: groups {', '.join(f'{group:03d}' for group in sorted(used))}")
    longest = max(wires, key=lambda wire: wire[2])
    print(f"eco_spares: {len(wires)} new connections, longest {longest[2]:.1f} um ({longest[0]} to {longest[1]}), "
          f"{len(beyond)} beyond the reach of {args.reach} um")
    for region, entry in sorted(regions.items()):
        print(f"eco_spares: left in the {region} quadrant: {entry['cells']} cells in {entry['groups']} groups")
    print(f"eco_spares: {sum(sum(kinds.values()) for kinds in left.values())} spare cells left, {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
