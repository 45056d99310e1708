#!/usr/bin/env python3
# ==============================================================================
#  vt_share.py  threshold-voltage mix of the standard cells
# ==============================================================================

import argparse
import re
import sys

LIMIT_PCT = 32.0
FLAVOURS = (("SLVT", "_ASAP7_75t_SL"), ("LVT", "_ASAP7_75t_L"), ("RVT", "_ASAP7_75t_R"))
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STANDARD = re.compile(r"_ASAP7_75t_[A-Z]+$")
SPARE = re.compile(r"^\\?spare_")


def fail(message):
    print(f"vt_share: FAIL {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
#  Cell masters of a DEF or a flat netlist
# ------------------------------------------------------------------------------

def def_masters(text, path):
    match = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not match:
        fail(f"{path}: no COMPONENTS section")
    cells = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", match.group(2), re.M)
    if len(cells) != int(match.group(1)):
        fail(f"{path}: COMPONENTS declares {match.group(1)} cells, {len(cells)} were read")
    return cells


def netlist_masters(text, path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    modules = re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, re.S)
    if len(modules) != 1:
        fail(f"{path}: expected one flat module, found {len(modules)}")
    keywords = {"input", "output", "inout", "wire", "assign", "module", "supply0", "supply1", "tri"}
    cells = []
    for statement in modules[0].split(";")[1:]:
        words = statement.split()
        if len(words) >= 2 and words[0] not in keywords and "(" in statement:
            cells.append((words[1], words[0]))
    return cells


# ------------------------------------------------------------------------------
#  Share
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells")
    parser.add_argument("layout", help="DEF or flat Verilog netlist")
    parser.add_argument("--report", help="table written here")
    args = parser.parse_args()

    try:
        text = open(args.layout).read()
    except OSError as error:
        fail(f"{args.layout}: {error.strerror}")
    if args.layout.endswith(".def") or re.search(r"^\s*DESIGN\s+\S+\s*;", text, re.M):
        cells = def_masters(text, args.layout)
    else:
        cells = netlist_masters(text, args.layout)

    counts = {name: 0 for name, _ in FLAVOURS}
    counts["other"] = 0
    physical = 0
    spares = 0
    macros = {}
    for instance, master in cells:
        if not STANDARD.search(master):
            macros[master] = macros.get(master, 0) + 1
        elif PHYSICAL.match(master):
            physical += 1
        elif SPARE.match(instance):
            spares += 1
        else:
            for name, suffix in FLAVOURS:
                if master.endswith(suffix):
                    counts[name] += 1
                    break
            else:
                counts["other"] += 1
    standard = sum(counts.values())
    if standard == 0:
        fail(f"{args.layout}: no standard cell found")

    share = 100.0 * counts["SLVT"] / standard
    lines = [f"Standard cells of {args.layout}, without macros, taps, fill, decap and spare cells: {standard}", ""]
    lines.append(f"{'flavour':<10}{'cells':>9}{'share_pct':>11}")
    for name in ("SLVT", "LVT", "RVT", "other"):
        lines.append(f"{name:<10}{counts[name]:>9}{100.0 * counts[name] / standard:>11.2f}")
    lines.append("")
    lines.append(f"Counted apart: {spares} spare cells; {physical} taps, fill and decap cells; "
                 f"{sum(macros.values())} macros ({', '.join(f'{count} {name}' for name, count in sorted(macros.items())) or 'none'}).")
    print("\n".join(lines))
    if args.report:
        open(args.report, "w").write("\n".join(lines) + "\n")

    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"vt_share: {verdict} SLVT is {share:.2f}% of {standard} standard cells (limit at most {LIMIT_PCT:g}%)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
