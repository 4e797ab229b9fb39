#!/usr/bin/env python3
"""Marks for the layout picture of 3.2: every spare cell as a magenta
square and every cluster's grid point as a white ring, in ImageMagick's
drawing language, for a picture of the die alone WIDTH x HEIGHT pixels."""
import csv
import re
import sys

cells_path, clusters_path, def_path, width, height = sys.argv[1:6]
width, height = int(width), int(height)
die = None
with open(def_path) as f:
    for line in f:
        if line.startswith("DIEAREA"):
            die = [int(v) / 1000 for v in re.findall(r"-?\d+", line)]
            break
if not die:
    sys.exit("picture marks: no DIEAREA in " + def_path)
x0, y0, x1, y1 = die[0], die[1], die[-2], die[-1]


def px(x, y):
    return (x - x0) / (x1 - x0) * width, height - (y - y0) / (y1 - y0) * height


print("fill magenta stroke none")
with open(cells_path) as f:
    for r in csv.DictReader(f):
        u, v = px(float(r["x_um"]), float(r["y_um"]))
        print(f"rectangle {u - 3:.0f},{v - 3:.0f} {u + 3:.0f},{v + 3:.0f}")
print("fill none stroke white stroke-width 3")
with open(clusters_path) as f:
    for r in csv.DictReader(f):
        u, v = px(float(r["grid_x_um"]), float(r["grid_y_um"]))
        print(f"circle {u:.0f},{v:.0f} {u + 14:.0f},{v:.0f}")
