#!/usr/bin/env python3
"""Cluster grid and cell list of the spare set (specification, section 21).

Reads the start layout's DEF, the macro LEF, the tight-path cells of the
measurement (tight.csv), spares/mix.csv and spares/adjust.csv, and writes
clusters.csv and cells.csv into --out.

Clusters stand at the centres of PITCH squares over the core. A square with
fewer than --min-cells logic cells gets none. Where the macro rows break the
grid, the logic cell farthest from every cluster gets a cluster of its own
until every cell is within --reach um, and clock gates go to the clusters
nearest the cells farthest from one until each is within --reach-icg um. A square holding --tight-cells
or more cells of setup paths under the measurement's margin is tight: its
logic spares are SLVT, and one holding twice that gets two clusters, PITCH/2
apart in x. A centre inside a macro or its margin moves to the nearest logic
cell of its square. Every second square (checkerboard) holds a clock gate.
"""
import argparse
import csv
import math
import re
import sys

import numpy
from collections import Counter, defaultdict

FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
UNIT = re.compile(r"^(u_[a-z_]+|g_lane|g_bank)")
LOGIC_TYPES = {"inv", "buf2", "buf4", "nand2", "nor2", "and2", "or2", "ao22", "oai22", "xor2", "xnor2"}


def fail(text):
    print(f"plan: FAIL: {text}")
    sys.exit(1)


def read_def(path):
    comps, rows = [], []
    die = None
    in_comps = False
    pending = None
    with open(path) as f:
        for line in f:
            if line.startswith("DIEAREA"):
                nums = [int(v) for v in re.findall(r"-?\d+", line)]
                die = nums
            elif line.startswith("ROW "):
                m = re.match(r"ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", line)
                if not m:
                    fail(f"unparsed row: {line.strip()}")
                x, y, n, step = map(int, m.groups())
                rows.append((x, y, x + n * step))
            elif line.startswith("COMPONENTS"):
                in_comps = True
            elif line.startswith("END COMPONENTS"):
                in_comps = False
            elif in_comps:
                if line.lstrip().startswith("- "):
                    parts = line.split()
                    pending = [parts[1], parts[2]]
                m = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", line)
                if m and pending:
                    comps.append((pending[0].replace("\\", ""), pending[1], int(m.group(2)), int(m.group(3))))
                    pending = None
    if die is None or not rows or not comps:
        fail(f"{path}: no die area, rows or components")
    return die, rows, comps


def macro_size(lef, name):
    text = open(lef).read()
    m = re.search(rf"MACRO {name}\b.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S)
    if not m:
        fail(f"{lef}: no size for {name}")
    return float(m.group(1)), float(m.group(2))


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--def", dest="def_path", required=True)
    ap.add_argument("--macro-lef", required=True)
    ap.add_argument("--macro", default="fakeram_256x64")
    ap.add_argument("--tight", required=True)
    ap.add_argument("--mix", required=True)
    ap.add_argument("--adjust", required=True)
    ap.add_argument("--out", required=True)
    ap.add_argument("--pitch", type=float, default=20.0)
    ap.add_argument("--min-cells", type=int, default=200)
    ap.add_argument("--tight-cells", type=int, default=40)
    ap.add_argument("--macro-margin", type=float, default=3.0)
    ap.add_argument("--merge-um", type=float, default=8.0)
    ap.add_argument("--reach", type=float, default=21.0)
    ap.add_argument("--reach-icg", type=float, default=29.0)
    ap.add_argument("--logic-flavour", default="L")
    ap.add_argument("--tight-flavour", default="SL")
    ap.add_argument("--fixed-flavour", default="L")
    args = ap.parse_args()

    die, rows, comps = read_def(args.def_path)
    dbu = 1000.0
    cx0 = min(r[0] for r in rows) / dbu
    cy0 = min(r[1] for r in rows) / dbu
    cx1 = max(r[2] for r in rows) / dbu
    cy1 = (max(r[1] for r in rows) + 270) / dbu
    mw, mh = macro_size(args.macro_lef, args.macro)

    macros, logic, registers = [], [], []
    for name, master, x, y in comps:
        if master == args.macro:
            macros.append((x / dbu, y / dbu, x / dbu + mw, y / dbu + mh))
        elif FILL.match(master):
            continue
        else:
            logic.append((x / dbu, y / dbu))
            if master.startswith("SDFH") or master.startswith("DFF"):
                registers.append((name, x / dbu, y / dbu))
    if len(macros) == 0 or not logic:
        fail("no macros or no logic cells in the start DEF")

    tight = {}
    with open(args.tight) as f:
        for r in csv.DictReader(f):
            tight[r["instance"]] = (float(r["x_um"]), float(r["y_um"]))
    if not tight:
        fail(f"{args.tight}: no tight cells")

    mix = defaultdict(list)
    with open(args.mix) as f:
        for r in csv.DictReader(f):
            mix[r["kind"]].append((r["type"], r["cell"], int(r["count"])))
    if set(mix) != {"standard", "flop"}:
        fail(f"{args.mix}: kinds {sorted(mix)}")

    adjust = {}
    with open(args.adjust) as f:
        for r in csv.DictReader(line for line in f if not line.startswith("#")):
            adjust[r["cluster"]] = (r["action"], float(r["dx_um"] or 0), float(r["dy_um"] or 0), r["reason"])

    p = args.pitch
    nx = math.ceil((cx1 - cx0) / p)
    ny = math.ceil((cy1 - cy0) / p)

    def square(x, y):
        return (min(nx - 1, max(0, int((x - cx0) // p))), min(ny - 1, max(0, int((y - cy0) // p))))

    def in_macro(x, y, margin):
        return any(a - margin <= x <= c + margin and b - margin <= y <= d + margin for a, b, c, d in macros)

    cells_in = defaultdict(list)
    for x, y in logic:
        cells_in[square(x, y)].append((x, y))
    tight_in = Counter(square(x, y) for x, y in tight.values())
    units_in = defaultdict(Counter)
    for name, x, y in registers:
        m = UNIT.match(name)
        if m:
            units_in[square(x, y)][m.group(1)] += 1

    def snap(x, y, sq):
        if not in_macro(x, y, args.macro_margin):
            return x, y
        for margin in (args.macro_margin, 0.0):
            best = min((c for c in cells_in[sq] if not in_macro(c[0], c[1], margin)),
                       key=lambda c: abs(c[0] - x) + abs(c[1] - y), default=None)
            if best is not None:
                return best
        return None

    clusters = []
    for j in range(ny):
        for i in range(nx):
            sq = (i, j)
            if len(cells_in[sq]) < args.min_cells:
                continue
            x = cx0 + (i + 0.5) * p
            y = cy0 + (j + 0.5) * p
            n_tight = tight_in[sq]
            points = [(x, y)]
            if n_tight >= 2 * args.tight_cells:
                points = [(x - p / 4, y), (x + p / 4, y)]
            for k, (px, py) in enumerate(points):
                px = min(max(px, cx0 + 1.0), cx1 - 2.0)
                py = min(max(py, cy0 + 0.5), cy1 - 0.5)
                point = snap(px, py, sq)
                if point is None:
                    print(f"plan: square {sq} has no logic cell clear of the macros, and no cluster")
                    continue
                px, py = point
                if any(abs(c["x"] - px) + abs(c["y"] - py) < args.merge_um for c in clusters):
                    print(f"plan: square {sq} point {k} falls within {args.merge_um} um of another cluster, and is left out")
                    continue
                unit = units_in[sq].most_common(1)[0][0] if units_in[sq] else ""
                clusters.append(dict(square=sq, x=px, y=py, tight=int(n_tight >= args.tight_cells),
                                     icg=int((i + j) % 2 == 0 and k == 0), unit=unit, kind="standard"))
    # Cells out of reach get a cluster of their own: the farthest cell first
    def distances(points):
        p_xy = numpy.array(points)
        return numpy.min(numpy.abs(cells_xy[:, None, 0] - p_xy[None, :, 0])
                         + numpy.abs(cells_xy[:, None, 1] - p_xy[None, :, 1]), axis=1)
    logic_clear = [c for c in logic if not in_macro(c[0], c[1], 0.0)]
    cells_xy = numpy.array(logic_clear)
    while True:
        far = distances([(c["x"], c["y"]) for c in clusters])
        n = int(numpy.argmax(far))
        if far[n] <= args.reach:
            break
        x, y = logic_clear[n]
        sq = square(x, y)
        unit = units_in[sq].most_common(1)[0][0] if units_in[sq] else ""
        print(f"plan: a cell at ({x:.1f}, {y:.1f}) lies {far[n]:.1f} um from every cluster, and gets one")
        clusters.append(dict(square=sq, x=x, y=y, tight=int(tight_in[sq] >= args.tight_cells), icg=0,
                             unit=unit, kind="standard"))
    # Clock gates: the checkerboard, and the cluster nearest to the farthest cell
    while True:
        far = distances([(c["x"], c["y"]) for c in clusters if c["icg"]])
        n = int(numpy.argmax(far))
        if far[n] <= args.reach_icg:
            break
        x, y = logic_clear[n]
        best = min((c for c in clusters if not c["icg"]), key=lambda c: abs(c["x"] - x) + abs(c["y"] - y))
        best["icg"] = 1
    clusters.sort(key=lambda c: (round(c["y"] / args.pitch), c["x"]))
    for n, c in enumerate(clusters):
        c["name"] = f"c{n:02d}"

    # Flop-rich clusters: nearest to the registers of each unit named below
    def nearest_counts(pattern):
        counts = Counter()
        for name, x, y in registers:
            if re.match(pattern, name):
                best = min(clusters, key=lambda c: abs(c["x"] - x) + abs(c["y"] - y))
                counts[best["name"]] += 1
        return counts
    rich = [("u_site_generator", r"^u_site_generator\.", 2),
            ("u_edge_fit tag stages", r"^u_edge_fit\.stage_tag_q", 2),
            ("u_result_packer", r"^u_result_packer\.", 1),
            ("u_cfg_bridge", r"^u_cfg_bridge\.", 1),
            ("u_regs (clk_cfg)", r"^u_regs\.", 1)]
    by_name = {c["name"]: c for c in clusters}
    for label, pattern, count in rich:
        chosen = 0
        for name, _ in nearest_counts(pattern).most_common():
            if by_name[name]["kind"] == "flop":
                continue
            by_name[name]["kind"] = "flop"
            by_name[name]["rich_for"] = label
            chosen += 1
            if chosen == count:
                break
        if chosen < count:
            fail(f"no cluster left for the flop-rich set of {label}")

    # Moves and removals after the timing reading of a stage run
    kept = []
    for c in clusters:
        if c["name"] in adjust:
            action, dx, dy, reason = adjust[c["name"]]
            if action == "remove":
                continue
            if action != "move":
                fail(f"adjust: unknown action {action}")
            c["x"] += dx
            c["y"] += dy
        kept.append(c)
    unknown = set(adjust) - set(by_name)
    if unknown:
        fail(f"adjust names unknown clusters {sorted(unknown)}")

    with open(f"{args.out}/clusters.csv", "w", newline="") as f:
        w = csv.writer(f)
        w.writerow(["cluster", "kind", "tight", "grid_x_um", "grid_y_um", "unit", "icg", "rich_for"])
        for c in kept:
            w.writerow([c["name"], c["kind"], c["tight"], f"{c['x']:.3f}", f"{c['y']:.3f}", c["unit"],
                        c["icg"], c.get("rich_for", "")])
    total = Counter()
    with open(f"{args.out}/cells.csv", "w", newline="") as f:
        w = csv.writer(f)
        w.writerow(["instance", "cell", "type", "flavour", "cluster", "unit", "x_um", "y_um"])
        for c in kept:
            entries = list(mix[c["kind"]])
            if c["icg"]:
                entries.append(("icg", "ICGx1", 1))
            entries += [("tielo", "TIELOx1", 1), ("tiehi", "TIEHIx1", 1)]
            for typ, cell, count in entries:
                if typ in LOGIC_TYPES:
                    flavour = args.tight_flavour if c["tight"] else args.logic_flavour
                else:
                    flavour = args.fixed_flavour
                for k in range(count):
                    inst = f"spare_{c['name']}_{typ}" if typ in ("tielo", "tiehi") else f"spare_{c['name']}_{typ}_{k}"
                    w.writerow([inst, f"{cell}_ASAP7_75t_{flavour}", typ, flavour, c["name"], c["unit"],
                                f"{c['x']:.3f}", f"{c['y']:.3f}"])
                    total[(cell, flavour)] += 1
    print(f"plan: {len(kept)} clusters ({sum(c['kind'] == 'flop' for c in kept)} flop-rich, "
          f"{sum(c['tight'] for c in kept)} tight, {sum(c['icg'] for c in kept)} with a clock gate), "
          f"{sum(total.values())} cells, {len(clusters) - len(kept)} removed by adjust.csv")
    for (cell, flavour), n in sorted(total.items()):
        print(f"  {cell}_{flavour}: {n}")


if __name__ == "__main__":
    main()
