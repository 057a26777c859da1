#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# swap_gate.py  Swap one gate before an output port of a netlist
# ----------------------------------------------------------------------------

import re
import sys

PORT = re.compile(r"^\s*output\s*(?:\[(\d+):(\d+)\])?\s*(\S+?)\s*;", re.M)
CELL = re.compile(r"^\s*(\w+)\s+(\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
DUAL = {"NAND2": "NOR2", "NOR2": "NAND2", "AND2": "OR2", "OR2": "AND2"}
GATE = re.compile(r"^(NAND2|NOR2|AND2|OR2)(x\d+_ASAP7_75t_\w+)$")


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "build/srstrack/final/srstrack.v"
    with open(path) as handle:
        text = handle.read()

    ports = []
    for match in PORT.finditer(text):
        high, low, name = match.groups()
        ports += [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]

    drivers = {}
    for match in CELL.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        if "Y" in pins:
            drivers[pins["Y"]] = (match, pins)

    # The first port driven by a two-input gate, through output buffers
    for port in ports:
        net = port
        for _ in range(8):
            if net not in drivers:
                break
            match, pins = drivers[net]
            master = match.group(1)
            if not master.startswith(("BUF", "HB")):
                break
            net = pins.get("A")
        else:
            continue
        if net not in drivers or not GATE.match(drivers[net][0].group(1)):
            continue
        match = drivers[net][0]
        kind, size = GATE.match(match.group(1)).groups()
        text = text[:match.start(1)] + DUAL[kind] + size + text[match.end(1):]
        with open(path, "w") as handle:
            handle.write(text)
        print(f"{match.group(2)} before {port} is now {DUAL[kind]}{size}")
        return 0

    print(f"no output of {path} comes from a two-input gate")
    return 1


if __name__ == "__main__":
    sys.exit(main())
