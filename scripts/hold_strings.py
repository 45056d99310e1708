#!/usr/bin/env python3
# ==============================================================================
#  hold_strings.py  strings of hold cells traced through the netlist
# ==============================================================================

import argparse
import gzip
import re
import sys
from collections import defaultdict

HOLD_NAME = re.compile(r"^hold[0-9]+$")
DELAY_CELL = re.compile(r"^HB[0-9]")
SEARCH_LIMIT = 4000
CLOCK_PINS = 8


def fail(message):
    print(f"hold_cells: FAIL {message}")
    sys.exit(1)


def read_text(path):
    try:
        if path.endswith(".gz"):
            return gzip.open(path, "rt").read()
        return open(path).read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")


# ------------------------------------------------------------------------------
#  Cell library
# ------------------------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = "core"
        self.area = 0.0
        self.direction = {}
        self.clock_pins = set()

    @property
    def sequential(self):
        return bool(self.clock_pins)


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in read_text(path).splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                master = masters.setdefault(words[1], Master(words[1]))
                pin = None
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master.kind = "macro" if words[1] == "BLOCK" else words[1].lower()
            elif words[0] == "SIZE" and pin is None:
                master.area = float(words[1]) * float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                master.direction[pin] = words[1].lower()
            elif words[0] == "USE" and pin is not None and words[1] == "CLOCK":
                master.clock_pins.add(pin)
            elif words[0] == "END" and len(words) == 2:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == master.name:
                    master = None
    # The macros' LEF marks no clock pin, so their clocks are named here
    for master in masters.values():
        if master.kind == "macro":
            master.clock_pins |= {pin for pin in master.direction if pin in ("clk", "rclk", "wclk")}
    return masters


# ------------------------------------------------------------------------------
#  Netlist
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\[\d+:\d+\]|'[bhd]\w+|\d+|[.(){},;]")


def bits(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self):
        self.ports = {}
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)


def read_netlist(path, masters):
    text = read_text(path)
    text = re.sub(r"//[^\n]*", "", text)
    netlist = Netlist()
    statements = text.split(";")
    for statement in statements:
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        head = tokens[0]
        if head in ("input", "output", "inout"):
            rest = tokens[1:]
            width = None
            if rest and rest[0].startswith("["):
                high, low = (int(value) for value in rest[0][1:-1].split(":"))
                width = (high, low)
                rest = rest[1:]
            for name in (bits(token) for token in rest if token != ","):
                if width is None:
                    netlist.ports[name] = head
                else:
                    step = -1 if width[0] >= width[1] else 1
                    for index in range(width[0], width[1] + step, step):
                        netlist.ports[f"{name}[{index}]"] = head
            continue
        master = masters.get(head)
        if master is None:
            continue
        name = bits(tokens[1])
        connections = {}
        position = 3
        while position < len(tokens):
            if tokens[position] != ".":
                position += 1
                continue
            pin = tokens[position + 1]
            position += 3
            values = []
            depth = 0
            while position < len(tokens):
                token = tokens[position]
                if token == "(":
                    depth += 1
                elif token == ")":
                    if depth == 0:
                        break
                    depth -= 1
                elif token not in ("{", "}", ","):
                    values.append(bits(token))
                position += 1
            if len(values) == 1 and pin in master.direction:
                connections[pin] = values[0]
            else:
                for offset, net in enumerate(values):
                    connections[f"{pin}[{len(values) - 1 - offset}]"] = net
        netlist.cells[name] = (master, connections)
        for pin, net in connections.items():
            direction = master.direction.get(pin, master.direction.get(pin.split("[")[0], "input"))
            if direction == "output":
                netlist.driver[net] = (name, pin)
            else:
                netlist.loads[net].append((name, pin))
    for port, direction in netlist.ports.items():
        if direction == "input":
            netlist.driver[port] = (None, port)
        else:
            netlist.loads[port].append((None, port))
    if not netlist.cells:
        fail(f"{path}: no cell of the given libraries")
    return netlist


# ------------------------------------------------------------------------------
#  Cells added by stage
# ------------------------------------------------------------------------------

def read_components(path):
    names = {}
    inside = False
    try:
        with open(path) as layout:
            for line in layout:
                if line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif inside:
                    words = line.split()
                    if len(words) >= 3 and words[0] == "-":
                        names[words[1].replace("\\", "")] = words[2]
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    return names


# ------------------------------------------------------------------------------
#  Strings
# ------------------------------------------------------------------------------

def pin_name(cell, pin):
    return pin if cell is None else f"{cell}/{pin}"


def output_nets(netlist, cell):
    master, connections = netlist.cells[cell]
    return [net for pin, net in connections.items() if master.direction.get(pin) == "output"]


def output_pin(netlist, cell):
    master, connections = netlist.cells[cell]
    return next(pin_name(cell, pin) for pin in connections if master.direction.get(pin) == "output")


def input_net(netlist, cell):
    master, connections = netlist.cells[cell]
    nets = [net for pin, net in connections.items() if master.direction.get(pin) == "input"]
    return nets[0] if len(nets) == 1 else None


def point_kind(netlist, cell, pin, sink):
    if cell is None:
        return "port"
    master = netlist.cells[cell][0]
    if sink and pin in master.clock_pins:
        return "clock"
    if master.kind == "macro":
        return "macro"
    if sink and pin == "SI":
        return "scan_in"
    if sink and pin == "SE":
        return "scan_enable"
    if master.sequential:
        if master.name.startswith("ICG"):
            return "clock_gate"
        if master.name.startswith("DLL"):
            return "lockup"
        return "register"
    if master.kind in ("core_tiehigh", "core_tielow") or master.name.startswith("TIE"):
        return "tie"
    return "logic"


def startpoints(netlist, net):
    """Registers, macros and ports behind a net through logic, up to a limit"""
    found = set()
    seen = {net}
    queue = [net]
    while queue and len(seen) < SEARCH_LIMIT:
        net = queue.pop()
        cell, pin = netlist.driver.get(net, (None, None))
        if pin is None:
            continue
        kind = point_kind(netlist, cell, pin, False)
        if kind != "logic":
            found.add(kind)
            continue
        master, connections = netlist.cells[cell]
        for input_pin, input_net_name in connections.items():
            if master.direction.get(input_pin) == "input" and input_net_name not in seen:
                seen.add(input_net_name)
                queue.append(input_net_name)
    if queue:
        found.add("unsearched")
    return found


def clock_pin(netlist, cell):
    master, connections = netlist.cells[cell]
    return next((pin_name(cell, clock) for clock in sorted(master.clock_pins) if clock in connections), None)


def endpoints(netlist, net):
    """Endpoint kinds and a few clock pins ahead of a net through logic"""
    found = set()
    clocks = set()
    seen = {net}
    queue = [net]
    while queue and len(seen) < SEARCH_LIMIT:
        net = queue.pop()
        for cell, pin in netlist.loads.get(net, []):
            kind = point_kind(netlist, cell, pin, True)
            if kind != "logic":
                found.add(kind)
                if cell is not None and len(clocks) < CLOCK_PINS and clock_pin(netlist, cell):
                    clocks.add(clock_pin(netlist, cell))
                continue
            for output in output_nets(netlist, cell):
                if output not in seen:
                    seen.add(output)
                    queue.append(output)
    if queue:
        found.add("unsearched")
    return found, clocks


def main():
    parser = argparse.ArgumentParser(description="Strings of hold cells in a routed netlist")
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--stage", nargs="*", default=[], metavar="NAME=DEF",
                        help="earlier layouts in flow order, to date each cell")
    parser.add_argument("--final-stage", default="final", help="name of the stage after the last layout given")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters = read_lef(args.lef)
    netlist = read_netlist(args.netlist, masters)

    # Hold cells
    hold = set()
    for name, (master, connections) in netlist.cells.items():
        if master.kind != "core" or master.sequential:
            continue
        if not (HOLD_NAME.match(name) or DELAY_CELL.match(master.name)):
            continue
        if input_net(netlist, name) is None or len(output_nets(netlist, name)) != 1:
            continue
        hold.add(name)

    # Stage of each cell
    stages = [item.split("=", 1) for item in args.stage]
    components = {name: read_components(path) for name, path in stages}

    # A buffer that hold repair resized to a delay cell dates from the resize
    def stage_of(cell):
        for name, _ in stages:
            master = components[name].get(cell)
            if master is not None and (HOLD_NAME.match(cell) or DELAY_CELL.match(master)):
                return name
        return args.final_stage

    def master_before(cell):
        for name, _ in stages:
            if cell in components[name]:
                return components[name][cell]
        return "-"

    # Roots, then each string forward
    rows = []
    strings = []
    clock_cells = []
    done = set()
    for name in sorted(hold):
        root_cell = name
        while True:
            net = input_net(netlist, root_cell)
            cell, pin = netlist.driver.get(net, (None, None))
            if pin is None:
                fail(f"net {net} at {root_cell} has no driver")
            if cell in hold and cell != name:
                root_cell = cell
                continue
            break
        root_net = input_net(netlist, root_cell)
        if root_net in done:
            continue
        done.add(root_net)
        root = netlist.driver[root_net]

        members = []
        sinks = []
        queue = [(root_net, None)]
        while queue:
            net, leaf = queue.pop()
            for cell, pin in netlist.loads.get(net, []):
                if cell in hold:
                    members.append((cell, leaf))
                    queue.append((output_nets(netlist, cell)[0], output_pin(netlist, cell)))
                elif leaf is not None:
                    sinks.append((cell, pin, leaf))
        if not members:
            continue
        driver_kind = point_kind(netlist, root[0], root[1], False)
        starts = {driver_kind} if driver_kind != "logic" else startpoints(netlist, root_net)
        sink_rows = []
        for cell, pin, leaf in sinks:
            kind = point_kind(netlist, cell, pin, True)
            if kind == "logic":
                ends, clocks = endpoints(netlist, output_nets(netlist, cell)[0])
            else:
                ends = {kind}
                clocks = {clock_pin(netlist, cell)} if kind != "port" else set()
            clocks.discard(None)
            sink_rows.append((pin_name(cell, pin), kind, ",".join(sorted(ends)),
                              ",".join(sorted(clocks)) or "-", leaf))

        # Delay cells that reach a clock pin belong to a clock tree
        if any("clock" in row[2].split(",") for row in sink_rows):
            clock_cells.extend(cell for cell, _ in members)
            continue
        index = len(strings)
        strings.append((index, pin_name(*root), driver_kind, ",".join(sorted(starts)), len(members), sink_rows))
        for cell, leaf in members:
            master = netlist.cells[cell][0]
            parent = "-" if leaf is None else leaf.rsplit("/", 1)[0]
            rows.append((cell, master.name, f"{master.area:.4f}", index, parent, stage_of(cell), master_before(cell)))

    with open(args.out, "w") as out:
        out.write("# strings of hold cells\n")
        out.write("cells\tcell\tmaster\tarea_um2\tstring\tparent\tstage\tstage_master\n")
        for row in rows:
            out.write("cell\t" + "\t".join(str(value) for value in row) + "\n")
        out.write("strings\tstring\tdriver\tdriver_kind\tstarts\tcells\n")
        out.write("sinks\tstring\tsink\tsink_kind\tends\tclock_pins\tleaf_output\n")
        for index, driver, kind, starts, count, sink_rows in strings:
            out.write(f"string\t{index}\t{driver}\t{kind}\t{starts}\t{count}\n")
            for sink in sink_rows:
                out.write(f"sink\t{index}\t" + "\t".join(sink) + "\n")
    print(f"hold_cells: {len(rows)} hold cells in {len(strings)} strings, "
          f"{len(clock_cells)} delay cells left in clock trees {' '.join(sorted(clock_cells[:5]))}")


if __name__ == "__main__":
    main()
