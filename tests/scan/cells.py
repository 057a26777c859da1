#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cells.py  LVT and SLVT shells around the kit's RVT cell models
# ----------------------------------------------------------------------------

import argparse
import re
import sys

HEADER = re.compile(r"^\s*module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)\s*;")
DECLARATION = re.compile(r"^\s*(input|output)\s+([^;]+);")
INSTANCE = re.compile(r"^\s*(\w+)_ASAP7_75t_(L|SL)\s")


# The kit models only the RVT cells. The LVT and SLVT cells have the same
# function, so each gets a shell that instantiates its RVT twin.
def read_models(paths):
    models = {}
    for path in paths:
        name = None
        with open(path) as lines:
            for line in lines:
                header = HEADER.match(line)
                if header:
                    name = header.group(1)
                    models[name] = {"ports": [port.strip() for port in header.group(2).split(",")], "dirs": {}}
                    continue
                declaration = DECLARATION.match(line)
                if name and declaration:
                    for port in declaration.group(2).split(","):
                        models[name]["dirs"][port.strip()] = declaration.group(1)
                elif line.strip().startswith("endmodule"):
                    name = None
    return models


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("models", nargs="+")
    parser.add_argument("--own", action="append", default=[], help="cells with a model of the project's")
    args = parser.parse_args()

    used = set()
    with open(args.netlist) as lines:
        for line in lines:
            instance = INSTANCE.match(line)
            if instance:
                used.add(instance.groups())

    models = read_models(args.models)
    missing = []
    with open(args.output, "w") as out:
        for base, flavour in sorted(used):
            cell = f"{base}_ASAP7_75t_{flavour}"
            if cell in args.own:
                continue
            if base not in models:
                missing.append(cell)
                continue
            ports = models[base]["ports"]
            out.write(f"module {cell} ({', '.join(ports)});\n")
            for port in ports:
                out.write(f"  {models[base]['dirs'][port]} {port};\n")
            connections = ", ".join(f".{port}({port})" for port in ports)
            out.write(f"  {base}_ASAP7_75t_R twin ({connections});\n")
            out.write("endmodule\n\n")

    if missing:
        print("no model for " + " ".join(missing))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
