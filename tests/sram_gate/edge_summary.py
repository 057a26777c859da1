#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# edge_summary.py  Verdict of the SRAM clock monitor over bench runs
# ----------------------------------------------------------------------------

import argparse
import re
import sys

ROW = re.compile(r"^SRAM CLOCK (gen_bank\[\d\]\.bank\.\w+)\s+((?:\d+\s+){9}\d+)\s*$")
HEADER = re.compile(r"^SRAM CLOCK idle gap (\d+) cycles, (\d+) core reset releases\s*$")
COLUMNS = ("cycles", "accesses", "edges", "no_access", "no_edge", "checked", "wrong", "longest_idle",
           "after_idle", "after_reset")
MACROS = 12


class CheckError(Exception):
    pass


def read_run(path):
    rows = {}
    header = None
    bench = clocks = False
    exit_code = None
    with open(path) as log:
        for line in log:
            if line.startswith("SRAM CLOCK "):
                row = ROW.match(line)
                found = HEADER.match(line)
                if row:
                    rows[row.group(1)] = dict(zip(COLUMNS, map(int, row.group(2).split())))
                elif found:
                    header = (int(found.group(1)), int(found.group(2)))
                elif line.startswith("SRAM CLOCK PASS"):
                    clocks = True
                elif not line.startswith(("SRAM CLOCK macro", "SRAM CLOCK FAIL", "SRAM CLOCK ERROR")):
                    raise CheckError(f"{path}: line not understood: {line.strip()}")
            elif line.strip() == "BENCH PASS":
                bench = True
            elif line.startswith("EXIT "):
                exit_code = line.split()[1]
    if header is None or len(rows) != MACROS:
        raise CheckError(f"{path}: no monitor table of {MACROS} macros")
    if exit_code is None:
        raise CheckError(f"{path}: no exit status")
    return {"rows": rows, "idle_gap": header[0], "releases": header[1], "bench": bench, "clocks": clocks,
            "exit": exit_code}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--require-idle", action="store_true", help="every macro accessed after a long idle")
    parser.add_argument("--require-reset", action="store_true", help="every macro accessed after a reset")
    args = parser.parse_args()

    try:
        runs = {path: read_run(path) for path in args.logs}
    except (CheckError, OSError) as error:
        print(f"FAIL: {error}")
        return 1

    failures = []
    print("run                            bench  clocks  releases  after-idle  after-reset")
    for path, run in runs.items():
        name = path.rsplit("/", 1)[-1].removesuffix(".log")
        after_idle = sum(row["after_idle"] for row in run["rows"].values())
        after_reset = sum(row["after_reset"] for row in run["rows"].values())
        print(f"{name:<30} {'PASS' if run['bench'] else 'FAIL':<6} {'PASS' if run['clocks'] else 'FAIL':<7}"
              f" {run['releases']:>8}  {after_idle:>10}  {after_reset:>11}")
        if not run["bench"]:
            failures.append(f"{name}: no BENCH PASS")
        if not run["clocks"]:
            failures.append(f"{name}: SRAM clock check failed")
        if run["exit"] != "0":
            failures.append(f"{name}: simulator exit {run['exit']}")

    print()
    print("macro                          accesses      edges  no-access  no-edge  after-idle  after-reset")
    macros = list(next(iter(runs.values()))["rows"])
    for macro in macros:
        total = {column: sum(run["rows"][macro][column] for run in runs.values()) for column in COLUMNS}
        print(f"{macro:<30} {total['accesses']:>8} {total['edges']:>10} {total['no_access']:>10}"
              f" {total['no_edge']:>8} {total['after_idle']:>11} {total['after_reset']:>12}")
        if args.require_idle and total["after_idle"] == 0:
            failures.append(f"{macro}: no access after a long idle in any run")
        if args.require_reset and total["after_reset"] == 0:
            failures.append(f"{macro}: no access after a reset in any run")

    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        return 1
    gaps = sorted({run["idle_gap"] for run in runs.values()})
    print(f"PASS: SRAM clock edges in {len(runs)} runs, idle gap {', '.join(map(str, gaps))} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
