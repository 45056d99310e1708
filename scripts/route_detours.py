#!/usr/bin/env python3
# ==============================================================================
#  route_detours.py : routed wire length against the pins' bounding box
# ==============================================================================
"""Reads a routed DEF and reports the nets whose routed wire is much longer
than the bounding box of their cells.

For each net with at least two placed cells, the routed length is the sum of
its wire segments over all layers (vias count nothing) and the box is the
half perimeter of its cells' origins. A net is detoured when it is routed
longer than --min-length um and more than --ratio times its box (a box under
5 um counts as 5). With --box X0 Y0 X1 Y1 the nets with a cell west of X0 and
a cell east of X1, all within Y0 to Y1, count as crossing the box, and their
detours are counted apart. Exits 1 on a DEF without components or routed
nets.
"""

import argparse
import collections
import re
import sys


def parse(path):
    cells = {}
    nets = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "cells"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if section == "cells":
                match = re.match(r"\s*- (\S+) \S+.*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    cells[match.group(1)] = (int(match.group(2)), int(match.group(3)))
            elif section == "nets":
                text = line.strip()
                if text.startswith("- "):
                    name = text.split()[1]
                    current = {"cells": [], "length": 0}
                    nets[name] = current
                    text = text[len(name) + 2:]
                if current is None:
                    continue
                for inst, _pin in re.findall(r"\( (\S+) (\S+) \)", text):
                    if inst not in ("*", "PIN") and not inst.lstrip("-").isdigit():
                        current["cells"].append(inst)
                segment = re.search(r"(?:ROUTED|NEW) M\d+ (.*)", text)
                if segment:
                    last = None
                    for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", segment.group(1)):
                        x = last[0] if x == "*" else int(x)
                        y = last[1] if y == "*" else int(y)
                        if last is not None:
                            current["length"] += abs(x - last[0]) + abs(y - last[1])
                        last = (x, y)
                if text.endswith(";"):
                    current = None
    return cells, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--dbu", type=float, default=1000.0)
    parser.add_argument("--min-length", type=float, default=40.0)
    parser.add_argument("--ratio", type=float, default=3.0)
    parser.add_argument("--box", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--list", type=int, default=10, help="detoured nets to list")
    args = parser.parse_args()

    cells, nets = parse(args.def_file)
    routed = sum(1 for net in nets.values() if net["length"] > 0)
    if not cells or not routed:
        print(f"route_detours: FAIL {args.def_file} has {len(cells)} components and {routed} routed nets")
        return 1

    rows = []
    for name, net in nets.items():
        points = [cells[inst] for inst in net["cells"] if inst in cells]
        if len(points) < 2:
            continue
        xs = [p[0] / args.dbu for p in points]
        ys = [p[1] / args.dbu for p in points]
        box = (max(xs) - min(xs)) + (max(ys) - min(ys))
        length = net["length"] / args.dbu
        detoured = length > args.min_length and length > args.ratio * max(box, 5.0)
        rows.append((name, length, box, detoured, min(xs), min(ys), max(xs), max(ys)))

    detours = [row for row in rows if row[3]]
    print(f"route_detours: {len(rows)} nets of two or more cells, {len(detours)} routed over "
          f"{args.min_length:g} um and {args.ratio:g} times their box")
    tiles = collections.Counter()
    for row in detours:
        tiles[(int((row[4] + row[6]) / 2 // 20) * 20, int((row[5] + row[7]) / 2 // 10) * 10)] += 1
    for (x, y), count in tiles.most_common(5):
        print(f"route_detours: {count} of them centred in x {x} to {x + 20}, y {y} to {y + 10} um")
    if args.box:
        x0, y0, x1, y1 = args.box
        crossing = [row for row in rows if row[4] < x0 and row[6] > x1 and row[5] >= y0 and row[7] <= y1]
        crossing_detours = [row for row in crossing if row[3]]
        print(f"route_detours: {len(crossing)} nets cross x {x0:g} to {x1:g} within y {y0:g} to {y1:g}, "
              f"{len(crossing_detours)} of them detoured; routed {sum(r[1] for r in crossing):,.0f} um "
              f"against boxes of {sum(r[2] for r in crossing):,.0f} um")
    for row in sorted(detours, key=lambda r: -r[1] / max(r[2], 5.0))[:args.list]:
        print(f"route_detours: {row[0]} routed {row[1]:.1f} um, box {row[2]:.1f} um, "
              f"cells in ({row[4]:.1f}, {row[5]:.1f}) to ({row[6]:.1f}, {row[7]:.1f})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
