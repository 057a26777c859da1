#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# revision_value.py  Make the patched REVISION register read 0x21
# ----------------------------------------------------------------------------

import re
import sys


def main():
    if len(sys.argv) != 2:
        print("usage: revision_value.py AHB_REGS (the patched copy's ahb_regs.sv)")
        return 1
    path = sys.argv[1]
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        print(f"cannot read {path}: {error.strerror}")
        return 1

    # Exactly one value line, so that a changed patch stops the fault here.
    line = re.compile(r"^(\s*localparam\s+logic\s+\[7:0\]\s+REVISION\s*=\s*)8'h22(\s*;)", re.M)
    found = line.findall(text)
    if len(found) != 1:
        print(f"{path}: {len(found)} REVISION value lines reading 8'h22, expected one")
        return 1

    text = line.sub(r"\g<1>8'h21\g<2>", text)
    with open(path, "w") as handle:
        handle.write(text)
    print(f"{path}: REVISION 8'h22 -> 8'h21")
    return 0


if __name__ == "__main__":
    sys.exit(main())
