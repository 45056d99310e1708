#!/usr/bin/env python3
# ==============================================================================
#  spare_layers.py : layers and vias of the touched nets' wiring
# ==============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--nets", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        touched = {line.strip() for line in handle if line.strip()}
    with open(args.def_file) as handle:
        text = handle.read()
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    # A statement names its layer, then points; a second point is a wire and
    # a RECT a patch on that layer, and a name after a point is a via
    layers = {}
    vias = {}
    for entry in section.split("\n    - ")[1:]:
        name = entry.split()[0]
        if name not in touched or "+ ROUTED" not in entry:
            continue
        routing = entry[entry.index("+ ROUTED") + len("+ ROUTED"):]
        for statement in re.split(r"\bNEW\b", routing):
            tokens = re.findall(r"\([^)]*\)|[^\s()]+", statement)
            if not tokens:
                continue
            layer = tokens[0]
            points = [token for token in tokens[1:] if token.startswith("(")]
            words = [token for token in tokens[1:] if not token.startswith("(") and token not in (";", "+")]
            if len(points) >= 2 or "RECT" in words:
                layers[layer] = layers.get(layer, 0) + 1
            for word in words:
                if word not in ("RECT", "MASK", "VIRTUAL", "USE", "SIGNAL") and not word.isdigit():
                    vias[word] = vias.get(word, 0) + 1
    print("spare_layers: wires on " + ", ".join(f"{layer} ({count})" for layer, count in sorted(layers.items())))
    print("spare_layers: vias " + ", ".join(f"{via} ({count})" for via, count in sorted(vias.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
