#!/usr/bin/env python3
# ==============================================================================
#  cell_account.py  standard cells by origin and kind at each stage
# ==============================================================================
"""Counts the standard cells of a layout's stage DEFs by the step that added
them (told by the instance name) and by kind of cell, with their area."""

import argparse
import re
import sys
from collections import defaultdict

SKIPPED = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE = re.compile(r"^spare_")

ORIGINS = [
    ("spare", SPARE),
    ("hold", re.compile(r"^hold\d+$")),
    ("port buffer", re.compile(r"^(input|output)\d+$")),
    ("rebuffer", re.compile(r"^(rebuffer|split|buffer)\d+$")),
    ("slew repair", re.compile(r"^(load_slew|wire|max_length|max_cap|fanout)\d*")),
    ("rebuilt logic", re.compile(r"^(remap|clone|gate_clone)\d+$")),
    ("clock tree", re.compile(r"^(clkbuf|clkload|clkinv)")),
    ("clock structure", re.compile(r"^(macro_clock_buffer|cclk_delay|scan_(mclk|cclk|hclk)_(branch|delay)|scan_mode_buffer)")),
    ("scan enable tree", re.compile(r"^scan_enable")),
    ("scan lockup", re.compile(r"lockup")),
]


def fail(message):
    print(f"cell_account: FAIL {message}")
    sys.exit(1)


def read_lef_areas(paths):
    areas = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    areas[name] = float(words[1]) * float(words[3])
                    name = None
    return areas


def read_def_cells(path):
    """Master of each component, and the placement of each spare cell"""
    cells = {}
    spares = {}
    inside = False
    name = None
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    cells[name] = match.group(2)
                placement = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if placement and name and SPARE.match(name):
                    spares[name] = (cells[name],) + placement.groups()
    if not cells:
        fail(f"no components in {path}")
    return cells, spares


def read_netlist_names(path):
    names = set()
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+|fake\S+)\s+(\S+)\s*\(", line)
            if match:
                names.add(match.group(2).lstrip("\\"))
    if not names:
        fail(f"no cells in {path}")
    return names


def kind_of(master):
    if master.startswith("HB"):
        return "delay cell"
    if master.startswith(("BUF", "INV")):
        return "buffer or inverter"
    if master.startswith(("DFF", "SDF", "DHL", "DLL", "ICG")):
        return "register or gate"
    if master.startswith("TIE"):
        return "tie"
    return "logic"


def origin_of(name, synthesized):
    for origin, pattern in ORIGINS:
        if pattern.search(name):
            return origin
    if name in synthesized:
        return "synthesis"
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--stage", nargs="+", required=True, help="NAME=DEF, in flow order")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    areas = read_lef_areas(args.lef)
    synthesized = read_netlist_names(args.synth)
    lines = []
    previous = None
    first_spares = None
    changed_spares = []
    for item in args.stage:
        stage, path = item.split("=", 1)
        all_cells, spares = read_def_cells(path)
        cells = {name: master for name, master in all_cells.items()
                 if not SKIPPED.match(master) and not master.startswith("fake")}
        # Spares are fixed at placement: from their first stage on, each keeps
        # its master, status, location and orientation.
        if first_spares is None and spares:
            first_spares = (stage, spares)
        elif first_spares is not None:
            start, reference = first_spares
            removed = sorted(name for name in reference if name not in all_cells)
            unplaced = sorted(name for name in reference if name in all_cells and name not in spares)
            added = sorted(set(spares) - set(reference))
            altered = sorted(name for name in set(reference) & set(spares) if reference[name] != spares[name])
            for label, names in (("removed", removed), ("added", added), ("moved or resized", altered),
                                 ("left unplaced", unplaced)):
                if names:
                    changed_spares.append(f"{len(names)} spare cells {label} from {start} to {stage}, "
                                          f"among them {', '.join(names[:3])}")
        missing = sorted({master for master in cells.values() if master not in areas})
        if missing:
            fail(f"no LEF size for {', '.join(missing[:5])}")
        table = defaultdict(lambda: [0, 0.0])
        for name, master in cells.items():
            key = (origin_of(name, synthesized), kind_of(master))
            table[key][0] += 1
            table[key][1] += areas[master]
        total_count = sum(entry[0] for (origin, _), entry in table.items() if origin != "spare")
        total_area = sum(entry[1] for (origin, _), entry in table.items() if origin != "spare")
        spare_count = sum(entry[0] for (origin, _), entry in table.items() if origin == "spare")
        spare_area = sum(entry[1] for (origin, _), entry in table.items() if origin == "spare")
        lines.append(f"stage {stage}: {total_count} cells, {total_area:.1f} um2, without spare cells")
        lines.append(f"  spare cells: {spare_count} cells, {spare_area:.1f} um2")
        if previous is not None:
            added = len(set(cells) - set(previous))
            removed = len(set(previous) - set(cells))
            resized = sum(1 for name in set(cells) & set(previous) if cells[name] != previous[name])
            lines.append(f"  against the stage before: {added} added, {removed} removed, {resized} resized")
        lines.append(f"  {'origin':<18} {'kind':<20} {'cells':>7} {'area_um2':>9}")
        for (origin, kind), (count, area) in sorted(table.items(), key=lambda item: -item[1][1]):
            lines.append(f"  {origin:<18} {kind:<20} {count:>7} {area:>9.1f}")
        previous = cells
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    for message in changed_spares:
        print(f"cell_account: FAIL {message}")
    if changed_spares:
        sys.exit(1)


if __name__ == "__main__":
    main()
