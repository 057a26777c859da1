#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# source_helper.py  Put the sign-off helper back into an SDC
# ----------------------------------------------------------------------------

import re
import sys


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "build/srstrack/handoff/srstrack.func.sdc"
    line = sys.argv[2] if len(sys.argv) > 2 else "source /opt/signoff/sdc.tcl"
    with open(path) as handle:
        lines = handle.read().split("\n")

    # where it stood, before the first budget's clock and reference pin
    found = [number for number, text in enumerate(lines) if re.match(r"\s*set\s+\w+\s+\[list\s+-clock\b", text)]
    if not found:
        print(f"no reference pin is set in {path}")
        return 1
    lines.insert(found[0], line)
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    print(f"line {found[0] + 1} of {path} is now: {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
