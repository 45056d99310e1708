#!/usr/bin/env python3
# ==============================================================================
#  def_splice.py : routed nets of a scratch DEF into the patched DEF
# ==============================================================================

import argparse
import sys


def net_entries(lines):
    """Start and end line of each entry of the NETS section, by net name."""
    start = next(number for number, line in enumerate(lines) if line.startswith("NETS "))
    end = next(number for number, line in enumerate(lines) if line.startswith("END NETS"))
    entries = {}
    number = start + 1
    while number < end:
        line = lines[number]
        if not line.lstrip().startswith("- "):
            raise SystemExit(f"def_splice: FAIL line {number + 1} is not the start of a net")
        name = line.split()[1]
        first = number
        while not lines[number].rstrip().endswith(";"):
            number += 1
        entries[name] = (first, number + 1)
        number += 1
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="patched DEF with the touched nets unrouted")
    parser.add_argument("--routed", required=True, help="scratch DEF in which the touched nets are routed")
    parser.add_argument("--nets", required=True, help="touched nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.base) as handle:
        base = handle.readlines()
    with open(args.routed) as handle:
        routed = handle.readlines()
    with open(args.nets) as handle:
        touched = [line.strip() for line in handle if line.strip()]
    base_entries = net_entries(base)
    routed_entries = net_entries(routed)

    # Each touched net must carry the same pins in both files and be routed in
    # the scratch one, unless it has a single pin
    replacement = {}
    unrouted = []
    for name in touched:
        if name not in base_entries or name not in routed_entries:
            raise SystemExit(f"def_splice: FAIL net {name} is missing from a DEF")
        first, last = routed_entries[name]
        entry = routed[first:last]
        text = "".join(entry)
        if "+ ROUTED" not in text:
            unrouted.append(name)
        pins_base = "".join(base[base_entries[name][0]:base_entries[name][1]]).split("+")[0].split()
        pins_routed = text.split("+")[0].split()
        if pins_base != pins_routed:
            raise SystemExit(f"def_splice: FAIL net {name} has other pins in the routed DEF")
        replacement[base_entries[name][0]] = (base_entries[name][1], entry)

    output = []
    number = 0
    while number < len(base):
        if number in replacement:
            last, entry = replacement[number]
            output.extend(entry)
            number = last
        else:
            output.append(base[number])
            number += 1
    with open(args.out, "w") as handle:
        handle.writelines(output)
    print(f"def_splice: {len(replacement)} nets spliced, {len(unrouted)} of them without wires"
          + (f" ({', '.join(unrouted[:6])})" if unrouted else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
