#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sram_gate_cells.py  SRAM clock gates and cell count of a netlist
# ----------------------------------------------------------------------------

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
MACROS = ("state_low", "state_high", "accumulator")


def read_summary(path):
    figures = {}
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) == 2:
                figures[fields[0]] = float(fields[1])
    if "cells" not in figures:
        raise ValueError(f"no cell count in {path}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--cell", action="append", required=True, help="allowed master of the gates")
    parser.add_argument("--banks", type=int, default=4)
    parser.add_argument("--summary", help="synthesis summary of the netlist")
    parser.add_argument("--baseline", help="synthesis summary of release 1.0")
    parser.add_argument("--tolerance", type=float, default=0.05)
    args = parser.parse_args()

    expected = {f"gen_bank[{bank}].bank.{macro}_gate.gate" for bank in range(args.banks) for macro in MACROS}

    # the gates by name, and any other cell of their masters
    found = {}
    with open(args.netlist) as lines:
        for line in lines:
            instance = INSTANCE.match(line)
            if not instance:
                continue
            name = instance.group(2).lstrip("\\")
            if name in expected or instance.group(1) in args.cell:
                found[name] = instance.group(1)

    status = 0
    for name in sorted(expected - found.keys()):
        print(f"missing gate {name}")
        status = 1
    for name in sorted(found.keys() - expected):
        print(f"unexpected {found[name]} {name}")
        status = 1
    for name in sorted(expected & found.keys()):
        if found[name] not in args.cell:
            print(f"gate {name} is {found[name]}, not {' or '.join(args.cell)}")
            status = 1
    print(f"SRAM clock gates: {len(expected & found.keys())} of {len(expected)}")

    # Registers and macros stay, the clock gates grow by the SRAM gates
    # alone, and the other cells may move with the remapping of the logic.
    if args.summary and args.baseline:
        figures = read_summary(args.summary)
        baseline = read_summary(args.baseline)
        for name, added in (("flops", 0), ("macros", 0), ("clock_gates", len(expected))):
            print(f"{name}: {figures.get(name, -1):.0f}, release 1.0: {baseline.get(name, -1):.0f}")
            if name not in figures or figures[name] != baseline.get(name, -1) + added:
                print(f"{name} should be {baseline.get(name, -1) + added:.0f}")
                status = 1
        change = (figures["cells"] - len(expected) - baseline["cells"]) / baseline["cells"]
        print(f"cells: {figures['cells']:.0f}, release 1.0: {baseline['cells']:.0f}, "
              f"change without the gates: {change:+.2%} (limit {args.tolerance:.0%})")
        if abs(change) > args.tolerance:
            status = 1

    print("SRAM gate cells " + ("PASS" if status == 0 else "FAIL"))
    return status


if __name__ == "__main__":
    sys.exit(main())
