#!/usr/bin/env python3
# ==============================================================================
#  eco_design.py : design description of a patched copy, from the root
# ==============================================================================

import argparse
import json
import os


def prefixed(prefix, path):
    return os.path.join(prefix, path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # Sources and benches
    design["files"] = [prefixed(args.prefix, path) for path in design["files"]]
    design["inc"] = [prefixed(args.prefix, path) for path in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [prefixed(args.prefix, path) for path in bench[key]]
    design["model"] = prefixed(args.prefix, design["model"])

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
