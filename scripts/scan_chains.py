#!/usr/bin/env python3
# ==============================================================================
#  scan_chains.py  scan chains traced through a flat netlist
# ==============================================================================

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^SDF")
SPARE = re.compile(r"^spare_")
LATCH = re.compile(r"^D[HL]L")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\].,;:=]")


def fail(message):
    print(f"scan_chains: FAIL {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
#  Netlist
# ------------------------------------------------------------------------------

class Netlist:
    def __init__(self):
        self.name = None
        self.ports = {}
        self.port_bits = {}
        self.instances = {}
        self.alias = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    tokens = TOKEN.findall(text)
    modules = []
    index = 0

    def net_reference():
        nonlocal index
        name = tokens[index].lstrip("\\")
        index += 1
        if index < len(tokens) and tokens[index] == "[":
            name += "[" + tokens[index + 1] + "]"
            index += 3
        return name

    def expression():
        nonlocal index
        if tokens[index] == "{":
            index += 1
            bits = []
            while tokens[index] != "}":
                if tokens[index] == ",":
                    index += 1
                    continue
                bits.extend(expression())
            index += 1
            return bits
        return [net_reference()]

    while index < len(tokens):
        word = tokens[index]
        if word == "module":
            netlist = Netlist()
            netlist.name = tokens[index + 1].lstrip("\\")
            modules.append(netlist)
            while tokens[index] != ";":
                index += 1
            index += 1
        elif word in ("input", "output", "inout"):
            index += 1
            width = None
            if tokens[index] == "[":
                width = (int(tokens[index + 1]), int(tokens[index + 3]))
                index += 5
            while tokens[index] != ";":
                if tokens[index] != ",":
                    name = tokens[index].lstrip("\\")
                    netlist.ports[name] = (word, width)
                    if width is None:
                        netlist.port_bits[name] = word
                    else:
                        for bit in range(min(width), max(width) + 1):
                            netlist.port_bits[f"{name}[{bit}]"] = word
                index += 1
            index += 1
        elif word in ("wire", "supply0", "supply1", "tri"):
            while tokens[index] != ";":
                index += 1
            index += 1
        elif word == "assign":
            index += 1
            left = expression()
            index += 1
            right = expression()
            for target, source in zip(left, right):
                netlist.alias[target] = source
            index += 1
        elif word == "endmodule":
            index += 1
        elif modules and re.match(r"[A-Za-z_\\]", word):
            master = word
            name = tokens[index + 1].lstrip("\\")
            index += 2
            if tokens[index] != "(":
                fail(f"{path}: cannot parse the statement of instance {name}")
            index += 1
            pins = {}
            while tokens[index] != ")":
                if tokens[index] == ".":
                    pin = tokens[index + 1]
                    index += 3
                    if tokens[index] == ")":
                        pins[pin] = []
                    else:
                        pins[pin] = expression()
                    index += 1
                else:
                    index += 1
            index += 1
            if tokens[index] == ";":
                index += 1
            netlist.instances[name] = (master, pins)
        else:
            fail(f"{path}: cannot parse near '{' '.join(tokens[index:index + 8])}'")
    if len(modules) != 1:
        fail(f"{path}: expected one flat module, found {len(modules)}")
    if not modules[0].instances:
        fail(f"{path}: the module holds no instance")
    return modules[0]


# ------------------------------------------------------------------------------
#  Chains
# ------------------------------------------------------------------------------

# Chain input pin, then the output pins with their inversion
def chain_pins(master):
    if SCAN_FLOP.match(master):
        return "SI", ("QN", True), ("Q", False)
    if LATCH.match(master):
        return "D", ("Q", False), ("QN", True)
    if BUFFER.match(master):
        return "A", ("Y", False), None
    if INVERTER.match(master):
        return "A", ("Y", True), None
    return None


def build_loads(netlist):
    loads = {}
    for name, (master, pins) in netlist.instances.items():
        role = chain_pins(master)
        if role is None or role[0] not in pins or len(pins[role[0]]) != 1:
            continue
        loads.setdefault(netlist.net(pins[role[0]][0]), []).append(name)
    return loads


def cell_output(netlist, name):
    master, pins = netlist.instances[name]
    role = chain_pins(master)
    for output in role[1:]:
        if output and output[0] in pins and len(pins[output[0]]) == 1:
            return netlist.net(pins[output[0]][0]), output[1]
    return None, False


# Paths to the next scan flop or scan output through buffers, inverters and
# lockup latches
def next_links(netlist, loads, net, depth=8):
    found = []
    if netlist.port_bits.get(net) == "output" and net.startswith("scan_out["):
        found.append(([], net))
    for name in loads.get(net, []):
        master = netlist.instances[name][0]
        if SCAN_FLOP.match(master):
            found.append(([name], None))
        elif depth > 0:
            output, _ = cell_output(netlist, name)
            if output is not None:
                for path, port in next_links(netlist, loads, output, depth - 1):
                    found.append(([name] + path, port))
    return found


def trace(netlist, chain_count):
    loads = build_loads(netlist)
    chains = []
    seen = set()
    for chain in range(chain_count):
        start = f"scan_in[{chain}]"
        if netlist.port_bits.get(start) != "input":
            fail(f"the netlist has no input {start}")
        net = netlist.net(start)
        flops, lockups, inversions = [], 0, 0
        while True:
            links = next_links(netlist, loads, net)
            if len(links) != 1:
                where = flops[-1] if flops else start
                if not links:
                    fail(f"chain {chain} is broken after {where}: no scan flop or scan output follows")
                fail(f"chain {chain} forks after {where} into {len(links)} branches")
            path, port = links[0]
            for name in path:
                master = netlist.instances[name][0]
                if SPARE.match(name):
                    fail(f"chain {chain} passes spare cell {name}")
                if SCAN_FLOP.match(master):
                    if name in seen:
                        fail(f"chain {chain} reaches {name} a second time")
                    seen.add(name)
                    flops.append(name)
                elif LATCH.match(master):
                    lockups += 1
                output, inverts = cell_output(netlist, name)
                inversions += inverts
                net = output
            if port is not None:
                if port != f"scan_out[{chain}]":
                    fail(f"chain {chain} ends at {port}")
                break
        chains.append({"length": len(flops), "inversions": inversions, "lockups": lockups,
                       "first": flops[0] if flops else "-", "last": flops[-1] if flops else "-"})
    scan_flops = {name for name, (master, _) in netlist.instances.items() if SCAN_FLOP.match(master)}
    unchained = sorted(scan_flops - seen)
    if unchained:
        fail(f"{len(unchained)} scan flops are in no chain, among them {', '.join(unchained[:5])}")
    return chains


# ------------------------------------------------------------------------------
#  Chain list of the stitch and testbench files
# ------------------------------------------------------------------------------

def compare_list(path, chains):
    pattern = re.compile(r"chain (\d+) length (\d+) lockups (\d+) first (\S+) last (\S+)")
    listed = {}
    try:
        for line in open(path):
            match = pattern.match(line)
            if match:
                listed[int(match.group(1))] = match.groups()[1:]
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    if sorted(listed) != list(range(len(chains))):
        fail(f"{path} lists chains {sorted(listed)}, the netlist has {len(chains)}")
    for index, chain in enumerate(chains):
        length, lockups, first, last = listed[index]
        if int(length) != chain["length"]:
            fail(f"chain {index} has {chain['length']} flops in the netlist, {length} in {path}")
        if int(lockups) != chain["lockups"]:
            fail(f"chain {index} has {chain['lockups']} lockup latches in the netlist, {lockups} in {path}")
        if first.replace("\\", "") != chain["first"] or last.replace("\\", "") != chain["last"]:
            fail(f"chain {index} runs from {chain['first']} to {chain['last']}, {path} says {first} to {last}")


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def write_bench(netlist, chains, path, held_low):
    scan_ports = {"scan_clk", "scan_en", "scan_mode", "scan_in", "scan_out"}
    connections = []
    offset = 0
    for name, (direction, width) in netlist.ports.items():
        size = 1 if width is None else abs(width[0] - width[1]) + 1
        if name in scan_ports:
            connections.append(f".{escaped(name)}({name})")
        elif direction == "output":
            connections.append(f".{escaped(name)}()")
        elif name in held_low:
            connections.append(f".{escaped(name)}({size}'b0)")
        else:
            connections.append(f".{escaped(name)}(functional_inputs[{offset + size - 1}:{offset}])")
            offset += size
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverts = ", ".join(str(chain["inversions"] % 2) for chain in chains)
    lines = [
        f"localparam int CHAINS           = {len(chains)};",
        f"localparam int FUNCTIONAL_WIDTH = {max(offset, 1)};",
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};",
        f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{inverts}}};",
    ]
    open(path + "/scan_flush_chains.svh", "w").write("\n".join(lines) + "\n")
    instance = [f"{netlist.name} dut (", "  " + ",\n  ".join(connections), ");"]
    open(path + "/scan_flush_dut.svh", "w").write("\n".join(instance) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat netlist")
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--chain-list", help="chain list written by the stitch")
    parser.add_argument("--bench", help="folder for the testbench includes")
    parser.add_argument("--report", help="chain table written here")
    parser.add_argument("--held-low", default="mclk cclk hclk", help="inputs held at 0 while shifting")
    args = parser.parse_args()

    netlist = read_netlist(args.netlist)
    chains = trace(netlist, args.chains)
    if args.chain_list:
        compare_list(args.chain_list, chains)

    lines = [f"{'chain':>5} {'length':>7} {'inversions':>10} {'lockups':>7}  first, last"]
    for index, chain in enumerate(chains):
        lines.append(f"{index:>5} {chain['length']:>7} {chain['inversions']:>10} {chain['lockups']:>7}  "
                     f"{chain['first']}, {chain['last']}")
    print("\n".join(lines))
    if args.report:
        open(args.report, "w").write("\n".join(lines) + "\n")
    if args.bench:
        write_bench(netlist, chains, args.bench, args.held_low.split())
    total = sum(chain["length"] for chain in chains)
    spare_flops = [name for name, (master, _) in netlist.instances.items()
                   if SPARE.match(name) and master.startswith(("DFF", "SDF"))]
    print(f"scan_chains: {len(spare_flops)} spare flops, on no chain")
    print(f"scan_chains: PASS {len(chains)} chains hold all {total} scan flops")


if __name__ == "__main__":
    main()
