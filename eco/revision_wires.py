#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# revision_wires.py  New wiring of the metal ECO by layer
# ----------------------------------------------------------------------------

import argparse
import re
import sys

ENTRY = re.compile(r"^\s*-\s+(\S+)(.*?);\s*$", re.S | re.M)
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def net_entries(path, wanted):
    with open(path) as handle:
        text = handle.read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise ValueError(f"no NETS section in {path}")
    return {match.group(1): match.group(2) for match in ENTRY.finditer(text, start, end)
            if match.group(1) in wanted}


def segments(body):
    """Wire pieces as (layer, length in DEF units) of each ROUTED or NEW
    item, and the vias as (via, None)."""
    result = []
    for item in re.split(r"\b(?:ROUTED|NEW)\s+", body)[1:]:
        item = item.split("+")[0]
        layer = item.split()[0]
        if "RECT" in item:
            continue
        points = []
        x = y = None
        for px, py in POINT.findall(item):
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            points.append((x, y))
        length = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:]))
        if length:
            result.append((layer, length))
        via = re.search(r"\)\s+([A-Za-z]\w*)\s*$", item.strip())
        if via and via.group(1) not in ("MASK",):
            result.append((via.group(1), None))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="DEF of the start layout")
    parser.add_argument("after", help="DEF of the ECO layout")
    parser.add_argument("nets", help="the ECO's list of changed nets")
    parser.add_argument("--dbu", type=int, default=1000)
    args = parser.parse_args()

    names = set(open(args.nets).read().split())
    try:
        before = net_entries(args.before, names)
        after = net_entries(args.after, names)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    if set(after) != names:
        print(f"FAIL: {len(names - set(after))} changed nets missing from {args.after}")
        return 1

    # A piece that the start layout already held is not new.
    totals = {}
    most = {}
    longest = {}
    vias = {}
    for name in sorted(names):
        old = {}
        for piece in segments(before.get(name, "")):
            old[piece] = old.get(piece, 0) + 1
        per_layer = {}
        for piece in segments(after[name]):
            if old.get(piece, 0):
                old[piece] -= 1
                continue
            layer, length = piece
            if length is None:
                vias[layer] = vias.get(layer, 0) + 1
                continue
            per_layer[layer] = per_layer.get(layer, 0) + length
            if length > longest.get(layer, (0, ""))[0]:
                longest[layer] = (length, name)
        for layer, length in per_layer.items():
            totals[layer] = totals.get(layer, 0) + length
            if length > most.get(layer, (0, ""))[0]:
                most[layer] = (length, name)

    print(f"{'layer':6} {'new wire um':>12} {'longest piece um':>17} {'on net':24} {'most on one net um':>19} {'net':24}")
    for layer in sorted(totals):
        piece, piece_net = longest[layer]
        length, net = most[layer]
        print(f"{layer:6} {totals[layer] / args.dbu:12.1f} {piece / args.dbu:17.1f} {piece_net:24} "
              f"{length / args.dbu:19.1f} {net:24}")
    print("new vias: " + ", ".join(f"{via} {count}" for via, count in sorted(vias.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
