#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# swap_edge_pins.py  Swap an ingress and an egress pin of a DEF
# ----------------------------------------------------------------------------

import re
import sys

PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\b.*?;", re.S | re.M)
PLACED = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+\w+")


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "build/srstrack/placed.def"
    with open(path) as handle:
        text = handle.read()
    start = text.index("\nPINS ")
    end = text.index("\nEND PINS", start)

    # the first ingress and egress pins, west and east edge
    chosen = {}
    for match in PIN.finditer(text, start, end):
        side = match.group(1).split("_")[0]
        if side in ("ingress", "egress") and side not in chosen and PLACED.search(match.group(0)):
            chosen[side] = match
    if len(chosen) != 2:
        print(f"no ingress and egress pins placed in {path}")
        return 1

    west, east = chosen["ingress"], chosen["egress"]
    west_place = PLACED.search(west.group(0)).group(0)
    east_place = PLACED.search(east.group(0)).group(0)
    pins = sorted([(west, east_place), (east, west_place)], key=lambda pair: pair[0].start(), reverse=True)
    for match, place in pins:
        block = PLACED.sub(lambda _: place, match.group(0))
        text = text[:match.start()] + block + text[match.end():]
    with open(path, "w") as handle:
        handle.write(text)
    print(f"{west.group(1)} and {east.group(1)} swapped places")
    return 0


if __name__ == "__main__":
    sys.exit(main())
