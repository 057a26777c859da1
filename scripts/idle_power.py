#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# idle_power.py  Power windows and the idle against full-load ratio
# ----------------------------------------------------------------------------

import argparse
import json
import re
import sys

FIGURES = ("load_start_ns", "load_end_ns", "idle_start_ns", "idle_end_ns")
CELL_GROUPS = ("Sequential", "Combinational", "Clock")
MACRO_GROUPS = ("Macro", "Pad")
ANNOTATION = re.compile(r"^\s*(\w+)\s+(\d+)\s*$")


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Windows
# ----------------------------------------------------------------------------

def windows(log_path, out_path):
    figures = {}
    passed = False
    with open(log_path) as log:
        for line in log:
            if line.startswith("FIGURE"):
                match = re.match(r"^FIGURE (\w+) (-?\d+)\s*$", line)
                if not match:
                    raise CheckError(f"{log_path}: figure not understood: {line.strip()}")
                figures[match.group(1)] = int(match.group(2))
            elif line.strip() == "BENCH PASS":
                passed = True
    if not passed:
        raise CheckError(f"{log_path}: the workload did not pass on the netlist")
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise CheckError(f"{log_path}: no figure {' '.join(missing)}")

    load = (figures["load_start_ns"], figures["load_end_ns"])
    idle = (figures["idle_start_ns"], figures["idle_end_ns"])
    if not 0 < load[0] < load[1] <= idle[0] < idle[1]:
        raise CheckError(f"{log_path}: windows out of order, load {load}, idle {idle}")

    with open(out_path, "w") as out:
        out.write(f"load {load[0]} {load[1]}\n")
        out.write(f"idle {idle[0]} {idle[1]}\n")
    print(f"load window {load[0]} to {load[1]} ns, idle window {idle[0]} to {idle[1]} ns")


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

def read_windows(path):
    found = {}
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) != 3 or not fields[1].isdigit() or not fields[2].isdigit():
                raise CheckError(f"{path}: line not understood: {line.strip()}")
            found[fields[0]] = (int(fields[1]), int(fields[2]))
    for name in ("load", "idle"):
        if name not in found:
            raise CheckError(f"{path}: no {name} window")
    return found


def read_power(prefix, max_unannotated):
    counts = {}
    with open(prefix + ".annotation") as lines:
        for line in lines:
            match = ANNOTATION.match(line)
            if not match:
                raise CheckError(f"{prefix}.annotation: line not understood: {line.strip()}")
            counts[match.group(1)] = int(match.group(2))
    annotated = sum(count for origin, count in counts.items() if origin != "unannotated")
    unannotated = counts.get("unannotated", 0)
    if annotated == 0:
        raise CheckError(f"{prefix}.annotation: no pin has activity")
    share = unannotated / (annotated + unannotated)
    if share > max_unannotated:
        raise CheckError(f"{prefix}: {unannotated} of {annotated + unannotated} pins "
                         f"({share:.1%}) have no activity, at most {max_unannotated:.1%} allowed")

    with open(prefix + ".json") as source:
        try:
            groups = json.load(source)
        except json.JSONDecodeError as error:
            raise CheckError(f"{prefix}.json: {error}")
    for group in CELL_GROUPS + MACRO_GROUPS + ("Total",):
        if group not in groups or "total" not in groups[group]:
            raise CheckError(f"{prefix}.json: no group {group}")
    cells = sum(groups[group]["total"] for group in CELL_GROUPS)
    macros = sum(groups[group]["total"] for group in MACRO_GROUPS)
    total = groups["Total"]["total"]
    if abs(cells + macros - total) > 1e-3 * total:
        raise CheckError(f"{prefix}.json: groups do not add up to the total")
    if cells <= 0.0:
        raise CheckError(f"{prefix}.json: no standard-cell power")
    # The spares' inputs are tied, so they should only leak. Spares of a
    # metal ECO's change list are logic, and only counted here.
    lists = {}
    for kind in ("spares", "used"):
        with open(f"{prefix}.{kind}.json") as source:
            try:
                lists[kind] = json.load(source)
            except json.JSONDecodeError as error:
                raise CheckError(f"{prefix}.{kind}.json: {error}")
    spares = lists["spares"]
    return {"spares": len(spares), "spare_leakage": sum(cell["leakage"] for cell in spares),
            "spare_total": sum(cell["total"] for cell in spares), "used": len(lists["used"]),
            "cells": cells, "macros": macros, "total": total, "leakage": groups["Total"]["leakage"],
            "clock": groups["Clock"]["total"], "sequential": groups["Sequential"]["total"],
            "combinational": groups["Combinational"]["total"], "pins": annotated, "unannotated": unannotated}


# ----------------------------------------------------------------------------
# Ratio
# ----------------------------------------------------------------------------

# The ratio limit applies to the standard cells, and with the SRAM clock
# gates in front of the macros the whole block is held to a ratio of its
# own. Idle power may also be held to a bound in mW, for the cells and for
# the whole block.
def compare(args):
    spans = read_windows(args.windows)
    power = {"load": read_power(args.load, args.max_unannotated),
             "idle": read_power(args.idle, args.max_unannotated)}

    print("window   from ns  to ns   cells mW  macros mW  total mW  leakage mW  pins     no activity")
    for name in ("load", "idle"):
        start, end = spans[name]
        figures = power[name]
        print(f"{name:<8} {start:>7}  {end:>6}  {figures['cells'] * 1e3:>8.3f}  {figures['macros'] * 1e3:>9.3f}"
              f"  {figures['total'] * 1e3:>8.3f}  {figures['leakage'] * 1e3:>10.3f}  {figures['pins']:>7}"
              f"  {figures['unannotated']:>11}")

    print("window   clock tree mW  flip-flops mW  other cells mW  SRAMs mW")
    for name in ("load", "idle"):
        figures = power[name]
        print(f"{name:<8} {figures['clock'] * 1e3:>13.3f}  {figures['sequential'] * 1e3:>13.3f}"
              f"  {figures['combinational'] * 1e3:>14.3f}  {figures['macros'] * 1e3:>8.3f}")

    print("window   spare cells  leakage mW  total mW  used spares  (in the cells' figures)")
    for name in ("load", "idle"):
        figures = power[name]
        print(f"{name:<8} {figures['spares']:>11}  {figures['spare_leakage'] * 1e3:>10.6f}  {figures['spare_total'] * 1e3:>8.6f}"
              f"  {figures['used']:>11}")

    ratio = power["idle"]["cells"] / power["load"]["cells"]
    total_ratio = power["idle"]["total"] / power["load"]["total"]
    print(f"idle / load, standard cells  {ratio:.1%} (limit {args.limit:.0%})")
    if args.whole_block_limit is None:
        print(f"idle / load, with the SRAMs  {total_ratio:.1%}")
    else:
        print(f"idle / load, with the SRAMs  {total_ratio:.1%} (limit {args.whole_block_limit:.0%})")
    idle_cells_mw = power["idle"]["cells"] * 1e3
    idle_total_mw = power["idle"]["total"] * 1e3
    if args.cell_limit_mw is not None:
        print(f"idle, standard cells         {idle_cells_mw:.3f} mW (limit {args.cell_limit_mw} mW)")
    if args.block_limit_mw is not None:
        print(f"idle, with the SRAMs         {idle_total_mw:.3f} mW (limit {args.block_limit_mw} mW)")
    if ratio > args.limit:
        raise CheckError(f"idle power is {ratio:.1%} of full load, limit {args.limit:.0%}")
    if args.cell_limit_mw is not None and idle_cells_mw > args.cell_limit_mw:
        raise CheckError(f"idle power of the standard cells is {idle_cells_mw:.3f} mW, "
                         f"limit {args.cell_limit_mw} mW")
    if args.block_limit_mw is not None and idle_total_mw > args.block_limit_mw:
        raise CheckError(f"whole-block idle power is {idle_total_mw:.3f} mW, limit {args.block_limit_mw} mW")
    if args.whole_block_limit is not None and total_ratio > args.whole_block_limit:
        raise CheckError(f"whole-block idle power is {total_ratio:.1%} of full load, "
                         f"limit {args.whole_block_limit:.0%}")
    print("PASS: idle power")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    window_command = commands.add_parser("windows")
    window_command.add_argument("log")
    window_command.add_argument("output")
    compare_command = commands.add_parser("compare")
    compare_command.add_argument("--windows", required=True)
    compare_command.add_argument("--limit", type=float, default=0.15)
    compare_command.add_argument("--max-unannotated", type=float, default=0.01)
    compare_command.add_argument("--whole-block-limit", type=float, help="limit with the SRAMs, none by default")
    compare_command.add_argument("--cell-limit-mw", type=float, help="bound on the cells' idle power, mW")
    compare_command.add_argument("--block-limit-mw", type=float, help="bound on the whole block's idle power, mW")
    compare_command.add_argument("load", help="report prefix of the full-load window")
    compare_command.add_argument("idle", help="report prefix of the idle window")
    args = parser.parse_args()

    try:
        if args.command == "windows":
            windows(args.log, args.output)
        else:
            compare(args)
    except (CheckError, OSError) as error:
        print(f"FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
