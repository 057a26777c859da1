#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# turn_macro.py  Turn one SRAM of a DEF by 180 degrees
# ----------------------------------------------------------------------------

import re
import sys

# A half turn keeps the outline, so only the orientation says that the pins
# now face the wrong channel upside down.
PLACED = re.compile(r"^(\s*-\s+(\S+)\s+fakeram_\w+\s+\+\s+(?:FIXED|PLACED)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)(N|FN)(\s*;)", re.M)
TURNED = {"N": "S", "FN": "FS"}


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "build/srstrack/placed.def"
    with open(path) as handle:
        text = handle.read()

    match = PLACED.search(text)
    if not match:
        print(f"no upright SRAM in {path}")
        return 1
    text = text[:match.start(3)] + TURNED[match.group(3)] + text[match.end(3):]
    with open(path, "w") as handle:
        handle.write(text)
    print(f"{match.group(2)} turned from {match.group(3)} to {TURNED[match.group(3)]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
