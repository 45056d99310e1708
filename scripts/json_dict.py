#!/usr/bin/env python3
# ==============================================================================
#  json_dict.py : a JSON file as one Tcl dictionary
# ==============================================================================

import argparse
import json
import sys


def word(text):
    text = str(text)
    if any(character in text for character in "{}\\\n") or text == "":
        if text == "":
            return "{}"
        sys.exit(f"json_dict: cannot quote {text!r}")
    return "{" + text + "}"


def tcl(value):
    if isinstance(value, dict):
        return "{" + " ".join(f"{word(key)} {tcl(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    if isinstance(value, bool):
        return "1" if value else "0"
    return word(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("json")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    with open(args.json) as handle:
        data = json.load(handle)
    with open(args.out, "w") as handle:
        handle.write(tcl(data)[1:-1] + "\n")


if __name__ == "__main__":
    main()
