#!/usr/bin/env python3
# ----------------------------------------------------------------------
# r30_cmp_guides.py    Nets whose global-route guides differ
# ----------------------------------------------------------------------
# Run r30's comparison of two guide files written by OpenROAD's
# write_guides (runs/r30_grt_probe.tcl): the nets of each, and the nets
# whose guide boxes differ, with the first few named. No make target or
# CI step runs it.
import sys


def load(path):
    nets = {}
    name = None
    body = []
    for line in open(path):
        text = line.strip()
        if text == "(":
            body = []
        elif text == ")":
            nets[name] = tuple(body)
            name = None
        elif name is None and text:
            name = text
        else:
            body.append(text)
    if not nets:
        sys.exit(f"{path}: no net read")
    return nets


first, second = load(sys.argv[1]), load(sys.argv[2])
differ = sorted(name for name in set(first) | set(second) if first.get(name) != second.get(name))
print(f"nets {len(first)} and {len(second)}; differing {len(differ)}")
for name in differ[:15]:
    print(name, len(first.get(name, ())), len(second.get(name, ())))
