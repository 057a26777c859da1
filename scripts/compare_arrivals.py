#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_arrivals.py  Macro clock arrivals before and after the ECO
# ----------------------------------------------------------------------------

import argparse
import pathlib
import sys


def read(path):
    arrivals = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"FAIL: unparsed line in {path}: {line!r}")
        arrivals[fields[0]] = (float(fields[1]), fields[2])
    if len(arrivals) != 12:
        sys.exit(f"FAIL: {path} holds {len(arrivals)} macros, not 12")
    return arrivals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--later-ff", type=float, required=True)
    args = parser.parse_args()

    tables = {}
    for corner in ("ss", "ff"):
        before = read(args.folder / f"arrivals_before_{corner}.txt")
        after = read(args.folder / f"arrivals_after_{corner}.txt")
        if before.keys() != after.keys():
            sys.exit(f"FAIL: the macros differ between the layouts at {corner}")
        tables[corner] = (before, after)

    misses = 0
    print(f"{'macro':40s} {'SS before':>9s} {'SS after':>9s} {'change':>7s} "
          f"{'FF before':>9s} {'FF after':>9s} {'change':>7s}  driver after")
    for macro in sorted(tables["ss"][0]):
        row = []
        for corner in ("ss", "ff"):
            before, after = tables[corner]
            row.append((before[macro][0], after[macro][0], after[macro][0] - before[macro][0]))
        verdict = ""
        if row[1][2] > args.later_ff:
            verdict = "  FAIL"
            misses += 1
        print(f"{macro.replace(chr(92), ''):40s} {row[0][0]:9.1f} {row[0][1]:9.1f} {row[0][2]:+7.1f} "
              f"{row[1][0]:9.1f} {row[1][1]:9.1f} {row[1][2]:+7.1f}  {tables['ff'][1][macro][1]}{verdict}")
    if misses:
        print(f"FAIL: {misses} macro clock pins come more than {args.later_ff} ps later at FF")
        sys.exit(1)
    print(f"every macro clock pin within {args.later_ff} ps later at FF")


if __name__ == "__main__":
    main()
