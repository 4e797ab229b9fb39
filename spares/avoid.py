#!/usr/bin/env python3
"""Sites for the next insertion attempt to avoid, from a failed tie route.

A spare whose pin had no access point, and the spare nearest to each
violation that involves a tie net, give up their sites. Prints the lines
to append to the avoid list (instance x0 y0 x1 y1, database units), and
fails when the failure names no spare, since another attempt would only
repeat it.
"""
import re
import sys

log, drc, boxes_path = sys.argv[1:4]
boxes = {}
for line in open(boxes_path):
    name, *box = line.split()
    boxes[name] = [int(v) for v in box]

chosen = set(re.findall(r"No access point for (spare_\w+)/", open(log).read()))
try:
    report = open(drc).read()
except FileNotFoundError:
    report = ""
for block in report.split("violation type:")[1:]:
    nets = re.findall(r"net:(spare_(c\d+)_tie[01])", block)
    insts = re.findall(r"inst:(spare_\w+)", block)
    chosen.update(insts)
    m = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", block)
    if not nets or not m:
        continue
    x = (float(m.group(1)) + float(m.group(3))) / 2 * 1000
    y = (float(m.group(2)) + float(m.group(4))) / 2 * 1000
    for _, cluster in nets:
        near = min((n for n in boxes if n.startswith(f"spare_{cluster}_")),
                   key=lambda n: abs((boxes[n][0] + boxes[n][2]) / 2 - x) + abs((boxes[n][1] + boxes[n][3]) / 2 - y))
        chosen.add(near)
if not chosen:
    print("avoid: the failed route names no spare", file=sys.stderr)
    sys.exit(1)
for name in sorted(chosen):
    if name not in boxes:
        print(f"avoid: {name} is not in {boxes_path}", file=sys.stderr)
        sys.exit(1)
    print(name, *boxes[name])
print(f"avoid: {len(chosen)} spares give up their sites", file=sys.stderr)
