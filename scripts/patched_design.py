#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# patched_design.py  design.json for a patched copy of the RTL and bench
# ----------------------------------------------------------------------------

import argparse
import json
import os
import sys


def moved(paths, source, copy):
    """The paths under source, taken from the copy. Every file must come
    from the copy, so none of the frozen files slips in."""
    prefix = source.rstrip("/") + "/"
    result = []
    for path in paths:
        if not path.startswith(prefix):
            raise ValueError(f"{path} is outside {prefix}")
        copied = os.path.join(copy, path[len(prefix):])
        if not os.path.isfile(copied):
            raise ValueError(f"{copied} is missing")
        result.append(copied)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("copy", help="patched copy of the RTL folder")
    parser.add_argument("output")
    parser.add_argument("--source", default="rtl", help="RTL folder that the copy replaces")
    parser.add_argument("--bench-copy", help="patched copy of the bench folder")
    parser.add_argument("--bench-source", default="tb", help="bench folder that the bench copy replaces")
    args = parser.parse_args()

    with open(args.design) as text:
        design = json.load(text)

    try:
        design["files"] = moved(design["files"], args.source, args.copy)
        if args.bench_copy:
            bench = design["bench"]
            bench["files"] = moved(bench["files"], args.bench_source, args.bench_copy)
            if design.get("model", "").startswith(args.bench_source.rstrip("/") + "/"):
                design["model"] = moved([design["model"]], args.bench_source, args.bench_copy)[0]
    except ValueError as error:
        print(error)
        return 1

    with open(args.output, "w") as text:
        json.dump(design, text, indent=2)
        text.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
