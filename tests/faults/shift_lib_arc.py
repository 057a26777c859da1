#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# shift_lib_arc.py  Constraint arc of one pin moved in a timing model
# ----------------------------------------------------------------------------
# Usage: shift_lib_arc.py LIB PIN TIMING_TYPE PS
# Adds PS to every value of the pin's arc of that timing type, in place.

import re
import sys

path, pin, timing_type, shift = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
lines = open(path).read().split("\n")

start = next((i for i, line in enumerate(lines) if re.match(rf'\s*pin\("{re.escape(pin)}"\)', line)), None)
if start is None:
    sys.exit(f"no pin {pin} in {path}")

changed = 0
inside = False
for i in range(start + 1, len(lines)):
    if re.match(r'\s*pin\(', lines[i]):
        break
    if re.match(rf"\s*timing_type\s*:\s*{timing_type}\s*;", lines[i]):
        inside = True
    elif re.match(r"\s*timing_type\s*:", lines[i]):
        inside = False
    if inside and re.search(r'"[-0-9.,]+"', lines[i]):
        lines[i] = re.sub(r'"([-0-9.,]+)"',
                          lambda match: '"' + ",".join(f"{float(value) + shift:g}" for value in match.group(1).split(",")) + '"',
                          lines[i])
        changed += 1

if not changed:
    sys.exit(f"no {timing_type} arc on {pin} in {path}")
open(path, "w").write("\n".join(lines))
print(f"{path}: {timing_type} of {pin} moved by {shift:g} ps on {changed} lines")
