#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drop_lef_pin.py  Remove one pin from an abstract view
# ----------------------------------------------------------------------------

import re
import sys


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "build/srstrack/views/srstrack.lef"
    name = sys.argv[2] if len(sys.argv) > 2 else "ingress_tdata[0]"
    with open(path) as handle:
        text = handle.read()

    block = re.compile(rf"^[ \t]*PIN {re.escape(name)}[ \t]*\n.*?^[ \t]*END {re.escape(name)}[ \t]*\n", re.S | re.M)
    text, count = block.subn("", text, count=1)
    if not count:
        print(f"no pin {name} in {path}")
        return 1
    with open(path, "w") as handle:
        handle.write(text)
    print(f"pin {name} dropped from {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
