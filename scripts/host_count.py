#!/usr/bin/env python3
# ==============================================================================
#  host_count.py  host requests per run, compared between two simulators
# ==============================================================================

import argparse
import glob
import os
import re
import sys

LATENCY = re.compile(r"^latency: \d+ of (\d+) host requests ")


def counts(path):
    with open(path, errors="replace") as handle:
        return [int(match.group(1)) for match in map(LATENCY.match, handle) if match]


def run_logs(folder):
    logs = {}
    for path in glob.glob(os.path.join(folder, "*.log")):
        name = os.path.basename(path)
        if name != "build.log":
            logs[name] = path
    return logs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", help="run logs of one simulator")
    parser.add_argument("second", help="run logs of the other")
    args = parser.parse_args()

    first = run_logs(args.first)
    second = run_logs(args.second)
    failures = 0
    if not first and not second:
        print(f"host_count: FAIL no run logs in {args.first} or {args.second}")
        sys.exit(1)

    # Runs by name
    for name in sorted(set(first) | set(second)):
        if name not in first or name not in second:
            missing = args.first if name not in first else args.second
            print(f"host_count: FAIL {name}: no log in {missing}")
            failures += 1
            continue
        left = counts(first[name])
        right = counts(second[name])
        if not left or not right:
            empty = first[name] if not left else second[name]
            print(f"host_count: FAIL {name}: no latency line in {empty}")
            failures += 1
        elif left != right:
            print(f"host_count: FAIL {name}: {' '.join(map(str, left))} against {' '.join(map(str, right))} host requests")
            failures += 1
        else:
            print(f"host_count: {name}: {' '.join(map(str, left))} host requests in both")

    if failures:
        print(f"host_count: FAIL {failures} of {len(set(first) | set(second))} runs")
        sys.exit(1)
    print(f"host_count: PASS {len(first)} runs")


if __name__ == "__main__":
    main()
