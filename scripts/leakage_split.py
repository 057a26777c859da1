#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# leakage_split.py  Leakage split by spares, Vt and macros
# ----------------------------------------------------------------------------

import argparse
import json
import re
import sys

CELL_GROUPS = ("Sequential", "Combinational", "Clock")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class SplitError(Exception):
    pass


# The timer writes escaped brackets of instance names (\[) as they are,
# which JSON does not allow, so they are unescaped before parsing.
NAME_ESCAPE = re.compile(r'\\([^"\\/bfnrtu])')


def load_json(path):
    try:
        with open(path) as source:
            return json.loads(NAME_ESCAPE.sub(r"\1", source.read()))
    except (OSError, json.JSONDecodeError) as error:
        raise SplitError(f"{path}: {error}")


def read_masters(path):
    masters = {}
    with open(path) as lines:
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or not fields[1]:
                raise SplitError(f"{path}: line not understood: {line.strip()}")
            masters[fields[0]] = fields[1]
    return masters


def split(prefix, spares_expected, named):
    groups = load_json(prefix + ".json")
    instances = load_json(prefix + ".instances.json")
    masters = read_masters(prefix + ".masters.tsv")
    for group in CELL_GROUPS + ("Macro", "Total"):
        if group not in groups or "leakage" not in groups[group]:
            raise SplitError(f"{prefix}.json: no leakage in group {group}")
    if len(instances) != len(masters):
        raise SplitError(f"{prefix}: {len(instances)} instances in the report, {len(masters)} in the list")

    # Sums by kind
    sums = {}
    counts = {}
    found = {}
    for entry in instances:
        name = entry["name"]
        if name not in masters:
            raise SplitError(f"{prefix}: instance {name} has no master")
        master = masters[name]
        leakage = float(entry["leakage"])
        if master.startswith("fakeram_"):
            kind = "macros"
        else:
            match = FLAVOUR.search(master)
            if not match:
                raise SplitError(f"{prefix}: master {master} of {name} has no Vt flavour")
            kind = ("spare " if name.startswith("spare_") else "other ") + match.group(1) + "VT"
        sums[kind] = sums.get(kind, 0.0) + leakage
        counts[kind] = counts.get(kind, 0) + 1
        for pattern in named:
            if re.fullmatch(pattern, name):
                found[name] = (master, leakage)

    spares = sum(count for kind, count in counts.items() if kind.startswith("spare"))
    if spares != spares_expected:
        raise SplitError(f"{prefix}: {spares} spare instances, {spares_expected} expected")

    # The timer adds its groups in single precision, which differed from the
    # instances' sum by up to 4e-5 of the cells' leakage here. Its total
    # carries that rounding over the macros' 1.5 mW as well, so it is only
    # printed.
    cells_report = sum(groups[group]["leakage"] for group in CELL_GROUPS)
    cells_sum = sum(value for kind, value in sums.items() if kind != "macros")
    macros_sum = sums.get("macros", 0.0)
    for label, ours, theirs in (("cells", cells_sum, cells_report),
                                ("macros", macros_sum, groups["Macro"]["leakage"])):
        if abs(ours - theirs) > 1e-4 * abs(theirs) + 1e-12:
            raise SplitError(f"{prefix}: {label} leakage {ours:.9e} W over instances, {theirs:.9e} W in the groups")
    return sums, counts, found, cells_sum, macros_sum, groups["Total"]["leakage"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("prefix", help="report prefix of leakage_split.tcl")
    parser.add_argument("--spares", type=int, required=True, help="number of spare_* instances expected")
    parser.add_argument("--named", nargs="*", default=[], help="instance name patterns to print alone")
    args = parser.parse_args()

    try:
        sums, counts, found, cells, macros, reported = split(args.prefix, args.spares, args.named)
    except (SplitError, OSError, KeyError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    print(f"{args.prefix}: leakage at TT, uW")
    print(f"{'kind':<14} {'cells':>7} {'leakage':>12}")
    for kind in sorted(sums):
        print(f"{kind:<14} {counts[kind]:>7} {sums[kind] * 1e6:>12.4f}")
    spare = sum(value for kind, value in sums.items() if kind.startswith("spare"))
    print(f"{'spare cells':<14} {sum(c for k, c in counts.items() if k.startswith('spare')):>7} {spare * 1e6:>12.4f}")
    print(f"{'other cells':<14} {sum(c for k, c in counts.items() if k.startswith('other')):>7} {(cells - spare) * 1e6:>12.4f}")
    print(f"{'all cells':<14} {sum(c for k, c in counts.items() if k != 'macros'):>7} {cells * 1e6:>12.4f}")
    print(f"{'with macros':<14} {sum(counts.values()):>7} {(cells + macros) * 1e6:>12.4f}")
    print(f"{'timer total':<14} {'':>7} {reported * 1e6:>12.4f}  (single precision)")
    for name in sorted(found):
        master, leakage = found[name]
        print(f"named {name} {master} {leakage * 1e9:.4f} nW")
    print("PASS: instance sums match the groups")
    return 0


if __name__ == "__main__":
    sys.exit(main())
