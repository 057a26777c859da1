#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_drives_pin.py  Wire a spare output to a functional input
# ----------------------------------------------------------------------------

import re
import sys

SPARE = re.compile(r"^(\s*(?:INV|BUF)x\w+\s+\\?spare_\S*\s*\()(.*?)(\);)", re.S | re.M)
READER = re.compile(r"^\s*(?:INV|BUF)x\w+\s+(?!\\?spare_)(\S+)\s*\(\s*(\.A\s*\(\s*)([^()]*?)(\s*\))", re.M)
WIRE = re.compile(r"^\s*wire\b", re.M)
NET = "planted_spare_net"


def main():
    if len(sys.argv) != 2:
        print("usage: spare_drives_pin.py NETLIST")
        return 1
    path = sys.argv[1]
    with open(path) as handle:
        text = handle.read()
    if re.search(rf"\b{NET}\b", text):
        print(f"{path} already holds {NET}")
        return 1

    # a spare inverter or buffer whose output is open
    spare = next((match for match in SPARE.finditer(text) if not re.search(r"\.Y\s*\(", match.group(2))), None)
    reader = READER.search(text)
    wire = WIRE.search(text)
    if not (spare and reader and wire):
        print(f"{path} has no open spare output, no kept inverter or buffer, or no wire declaration")
        return 1
    spare_name = spare.group(1).split()[1]
    reader_name, old_net = reader.group(1), reader.group(3)

    # Edits run from the end of the file, so that earlier offsets hold.
    edits = [
        (spare.start(3), spare.start(3), f",\n    .Y({NET})"),
        (reader.start(3), reader.end(3), NET),
        (wire.start(), wire.start(), f" wire {NET};\n"),
    ]
    for start, end, new in sorted(edits, reverse=True):
        text = text[:start] + new + text[end:]
    with open(path, "w") as handle:
        handle.write(text)
    print(f"{path}: {spare_name}/Y now drives {NET}, which {reader_name}/A reads instead of {old_net}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
