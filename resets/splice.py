#!/usr/bin/env python3
"""Puts the routed nets of release 3.3 into the DEF of its edits.

--edits: DEF written after the edits (touched nets without wiring);
--routed: DEF of the routing session, whose only regular wiring is that of
the touched nets; --start: 3.2's final DEF; --nets: the touched nets, one a
line. Every other net of the result must equal 3.2's word for word. Vias
that the router defined are added. Fails on a touched net that is missing,
or has two pins or more and no wiring, and on any other change.
"""
import argparse
import re
import sys


def fail(text):
    print(f"splice: FAIL: {text}")
    sys.exit(1)


def section(text, name, path):
    found = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not found:
        fail(f"{path}: no {name} section")
    return found


def items(body):
    table = {}
    order = []
    for chunk in re.split(r"(?m)^(?=\s*- )", body):
        if chunk.strip():
            name = chunk.split()[1]
            table[name] = chunk
            order.append(name)
    return table, order


def pins(chunk):
    return len(re.findall(r"\( \S+ \S+ \)", chunk.split("+")[0]))


def main():
    ap = argparse.ArgumentParser()
    for key in ("edits", "routed", "start", "nets", "out"):
        ap.add_argument("--" + key, required=True)
    args = ap.parse_args()

    texts = {key: open(getattr(args, key)).read() for key in ("edits", "routed", "start")}
    touched = [line.strip() for line in open(args.nets) if line.strip()]
    if not touched:
        fail(f"{args.nets} lists no net")
    nets_edit = section(texts["edits"], "NETS", args.edits)
    nets, order = items(nets_edit.group(2))
    routed, _ = items(section(texts["routed"], "NETS", args.routed).group(2))
    start, _ = items(section(texts["start"], "NETS", args.start).group(2))

    wired = [n for n in routed if "+ ROUTED" in routed[n]]
    stray = sorted(set(wired) - set(touched))
    if stray:
        fail(f"{len(stray)} nets wired in the routed DEF are not touched, such as {stray[0]}")
    for name in touched:
        if name not in nets or name not in routed:
            fail(f"touched net {name} is missing from the edits' or the routed DEF")
        if "+ ROUTED" not in routed[name] and pins(routed[name]) > 1:
            fail(f"touched net {name} has {pins(routed[name])} pins and no wiring")
        nets[name] = routed[name]
    made = [n for n in order if n not in start]
    if set(made) - set(touched):
        fail(f"net {sorted(set(made) - set(touched))[0]} is new and not touched")
    for name, chunk in start.items():
        if name in touched:
            continue
        if nets.get(name) != chunk:
            fail(f"net {name} of 3.2 differs in the DEF of the edits")

    vias_edit = section(texts["edits"], "VIAS", args.edits)
    vias, _ = items(vias_edit.group(2))
    routed_vias, routed_order = items(section(texts["routed"], "VIAS", args.routed).group(2))
    for name in routed_order:
        if name in vias and vias[name] != routed_vias[name]:
            fail(f"via {name} differs between the two DEFs")
    added = [v for v in routed_order if v not in vias]

    text = texts["edits"]
    via_text = (f"VIAS {len(vias) + len(added)} ;\n" + vias_edit.group(2)
                + "".join(routed_vias[v] for v in added) + "END VIAS\n")
    net_text = f"NETS {len(order)} ;\n" + "".join(nets[n] for n in order) + "END NETS\n"
    result = (text[:vias_edit.start()] + via_text + text[vias_edit.end():nets_edit.start()]
              + net_text + text[nets_edit.end():])
    with open(args.out, "w") as f:
        f.write(result)
    print(f"splice: {len(touched)} touched nets spliced ({len(made)} new), {len(added)} vias added, "
          f"{len(start) - len(set(touched) & set(start))} nets of 3.2 equal word for word")


if __name__ == "__main__":
    main()
