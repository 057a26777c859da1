#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# chains.py  Scan chain lengths and inversions from the placed DEF
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

PAIR = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

# cells that a chain net may pass through, with their inversion
BUFFER_PREFIXES = ("BUF", "HB")
INVERTER_PREFIXES = ("INV", "CKINV")


def read_def(path):
    masters = {}
    loads = defaultdict(list)
    drives = {}
    section = None
    statement = []

    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue

            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []

            if section == "COMPONENTS":
                fields = text.split()
                masters[fields[1]] = fields[2]
            else:
                name = text.split()[1]
                connections = re.split(r"\s\+\s", text, maxsplit=1)[0]
                for inst, pin in PAIR.findall(connections):
                    loads[name].append((inst, pin))
                    drives[(inst, pin)] = name

    return masters, loads, drives


# Every SI pin and scan_out port reached from a net through buffers and
# inverters, with the inversions on the way.
def reach(net, masters, loads, drives):
    found = []
    queue = [(net, 0, 0)]
    while queue:
        net, inversions, depth = queue.pop()
        for inst, pin in loads[net]:
            if inst == "PIN":
                if pin.startswith("scan_out["):
                    found.append((inst, pin, inversions))
                continue
            master = masters[inst]
            if pin == "SI" and master.startswith("SDF"):
                found.append((inst, pin, inversions))
            elif pin == "A" and depth < 16 and master.startswith(BUFFER_PREFIXES + INVERTER_PREFIXES):
                step = 1 if master.startswith(INVERTER_PREFIXES) else 0
                output = drives.get((inst, "Y"))
                if output is not None:
                    queue.append((output, inversions + step, depth + 1))
    return found


def trace(index, masters, loads, drives, ports):
    net = ports[f"scan_in[{index}]"]
    flops = []
    inversions = 0
    seen = set()
    while True:
        found = reach(net, masters, loads, drives)
        if len(found) != 1:
            names = ", ".join(f"{inst}/{pin}" for inst, pin, _ in found) or "nothing"
            raise ValueError(f"chain {index}: after {len(flops)} flops the chain reaches {names}")
        inst, pin, step = found[0]
        inversions += step
        if inst == "PIN":
            if pin != f"scan_out[{index}]":
                raise ValueError(f"chain {index}: ends on {pin}")
            return flops, inversions
        if inst in seen:
            raise ValueError(f"chain {index}: {inst} is reached twice")
        seen.add(inst)
        flops.append(inst)
        inversions += 1
        net = drives[(inst, "QN")]


# The source of each clock gate's test enable, followed back through
# buffers and inverters. Any gate that scan_en does not open can stop a
# chain's clock.
def enable_source(gate, masters, loads, drives):
    net = drives.get((gate, "SE"))
    inversions = 0
    for _ in range(32):
        driver = next(((inst, pin) for inst, pin in loads.get(net, [])
                       if inst == "PIN" or pin in ("Y", "L", "H", "GCLK", "QN")), None)
        if driver is None:
            return "nothing"
        inst, pin = driver
        if inst == "PIN":
            return pin if inversions % 2 == 0 else f"inverted {pin}"
        if not masters[inst].startswith(BUFFER_PREFIXES + INVERTER_PREFIXES):
            return masters[inst]
        if masters[inst].startswith(INVERTER_PREFIXES):
            inversions += 1
        net = drives.get((inst, "A"))
    return "a long buffer chain"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("table")
    parser.add_argument("--chains", type=int, default=16)
    args = parser.parse_args()

    masters, loads, drives = read_def(args.def_file)
    ports = {pin: net for net, pins in loads.items() for inst, pin in pins if inst == "PIN"}

    rows = []
    stitched = set()
    try:
        for index in range(args.chains):
            flops, inversions = trace(index, masters, loads, drives, ports)
            stitched.update(flops)
            rows.append((index, len(flops), inversions))
    except ValueError as error:
        print(f"scan chains: {error}")
        return 1

    total = sum(1 for master in masters.values() if master.startswith("SDF"))
    if len(stitched) != total:
        print(f"scan chains: {len(stitched)} of {total} scan flops are on a chain")
        return 1

    gates = [inst for inst, master in masters.items() if master.startswith("ICG")]
    sources = defaultdict(list)
    for gate in gates:
        sources[enable_source(gate, masters, loads, drives)].append(gate)
    for source, members in sorted(sources.items()):
        if source != "scan_en":
            print(f"clock gates: {len(members)} of {len(gates)} take SE from {source} (first {members[0]})")

    with open(args.table, "w") as table:
        for row in rows:
            table.write("%d %d %d\n" % row)
    print("scan chains: " + ",".join(str(length) for _, length, _ in rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
