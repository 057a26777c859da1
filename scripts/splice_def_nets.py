#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# splice_def_nets.py  Put routed nets from one DEF into another
# ----------------------------------------------------------------------------

import argparse
import re
import sys

ENTRY_START = re.compile(r"^\s*-\s+(\S+)")


def net_entries(path, wanted):
    """Text of each wanted net's entry in the NETS section."""
    entries = {}
    inside = False
    current = None
    lines = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            if current is None:
                match = ENTRY_START.match(line)
                if match and match.group(1) in wanted:
                    current = match.group(1)
                    lines = []
            if current is not None:
                lines.append(line)
                if line.rstrip().endswith(";"):
                    entries[current] = "".join(lines)
                    current = None
    return entries


def joined(target, routed, name):
    """The target's entry with the routed entry's wires added."""
    start = re.search(r"\+\s*ROUTED\s", routed)
    if not start:
        sys.exit(f"FAIL: no routed wire for {name}")
    wires = routed[start.end():].rstrip().rstrip(";").rstrip()
    body = target.rstrip().rstrip(";").rstrip()
    if re.search(r"\+\s*ROUTED\s", body):
        return f"{body}\n      NEW {wires} ;\n"
    return f"{body}\n      + ROUTED {wires} ;\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("target", help="DEF whose nets are replaced")
    parser.add_argument("routed", help="DEF that holds the routed nets")
    parser.add_argument("nets", help="file with one net name a line")
    parser.add_argument("output")
    parser.add_argument("--add", help="file whose lines begin with the names of nets that keep their wires "
                                      "in the target, the routed wires being added to them")
    args = parser.parse_args()
    added = set()
    if args.add:
        added = {line.split()[0] for line in open(args.add) if line.strip()}

    wanted = {name for name in open(args.nets).read().split()}
    routed = net_entries(args.routed, wanted)
    missing = wanted - routed.keys()
    if missing:
        sys.exit(f"FAIL: {len(missing)} nets not in {args.routed}: {sorted(missing)[:5]}")
    # A net left with one pin, such as a tie net whose loads all went to the
    # change, needs no wire.
    for name, text in routed.items():
        pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", text.split("+")[0]))
        if "ROUTED" not in text and pins > 1:
            sys.exit(f"FAIL: net {name} has {pins} pins and no wires in {args.routed}")

    if not added <= wanted:
        sys.exit(f"FAIL: nets to add to are not in {args.nets}: {sorted(added - wanted)[:5]}")
    replaced = set()
    kept = []
    inside = False
    current = None
    with open(args.target) as source, open(args.output, "w") as output:
        for line in source:
            if not inside:
                inside = line.startswith("NETS ")
                output.write(line)
                continue
            if line.startswith("END NETS"):
                inside = False
                output.write(line)
                continue
            if current is None:
                match = ENTRY_START.match(line)
                if match and match.group(1) in wanted:
                    current = match.group(1)
            if current is None:
                output.write(line)
                continue
            if current in added:
                kept.append(line)
            if line.rstrip().endswith(";"):
                if current in added:
                    output.write(joined("".join(kept), routed[current], current))
                    kept = []
                else:
                    output.write(routed[current])
                replaced.add(current)
                current = None

    if replaced != wanted:
        sys.exit(f"FAIL: {len(wanted - replaced)} nets not in {args.target}")
    print(f"spliced {len(replaced)} routed nets into {args.output}")


if __name__ == "__main__":
    main()
