#!/usr/bin/env python3
# ==============================================================================
#  grade_design.py : design description of a faster speed grade
# ==============================================================================
"""Writes the design description of a speed grade from design.json.

The grade changes the mclk and cclk periods (cclk is mclk / 2) and adds
plusargs to named bench runs: the capacity run's hclk, which must stay faster
than mclk to load the engine, and the hclk phases that keep every hclk edge
clear of the mclk edges at the grade's period. Everything else is copied
unchanged, so the file is regenerated rather than edited.
"""

import argparse
import re
import sys


def replace_once(text, pattern, replacement, what):
    matches = re.findall(pattern, text)
    if len(matches) != 1:
        sys.exit(f"grade_design: FAIL: {what} found {len(matches)} times, expected once")
    return re.sub(pattern, replacement, text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("--mclk-ns", type=float, required=True)
    parser.add_argument("--run", action="append", default=[], metavar="TEST=PLUSARGS",
                        help="plusargs added to the run +test=TEST")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    extras = dict(item.split("=", 1) for item in args.run)
    capacity = re.search(r"\+hclk_ps=([0-9.]+)", extras.get("capacity", ""))
    if not capacity or float(capacity.group(1)) >= args.mclk_ns * 1000.0:
        sys.exit("grade_design: FAIL: the capacity run needs an hclk faster than mclk (+hclk_ps)")

    text = open(args.source).read()
    mclk = f"{args.mclk_ns:.5f}"
    cclk = f"{2.0 * args.mclk_ns:.5f}"
    text = replace_once(text, r'("port": "mclk",\s+"period_ns": )[0-9.]+(, "target_ns": )[0-9.]+',
                        rf"\g<1>{mclk}\g<2>{mclk}", "the mclk entry")
    text = replace_once(text, r'("port": "cclk",\s+"period_ns": )[0-9.]+(, "target_ns": )[0-9.]+',
                        rf"\g<1>{cclk}\g<2>{cclk}", "the cclk entry")
    for test, plusargs in extras.items():
        text = replace_once(text, rf'"(\+test={test}\b[^"]*)"', rf'"\g<1> {plusargs}"', f"the run {test}")

    with open(args.out, "w") as out:
        out.write(text)
    print(f"grade_design: mclk {mclk} ns, cclk {cclk} ns, {len(extras)} runs given plusargs -> {args.out}")


if __name__ == "__main__":
    main()
