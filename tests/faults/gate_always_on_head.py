#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gate_always_on_head.py  Head the always-on branch with a held-open gate
# ----------------------------------------------------------------------------

import argparse
import re
import sys

GATE_CELL = "ICGx2_ASAP7_75t_L"
TIE_CELL = "TIEHIx1_ASAP7_75t_R"
TIE_NET = "planted_head_enable"
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default="build/srstrack/handoff/srstrack.v")
    parser.add_argument("--design", default="srstrack")
    parser.add_argument("--head", default="always_on_head.buffer", help="instance of the branch's clock buffer")
    parser.add_argument("--scan-enable", default="scan_en", help="net on the gate's SE pin")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    top = re.search(rf"^\s*module\s+{re.escape(args.design)}\b.*?^\s*endmodule", text, re.S | re.M)
    if not top:
        print(f"no module {args.design} in {args.netlist}")
        return 1
    body = top.group(0)

    # The name may be escaped, as a dotted instance name is.
    name = re.escape(args.head)
    cell = re.compile(rf"^(\s*)(BUF\w+)\s+(\\{name} |{name})\s*\((.*?)\);", re.S | re.M)
    found = list(cell.finditer(body))
    if len(found) != 1:
        print(f"{len(found)} buffers named {args.head} in {args.netlist}")
        return 1
    match = found[0]
    pins = {pin: net.strip() for pin, net in PIN.findall(match.group(4))}
    if not pins.get("A") or not pins.get("Y"):
        print(f"{args.head} has no A and Y nets in {args.netlist}")
        return 1

    # Release 2.0 had this gate, its enable tied high and SE on scan enable.
    indent, instance = match.group(1), match.group(3)
    gate = (f"{indent}{GATE_CELL} {instance} (.CLK({pins['A']}),\n    .ENA({TIE_NET}),\n"
            f"    .SE({args.scan_enable}),\n    .GCLK({pins['Y']}));\n"
            f"{indent}{TIE_CELL} planted_head_tie (.H({TIE_NET}));")
    body = body[:match.start()] + gate + body[match.end():]
    body = re.sub(r"^(\s*wire\b)", rf" wire {TIE_NET};\n\1", body, count=1, flags=re.M)
    text = text[:top.start()] + body + text[top.end():]
    with open(args.netlist, "w") as handle:
        handle.write(text)
    print(f"{args.head} is now {GATE_CELL} with ENA tied high, from {pins['A']} to {pins['Y']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
