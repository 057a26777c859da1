#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# open_sram_gates.py  Hold the SRAM clock gates open in patched RTL
# ----------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rtl", help="folder of the patched RTL")
    args = parser.parse_args()

    path = pathlib.Path(args.rtl) / "sram_clock_gate.sv"
    try:
        text = path.read_text()
    except OSError as error:
        print(f"cannot read {path}: {error}")
        return 1
    text, count = re.subn(r"\.ENA(\s*)\(\s*enable\s*\)", r".ENA\1(1'b1)", text)
    if count != 1:
        print(f"{path}: found {count} gate enables, expected 1")
        return 1
    path.write_text(text)
    print(f"{path}: gate enable held high")
    return 0


if __name__ == "__main__":
    sys.exit(main())
