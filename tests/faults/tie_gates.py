#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tie_gates.py  Tie the enables of clock gates high in a netlist
# ----------------------------------------------------------------------------

import argparse
import collections
import re
import sys

CELL = re.compile(r"^(\s*(\w+)\s+(\S+)\s*\()(.*?)(\);)", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
TIE_CELL = "TIEHIx1_ASAP7_75t_R"
TIE_NET = "planted_high"

# Pipeline registers of the lanes and the bank write registers are read
# only under a valid bit that is registered beside them. With their gates
# held open the workload still passes, and only the idle power changes.
PIPELINE = r"^\\?(gen_lane\[\d+\]\.lane\.|crossbar\.gen_lane_register\[\d+\]\.|gen_bank\[\d+\]\.bank\.write_(row|word))"


def flops_behind(net, cells, loads):
    flops = []
    nets = [net]
    for _ in range(32):
        further = []
        for net in nets:
            for name, pin in loads[net]:
                master, pins = cells[name]
                if pin == "CLK" and not master.startswith("ICG"):
                    flops.append(name)
                elif pin == "A" and master.startswith(("BUF", "HB", "INV")) and "Y" in pins:
                    further.append(pins["Y"])
        nets = further
    return flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default="build/srstrack/eco/srstrack.v")
    parser.add_argument("--design", default="srstrack")
    parser.add_argument("--flops", default=PIPELINE, help="regular expression that every flop behind a gate matches")
    parser.add_argument("--gate", help="regular expression of the gates' instance names, in place of --flops")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    top = re.search(rf"^\s*module\s+{re.escape(args.design)}\b.*?^\s*endmodule", text, re.S | re.M)
    if not top:
        print(f"no module {args.design} in {args.netlist}")
        return 1
    body = top.group(0)

    cells = {}
    loads = collections.defaultdict(list)
    for match in CELL.finditer(body):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(4))}
        cells[match.group(3)] = (match.group(2), pins)
        for pin, net in pins.items():
            loads[net].append((match.group(3), pin))

    chosen = set()
    flops = 0
    for name, (master, pins) in cells.items():
        if not master.startswith("ICG"):
            continue
        behind = flops_behind(pins.get("GCLK"), cells, loads)
        if args.gate is not None:
            if re.match(args.gate, name):
                chosen.add(name)
                flops += len(behind)
        elif behind and all(re.match(args.flops, flop) for flop in behind):
            chosen.add(name)
            flops += len(behind)
    if not chosen:
        print(f"no clock gate of {args.netlist} matches {args.gate or args.flops!r}")
        return 1

    def tie(match):
        if match.group(3) not in chosen:
            return match.group(0)
        pins = re.sub(r"\.ENA\s*\([^()]*\)", f".ENA({TIE_NET})", match.group(4))
        return match.group(1) + pins + match.group(5)

    # A tie cell drives the enables, because the power flow reads nets of
    # cells and no constant.
    body = CELL.sub(tie, body)
    body = re.sub(r"^(\s*)endmodule", rf"\1 {TIE_CELL} planted_tie (.H({TIE_NET}));\n\1endmodule", body, count=1, flags=re.M)
    body = re.sub(r"^(\s*wire\b)", rf" wire {TIE_NET};\n\1", body, count=1, flags=re.M)
    text = text[:top.start()] + body + text[top.end():]
    with open(args.netlist, "w") as handle:
        handle.write(text)
    print(f"{len(chosen)} clock gates held open, {flops} flops behind them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
