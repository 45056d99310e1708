#!/usr/bin/env python3
# ==============================================================================
#  m64_sources.py : derivative's top and bench from release 2.1's copy
# ==============================================================================

import argparse
import json
import os
import re
import sys

TOP = "norwood_pme"
DERIVATIVE = "norwood_pme_m64"
MIGRATIONS = 64


def fail(message):
    sys.exit("m64_sources: " + message)


def replace_once(text, pattern, replacement, what):
    result, count = re.subn(pattern, replacement, text, count=1, flags=re.MULTILINE)
    if count != 1:
        fail("no " + what)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("copy", help="project copy holding release 2.1's sources")
    parser.add_argument("--prefix", required=True, help="the copy's folder from the project's root")
    parser.add_argument("--out", required=True, help="design description from the project's root")
    args = parser.parse_args()

    # Top, renamed and with the slot count as its default
    top_path = os.path.join(args.copy, "rtl", TOP + ".sv")
    with open(top_path) as handle:
        top = handle.read()
    top = replace_once(top, r"^module\s+" + TOP + r"\b", "module " + DERIVATIVE, "module " + TOP)
    top = replace_once(top, r"(parameter\s+int\s+MIGRATIONS\s*=\s*)\d+", r"\g<1>%d" % MIGRATIONS,
                       "MIGRATIONS parameter")
    top = top.replace("// " + TOP + ".sv", "// " + DERIVATIVE + ".sv", 1)
    with open(os.path.join(args.copy, "rtl", DERIVATIVE + ".sv"), "w") as handle:
        handle.write(top)
    os.remove(top_path)

    # Bench instance
    bench_path = os.path.join(args.copy, "tb", "norwood_pme_tb.sv")
    with open(bench_path) as handle:
        bench = handle.read()
    bench = replace_once(bench, r"^(\s*)" + TOP + r"(\s+dut\s*\()", r"\g<1>" + DERIVATIVE + r"\g<2>",
                         "instance of " + TOP)
    with open(bench_path, "w") as handle:
        handle.write(bench)

    # Four-state reset bench instance
    reset_path = os.path.join(args.copy, "tests", "reset_x", "reset_x_tb.sv")
    with open(reset_path) as handle:
        reset_bench = handle.read()
    reset_bench = replace_once(reset_bench, r"^(\s*)" + TOP + r"(\s+dut\s*\()", r"\g<1>" + DERIVATIVE + r"\g<2>",
                               "instance of " + TOP + " in the reset bench")
    with open(reset_path, "w") as handle:
        handle.write(reset_bench)

    # Design description of the copy, and from the root
    design_path = os.path.join(args.copy, "design.json")
    with open(design_path) as handle:
        design = json.load(handle)
    old_file = "rtl/" + TOP + ".sv"
    if old_file not in design["files"] or design["top"] != TOP:
        fail("design.json does not name " + old_file)
    design["top"] = DERIVATIVE
    design["files"] = [path.replace(old_file, "rtl/" + DERIVATIVE + ".sv") for path in design["files"]]
    with open(design_path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")

    rooted = dict(design)
    rooted["files"] = [os.path.join(args.prefix, path) for path in design["files"]]
    rooted["inc"] = [os.path.join(args.prefix, path) for path in design["inc"]]
    bench_design = dict(design["bench"])
    for key in ("files", "inc", "data"):
        bench_design[key] = [os.path.join(args.prefix, path) for path in bench_design[key]]
    rooted["bench"] = bench_design
    rooted["model"] = os.path.join(args.prefix, design["model"])
    with open(args.out, "w") as handle:
        json.dump(rooted, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
