#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# skip_scan_flop.py  Drop one flop from a scan chain of a netlist
# ----------------------------------------------------------------------------

import re
import sys

FLOP = re.compile(r"^\s*(SDF\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "build/srstrack/placed.v"
    with open(path) as handle:
        text = handle.read()

    flops = []
    driven_by = {}
    for match in FLOP.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        flops.append((match, pins))
        if "QN" in pins:
            driven_by[pins["QN"]] = (match.group(2), pins)

    # The first flop fed straight from another flop's QN takes that flop's
    # SI instead, so the chain runs past the flop before it.
    for match, pins in flops:
        if pins.get("SI") not in driven_by:
            continue
        before, before_pins = driven_by[pins["SI"]]
        body = re.sub(r"\.SI\s*\([^()]*\)", lambda _: f".SI({before_pins['SI']} )", match.group(3))
        text = text[:match.start(3)] + body + text[match.end(3):]
        with open(path, "w") as handle:
            handle.write(text)
        print(f"{match.group(2)} now shifts from {before_pins['SI']}, past {before}")
        return 0

    print(f"no flop in {path} shifts straight from another")
    return 1


if __name__ == "__main__":
    sys.exit(main())
