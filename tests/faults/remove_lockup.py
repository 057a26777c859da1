#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# remove_lockup.py  Stitch chain 15 without its lockup latch
# ----------------------------------------------------------------------------

import re
import sys

LATCH = "scan_lockup_15"
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

# The latch's output net is dropped and its loads join the latch's input
# net, so the last core_clk flop drives the first ahb_hclk flop again.
def edit_def(path):
    with open(path) as handle:
        lines = handle.read().split("\n")

    component = [number for number, line in enumerate(lines) if line.split()[:2] == ["-", LATCH]]
    if len(component) != 1:
        raise ValueError(f"{path}: {len(component)} components named {LATCH}")
    del lines[component[0]]
    count("COMPONENTS", lines, -1)

    first = next(number for number, line in enumerate(lines) if line.startswith("NETS "))
    last = next(number for number, line in enumerate(lines) if line.startswith("END NETS"))
    statements = []
    for line in lines[first + 1:last]:
        if line.lstrip().startswith("- "):
            statements.append([line])
        else:
            statements[-1].append(line)

    def holding(pin):
        found = [index for index, statement in enumerate(statements) if f"( {LATCH} {pin} )" in " ".join(statement)]
        if len(found) != 1:
            raise ValueError(f"{path}: {LATCH}/{pin} is on {len(found)} nets")
        return found[0]

    output = holding("Q")
    text = " ".join(statements[output])
    connections = re.split(r"\s\+\s", text, maxsplit=1)[0]
    loads = [pair for pair in re.findall(r"\(\s*\S+\s+\S+\s*\)", connections) if LATCH not in pair.split()]

    data = holding("D")
    statements[data] = [line.replace(f"( {LATCH} D )", " ".join(loads)) for line in statements[data]]
    clock = holding("CLK")
    statements[clock] = [line.replace(f" ( {LATCH} CLK )", "") for line in statements[clock]]
    del statements[output]

    lines[first + 1:last] = [line for statement in statements for line in statement]
    count("NETS", lines, -1)
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return len(loads)


def count(section, lines, change):
    number = next(number for number, line in enumerate(lines) if line.startswith(section + " "))
    total = int(lines[number].split()[1])
    lines[number] = f"{section} {total + change} ;"


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def edit_netlist(path):
    with open(path) as handle:
        text = handle.read()

    instance = re.search(r"^[ \t]*\w+\s+" + LATCH + r"\s*\((.*?)\);\n", text, re.S | re.M)
    if instance is None:
        raise ValueError(f"{path}: no instance {LATCH}")
    pins = {pin: net.strip() for pin, net in PIN.findall(instance.group(1))}
    text = text[:instance.start()] + text[instance.end():]

    output = re.escape(pins["Q"])
    text, moved = re.subn(r"\(\s*" + output + r"\s*\)", lambda _: f"({pins['D']} )", text)
    text = re.sub(r"^[ \t]*wire\s+" + output + r"\s*;\n", "", text, flags=re.M)
    with open(path, "w") as handle:
        handle.write(text)
    return moved


def main():
    def_path = sys.argv[1] if len(sys.argv) > 1 else "build/srstrack/placed.def"
    netlist_path = sys.argv[2] if len(sys.argv) > 2 else "build/srstrack/placed.v"
    try:
        loads = edit_def(def_path)
        moved = edit_netlist(netlist_path)
    except (ValueError, StopIteration, KeyError) as error:
        print(f"remove_lockup: {error or 'unexpected layout'}")
        return 1
    print(f"{LATCH} removed, {loads} load(s) in the DEF and {moved} in the netlist moved to its D net")
    return 0


if __name__ == "__main__":
    sys.exit(main())
