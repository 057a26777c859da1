#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# move_spare.py  Move one placed instance of a DEF by a site
# ----------------------------------------------------------------------------

import re
import sys

SITE = 54


def main():
    if len(sys.argv) != 3:
        print("usage: move_spare.py DEF INSTANCE")
        return 1
    path, name = sys.argv[1], sys.argv[2]
    with open(path) as handle:
        text = handle.read()
    entry = re.compile(rf"^(\s*-\s+{re.escape(name)}\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+-?\d+\s*\))", re.M)
    found = list(entry.finditer(text))
    if len(found) != 1:
        print(f"{path}: {len(found)} placed components named {name}, not one")
        return 1
    match = found[0]
    x = int(match.group(2))
    text = text[:match.start(2)] + str(x + SITE) + text[match.end(2):]
    with open(path, "w") as handle:
        handle.write(text)
    print(f"{path}: {name} moved from x {x} to {x + SITE} (one site)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
