#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_scan_en_port.py  Hold scan enable at its port in shift SDC
# ----------------------------------------------------------------------------

import re
import sys

HELD = "set_case_analysis 1 [get_ports scan_en]"


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "build/srstrack/handoff/srstrack.shift.sdc"
    with open(path) as handle:
        lines = handle.read().split("\n")

    # the case analysis on the scan flops' SE pins
    found = [number for number, line in enumerate(lines)
             if re.match(r"\s*set_case_analysis\s+1\s", line) and re.search(r"name\s*==\s*SE\b", line)]
    if len(found) != 1:
        print(f"{len(found)} lines of {path} hold the SE pins")
        return 1
    lines[found[0]] = HELD
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    print(f"line {found[0] + 1} of {path} is now: {HELD}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
