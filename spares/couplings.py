#!/usr/bin/env python3
"""Tie nets that couple onto the paths that lost setup slack.

Compares the setup groups of two measurements (3.1's and 3.2's
groups.txt), takes every group that lost more than --loss ps, and lists
the tie nets of 3.2's SPEF that couple onto a net of those groups' paths
(tight.csv of 3.2), with the coupling in fF. The clusters named are those
to move or remove (spares/adjust.csv).
"""
import argparse
import collections
import csv
import re
import sys


def groups(path):
    out = {}
    for line in open(path):
        if line.startswith("#"):
            continue
        m = re.match(r"\s*(-?[\d.]+)\s+(\d+)\s+(.*)$", line)
        if not m:
            sys.exit(f"couplings: unparsed line in {path}: {line.strip()}")
        out[m.group(3)] = float(m.group(1))
    return out


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--before", required=True)
    ap.add_argument("--after", required=True)
    ap.add_argument("--tight", required=True)
    ap.add_argument("--spef", required=True)
    ap.add_argument("--loss", type=float, default=1.0)
    args = ap.parse_args()

    before, after = groups(args.before), groups(args.after)
    lost = {g: after[g] - before[g] for g in after if g in before and after[g] - before[g] < -args.loss}
    for g, d in sorted(lost.items(), key=lambda x: x[1]):
        print(f"lost {d:+.1f} ps: {g} ({before[g]:.1f} -> {after[g]:.1f})")
    if not lost:
        print("couplings: no group lost more than %.1f ps" % args.loss)
        return
    insts = set()
    with open(args.tight) as f:
        for r in csv.DictReader(f):
            if r["group"] in lost and float(r["slack_ps"]) < before[r["group"]]:
                insts.add(r["instance"].replace("\\", ""))

    names, conns, coupling = {}, collections.defaultdict(set), collections.defaultdict(float)
    cur, sect = None, None
    with open(args.spef) as f:
        for line in f:
            if line.startswith("*NAME_MAP"):
                sect = "map"
                continue
            if sect == "map":
                if line.startswith("*") and line[1:2].isdigit():
                    k, v = line.split(None, 1)
                    names[k] = v.strip().replace("\\", "")
                    continue
                if not line.strip():
                    continue
                sect = None
            if line.startswith("*D_NET"):
                cur = names.get(line.split()[1], line.split()[1])
                sect = "net"
            elif line.startswith("*CONN"):
                sect = "conn"
            elif line.startswith("*CAP"):
                sect = "cap"
            elif line.startswith("*RES"):
                sect = "res"
            elif line.startswith("*END"):
                cur = None
            elif sect == "conn" and line.startswith("*I"):
                inst = line.split()[1].rsplit(":", 1)[0]
                conns[cur].add(names.get(inst, inst))
            elif sect == "cap" and cur and re.match(r"spare_c\d+_tie", cur):
                q = line.split()
                if len(q) == 4:
                    other = q[2].rsplit(":", 1)[0]
                    coupling[(cur, names.get(other, other))] += float(q[3]) * 1000
    if not names or not conns:
        sys.exit("couplings: nothing read from " + args.spef)
    found = collections.defaultdict(float)
    for (tie, victim), cap in coupling.items():
        if conns.get(victim, set()) & insts:
            found[(tie, victim)] += cap
    for (tie, victim), cap in sorted(found.items(), key=lambda x: -x[1]):
        print(f"couples {cap:.3f} fF: {tie} onto {victim}")
    if not found:
        print("couplings: no tie net couples onto those paths")


if __name__ == "__main__":
    main()
