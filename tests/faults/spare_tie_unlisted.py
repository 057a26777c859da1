#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_tie_unlisted.py  Drop a used gate's tie cell from the change list
# ----------------------------------------------------------------------------

import sys

HEADER = ["instance", "cell", "cluster", "function"]


def main():
    if len(sys.argv) != 2:
        print("usage: spare_tie_unlisted.py LIST")
        return 1
    path = sys.argv[1]
    with open(path) as handle:
        lines = handle.read().split("\n")

    rows = [(index, line.split()) for index, line in enumerate(lines)
            if line.strip() and not line.startswith("#")]
    if not rows or rows[0][1] != HEADER:
        print(f"{path} does not start with the change list's header")
        return 1
    rows = [(index, fields) for index, fields in rows[1:] if len(fields) >= 4]

    # A tie cell holds only the nets of its own cluster, so a listed tie
    # with a listed gate in the same cluster is one that a used gate reads.
    gate_clusters = {fields[2] for _, fields in rows if not fields[1].startswith("TIE")}
    tie = next(((index, fields) for index, fields in rows
                if fields[1].startswith("TIE") and fields[2] in gate_clusters), None)
    if tie is None:
        print(f"{path} lists no tie cell in the cluster of a used gate")
        return 1
    index, fields = tie
    del lines[index]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    print(f"{path}: row of {fields[0]} ({fields[1]}) removed, so a used gate reads an unlisted tie cell")
    return 0


if __name__ == "__main__":
    sys.exit(main())
