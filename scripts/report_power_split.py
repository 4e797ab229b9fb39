#!/usr/bin/env python3
# ============================================================================
# report_power_split.py: workload power by class, unit and clock
# ============================================================================

import argparse
import collections
import json
import re
import sys
from pathlib import Path

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
CLASSES = ["SRAM Liberty", "SRAM charge", "flip-flops", "clock buffers", "clock gates",
           "combinational", "hold buffers"]
KINDS = {"fakeram": "sram", "SDFH": "flop", "DFF": "flop", "ICG": "gate", "BUF": "buffer",
         "INV": "buffer", "CKINV": "buffer", "FILLER": "physical", "DECAP": "physical",
         "TAPCELL": "physical"}
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def fail(message):
    print(f"FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def kind(cell):
    return next((role for prefix, role in KINDS.items() if cell.startswith(prefix)), "logic")


def register(name):
    return re.sub(r"\[\d+\]", "[*]", re.sub(r"(\[\d+\])+$", "", name.split("$")[0]))


def unit(name):
    parts = register(name).split(".")
    index = next((i for i, part in enumerate(parts[:-1]) if part.startswith("u_")), None)
    return None if index is None else ".".join(parts[:index + 1])


def drive(cell):
    match = re.match(r"(\w+?)x(\d*)(?:p(\d+))?", cell)
    return (match.group(1), float(f"{match.group(2) or 0}.{match.group(3) or 0}")) if match else (cell, 0)


# ----------------------------------------------------------------------------
# Input files
# ----------------------------------------------------------------------------
def read_netlist(path):
    text = read_text(path)
    start = text.find(");", text.find("module "))
    if start < 0 or "endmodule" not in text:
        fail(f"{path}: no module header or endmodule")
    statement = re.compile(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
    cells = {}
    for number, part in enumerate(text[start + 2:].split(";")):
        part = part.strip()
        if not part or part == "endmodule" or part.startswith(("wire ", "input ", "output ")):
            continue
        match = statement.match(part)
        if not match:
            fail(f"{path}: statement {number} not parsed: {part[:80]}")
        pins = {pin: [n.strip().lstrip("\\") for n in net.strip().strip("{}").split(",") if n.strip()]
                for pin, net in connection.findall(match.group(3))}
        cells[match.group(2).lstrip("\\")] = (match.group(1), pins)
    return cells


def read_power(path):
    lines = read_text(path).splitlines()
    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    header = lines[0].split("\t") if lines else []
    if any(column not in header for column in columns):
        fail(f"{path}: header lacks one of {', '.join(columns)}")
    table = {}
    for number, line in enumerate(lines[1:], 2):
        row = dict(zip(header, line.split("\t")))
        try:
            if line.count("\t") != len(header) - 1:
                raise ValueError
            table[row["instance"]] = {c[:-2]: float(row[c]) * 1e3 for c in columns[2:]}
        except ValueError:
            fail(f"{path}:{number}: line not parsed: {line[:80]}")
    if not table:
        fail(f"{path}: no instances")
    return table


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    for number, line in enumerate(read_text(path).splitlines(), 1):
        match = pattern.match(line)
        if line.startswith("set ") and not match:
            fail(f"{path}:{number}: line not parsed: {line[:80]}")
        if match:
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = tuple(map(float, match.groups()[1:]))
    return activity


def read_figure(path, figure):
    try:
        value = json.loads(read_text(path)).get("figures", {}).get(figure)
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")
    if value is None:
        fail(f"{path}: no figure {figure}")
    return float(value)


# ----------------------------------------------------------------------------
# Clock network and units
# ----------------------------------------------------------------------------
def walk_clocks(roots, cells, loads):
    network, gates, sinks = {}, {}, {}
    queue = [(root, root, None) for root in roots]
    while queue:
        net, root, gate = queue.pop()
        for name, pin in loads.get(net, []):
            cell, pins = cells[name]
            if kind(cell) == "buffer" and name not in network:
                network[name] = (root, gate)
                queue.extend((out, root, gate) for out in pins.get("Y", []))
            elif kind(cell) == "gate" and pin == "CLK":
                gates[name] = {"root": root, "sinks": []}
                queue.extend((out, root, name) for out in pins.get("GCLK", []))
            elif kind(cell) in ("flop", "sram"):
                sinks[name] = (root, gate)
                if gate:
                    gates[gate]["sinks"].append(name)
    return network, gates, sinks


def assign_units(cells, driver, loads, network, gates):
    owner = {n: "clock tree" for n in network}
    owner.update({n: unit(n) for n, (c, _) in cells.items()
                  if kind(c) in ("flop", "sram", "gate") and unit(n)})
    for name, gate in gates.items():
        votes = collections.Counter(owner.get(sink, "top") for sink in gate["sinks"])
        owner.setdefault(name, votes.most_common(1)[0][0] if votes else "clock tree")

    # A register, gate or clock buffer ends a cone, and a loop adds nothing
    def cone(name, neighbours, memo):
        if name not in memo:
            memo[name] = found = set()
            for other in neighbours(name):
                found |= {owner[other]} if other in owner else cone(other, neighbours, memo)
            memo[name] = frozenset(found)
        return memo[name]

    def fanout(name):
        return [load for pin, nets in cells[name][1].items() if pin in OUTPUT_PINS
                for net in nets for load, _ in loads.get(net, [])]

    def fanin(name):
        return [driver[net] for pin, nets in cells[name][1].items() if pin not in OUTPUT_PINS
                for net in nets if net in driver]

    sys.setrecursionlimit(100000)
    share, forward, backward = {n: {u: 1.0} for n, u in owner.items()}, {}, {}
    for name, (cell, _) in cells.items():
        if name not in owner and kind(cell) != "physical":
            units = cone(name, fanout, forward) or cone(name, fanin, backward) or {"ports"}
            share[name] = {u: 1 / len(units) for u in units}
    return share


def table(out, title, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    out.append(f"\n{title}")
    for row in [header] + rows:
        out.append("  ".join(str(v).ljust(w) if i == 0 else str(v).rjust(w)
                             for i, (v, w) in enumerate(zip(row, widths))))


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Split the sign-off's workload power.")
    parser.add_argument("signoff", help="sign-off folder holding power/, activity/, report.json")
    parser.add_argument("netlist", help="final netlist of the build")
    parser.add_argument("--sram-charge", type=float, required=True, help="mW added to each SRAM")
    parser.add_argument("--clocks", default="clk_core,clk_cfg")
    parser.add_argument("--before", help="an earlier netlist of the build, for the repair's changes")
    parser.add_argument("--tolerance", type=float, default=0.1, help="mW")
    parser.add_argument("--out", help="report file to write")
    args = parser.parse_args()
    folder = Path(args.signoff)
    power = read_power(folder / "power" / "instances.tsv")
    activity = read_activity(folder / "activity" / "activity.tcl")
    reported = read_figure(folder / "report.json", "power_mw")
    cells = read_netlist(args.netlist)

    driver, loads = {}, collections.defaultdict(list)
    for name, (_, pins) in cells.items():
        for pin, net in ((p, net) for p, nets in pins.items() for net in nets):
            if pin in OUTPUT_PINS:
                driver[net] = name
            else:
                loads[net].append((name, pin))
    roots = args.clocks.split(",")
    if any(root not in activity or root not in loads for root in roots):
        fail(f"a clock of {roots} is missing from the activity or the netlist")
    network, gates, sinks = walk_clocks(roots, cells, loads)
    share = assign_units(cells, driver, loads, network, gates)
    logic = [n for n, (c, _) in cells.items() if kind(c) != "physical"]
    missing = [n for n in logic if n not in power] + [n for n in power if n not in cells]
    if missing:
        fail(f"{len(missing)} cells or power rows unmatched (first {missing[0]}); "
             "is this the netlist of that sign-off?")

    def per_cycle(pin, root):
        if pin not in activity:
            fail(f"no activity for pin {pin}")
        return activity[pin][0] / (activity[root][0] / 2)

    def parts(names):
        names = list(names)
        return [len(names)] + [f"{sum(power[n][c] for n in names):.3f}"
                               for c in ("internal", "switching", "total")]

    def category(name):
        if name in network:
            return "clock buffers"
        if re.fullmatch(r"hold\d+", name):
            return "hold buffers"
        roles = {"sram": "SRAM Liberty", "flop": "flip-flops", "gate": "clock gates"}
        return roles.get(kind(cells[name][0]), "combinational")

    # Classes and units
    liberty = sum(row["total"] for row in power.values())
    srams = [n for n in logic if kind(cells[n][0]) == "sram"]
    charge = args.sram_charge
    note = f"carries no SRAM charge, so {len(srams)} x {charge} mW is added here"
    if charge and abs(liberty - reported) <= args.tolerance:
        charge, note = 0.0, "already carries the SRAM charge"
    total = liberty + charge * len(srams)
    if abs(total - reported) > args.tolerance:
        fail(f"the split gives {total:.3f} mW, the sign-off's report.json {reported:.3f} mW")
    split = {c: [0, 0.0] for c in CLASSES}
    split["SRAM charge"] = [len(srams), charge * len(srams)]
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    for name in logic:
        label = category(name)
        split[label] = [split[label][0] + 1, split[label][1] + power[name]["total"]]
        for owner, part in share[name].items():
            by_unit[owner][label] += power[name]["total"] * part
            by_unit[owner]["SRAM charge"] += charge if label == "SRAM Liberty" else 0.0
    out = [f"Written by scripts/report_power_split.py from {folder} and {args.netlist}",
           f"Sign-off power {reported:.2f} mW. The instance table ({liberty:.2f} mW) {note}.",
           "Hold buffers are the cells that the repair stage named holdN."]
    rows = [[c, n, f"{w:.2f}", f"{100 * w / total:.1f}"] for c, (n, w) in split.items()]
    table(out, "Power by class", ["class", "cells", "mW", "%"],
          rows + [["total", len(logic), f"{total:.2f}", "100.0"]])
    ranked = sorted(by_unit.items(), key=lambda item: -sum(item[1].values()))
    table(out, "Power by unit in mW (logic split evenly among the units that its cone feeds)",
          ["unit"] + CLASSES + ["total"],
          [[u] + [f"{p[c]:.2f}" for c in CLASSES] + [f"{sum(p.values()):.2f}"] for u, p in ranked])

    # Flops clocked every cycle
    every = [n for n, (_, gate) in sinks.items() if not gate and kind(cells[n][0]) == "flop"]
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name in every:
        key, root = (register(name), sinks[name][0]), sinks[name][0]
        values = (1, power[name]["total"], per_cycle(f"{name}.D", root), per_cycle(f"{name}.QN", root))
        groups[key] = [a + b for a, b in zip(groups[key], values)]
    out += ["\nFlops clocked every cycle of {}: {}, {} mW internal, {} mW switching, {} mW".format(
        root, *parts(n for n in every if sinks[n][0] == root)) for root in roots]
    table(out, "Flops clocked every cycle by register (toggles a cycle, mean over the bits)",
          ["register", "clock", "flops", "mW", "D", "QN"],
          [[r, c, e[0], f"{e[1]:.3f}", f"{e[2] / e[0]:.3f}", f"{e[3] / e[0]:.3f}"]
           for (r, c), e in sorted(groups.items(), key=lambda item: -item[1][1])])

    # Clock gates
    groups = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0])
    enables = collections.defaultdict(list)
    for name, gate in gates.items():
        names = collections.Counter(register(s) for s in gate["sinks"])
        label = names.most_common(1)[0][0] if names else "(no sinks)"
        duty = activity.get(f"{name}.ENA", (0, None))[1]
        if duty is None:
            fail(f"no activity for pin {name}.ENA")
        pulses = per_cycle(f"{name}.GCLK", gate["root"]) / 2
        values = (1, len(gate["sinks"]), duty, pulses, power[name]["total"],
                  sum(power[s]["total"] for s in gate["sinks"]))
        groups[label] = [a + b for a, b in zip(groups[label], values)]
        enables[cells[name][1].get("ENA", [name])[0]].append(name)
    table(out, "Clock gates by the register of most of their sinks (duty and pulses a cycle: mean)",
          ["register", "gates", "sinks", "ENA duty", "pulses", "gates mW", "sinks mW"],
          [[r, e[0], e[1], f"{e[2] / e[0]:.3f}", f"{e[3] / e[0]:.3f}", f"{e[4]:.3f}", f"{e[5]:.3f}"]
           for r, e in sorted(groups.items(), key=lambda item: -item[1][4])])
    shared = [names for names in enables.values() if len(names) > 1]
    spare = [n for names in shared for n in sorted(names, key=lambda n: power[n]["total"])[1:]]
    duty = sum(activity[f"{n}.ENA"][1] for n in spare) / max(len(spare), 1)
    out.append("Gates on a shared enable net: {} on {} nets; all but the least of each: {}, "
               "{} mW internal, {} mW switching, {} mW, duty {:.3f}".format(
                   sum(map(len, shared)), len(shared), *parts(spare), duty))

    # Clock network
    def on_leaf(name):
        return [load for net in cells[name][1]["Y"] for load, _ in loads[net]
                if load in sinks or load in gates]

    rows, notes = [], []
    for root in roots:
        tree = [n for n, (r, gate) in network.items() if r == root and not gate]
        leaves = [n for n in tree if on_leaf(n)]
        rows += [[f"{root} tree above the gates"] + parts(tree),
                 [f"{root} leaf buffers of it"] + parts(leaves), [f"{root} buffers below gates"]
                 + parts(n for n, (r, gate) in network.items() if r == root and gate)]
        leaf_sinks = sum(len(on_leaf(n)) for n in leaves) or 1
        switching = sum(power[n]["switching"] for n in leaves) / leaf_sinks * 1e3
        notes.append(f"Leaf nets of {root}: {switching:.3f} uW switching a sink, {leaf_sinks} sinks")
    gated = [n for n, (_, gate) in sinks.items() if gate and kind(cells[n][0]) == "flop"]
    rows += [["clock gates"] + parts(gates), ["flops clocked every cycle"] + parts(every),
             ["flops behind a gate"] + parts(gated)]
    table(out, "Clock network in mW (a flop's clock pin is not separable from its internal power)",
          ["part", "cells", "internal", "switching", "total"], rows)
    out += notes

    # Repair
    def from_port(start):
        seen, stack = {start}, [start]
        while stack:
            for pin, nets in cells[stack.pop()][1].items():
                for net in nets if pin not in OUTPUT_PINS else []:
                    if net not in driver:
                        return True
                    if driver[net] not in seen and kind(cells[driver[net]][0]) in ("logic", "buffer"):
                        seen.add(driver[net])
                        stack.append(driver[net])
        return False

    holds = [n for n in logic if category(n) == "hold buffers"]
    rows = [["hold buffers on input port paths"] + parts(filter(from_port, holds))]
    if args.before:
        earlier = {n.lstrip("\\"): c for c, n in INSTANCE.findall(read_text(args.before))}
        upsized, extra = [], 0.0
        for name in logic:
            old, new = drive(earlier.get(name, "")), drive(cells[name][0])
            if old[0] == new[0] and new[1] > old[1]:
                upsized.append(name)
                extra += power[name]["internal"] * (1 - old[1] / new[1])
        rows += [["upsized"] + parts(upsized), ["hold buffers added"]
                 + parts(n for n in holds if n not in earlier)]
        out.append(f"\nInternal power of the cells upsized since {args.before} above their "
                   f"earlier drive: {extra:.3f} mW")
    table(out, "Repair in mW", ["cells", "count", "internal", "switching", "total"], rows)

    text = "\n".join(out) + "\n"
    print(text, end="")
    if args.out:
        Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
