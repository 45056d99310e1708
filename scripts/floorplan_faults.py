#!/usr/bin/env python3
# ==============================================================================
#  floorplan_faults.py  faulty copies of a placed derivative
# ==============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import FIFO_GROUPS, Def  # noqa: E402

COMPONENT = re.compile(r"^(\s+- (\S+) (\S+) \+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \S+ ;)$")


def move_components(lines, select, place):
    moved = 0
    for index, line in enumerate(lines):
        match = COMPONENT.match(line)
        if match and select(match.group(2)):
            x, y = place(match.group(2), int(match.group(4)), int(match.group(5)))
            lines[index] = f"{match.group(1)}{x} {y}{match.group(6)}\n"
            moved += 1
    if not moved:
        sys.exit("floorplan_faults: no component matched")
    return lines


def drop_components(lines, select):
    kept = [line for line in lines if not ((match := COMPONENT.match(line)) and select(match.group(2)))]
    dropped = len(lines) - len(kept)
    start = next(i for i, line in enumerate(kept) if line.startswith("COMPONENTS "))
    count = int(kept[start].split()[1])
    kept[start] = f"COMPONENTS {count - dropped} ;\n"
    return kept


def write(path, lines):
    with open(path, "w") as out:
        out.writelines(lines)


def write_region(path, boxes):
    with open(path, "w") as out:
        for box in boxes:
            out.write("box {:.3f} {:.3f} {:.3f} {:.3f}\n".format(*box))


def main():
    parser = argparse.ArgumentParser(description="faulty copies of a placed derivative")
    parser.add_argument("placed", help="DEF of the placed design")
    parser.add_argument("floorplan", help="DEF of the floorplan after the scan swap")
    parser.add_argument("--out", required=True, help="folder for the copies")
    parser.add_argument("--strip", type=float, default=20.0, help="pipeline strip beside the notch, um")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    lines = open(args.placed).readlines()
    design = Def(args.placed)
    units = int(design.units)
    row_height = 0.27

    # Inner corner from the floorplan's rows, as the check finds it
    rows = Def(args.floorplan).rows
    core_x1 = max(r[2] for r in rows)
    short = [r for r in rows if r[2] < core_x1 - 1e-3]
    corner = (max(r[2] for r in short), min(r[1] for r in short))
    core_top = max(r[1] for r in rows) + row_height
    core_x0 = min(r[0] for r in rows)

    # Spares
    spare = re.compile(r"^spare_")
    write(os.path.join(args.out, "spares_removed.def"), drop_components(list(lines), spare.match))
    write(os.path.join(args.out, "spare_cells_removed.def"),
          drop_components(list(lines), lambda name: re.match(r"^spare_\d+_(flop|aoi22)_", name)))
    shift = 140 * 54
    write(os.path.join(args.out, "spare_moved.def"),
          move_components(list(lines), lambda name: name.startswith("spare_050_"), lambda n, x, y: (x + shift, y)))

    # Pins: one stacked on its neighbour, and a west tier half over its room
    text = "".join(lines)
    # Frozen pins are written FIXED, pins of the placer PLACED
    source = re.search(r"- near_req_addr\[10\] .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.S)
    stacked = re.sub(r"(- near_req_addr\[12\] .*?\+ (?:PLACED|FIXED) \( )-?\d+ -?\d+( \))",
                     rf"\g<1>{source.group(1)} {source.group(2)}\g<2>", text, count=1, flags=re.S)
    write(os.path.join(args.out, "pin_stacked.def"), [stacked])
    extra = 1400
    pins = "".join(f"    - near_extra[{i}] + NET near_extra[{i}] + DIRECTION OUTPUT + USE SIGNAL\n"
                   f"      + PORT\n        + LAYER M3 ( -9 -18 ) ( 9 19 )\n"
                   f"        + PLACED ( {round(core_x0 * units) + 72 * i} 18 ) N ;\n" for i in range(extra))
    count = int(re.search(r"^PINS (\d+) ;", text, re.M).group(1))
    crowded = re.sub(r"^PINS \d+ ;\n", f"PINS {count + extra} ;\n" + pins.replace("\\", "\\\\"), text, count=1, flags=re.M)
    write(os.path.join(args.out, "pins_crowded.def"), [crowded])

    # Request FIFO: all of it beside the host pins, then its pointers or its
    # storage taken to the west edge
    fifo = [FIFO_GROUPS["storage"], FIFO_GROUPS["pointers"]]
    near = (round((corner[0] - 10.0) * units), round((corner[1] + 10.0) * units))
    west = (round((core_x0 + 10.0) * units), round((corner[1] - 10.0) * units))
    beside = move_components(list(lines), lambda name: any(p.search(name) for p in fifo), lambda n, x, y: near)
    write(os.path.join(args.out, "fifo_near.def"), beside)
    write(os.path.join(args.out, "fifo_pointers_far.def"),
          move_components(list(beside), FIFO_GROUPS["pointers"].search, lambda n, x, y: west))
    write(os.path.join(args.out, "fifo_storage_far.def"),
          move_components(list(beside), FIFO_GROUPS["storage"].search, lambda n, x, y: west))

    # CAM region: a compact square at the corner point, then stretched, moved
    # into the strip, or a sliver at the point with the rest far from it
    point = (corner[0] - args.strip, corner[1])
    side = 70.740
    compact = (point[0] - side, point[1], point[0], point[1] + side)
    write_region(os.path.join(args.out, "region_compact.txt"), [compact])
    write_region(os.path.join(args.out, "region_stretched.txt"),
                 [(compact[0] - 10.0, compact[1], compact[2], core_top)])
    write_region(os.path.join(args.out, "region_strip.txt"),
                 [(compact[0] + 10.0, compact[1], compact[2] + 10.0, compact[3])])
    write_region(os.path.join(args.out, "region_sliver.txt"),
                 [(point[0] - 0.54, point[1], point[0], point[1] + 0.27),
                  (point[0] - 79.7, point[1] + 33.0, point[0], point[1] + 33.0 + 62.7)])
    print(f"floorplan_faults: copies in {args.out}, corner point ({point[0]:.3f} {point[1]:.3f})")


if __name__ == "__main__":
    main()
