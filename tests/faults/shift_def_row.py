#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# shift_def_row.py  Move the first placed component of a DEF by a site
# ----------------------------------------------------------------------------

import re
import sys

SITE = 54


def main():
    if len(sys.argv) != 2:
        print("usage: shift_def_row.py DEF")
        return 1
    path = sys.argv[1]
    with open(path) as handle:
        text = handle.read()
    start = text.find("\nCOMPONENTS ")
    match = re.compile(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+PLACED\s+\(\s*(-?\d+)\s", re.M).search(text, start if start >= 0 else len(text))
    if start < 0 or not match:
        print(f"{path}: no placed component")
        return 1
    x = int(match.group(2))
    text = text[:match.start(2)] + str(x + SITE) + text[match.end(2):]
    with open(path, "w") as handle:
        handle.write(text)
    print(f"{path}: {match.group(1)} moved from x {x} to {x + SITE}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
