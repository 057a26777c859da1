#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_unlisted.py  Drop a used spare gate from the change list
# ----------------------------------------------------------------------------

import sys

HEADER = ["instance", "cell", "cluster", "function"]


def main():
    if len(sys.argv) != 2:
        print("usage: spare_unlisted.py LIST")
        return 1
    path = sys.argv[1]
    with open(path) as handle:
        lines = handle.read().split("\n")

    rows = [(index, line.split()) for index, line in enumerate(lines)
            if line.strip() and not line.startswith("#")]
    if not rows or rows[0][1] != HEADER:
        print(f"{path} does not start with the change list's header")
        return 1

    # the first used gate, which is no tie cell
    gate = next(((index, fields) for index, fields in rows[1:]
                 if len(fields) >= 4 and fields[0].startswith("spare_") and not fields[1].startswith("TIE")), None)
    if gate is None:
        print(f"{path} lists no used spare gate")
        return 1
    index, fields = gate
    del lines[index]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    print(f"{path}: row of {fields[0]} ({fields[1]}) removed, so the gate is wired but unlisted")
    return 0


if __name__ == "__main__":
    sys.exit(main())
