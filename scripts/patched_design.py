#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# patched_design.py  design.json for a patched copy of the RTL
# ----------------------------------------------------------------------------

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("copy", help="patched copy of the RTL folder")
    parser.add_argument("output")
    parser.add_argument("--source", default="rtl", help="RTL folder that the copy replaces")
    parser.add_argument("--add", action="append", default=[], metavar="NEW:AFTER",
                        help="file of the patch, listed after a file of the design")
    args = parser.parse_args()

    with open(args.design) as text:
        design = json.load(text)

    files = list(design["files"])
    for addition in args.add:
        new, after = addition.split(":")
        if new in files:
            print(f"{new} is already in {args.design}")
            return 1
        if after not in files:
            print(f"{after} is not in {args.design}")
            return 1
        files.insert(files.index(after) + 1, new)

    # Every file must come from the copy, so none of the frozen RTL slips in.
    prefix = args.source.rstrip("/") + "/"
    moved = []
    for path in files:
        if not path.startswith(prefix):
            print(f"{path} is outside {prefix}")
            return 1
        copied = os.path.join(args.copy, path[len(prefix):])
        if not os.path.isfile(copied):
            print(f"{copied} is missing")
            return 1
        moved.append(copied)

    design["files"] = moved
    with open(args.output, "w") as text:
        json.dump(design, text, indent=2)
        text.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
