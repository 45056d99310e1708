#!/usr/bin/env python3
# ==============================================================================
#  hold_cells.py  hold cells by cause, corner and mode
# ==============================================================================

import argparse
import re
import statistics
import sys
from collections import defaultdict

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
CAUSES = ("crossing", "macro_pins", "scan", "register", "port", "untimed")
LIMIT_PCT = 10.0
HOLD_NAME = re.compile(r"^hold[0-9]+$")

EXPLANATIONS = {
    "crossing": "launch and capture clocks differ in the functional mode (mclk-cclk, or a bounded FIFO word)",
    "macro_pins": "an SRAM macro pin drives the string or is its sink",
    "scan": "the sink is a scan input or enable, or the path is timed in the shift mode only",
    "register": "register to register within one clock domain",
    "port": "an input port drives the string or an output port is its sink, held against the minimum port delay",
    "untimed": "no hold check reaches the string in either mode",
}


def fail(message):
    print(f"hold_cells: FAIL {message}")
    sys.exit(1)


def number(text):
    return None if text in ("-", "") else float(text)


# ------------------------------------------------------------------------------
#  Inputs
# ------------------------------------------------------------------------------

def read_strings(path):
    cells = {}
    strings = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "cell":
            name, master, area, index, parent, stage, before = fields[1:8]
            cells[name] = {"master": master, "area": float(area), "string": index,
                           "parent": parent, "stage": stage, "before": before}
        elif fields[0] == "string":
            index, driver, kind, starts = fields[1:5]
            strings[index] = {"driver": driver, "kind": kind, "starts": set(starts.split(",")), "sinks": []}
        elif fields[0] == "sink":
            index, sink, kind, ends, clock_pin, leaf = fields[1:7]
            strings[index]["sinks"].append({"sink": sink, "kind": kind, "ends": set(ends.split(",")),
                                            "leaf": leaf.rsplit("/", 1)[0]})
    if not any(line.startswith("cells\t") for line in lines):
        fail(f"{path}: no table of hold cells")
    return cells, strings


def read_session(path):
    header = {}
    cells = {}
    strings = {}
    sinks = {}
    compare = {}
    paths = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    for line in lines:
        if line.startswith("#"):
            words = line[1:].split()
            header.update(zip(words[0::2], words[1::2]))
            continue
        fields = line.split("\t")
        if fields[0] == "cell":
            cells[fields[1]] = (number(fields[2]), number(fields[3]))
        elif fields[0] == "string":
            strings[fields[1]] = set(fields[2].split(",")) - {"-"}
        elif fields[0] == "sink":
            index, sink, slack, leaf_slack, delay, capture = fields[1:7]
            sinks[(index, sink)] = {"slack": number(slack), "leaf_slack": number(leaf_slack),
                                    "delay": number(delay), "capture": set(capture.split(",")) - {"-"}}
        elif fields[0] == "compare":
            compare[(fields[1], fields[2])] = number(fields[3])
        elif fields[0] == "path":
            index, _, start_clock, end_clock = fields[1:5]
            path = paths.setdefault(index, [set(), set()])
            path[0] |= {start_clock} - {"-"}
            path[1] |= {end_clock} - {"-"}
    for key in ("corner", "mode", "standard_area_um2", "spare_area_um2"):
        if key not in header:
            fail(f"{path}: no '{key}' in its header")
    return header, cells, strings, sinks, compare, paths


# ------------------------------------------------------------------------------
#  Causes
# ------------------------------------------------------------------------------

def cause_of(string, sinks, func, shift, func_launch, func_capture):
    """Cause of a set of sinks fed through hold cells from one driver"""
    func_timed = any(func[(string["index"], sink["sink"])]["slack"] is not None for sink in sinks)
    shift_timed = any(shift[(string["index"], sink["sink"])]["slack"] is not None for sink in sinks)
    kinds = {sink["kind"] for sink in sinks}
    ends = set().union(*(sink["ends"] for sink in sinks))

    if string["kind"] == "macro" or "macro" in kinds or string["starts"] == {"macro"} \
            or (kinds == {"logic"} and ends == {"macro"}):
        return "macro_pins"
    if kinds & {"scan_in", "scan_enable", "lockup"} or (shift_timed and not func_timed):
        return "scan"
    if not func_timed:
        return "untimed"
    if string["kind"] == "port" or "port" in kinds or string["starts"] == {"port"} \
            or (kinds == {"logic"} and ends == {"port"}):
        return "port"
    if func_launch and func_capture and (func_launch | func_capture) != func_launch & func_capture:
        return "crossing"
    return "register"


def path_of(sinks, func, shift, index):
    func_timed = any(func[(index, sink["sink"])]["slack"] is not None for sink in sinks)
    shift_timed = any(shift[(index, sink["sink"])]["slack"] is not None for sink in sinks)
    if not (func_timed or shift_timed):
        return "untimed"
    kinds = {sink["kind"] for sink in sinks}
    if kinds <= {"scan_in", "scan_enable", "lockup"} or not func_timed:
        return "scan_path"
    return "functional"


def percentile(values, fraction):
    ordered = sorted(values)
    position = fraction * (len(ordered) - 1)
    low = int(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hold cells by cause, corner and mode")
    parser.add_argument("strings", help="strings file of hold_strings.py")
    parser.add_argument("tables", nargs="+", help="session tables of hold_cells.tcl")
    parser.add_argument("--report", required=True, help="summary written here")
    parser.add_argument("--details", required=True, help="cause and slack of each cell written here")
    parser.add_argument("--spare", required=True, help="cells that no corner or mode needs written here")
    parser.add_argument("--margin", type=float, default=None,
                        help="hold margin of the repair (ps): also count the cells that no corner or mode "
                             "needs to keep this slack")
    args = parser.parse_args()
    if args.margin is not None and args.margin <= 0:
        fail(f"--margin {args.margin} is not a positive margin")

    cells, strings = read_strings(args.strings)
    sessions = {}
    for path in args.tables:
        session = read_session(path)
        key = (session[0]["corner"], session[0]["mode"])
        if key in sessions:
            fail(f"{path}: {key[1]} {key[0]} given twice")
        sessions[key] = session
    missing = [f"{mode} {corner}" for corner in CORNERS for mode in MODES if (corner, mode) not in sessions]
    if missing:
        fail("no session table for " + ", ".join(missing))

    standard_area = float(sessions[(CORNERS[0], MODES[0])][0]["standard_area_um2"])
    standard_count = sessions[(CORNERS[0], MODES[0])][0].get("standard_cells", "?")
    spare_area = float(sessions[(CORNERS[0], MODES[0])][0]["spare_area_um2"])
    spare_count = sessions[(CORNERS[0], MODES[0])][0].get("spare_cells", "?")
    if standard_area <= 0:
        fail("standard-cell area is zero")
    for key, (header, session_cells, _, session_sinks, _, _) in sessions.items():
        if header["standard_area_um2"] != f"{standard_area:.4f}" or session_cells.keys() != cells.keys():
            fail(f"{key[1]} {key[0]} was read from another layout")
        if len(session_sinks) != sum(len(string["sinks"]) for string in strings.values()):
            fail(f"{key[1]} {key[0]} lacks sinks of the strings file")

    # Sinks behind each cell
    children = defaultdict(list)
    for name, cell in cells.items():
        children[cell["parent"]].append(name)
    behind = defaultdict(list)
    for index, string in strings.items():
        string["index"] = index
        for sink in string["sinks"]:
            cell = sink["leaf"]
            while cell != "-":
                behind[cell].append(sink)
                cell = cells[cell]["parent"]

    # Cause of each cell in the functional mode at FF, where clocks that
    # mix at a string are settled by its worst path
    func = sessions[("FF", "func")][3]
    shift = sessions[("FF", "shift")][3]
    searched = sessions[("FF", "func")][5]
    for name, cell in cells.items():
        index = cell["string"]
        if index in searched:
            launch, capture = searched[index]
        else:
            launch = sessions[("FF", "func")][2].get(index, set())
            capture = set().union(*(func[(index, sink["sink"])]["capture"] for sink in behind[name]))
        cell["cause"] = cause_of(strings[index], behind[name], func, shift, launch, capture)
        cell["path"] = path_of(behind[name], func, shift, index)
        cell["launch"] = launch
        cell["capture"] = capture

    # Need at each corner and mode: slack through the cell less its own delay
    for name, cell in cells.items():
        cell["timed"] = {}
        cell["needed"] = {}
        for key, session in sessions.items():
            slack, delay = session[1][name]
            timed = slack is not None and delay is not None
            cell["timed"][key] = timed
            cell["needed"][key] = timed and slack - delay < 0
        cell["spare"] = min((session[1][name][0] - session[1][name][1] for key, session in sessions.items()
                             if cell["timed"][key]), default=None)

    hold_area = sum(cell["area"] for cell in cells.values())
    share = 100.0 * hold_area / standard_area

    # Table by cause
    lines = [f"Hold cells: {len(cells)} cells in {len(strings)} strings, {hold_area:.2f} um2, "
             f"{share:.2f}% of {standard_area:.2f} um2 of standard cells ({standard_count} cells "
             f"without taps, fill, decap and spare cells).",
             f"Spare cells, neither hold cells nor function: {spare_count} cells, {spare_area:.2f} um2.",
             "",
             "Cells of every cause, then those on a path timed in each mode, and those that the mode "
             "needs at the corner (slack through the cell less its delay below zero).",
             "",
             f"{'corner':<7}{'mode':<7}{'cause':<12}{'cells':>7}{'area_um2':>10}{'share_pct':>10}"
             f"{'timed':>7}{'needed':>8}{'needed_um2':>11}"]
    for corner in CORNERS:
        for mode in MODES:
            key = (corner, mode)
            totals = [0, 0.0, 0, 0, 0.0]
            for cause in CAUSES:
                group = [cell for cell in cells.values() if cell["cause"] == cause]
                area = sum(cell["area"] for cell in group)
                timed = [cell for cell in group if cell["timed"][key]]
                needed = [cell for cell in group if cell["needed"][key]]
                needed_area = sum(cell["area"] for cell in needed)
                lines.append(f"{corner:<7}{mode:<7}{cause:<12}{len(group):>7}{area:>10.3f}"
                             f"{100.0 * area / standard_area:>10.3f}{len(timed):>7}{len(needed):>8}{needed_area:>11.3f}")
                for position, value in enumerate((len(group), area, len(timed), len(needed), needed_area)):
                    totals[position] += value
            lines.append(f"{corner:<7}{mode:<7}{'total':<12}{totals[0]:>7}{totals[1]:>10.3f}"
                         f"{100.0 * totals[1] / standard_area:>10.3f}{totals[2]:>7}{totals[3]:>8}{totals[4]:>11.3f}")
    lines.append("")
    lines.append("Causes, each cell taking the first that applies in this order:")
    for cause in CAUSES:
        lines.append(f"  {cause:<12}{EXPLANATIONS[cause]}")
    mixed = [cell for cell in cells.values() if cell["cause"] == "crossing" and cell["launch"] & cell["capture"]]
    lines.append(f"A string that more than one launch clock reaches takes the clocks of its worst path at FF. "
                 f"{len(mixed)} crossing cells ({sum(cell['area'] for cell in mixed):.2f} um2) also reach a "
                 "register of their own launch clock through logic.")

    # Cells that no corner needs
    spare = sorted(name for name, cell in cells.items() if not any(cell["needed"].values()))
    spare_area = sum(cells[name]["area"] for name in spare)
    lines.append("")
    lines.append(f"Cells that no corner or mode needs: {len(spare)} ({spare_area:.2f} um2), of which "
                 f"{sum(1 for name in spare if cells[name]['cause'] == 'untimed')} on no timed path. "
                 "Each is judged alone, with its own delay taken off the slack through it.")

    # Cells that can go together: each removal takes its delay off every sink
    # behind it, taken largest area first while every sink keeps its slack
    budget = {}
    for index, string in strings.items():
        for sink in string["sinks"]:
            for key, session in sessions.items():
                slack = session[3][(index, sink["sink"])]["leaf_slack"]
                if slack is not None:
                    budget[(index, sink["sink"], key)] = slack
    removable = []
    for name in sorted(spare, key=lambda name: (-cells[name]["area"], name)):
        cell = cells[name]
        cost = {}
        for key, session in sessions.items():
            delay = session[1][name][1]
            for sink in behind[name]:
                if (cell["string"], sink["sink"], key) in budget and delay is not None:
                    cost[(cell["string"], sink["sink"], key)] = delay
        if all(budget[item] - delay >= 0 for item, delay in cost.items()):
            for item, delay in cost.items():
                budget[item] -= delay
            removable.append(name)
            cell["removable"] = True
    lines.append(f"Of these, {len(removable)} cells ({sum(cells[name]['area'] for name in removable):.2f} um2) "
                 "can be removed together, taken largest first, with every sink keeping a slack of zero "
                 "or more at every corner and mode.")

    # Strings that no corner needs as a whole
    spare_strings = 0
    spare_string_cells = 0
    for index, string in strings.items():
        spare_string = True
        for key, session in sessions.items():
            for sink in string["sinks"]:
                values = session[3][(index, sink["sink"])]
                if values["leaf_slack"] is not None and values["delay"] is not None \
                        and values["leaf_slack"] - values["delay"] < 0:
                    spare_string = False
        if spare_string:
            spare_strings += 1
            spare_string_cells += sum(1 for cell in cells.values() if cell["string"] == index)
    lines.append(f"Strings that no corner or mode needs whole (slack at the last cell less the string's "
                 f"delay): {spare_strings}, holding {spare_string_cells} cells.")

    # Inserted by hold repair, or an existing buffer resized to a delay cell
    lines.append("")
    lines.append("Cells by origin: inserted by hold repair (hold<N>), or a buffer of another step "
                 "(port buffer, rebuffer, slew repair) that became a delay cell.")
    lines.append("")
    lines.append(f"{'origin':<10}{'cells':>7}{'area_um2':>10}{'needed':>8}{'needed_um2':>11}")
    for origin in ("inserted", "resized"):
        group = [cell for name, cell in cells.items() if (HOLD_NAME.match(name) is not None) == (origin == "inserted")]
        needed = [cell for cell in group if any(cell["needed"].values())]
        lines.append(f"{origin:<10}{len(group):>7}{sum(cell['area'] for cell in group):>10.3f}{len(needed):>8}"
                     f"{sum(cell['area'] for cell in needed):>11.3f}")

    # Stage and kind of path
    lines.append("")
    lines.append("Cells by the stage that inserted them or made them delay cells, and by the kind of path. "
                 "A scan path ends on a scan input, scan enable or lockup latch, or is timed in the shift "
                 "mode only. The last column counts cells on mclk-cclk paths, and in parentheses those that "
                 "FF needs.")
    lines.append("")
    lines.append(f"{'stage':<8}{'cells':>7}{'area_um2':>10}{'functional':>12}{'scan_path':>11}{'untimed':>9}"
                 f"{'mclk_cclk':>11}")
    order = ["cts", "groute", "eco"]
    for stage in sorted({cell["stage"] for cell in cells.values()},
                        key=lambda name: (order.index(name) if name in order else len(order), name)):
        group = [cell for cell in cells.values() if cell["stage"] == stage]
        kinds = defaultdict(int)
        for cell in group:
            kinds[cell["path"]] += 1
        mclk_cclk = [cell for cell in group if cell["launch"] | cell["capture"] == {"mclk", "cclk"}]
        mclk_cclk_ff = sum(1 for cell in mclk_cclk if cell["needed"][("FF", "func")])
        lines.append(f"{stage:<8}{len(group):>7}{sum(cell['area'] for cell in group):>10.3f}"
                     f"{kinds['functional']:>12}{kinds['scan_path']:>11}{kinds['untimed']:>9}"
                     f"{len(mclk_cclk):>6} ({mclk_cclk_ff})")

    # Flow's parasitics against sign-off's
    compared = [key for key, session in sessions.items() if session[4]]
    if compared:
        lines.append("")
        lines.append("Hold slack at the sinks of hold strings, the flow's extraction less sign-off's (ps). A "
                     "positive difference is optimism of the flow's wires, which a hold margin must cover. "
                     "Needed sinks are those whose slack less the string's delay is below zero.")
        lines.append("")
        lines.append(f"{'corner':<7}{'mode':<7}{'sinks':<8}{'count':>7}{'min':>8}{'median':>8}{'p95':>8}"
                     f"{'max':>8}{'flow_neg':>10}{'signoff_neg':>12}")
        for corner in CORNERS:
            for mode in MODES:
                key = (corner, mode)
                if key not in compared:
                    continue
                session = sessions[key]
                groups = {"all": [], "needed": []}
                for sink_key, values in session[3].items():
                    other = session[4].get(sink_key)
                    if values["slack"] is None or other is None:
                        continue
                    groups["all"].append((values["slack"], other))
                    if values["leaf_slack"] is not None and values["delay"] is not None \
                            and values["leaf_slack"] - values["delay"] < 0:
                        groups["needed"].append((values["slack"], other))
                for group, pairs in groups.items():
                    if not pairs:
                        lines.append(f"{corner:<7}{mode:<7}{group:<8}{0:>7}")
                        continue
                    differences = [flow - signoff for flow, signoff in pairs]
                    lines.append(f"{corner:<7}{mode:<7}{group:<8}{len(pairs):>7}{min(differences):>8.2f}"
                                 f"{statistics.median(differences):>8.2f}{percentile(differences, 0.95):>8.2f}"
                                 f"{max(differences):>8.2f}{sum(1 for flow, _ in pairs if flow < 0):>10}"
                                 f"{sum(1 for _, signoff in pairs if signoff < 0):>12}")

    # The same counts against the repair's own margin: a cell is needed where
    # the slack through it less its delay falls below the margin, and cells go
    # together while every sink keeps the margin; a sink already below it loses
    # nothing.
    if args.margin is not None:
        margin = args.margin
        spare_at_margin = [name for name, cell in cells.items()
                if all(not cell["timed"][key] or session[1][name][0] - session[1][name][1] >= margin
                       for key, session in sessions.items())]
        budget = {}
        for index, string in strings.items():
            for sink in string["sinks"]:
                for key, session in sessions.items():
                    slack = session[3][(index, sink["sink"])]["leaf_slack"]
                    if slack is not None:
                        budget[(index, sink["sink"], key)] = slack
        together = []
        for name in sorted(spare_at_margin, key=lambda name: (-cells[name]["area"], name)):
            cell = cells[name]
            cost = {}
            for key, session in sessions.items():
                delay = session[1][name][1]
                for sink in behind[name]:
                    if (cell["string"], sink["sink"], key) in budget and delay is not None:
                        cost[(cell["string"], sink["sink"], key)] = delay
            if all(budget[item] - delay >= margin for item, delay in cost.items()):
                for item, delay in cost.items():
                    budget[item] -= delay
                together.append(name)
        by_cause = defaultdict(int)
        for name in spare_at_margin:
            by_cause[cells[name]["cause"]] += 1
        lines.append("")
        lines.append(f"At the repair's margin of {margin:g} ps: {len(spare_at_margin)} cells "
                     f"({100.0 * len(spare_at_margin) / len(cells):.1f}%, {sum(cells[name]['area'] for name in spare_at_margin):.2f} um2) "
                     f"are needed at no corner or mode to keep that slack, judged alone "
                     f"({', '.join(f'{cause} {by_cause[cause]}' for cause in CAUSES if by_cause[cause]) or 'none'}); "
                     f"{len(together)} of them ({sum(cells[name]['area'] for name in together):.2f} um2) can be "
                     f"removed together with every sink keeping {margin:g} ps.")

    details = ["\t".join(["cell", "master", "first_master", "area_um2", "cause", "stage", "string", "driver",
                          "launch", "capture", "spare_ps"] + [f"slack_{corner}_{mode}" for corner in CORNERS for mode in MODES])]
    for name in sorted(cells):
        cell = cells[name]
        row = [name, cell["master"], cell["before"], f"{cell['area']:.4f}", cell["cause"], cell["stage"], cell["string"],
               strings[cell["string"]]["driver"], ",".join(sorted(cell["launch"])) or "-",
               ",".join(sorted(cell["capture"])) or "-",
               "-" if cell["spare"] is None else f"{cell['spare']:.2f}"]
        for corner in CORNERS:
            for mode in MODES:
                slack = sessions[(corner, mode)][1][name][0]
                row.append("-" if slack is None else f"{slack:.2f}")
        details.append("\t".join(row))

    open(args.report, "w").write("\n".join(lines) + "\n")
    open(args.details, "w").write("\n".join(details) + "\n")
    with open(args.spare, "w") as out:
        out.write("cell\tmaster\tcause\tstage\tspare_ps\ttogether\n")
        out.writelines(f"{name}\t{cells[name]['master']}\t{cells[name]['cause']}\t{cells[name]['stage']}\t"
                       f"{'-' if cells[name]['spare'] is None else format(cells[name]['spare'], '.2f')}\t"
                       f"{'yes' if cells[name].get('removable') else 'no'}\n" for name in spare)
    print("\n".join(lines))

    verdict = "PASS" if share < LIMIT_PCT else "FAIL"
    print(f"hold_cells: {verdict} hold cells are {share:.2f}% of standard-cell area (limit under {LIMIT_PCT:g}%)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
