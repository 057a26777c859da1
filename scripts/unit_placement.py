#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# unit_placement.py  Unit of every placed cell and its spread
# ----------------------------------------------------------------------------

import argparse
import re
import subprocess
import sys
from collections import Counter, defaultdict

import numpy

UNITS = ("ingress", "scoreboard", "sequencer",
         "bank 0", "bank 1", "bank 2", "bank 3", "crossbar",
         "lane 0", "lane 1", "lane 2", "lane 3",
         "accumulator", "coefficient", "estimate_buffer", "egress",
         "ahb_regs", "cdc", "other")
INDEX = {unit: index for index, unit in enumerate(UNITS)}
OTHER = INDEX["other"]

# Synthesis names its cells _123_ or clockgate$_123 outside the hierarchy.
# Every other name without a unit prefix was given by the layout tools.
GENERATED = re.compile(r"^(_\d+_|clockgate\$_\d+)$")
GENERATE_BLOCK = re.compile(r"^gen_(bank|lane)\[(\d+)\]$")

# Scan stitching crosses the units, so it carries no vote.
SCAN_PINS = {"SI", "SE"}

OUTPUT_PORTS = (("ingress_", "ingress"), ("egress_", "egress"), ("ahb_", "ahb_regs"))


# ----------------------------------------------------------------------------
# LEF and DEF
# ----------------------------------------------------------------------------

def lef_files(setup):
    query = f"source {setup}\nputs [join [concat $cell_lefs $macro_lefs] \" \"]\n"
    result = subprocess.run(["tclsh"], input=query, text=True, capture_output=True, check=True)
    return result.stdout.split()


def read_lef(paths):
    masters = {}
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = masters.setdefault(words[1], {"size": (0.0, 0.0), "outputs": set(), "block": False})
                elif master is None:
                    continue
                elif words[0] == "CLASS" and words[1] == "BLOCK":
                    master["block"] = True
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    master["outputs"].add(pin)
    return masters


def statements(def_file, section):
    """Yield each statement of a DEF section as a list of words."""
    inside = False
    words = []
    for line in def_file:
        if not inside:
            if line.startswith(section + " "):
                inside = True
            continue
        if line.startswith("END " + section):
            return
        for word in line.split():
            if word == ";":
                if words:
                    yield words
                words = []
            else:
                words.append(word)


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"cells": {}, "outputs": set(), "nets": []}
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(word) / dbu for word in re.findall(r"-?\d+", line)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                break

        for words in statements(def_file, "COMPONENTS"):
            name, master = unescape(words[1]), words[2]
            place = next((i for i, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")), None)
            if place is None:
                design["cells"][name] = (master, 0.0, 0.0, "N")
                continue
            x, y = float(words[place + 2]) / dbu, float(words[place + 3]) / dbu
            design["cells"][name] = (master, x, y, words[place + 5])

        for words in statements(def_file, "PINS"):
            if "OUTPUT" in words:
                design["outputs"].add(words[1])

        for words in statements(def_file, "NETS"):
            end = words.index("+") if "+" in words else len(words)
            connections = []
            for i in range(end):
                if words[i] == "(" and words[i + 3] == ")":
                    connections.append((unescape(words[i + 1]), unescape(words[i + 2])))
            design["nets"].append(connections)
    return design


# ----------------------------------------------------------------------------
# Assignment
# ----------------------------------------------------------------------------

def unit_by_name(name):
    top = name.split(".", 1)[0]
    block = GENERATE_BLOCK.match(top)
    if block:
        return f"{block.group(1)} {block.group(2)}"
    if "." in name and top in INDEX:
        return top
    return None


def assign(design, masters):
    names = sorted(design["cells"])
    number = {name: i for i, name in enumerate(names)}
    count = len(names)
    unit = numpy.full(count, -1)
    rule = [""] * count

    for i, name in enumerate(names):
        by_name = unit_by_name(name)
        if by_name:
            unit[i], rule[i] = INDEX[by_name], "name"
        elif not GENERATED.match(name):
            unit[i], rule[i] = OTHER, "inserted" if masters[design["cells"][name][0]]["outputs"] else "physical"

    # drivers and loads of every net
    fanout = defaultdict(list)
    fanin = defaultdict(list)
    port_votes = defaultdict(list)
    for connections in design["nets"]:
        drivers, loads, ports = [], [], []
        for instance, pin in connections:
            if instance == "PIN":
                if pin in design["outputs"]:
                    ports.extend(INDEX[owner] for prefix, owner in OUTPUT_PORTS if pin.startswith(prefix))
                continue
            if instance not in number:
                continue
            if pin in masters[design["cells"][instance][0]]["outputs"]:
                drivers.append(number[instance])
            elif pin not in SCAN_PINS:
                loads.append(number[instance])
        loads = sorted(set(loads))
        for driver in drivers:
            fanout[driver].extend(loads)
            port_votes[driver].extend(ports)
            for load in loads:
                fanin[load].append(driver)

    # Votes flow back from the loads. A named cell votes for its own unit,
    # and a generated or inserted cell passes on the share of its own loads,
    # so that repair buffers do not hide the registers behind them.
    votes = numpy.zeros((count, len(UNITS)))
    passes = (unit < 0) | (numpy.array(rule) == "inserted")
    state = numpy.zeros(count, dtype=numpy.int8)
    for start in range(count):
        if not passes[start] or state[start]:
            continue
        stack = [start]
        while stack:
            cell = stack[-1]
            if state[cell] == 0:
                state[cell] = 1
                stack.extend(load for load in fanout[cell] if passes[load] and state[load] == 0)
                continue
            stack.pop()
            if state[cell] == 2:
                continue
            state[cell] = 2
            total = numpy.zeros(len(UNITS))
            for load in fanout[cell]:
                if not passes[load]:
                    total[unit[load]] += 1
                elif state[load] == 2 and votes[load].sum() > 0:
                    total += votes[load] / votes[load].sum()
            for port in port_votes[cell]:
                total[port] += 1
            total[OTHER] = 0
            votes[cell] = total

    # The write-back word is assembled once and registered beside every
    # bank, so logic that feeds the banks with no bank in the majority is
    # the crossbar's.
    banks = [INDEX[f"bank {bank}"] for bank in range(4)]
    for i in range(count):
        total = votes[i].sum()
        if unit[i] >= 0 or total == 0:
            continue
        if votes[i][banks].sum() >= total / 2 and votes[i][banks].max() <= total / 2:
            unit[i], rule[i] = INDEX["crossbar"], "shared"
        else:
            unit[i], rule[i] = int(numpy.argmax(votes[i])), "fanout"

    # Logic that feeds no register takes the majority of its drivers. The
    # passes are bounded because a ring of such cells can swap for ever.
    for _ in range(20):
        changed = False
        for i in range(count):
            if unit[i] >= 0 and rule[i] != "fanin":
                continue
            drivers = Counter(int(unit[driver]) for driver in fanin[i] if unit[driver] not in (-1, OTHER))
            if drivers:
                best = drivers.most_common(1)[0][0]
                if best != unit[i]:
                    unit[i], rule[i], changed = best, "fanin", True
        if not changed:
            break

    for i in range(count):
        if unit[i] < 0:
            unit[i], rule[i] = OTHER, "unconnected"
    return names, unit, rule


# ----------------------------------------------------------------------------
# Geometry and tables
# ----------------------------------------------------------------------------

def outline(master, x, y, orient):
    width, height = master["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def spread(boxes):
    centres = numpy.array([((x0 + x1) / 2, (y0 + y1) / 2) for x0, y0, x1, y1 in boxes])
    low = numpy.percentile(centres, 5, axis=0)
    high = numpy.percentile(centres, 95, axis=0)
    return centres.mean(axis=0), low, high


def table_rows(design, masters, names, unit, rule):
    members = defaultdict(list)
    named = Counter()
    for i, name in enumerate(names):
        master_name, x, y, orient = design["cells"][name]
        if masters[master_name]["block"] or rule[i] == "physical":
            continue
        members[int(unit[i])].append(outline(masters[master_name], x, y, orient))
        named[int(unit[i])] += rule[i] == "name"

    rows = []
    for index, name in enumerate(UNITS):
        boxes = members.get(index)
        if not boxes:
            continue
        centre, low, high = spread(boxes)
        rows.append((name, len(boxes), named[index], centre, low, high))
    return rows


def rst_table(rows):
    header = ("Unit", "Cells", "Centroid (um)", "Central 90% x (um)", "Central 90% y (um)")
    body = [(name, f"{cells:,}", f"{centre[0]:.0f}, {centre[1]:.0f}",
             f"{low[0]:.0f} to {high[0]:.0f}", f"{low[1]:.0f} to {high[1]:.0f}")
            for name, cells, _, centre, low, high in rows]
    widths = [max(len(row[column]) for row in [header] + body) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [".. table::", "", "   " + rule,
             "   " + " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(),
             "   " + rule]
    lines += ["   " + " ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in body]
    lines.append("   " + rule)
    return "\n".join(lines) + "\n"


def text_table(rows):
    lines = [f"{'unit':<16}{'cells':>7}{'named':>7}{'x':>8}{'y':>8}{'x 5%':>8}{'x 95%':>8}{'y 5%':>8}{'y 95%':>8}"]
    for name, cells, named, centre, low, high in rows:
        lines.append(f"{name:<16}{cells:>7}{named:>7}{centre[0]:>8.1f}{centre[1]:>8.1f}"
                     f"{low[0]:>8.1f}{high[0]:>8.1f}{low[1]:>8.1f}{high[1]:>8.1f}")
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Assign placed cells to units and tabulate their spread.")
    parser.add_argument("--setup", required=True, help="level settings (setup.tcl)")
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
    parser.add_argument("--out", required=True, help="folder for units.tsv, units.rst and units.txt")
    parser.add_argument("--members", help="write only the unit of each cell to this file, for the placer")
    arguments = parser.parse_args()

    masters = read_lef(lef_files(arguments.setup))
    design = read_def(arguments.def_path)
    unknown = sorted({master for master, *_ in design["cells"].values()} - set(masters))
    if unknown:
        sys.exit(f"FAIL: no LEF for {', '.join(unknown)}")

    names, unit, rule = assign(design, masters)
    if arguments.members:
        with open(arguments.members, "w") as members:
            for i, name in enumerate(names):
                if not masters[design["cells"][name][0]]["block"]:
                    members.write(f"{name}\t{UNITS[unit[i]].replace(' ', '_')}\n")
        counts = Counter(UNITS[value] for value in unit)
        print("cells by unit: " + ", ".join(f"{counts[name]} {name}" for name in UNITS))
        return
    rows = table_rows(design, masters, names, unit, rule)

    with open(f"{arguments.out}/units.tsv", "w") as tsv:
        die = design["die"]
        tsv.write(f"# die {die[0]:.3f} {die[1]:.3f} {die[2]:.3f} {die[3]:.3f}\n")
        for i, name in enumerate(names):
            master_name, x, y, orient = design["cells"][name]
            box = outline(masters[master_name], x, y, orient)
            kind = "macro" if masters[master_name]["block"] else "cell"
            tsv.write(f"{name}\t{UNITS[unit[i]]}\t{kind}\t{rule[i]}\t"
                      + "\t".join(f"{value:.3f}" for value in box) + "\n")

    rst = rst_table(rows)
    text = text_table(rows)
    with open(f"{arguments.out}/units.rst", "w") as out:
        out.write(rst)
    with open(f"{arguments.out}/units.txt", "w") as out:
        out.write(text)

    counts = Counter(rule)
    print(f"cells {len(names)}: " + ", ".join(f"{counts[key]} by {key}" for key in
                                               ("name", "fanout", "shared", "fanin", "inserted", "physical", "unconnected")))
    print()
    print(text)
    print(rst)


if __name__ == "__main__":
    main()
