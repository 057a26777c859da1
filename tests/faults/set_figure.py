#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# set_figure.py  Rewrite one figure of a flow report
# ----------------------------------------------------------------------------

import re
import sys


def main():
    if len(sys.argv) != 4:
        print("usage: set_figure.py REPORT FIGURE VALUE")
        return 1
    path, figure, value = sys.argv[1:]
    with open(path) as handle:
        text = handle.read()

    # The value keeps the report's column.
    line = re.compile(rf"^({re.escape(figure)}\s+)(\S+)[ \t]*$", re.M)
    match = line.search(text)
    if not match:
        print(f"no figure {figure} in {path}")
        return 1
    width = len(match.group(0)) - len(match.group(1).rstrip())
    text = text[:match.start()] + match.group(1).rstrip() + value.rjust(width) + text[match.end():]
    with open(path, "w") as handle:
        handle.write(text)
    print(f"{path}: {figure} {match.group(2)} -> {value}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
