#!/usr/bin/env python3
# ==============================================================================
#  grade_design.py : design description of a faster speed grade
# ==============================================================================
"""Writes the design description of a speed grade from design.json.

The grade changes the mclk and cclk periods (cclk is mclk / 2) and the hclk
period of the capacity run, which must stay faster than mclk to load the
engine. Everything else is copied unchanged, so the file is regenerated
rather than edited.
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
    parser.add_argument("--capacity-hclk-ps", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.capacity_hclk_ps >= args.mclk_ns * 1000.0:
        sys.exit("grade_design: FAIL: the capacity run's hclk must be faster than mclk")

    text = open(args.source).read()
    mclk = f"{args.mclk_ns:.5f}"
    cclk = f"{2.0 * args.mclk_ns:.5f}"
    text = replace_once(text, r'("port": "mclk",\s+"period_ns": )[0-9.]+(, "target_ns": )[0-9.]+',
                        rf"\g<1>{mclk}\g<2>{mclk}", "the mclk entry")
    text = replace_once(text, r'("port": "cclk",\s+"period_ns": )[0-9.]+(, "target_ns": )[0-9.]+',
                        rf"\g<1>{cclk}\g<2>{cclk}", "the cclk entry")
    text = replace_once(text, r'"\+test=capacity"',
                        f'"+test=capacity +hclk_ps={args.capacity_hclk_ps:g}"', "the capacity run")

    with open(args.out, "w") as out:
        out.write(text)
    print(f"grade_design: mclk {mclk} ns, cclk {cclk} ns, capacity hclk {args.capacity_hclk_ps:g} ps -> {args.out}")


if __name__ == "__main__":
    main()
