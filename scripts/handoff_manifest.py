#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_manifest.py  File list of the hand-off set
# ----------------------------------------------------------------------------

import argparse
import os
import sys

# suffix, kind, corner, mode and source, where {layout} is the folder of the
# layout after the ECO and {source} the database that the views come from
FILES = (
    ("odb",       "router database",           "-",     "-",     "{layout}/{design}.odb"),
    ("def",       "DEF, routed",               "-",     "-",     "{layout}/{design}.def"),
    ("gds",       "GDS",                       "-",     "-",     "{layout}/{design}.gds"),
    ("v",         "Verilog, no supply pins",   "-",     "-",     "{layout}/{design}.v"),
    ("pg.v",      "Verilog, VDD and VSS pins", "-",     "-",     "router, from {source}"),
    ("lef",       "LEF abstract",              "-",     "-",     "router, from {source}"),
    ("ss.lib",    "Liberty timing model",      "SS",    "func",  "router, from {source} and {design}.ss.spef"),
    ("tt.lib",    "Liberty timing model",      "TT",    "func",  "router, from {source} and {design}.ss.spef"),
    ("ff.lib",    "Liberty timing model",      "FF",    "func",  "router, from {source} and {design}.ff.spef"),
    ("ss.spef",   "SPEF",                      "SS,TT", "-",     "{layout}/{design}.ss.spef"),
    ("ff.spef",   "SPEF",                      "FF",    "-",     "{layout}/{design}.ff.spef"),
    ("func.sdc",  "SDC, standalone",           "all",   "func",  "{constraints}/{design}.func.sdc, reference pins of {layout}"),
    ("shift.sdc", "SDC, standalone",           "all",   "shift", "{constraints}/{design}.shift.sdc, reference pins of {layout}"),
    ("spares.txt", "spare cells, type and place", "-",  "-",     "router, from {source}"),
)

# Lists that a metal-only release adds
EXTRA = {
    "changes.txt": ("spare cells used, with their tie cells", "-", "-", "{layout}/changes.txt"),
    "masks.txt":   ("masks changed against the base release", "-", "-", "{layout}, GDS compared layer by layer"),
}

HEAD = ("file", "kind", "corner", "mode", "source")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--layout", required=True, help="folder of the layout after the ECO")
    parser.add_argument("--source", required=True, help="database that the views were written from")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--extra", default="", help="suffixes of the lists that a metal-only release adds")
    options = parser.parse_args()

    files = list(FILES)
    for suffix in options.extra.split():
        if suffix not in EXTRA:
            print(f"FAIL: no entry for the extra file {suffix}")
            return 1
        files.append((suffix,) + EXTRA[suffix])

    rows = []
    missing = []
    for suffix, kind, corner, mode, source in files:
        name = f"{options.design}.{suffix}"
        path = os.path.join(options.folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            missing.append(name)
        source = source.format(layout=options.layout.rstrip("/"), source=options.source, design=options.design,
                               constraints=options.constraints.rstrip("/"))
        rows.append((name, kind, corner, mode, source))
    if missing:
        for name in missing:
            print(f"FAIL: {os.path.join(options.folder, name)} is missing or empty")
        return 1

    widths = [max(len(row[column]) for row in [HEAD] + rows) for column in range(4)]
    lines = []
    for row in [HEAD] + rows:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)) + "  " + row[4])
    with open(os.path.join(options.folder, "MANIFEST.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
