#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tie_sram_gates.py  Tie one pin of the SRAM clock gates in a netlist
# ----------------------------------------------------------------------------

import argparse
import re
import sys

CELL = re.compile(r"^(\s*(\w+)\s+(\S+)\s*\()(.*?)(\);)", re.S | re.M)
GATE = re.compile(r"^\\gen_bank\[\d+\]\.bank\.(state_low|state_high|accumulator)_gate\.gate$")
TIES = {"high": ("TIEHIx1_ASAP7_75t_R", "H"), "low": ("TIELOx1_ASAP7_75t_R", "L")}
GATES = 12


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--pin", required=True, choices=("ENA", "SE"))
    parser.add_argument("--level", required=True, choices=sorted(TIES))
    parser.add_argument("--design", default="srstrack")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    top = re.search(rf"^\s*module\s+{re.escape(args.design)}\b.*?^\s*endmodule", text, re.S | re.M)
    if not top:
        print(f"no module {args.design} in {args.netlist}")
        return 1
    body = top.group(0)

    cell, output = TIES[args.level]
    net = f"planted_sram_gate_{args.pin.lower()}"
    tied = []

    def tie(match):
        if not (match.group(2).startswith("ICG") and GATE.match(match.group(3))):
            return match.group(0)
        pins, count = re.subn(rf"\.{args.pin}\s*\([^()]*\)", f".{args.pin}({net})", match.group(4))
        if count != 1:
            return match.group(0)
        tied.append(match.group(3))
        return match.group(1) + pins + match.group(5)

    body = CELL.sub(tie, body)
    if len(tied) != GATES:
        print(f"found {len(tied)} SRAM clock gates in {args.netlist}, expected {GATES}")
        return 1

    # A tie cell drives the net, because the power flow reads nets of cells
    # and no constant.
    body = re.sub(r"^(\s*)endmodule", rf"\1 {cell} planted_sram_tie (.{output}({net}));\n\1endmodule", body,
                  count=1, flags=re.M)
    body = re.sub(r"^(\s*wire\b)", rf" wire {net};\n\1", body, count=1, flags=re.M)
    text = text[:top.start()] + body + text[top.end():]
    with open(args.netlist, "w") as handle:
        handle.write(text)
    print(f"{args.pin} of {GATES} SRAM clock gates tied {args.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
