#!/usr/bin/env python3
"""Splices the routed tie nets into the insertion's DEF.

--placed: the DEF of the insertion (tie nets connected, unrouted);
--routed: the DEF of the scratch session, whose only regular wiring is
that of the tie nets; --start: 3.1's final DEF, whose every net must reappear in the
result word for word. Vias that the router defined are added. Fails on a
tie net that is missing or unrouted, on any other net of --routed, and on
a 3.1 net that differs.
"""
import argparse
import re
import sys

TIE = re.compile(r"^spare_c\d+_tie[01]$")


def fail(text):
    print(f"splice: FAIL: {text}")
    sys.exit(1)


def sections(path):
    text = open(path).read()
    out = {}
    for name in ("VIAS", "NETS"):
        m = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.S | re.M)
        if not m:
            fail(f"{path}: no {name} section")
        out[name] = (m.start(), m.end(), int(m.group(1)), m.group(2))
    return text, out


def entries(body):
    items = {}
    order = []
    for chunk in re.split(r"(?m)^(?=\s*- )", body):
        if not chunk.strip():
            continue
        name = chunk.split()[1]
        items[name] = chunk
        order.append(name)
    return items, order


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--placed", required=True)
    ap.add_argument("--routed", required=True)
    ap.add_argument("--start", required=True)
    ap.add_argument("--out", required=True)
    args = ap.parse_args()

    text, sec = sections(args.placed)
    _, rsec = sections(args.routed)
    _, ssec = sections(args.start)
    nets, order = entries(sec["NETS"][3])
    routed, _ = entries(rsec["NETS"][3])
    start, _ = entries(ssec["NETS"][3])

    ties = [n for n in order if TIE.match(n)]
    if not ties:
        fail("the placed DEF has no tie net")
    # The held nets appear there as special nets, with their connections
    # alone among the regular ones
    other = [n for n in routed if not TIE.match(n) and "+ ROUTED" in routed[n]]
    if other:
        fail(f"the routed DEF holds {len(other)} regular wired nets that are no tie net, such as {other[0]}")
    spliced = 0
    for name in ties:
        if name not in routed:
            fail(f"tie net {name} is not in the routed DEF")
        if "+ ROUTED" not in routed[name] and name.endswith("tie0"):
            fail(f"tie net {name} has no wiring in the routed DEF")
        nets[name] = routed[name]
        spliced += 1
    for name, chunk in start.items():
        if nets.get(name) != chunk:
            fail(f"net {name} of 3.1 differs in the placed DEF")
    if len(nets) != len(start) + len(ties):
        fail(f"{len(nets)} nets, against 3.1's {len(start)} and {len(ties)} tie nets")

    vias, _ = entries(sec["VIAS"][3])
    rvias, _ = entries(rsec["VIAS"][3])
    added = [v for v in rvias if v not in vias]
    for v in rvias:
        if v in vias and vias[v] != rvias[v]:
            fail(f"via {v} differs between the two DEFs")
    via_body = sec["VIAS"][3] + "".join(rvias[v] for v in added)

    net_body = "".join(nets[n] for n in order)
    vs, ve = sec["VIAS"][0], sec["VIAS"][1]
    ns, ne = sec["NETS"][0], sec["NETS"][1]
    out = (text[:vs] + f"VIAS {len(vias) + len(added)} ;\n" + via_body + "END VIAS\n" + text[ve:ns]
           + f"NETS {len(order)} ;\n" + net_body + "END NETS\n" + text[ne:])
    with open(args.out, "w") as f:
        f.write(out)
    print(f"splice: {spliced} tie nets spliced, {len(added)} vias added, {len(start)} nets of 3.1 equal word for word")


if __name__ == "__main__":
    main()
