#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# violation_nets.py  Nets named in a router violation report
# ----------------------------------------------------------------------------

import re
import sys

report, changed = sys.argv[1], sys.argv[2]
names = set(open(changed).read().split())
found = set()
for line in open(report):
    if line.strip().startswith("srcs:"):
        found.update(re.findall(r"net:(\S+)", line))
added = sorted(found - names)
with open(changed, "a") as output:
    for name in added:
        output.write(name + "\n")
print(f"{len(added)} nets added to {changed}: {' '.join(added)}")
