#!/usr/bin/env python3
# ==============================================================================
#  liberty_gates.py  run-time Liberty copy whose clock gates pass every edge
# ==============================================================================
#
# The kit's integrated clock gates give their CLK to GCLK arcs the condition
# "(ENA) + (!ENA * SE)". A timer that evaluates it under case analysis passes
# no clock edge through a gate whose enable or test enable is held at a
# constant, so in scan shift (scan_en at 1) every register behind a clock gate
# loses its clock, and its hold and clock arrival go unreported. Sign-off times
# those registers. This script writes a copy of one Liberty file in which each
# clock gate cell's CLK to GCLK timing arc that holds while the gate is enabled
# (its condition true with ENA at 1 and SE at 0) has no condition, and changes
# nothing else: the arcs of the disabled gate and the power groups keep theirs.
# The copy is written under the build folder at run time and is never
# committed.
#
# It fails when the file holds no clock gate cell, or a clock gate cell with no
# such arc, so that a changed library is seen.

import argparse
import re
import sys


def fail(message):
    print(f"liberty_gates: FAIL {message}")
    sys.exit(1)


GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
WHEN_VALUE = re.compile(r'^\s*when\s*:\s*"([^"]*)"\s*;\s*$')


def holds_when_enabled(condition, enable, test_enable):
    """Whether a Liberty condition (!, *, +, names, parentheses) holds with the
    gate's enable at 1 and its test enable at 0."""
    values = {enable: True, test_enable: False}
    tokens = re.findall(r"[A-Za-z_][A-Za-z_0-9]*|[!*+()]", condition)
    if "".join(tokens) != re.sub(r"\s+", "", condition):
        fail(f"condition {condition!r} is not a plain Liberty expression")
    words = []
    for token in tokens:
        if token in values:
            words.append(str(values[token]))
        elif token in "!*+()":
            words.append({"!": " not ", "*": " and ", "+": " or "}.get(token, token))
        else:
            fail(f"condition {condition!r} names {token}, which is neither {enable} nor {test_enable}")
    return bool(eval("".join(words), {"__builtins__": {}}, {}))


def strip_gates(lines, gate_pattern, pin_name, enable, test_enable):
    """Lines without the conditions of the gate cells' enabled output arcs,
    and a count of conditions taken off for each gate cell."""
    out = []
    removed = {}
    stack = []
    for line in lines:
        match = GROUP.match(line)
        opened = line.count("{") - line.count("}")
        if match and opened > 0:
            stack.append((match.group(1), match.group(2).strip().strip('"')))
            out.append(line)
            continue
        kinds = [kind for kind, _ in stack]
        cell = next((name for kind, name in stack if kind == "cell"), None)
        pin = next((name for kind, name in stack if kind == "pin"), None)
        if cell is not None and re.fullmatch(gate_pattern, cell):
            removed.setdefault(cell, 0)
            when = WHEN_VALUE.match(line)
            if when and pin == pin_name and kinds[-1] == "timing" \
                    and holds_when_enabled(when.group(1), enable, test_enable):
                removed[cell] += 1
                continue
        for _ in range(-opened):
            if not stack:
                fail("unbalanced braces")
            stack.pop()
        out.append(line)
    if stack:
        fail(f"unbalanced braces ({len(stack)} groups open at the end of the file)")
    return out, removed


def main():
    parser = argparse.ArgumentParser(description="Liberty copy with unconditional clock gate arcs")
    parser.add_argument("liberty", help="the kit's Liberty file")
    parser.add_argument("--out", required=True, help="copy written here")
    parser.add_argument("--gates", default=r"ICG.*", help="regular expression of the clock gate cell names")
    parser.add_argument("--pin", default="GCLK", help="the gated clock output pin")
    parser.add_argument("--enable", default="ENA", help="the gate's enable pin")
    parser.add_argument("--test-enable", default="SE", help="the gate's test enable pin")
    args = parser.parse_args()

    try:
        with open(args.liberty) as handle:
            lines = handle.readlines()
    except OSError as error:
        fail(f"{args.liberty}: {error.strerror}")
    out, removed = strip_gates(lines, args.gates, args.pin, args.enable, args.test_enable)
    if not removed:
        fail(f"{args.liberty} holds no cell matching {args.gates}")
    bare = sorted(cell for cell, count in removed.items() if count == 0)
    if bare:
        fail(f"{args.liberty}: no conditional {args.pin} arc of the enabled gate in {', '.join(bare)}")
    with open(args.out, "w") as handle:
        handle.writelines(out)
    print(f"liberty_gates: {len(removed)} clock gate cells, {sum(removed.values())} conditions taken off, "
          f"{args.out}")


if __name__ == "__main__":
    main()
