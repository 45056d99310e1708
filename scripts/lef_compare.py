#!/usr/bin/env python3
# ==============================================================================
#  lef_compare.py : compare two abstracts of the block's boundary
# ==============================================================================
"""Compares the boundary of two LEF abstracts of one block.

The size, class, outline polygon and every pin (direction, use, layers and
shapes) must be equal. Obstructions follow the routing and are only counted.
Exits 1 on any difference, or on a file that holds no macro or no pin.
"""

import argparse
import re
import sys


def parse(path):
    text = open(path).read()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M)
    if not macro:
        sys.exit(f"lef_compare: FAIL: {path} holds no MACRO")
    name, body = macro.group(1), macro.group(2)
    head = {}
    for key in ("CLASS", "SIZE", "FOREIGN", "ORIGIN", "SYMMETRY"):
        found = re.search(rf"^\s*{key}\s+([^;]*);", body, re.M)
        head[key] = " ".join(found.group(1).split()) if found else None
    overlap = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.S | re.M)
    obstruction_shapes = len(re.findall(r"\b(RECT|POLYGON)\b", overlap.group(1))) if overlap else 0
    outline = []
    for layer_block in re.finditer(r"LAYER\s+OVERLAP\s*;(.*?)(?=LAYER|\bEND\b)", body, re.S):
        outline += [" ".join(shape.split()) for shape in re.findall(r"(?:RECT|POLYGON)[^;]*;", layer_block.group(1))]
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        pin_body = pin.group(2)
        direction = re.search(r"DIRECTION\s+(\S+)", pin_body)
        use = re.search(r"USE\s+(\S+)", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] in (["RECT"], ["POLYGON"]):
                values = [f"{float(w):.4f}" for w in words[1:] if w != ";"]
                shapes.append(f"{layer} {words[0]} {' '.join(values)}")
        pins[pin.group(1)] = (direction.group(1) if direction else None,
                              use.group(1) if use else None, tuple(sorted(shapes)))
    if not pins:
        sys.exit(f"lef_compare: FAIL: {path} holds no PIN")
    return name, head, sorted(outline), pins, obstruction_shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("new")
    args = parser.parse_args()

    base = parse(args.base)
    new = parse(args.new)
    differences = []
    if base[0] != new[0]:
        differences.append(f"macro name {base[0]} against {new[0]}")
    for key in base[1]:
        if base[1][key] != new[1][key]:
            differences.append(f"{key}: {base[1][key]} against {new[1][key]}")
    if base[2] != new[2]:
        differences.append("outline polygon differs")
    base_pins, new_pins = base[3], new[3]
    for name in sorted(set(base_pins) - set(new_pins)):
        differences.append(f"pin {name} missing")
    for name in sorted(set(new_pins) - set(base_pins)):
        differences.append(f"pin {name} added")
    changed = [name for name in sorted(set(base_pins) & set(new_pins)) if base_pins[name] != new_pins[name]]
    for name in changed:
        differences.append(f"pin {name}: {base_pins[name]} against {new_pins[name]}")

    print(f"lef_compare: {len(base_pins)} and {len(new_pins)} pins, size {base[1]['SIZE']} and {new[1]['SIZE']}, "
          f"{len(base[2])} and {len(new[2])} outline shapes, {base[4]} and {new[4]} obstruction shapes (not compared)")
    for line in differences[:40]:
        print(f"lef_compare: {line}")
    if differences:
        print(f"lef_compare: FAIL: {len(differences)} differences")
        sys.exit(1)
    print("lef_compare: PASS: size, class, outline and every pin equal")


if __name__ == "__main__":
    main()
