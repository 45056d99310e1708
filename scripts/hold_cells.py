#!/usr/bin/env python3
# ==============================================================================
#  hold_cells.py  hold-cell share and causes by corner
# ==============================================================================

import argparse
import sys

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
CAUSES = ("crossing", "macro_pins", "scan", "other")
COLUMNS = ["cell", "master", "area_um2", "slack_ps", "start_kind", "start",
           "end_kind", "end", "launch", "capture"]
LIMIT_PCT = 10.0


def fail(message):
    print(f"hold_cells: FAIL {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
#  Path tables
# ------------------------------------------------------------------------------

def read_table(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    header = {}
    rows = {}
    for line in lines:
        if line.startswith("#"):
            words = line[1:].split()
            header.update(zip(words[0::2], words[1::2]))
            continue
        fields = line.split("\t")
        if fields == COLUMNS:
            continue
        if len(fields) != len(COLUMNS):
            fail(f"{path}: cannot parse line '{line}'")
        row = dict(zip(COLUMNS, fields))
        row["area_um2"] = float(row["area_um2"])
        rows[row["cell"]] = row
    for key in ("corner", "mode", "standard_area_um2"):
        if key not in header:
            fail(f"{path}: no '{key}' in its header")
    return header, rows


# The functional path decides where one exists, because that is the main mode
def cause_of(func, shift):
    if func["end_kind"] != "none":
        path, mode = func, "func"
    elif shift["end_kind"] != "none":
        path, mode = shift, "shift"
    else:
        return "other", "none"
    if path["end_kind"] == "macro":
        return "macro_pins", mode
    if path["end_kind"] == "scan" or mode == "shift":
        return "scan", mode
    if path["launch"] != path["capture"] or path["start_kind"] == "synchronizer":
        return "crossing", mode
    return "other", mode


# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hold-cell share and causes")
    parser.add_argument("tables", nargs="+", help="path tables of hold_cells.tcl")
    parser.add_argument("--report", required=True, help="summary written here")
    parser.add_argument("--details", required=True, help="cause of each cell written here")
    args = parser.parse_args()

    tables = {}
    for path in args.tables:
        header, rows = read_table(path)
        key = (header["corner"], header["mode"])
        if key in tables:
            fail(f"{path}: {key[1]} {key[0]} given twice")
        tables[key] = (header, rows)
    missing = [f"{mode} {corner}" for corner in CORNERS for mode in MODES if (corner, mode) not in tables]
    if missing:
        fail("no path table for " + ", ".join(missing))

    first_header, first_rows = tables[(CORNERS[0], MODES[0])]
    standard_area = float(first_header["standard_area_um2"])
    if standard_area <= 0:
        fail("standard-cell area is zero")
    for key, (header, rows) in tables.items():
        if header["standard_area_um2"] != first_header["standard_area_um2"] or rows.keys() != first_rows.keys():
            fail(f"{key[1]} {key[0]} was read from another layout")

    hold_area = sum(row["area_um2"] for row in first_rows.values())
    share = 100.0 * hold_area / standard_area

    lines = [f"Hold cells: {len(first_rows)} cells, {hold_area:.2f} um2, "
             f"{share:.2f}% of {standard_area:.2f} um2 of standard cells "
             f"({first_header.get('standard_cells', '?')} cells without taps, fill and decap).",
             "",
             f"{'corner':<8}{'cause':<12}{'cells':>7}{'area_um2':>11}{'share_pct':>11}"]
    details = ["\t".join(["corner", "cell", "master", "area_um2", "cause", "mode",
                          "slack_func_ps", "slack_shift_ps", "start", "end", "launch", "capture"])]
    for corner in CORNERS:
        func_rows = tables[(corner, "func")][1]
        shift_rows = tables[(corner, "shift")][1]
        count = dict.fromkeys(CAUSES, 0)
        area = dict.fromkeys(CAUSES, 0.0)
        for name in sorted(first_rows):
            func, shift = func_rows[name], shift_rows[name]
            cause, mode = cause_of(func, shift)
            count[cause] += 1
            area[cause] += func["area_um2"]
            path = func if mode == "func" else shift
            details.append("\t".join([corner, name, func["master"], f"{func['area_um2']:.4f}", cause, mode,
                                      func["slack_ps"], shift["slack_ps"], path["start"], path["end"],
                                      path["launch"], path["capture"]]))
        for cause in CAUSES:
            lines.append(f"{corner:<8}{cause:<12}{count[cause]:>7}{area[cause]:>11.3f}"
                         f"{100.0 * area[cause] / standard_area:>11.3f}")
        lines.append(f"{corner:<8}{'total':<12}{len(first_rows):>7}{hold_area:>11.3f}{share:>11.3f}")

    open(args.report, "w").write("\n".join(lines) + "\n")
    open(args.details, "w").write("\n".join(details) + "\n")
    print("\n".join(lines))

    verdict = "PASS" if share < LIMIT_PCT else "FAIL"
    print(f"hold_cells: {verdict} hold cells are {share:.2f}% of standard-cell area (limit under {LIMIT_PCT:g}%)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
