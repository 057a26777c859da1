#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# chains.py  Scan chain lengths, inversions and clock crossings
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

PAIR = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

# cells that a chain net may pass through, with their inversion
BUFFER_PREFIXES   = ("BUF", "HB")
INVERTER_PREFIXES = ("INV", "CKINV")

# chain elements
FLOP_PREFIX    = "SDF"
LATCH_PREFIXES = ("DLL", "DHL")
LOCKUP_PREFIX  = "DLL"
SPARE_PREFIX   = "spare_"

# cell outputs that can drive a clock net, with the input behind them
CLOCK_OUTPUTS = {"Y": "A", "GCLK": "CLK"}
TIE_OUTPUTS   = ("H", "L")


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


def is_flop(inst, masters):
    return masters[inst].startswith(FLOP_PREFIX)


def is_latch(inst, masters):
    return masters[inst].startswith(LATCH_PREFIXES)


# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

# The clock port behind a net, followed back through buffers, inverters and
# clock gates. The always-on head is a buffer in one release and a gate
# with its enable tied high in the other, and both are passed.
class Clocks:

    def __init__(self, masters, loads, drives):
        self.masters = masters
        self.loads = loads
        self.drives = drives
        self.sources = {}

    def driver(self, net):
        port = None
        for inst, pin in self.loads.get(net, []):
            if inst == "PIN":
                port = pin
            elif pin in CLOCK_OUTPUTS or pin in TIE_OUTPUTS or pin in ("Q", "QN"):
                return inst, pin
        return ("PIN", port) if port else None

    def source(self, net):
        path = []
        for _ in range(64):
            if net in self.sources:
                result = self.sources[net]
                break
            path.append(net)
            driver = self.driver(net)
            if driver is None:
                result = "undriven"
                break
            inst, pin = driver
            if inst == "PIN":
                result = pin
                break
            master = self.masters[inst]
            if pin in TIE_OUTPUTS:
                result = f"tied ({master})"
                break
            clock_cell = (pin == "Y" and master.startswith(BUFFER_PREFIXES + INVERTER_PREFIXES)) or \
                         (pin == "GCLK" and master.startswith("ICG"))
            if not clock_cell:
                result = f"{inst}/{pin} ({master})"
                break
            net = self.drives.get((inst, CLOCK_OUTPUTS[pin]))
            if net is None:
                result = f"{inst}/{CLOCK_OUTPUTS[pin]} open"
                break
        else:
            result = "a long clock path"
        for step in path:
            self.sources[step] = result
        return result

    def of(self, inst):
        net = self.drives.get((inst, "CLK"))
        return "open" if net is None else self.source(net)


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Every chain element (scan flop SI, latch D) and scan_out port reached from
# a net through buffers and inverters, with the inversions on the way.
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
            if pin == "SI" and is_flop(inst, masters):
                found.append((inst, pin, inversions))
            elif pin == "D" and is_latch(inst, masters):
                found.append((inst, pin, inversions))
            elif pin == "A" and depth < 16 and master.startswith(BUFFER_PREFIXES + INVERTER_PREFIXES):
                step = 1 if master.startswith(INVERTER_PREFIXES) else 0
                output = drives.get((inst, "Y"))
                if output is not None:
                    queue.append((output, inversions + step, depth + 1))
    return found


# The chain as a list of elements from scan_in to scan_out. Flops invert
# (QN) and latches do not (Q). A latch on a net that also reaches an SI
# pin or scan_out is taken as a functional load, not part of the chain.
def trace(index, masters, loads, drives, ports):
    net = ports.get(f"scan_in[{index}]")
    if net is None:
        raise ValueError(f"chain {index}: no scan_in[{index}] port")
    elements = []
    inversions = 0
    seen = set()
    while True:
        found = reach(net, masters, loads, drives)
        stitched = [entry for entry in found if entry[1] != "D"]
        if stitched:
            found = stitched
        if len(found) != 1:
            names = ", ".join(f"{inst}/{pin}" for inst, pin, _ in found) or "nothing"
            flops = sum(1 for element in elements if is_flop(element, masters))
            raise ValueError(f"chain {index}: after {flops} flops the chain reaches {names}")
        inst, pin, step = found[0]
        inversions += step
        if inst == "PIN":
            if pin != f"scan_out[{index}]":
                raise ValueError(f"chain {index}: ends on {pin}")
            return elements, inversions
        if inst in seen:
            raise ValueError(f"chain {index}: {inst} is reached twice")
        seen.add(inst)
        elements.append(inst)
        output = "QN" if pin == "SI" else "Q"
        if output == "QN":
            inversions += 1
        net = drives.get((inst, output))
        if net is None:
            raise ValueError(f"chain {index}: {inst}/{output} is open")


# Each change of clock between neighbouring flops must pass one lockup
# latch, a negative-level latch on the launching clock. It holds the bit
# while that clock is high, so the capturing clock may come up to half a
# period late.
def crossings(index, elements, masters, clocks, ports):
    found = []
    faults = []
    launch = None
    latches = []
    position = 0
    for inst in elements:
        if is_latch(inst, masters):
            latches.append(inst)
            continue
        position += 1
        if inst.startswith(SPARE_PREFIX):
            faults.append(f"chain {index}: spare flop {inst} at position {position}")
        domain = clocks.of(inst)
        if domain not in ports:
            faults.append(f"chain {index}: {inst} is clocked from {domain}")
            continue
        if launch is not None and domain != launch[1]:
            text = f"{launch[1]} -> {domain} after flop {launch[2]} ({launch[0]} -> {inst})"
            if not latches:
                faults.append(f"chain {index}: {text} without a lockup latch")
            elif len(latches) > 1:
                faults.append(f"chain {index}: {text} through {len(latches)} latches")
            else:
                latch = latches[0]
                latch_clock = clocks.of(latch)
                text += f" through {latch} ({masters[latch]} on {latch_clock})"
                if not masters[latch].startswith(LOCKUP_PREFIX):
                    faults.append(f"chain {index}: {text} is not a negative-level latch")
                elif latch_clock != launch[1]:
                    faults.append(f"chain {index}: {text} is not clocked by {launch[1]}")
            found.append(text)
        elif latches:
            where = f"after flop {launch[2]}" if launch else "before the first flop"
            found.append(f"{domain} latch {', '.join(latches)} {where}, no crossing")
        launch = (inst, domain, position)
        latches = []
    if latches:
        found.append(f"latch {', '.join(latches)} after the last flop, no crossing")
    return found, faults


# ----------------------------------------------------------------------------
# Clock gate test enables
# ----------------------------------------------------------------------------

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
    clocks = Clocks(masters, loads, drives)

    rows = []
    stitched = set()
    faults = []
    try:
        for index in range(args.chains):
            elements, inversions = trace(index, masters, loads, drives, ports)
            flops = [inst for inst in elements if is_flop(inst, masters)]
            stitched.update(flops)
            rows.append((index, len(flops), inversions))

            found, chain_faults = crossings(index, elements, masters, clocks, ports)
            faults.extend(chain_faults)
            domains = sorted({clocks.of(inst) for inst in flops})
            print(f"chain {index:2d}: {len(flops)} flops on {', '.join(domains)}, "
                  f"{len(found) or 'no'} crossing{'' if len(found) == 1 else 's'}")
            for text in found:
                print(f"    {text}")
    except ValueError as error:
        print(f"scan chains: {error}")
        return 1

    # spare cells
    spares = [inst for inst in masters if inst.startswith(SPARE_PREFIX)]
    spare_flops = [inst for inst in spares if is_flop(inst, masters)]
    for inst in spare_flops:
        if clocks.of(inst) in ports:
            faults.append(f"spare flop {inst} is clocked from {clocks.of(inst)}")
    print(f"spare cells: {len(spares)}, of them {len(spare_flops)} scan flops")

    flops = [inst for inst in masters if is_flop(inst, masters) and not inst.startswith(SPARE_PREFIX)]
    missing = [inst for inst in flops if inst not in stitched]
    if missing:
        faults.append(f"{len(flops) - len(missing)} of {len(flops)} scan flops are on a chain (first missing {missing[0]})")

    gates = [inst for inst, master in masters.items() if master.startswith("ICG")]
    sources = defaultdict(list)
    for gate in gates:
        sources[enable_source(gate, masters, loads, drives)].append(gate)
    for source, members in sorted(sources.items()):
        if source != "scan_en":
            print(f"clock gates: {len(members)} of {len(gates)} take SE from {source} (first {members[0]})")

    if faults:
        for fault in faults:
            print(f"scan chains: FAIL {fault}")
        return 1

    with open(args.table, "w") as table:
        for row in rows:
            table.write("%d %d %d\n" % row)
    print("scan chains: " + ",".join(str(length) for _, length, _ in rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
