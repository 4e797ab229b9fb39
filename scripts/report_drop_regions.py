#!/usr/bin/env python3
# ============================================================================
# report_drop_regions.py: worst static drop by floorplan region
# ============================================================================
"""Worst drop of each rail by region, from the sign-off ir check's per-pin
voltages (ir/VDD.voltage.csv, ir/VSS.voltage.csv) and the final DEF.

Regions follow the floorplan of 2.0 and 3.0: the bank macros' columns give
the west strip (west of the first bank), the east strip (east of the last),
the bank rows (over the macros' rows), the pair channels (between the A and
B macros of each pair, in the bank rows), the lane corridor (between the
rows) and the north and south insets (beyond the rows).

Usage: report_drop_regions.py FINAL.def IR_FOLDER [NOMINAL_V]
"""

import csv
import re
import sys


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) < 3:
        fail("usage: report_drop_regions.py FINAL.def IR_FOLDER [NOMINAL_V]")
    def_path, folder = sys.argv[1], sys.argv[2]
    nominal = float(sys.argv[3]) if len(sys.argv) > 3 else 0.7
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    width, height = 16.72, 42.0  # fakeram_256x64, from its LEF
    banks = {}
    for bank, side, x, y in re.findall(
            r"g_bank\\\[(\d+)\\\]\.u_sram_([ab])\.u_macro fakeram_256x64 \+ \w+ \( (\d+) (\d+) \)", text):
        banks[(int(bank), side)] = (int(x) / units, int(y) / units)
    if len(banks) != 16:
        fail(f"{len(banks)} bank macros found in {def_path}, 16 expected")
    xs = [x for x, _ in banks.values()]
    ys = sorted({y for _, y in banks.values()})
    if len(ys) != 2:
        fail("the bank macros do not stand in two rows")
    west, east = min(xs), max(xs) + width
    south_row, north_row = (ys[0], ys[0] + height), (ys[1], ys[1] + height)
    channels = []
    for bank in range(4):
        a, b = banks[(bank, "a")][0], banks[(bank, "b")][0]
        channels.append((f"pair channel {bank}", min(a, b) + width, max(a, b)))

    def region(x, y):
        if x < west:
            return "west strip"
        if x > east:
            return "east strip"
        in_row = south_row[0] <= y <= south_row[1] or north_row[0] <= y <= north_row[1]
        for name, x0, x1 in channels:
            if in_row and x0 <= x < x1:
                return name
        if y < south_row[0]:
            return "south inset"
        if y > north_row[1]:
            return "north inset"
        if south_row[1] < y < north_row[0]:
            return "lane corridor"
        return "bank rows"

    for net, level in (("VDD", nominal), ("VSS", 0.0)):
        worst = {}
        path = f"{folder}/{net}.voltage.csv"
        rows = 0
        for row in csv.DictReader(open(path)):
            x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            drop = abs(level - volts) / nominal * 100
            name = region(x, y)
            rows += 1
            if drop > worst.get(name, (-1.0,))[0]:
                worst[name] = (drop, x, y)
        if rows == 0:
            fail(f"{path} holds no voltage")
        for name in sorted(worst):
            drop, x, y = worst[name]
            print(f"{net}  {name:16s}  {drop:5.2f}%  at ({x:.1f}, {y:.1f})")


if __name__ == "__main__":
    main()
