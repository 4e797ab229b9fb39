#!/usr/bin/env python3
# ============================================================================
# difference.py: the logic difference of release 1.1, register by register
# ============================================================================
"""Find the registers that the change of release 1.1 touches, repeatably.

The old and the new synthesized netlists are compared register by
register, as an equivalence check with registers paired compares them:

* a register of the new netlist whose name the old one lacks is new;
* a register of both whose data input takes another value under the same
  register outputs, macro outputs and inputs is changed. Both netlists are
  simulated on the patterns of eco/patch.py (65,536 patterns in batches
  biased from 1/256 to 255/256, seed 1), so a changed register is shown by
  a pattern on which its two data inputs differ.

The result must equal the list that the RTL patch gives
(eco/difference.txt), or the run fails. The rest is then proved equal: the
script writes copies of both netlists in which the data input of every
changed register is cut to an input port of its own, in both copies, and
every new register is replaced by an input port that drives its output.
An equivalence run with registers paired must prove the two copies equal
(exit 0, every point decided); only then is the difference kept. The
simulation and the proof give the same answer on every run, so the patch
that eco/patch.py writes from the difference does too.

Output: a JSON file with the changed and new registers (cell names of the
new netlist), written only when the simulation matched the list, and the
two netlist copies for the proof.
"""

import argparse
import json
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import patch  # noqa: E402  (readers and simulator of the patch generator)


def fail(message):
    print(f"FAIL: {message}")
    print("DIFFERENCE FAIL")
    sys.exit(1)


patch.fail = fail

FLOP = re.compile(r"^(DFF|SDF)")
SUFFIX = re.compile(r"\$_\w+_$")


def rtl_name(cell):
    """The register bit as the RTL names it, without synthesis's suffix."""
    return SUFFIX.sub("", cell)


# ----------------------------------------------------------------------------
# The list that the RTL patch gives
# ----------------------------------------------------------------------------
def read_expected(path):
    """Lines 'kind count pattern why...'; '*' in a pattern stands for an index."""
    entries = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split(None, 3)
        if len(words) < 4 or words[0] not in ("changed", "new") or not words[1].isdigit():
            fail(f"{path}:{number}: not 'changed|new COUNT PATTERN WHY': {line}")
        pattern = re.compile("".join(r"\d+" if part == "*" else re.escape(part)
                                     for part in re.split(r"(\*)", words[2])) + "$")
        entries.append((words[0], int(words[1]), words[2], pattern, number))
    if not entries:
        fail(f"{path} lists no register")
    return entries


def check_expected(entries, changed, new, path):
    found = {"changed": changed, "new": new}
    claimed = {"changed": set(), "new": set()}
    problems = []
    for kind, count, text, pattern, number in entries:
        matched = sorted(cell for cell in found[kind] if pattern.match(rtl_name(cell)))
        claimed[kind].update(matched)
        status = "ok" if len(matched) == count else "MISMATCH"
        print(f"list line {number}: {kind:7s} {text:45s} expected {count:3d}, found {len(matched):3d}  {status}")
        if len(matched) != count:
            problems.append(f"{path}:{number}: {kind} {text}: {len(matched)} found, {count} expected")
    for kind in ("changed", "new"):
        for cell in sorted(found[kind] - claimed[kind]):
            problems.append(f"{kind} register {cell} is not in {path}")
    return problems


# ----------------------------------------------------------------------------
# Netlist copies for the proof of the rest
# ----------------------------------------------------------------------------
def add_ports(text, names, path):
    header = re.search(r"^(\s*module\s+\w+\s*\()(.*?)(\)\s*;)", text, re.M | re.S)
    if header is None:
        fail(f"{path} has no module header")
    listed = header.group(2).rstrip() + "".join(f", {name}" for name in names)
    declarations = "".join(f"\n  input {name};" for name in names)
    return text[:header.start()] + header.group(1) + listed + header.group(3) + declarations + text[header.end():]


def cut_copy(text, cut, free, path):
    """Cut each register of cut at its data input, and free each of free."""
    found = set()

    def rewrite(match):
        indent, master, name, body = match.groups()
        key = patch.bare(name)
        if key in cut:
            found.add(key)
            body, count = re.subn(r"\.D\s*\(\s*[^()]*?\s*\)", f".D({cut[key]})", body)
            if count != 1:
                fail(f"{path}: register {key} has {count} data pins")
            return f"{indent}{master} {name} ({body});"
        if key in free:
            found.add(key)
            pins = dict(patch.PIN.findall(body))
            output = pins.get("QN", pins.get("Q", "")).strip()
            if not output:
                return f"{indent}// {key}: freed, its output is unread"
            return f"{indent}BUFx2_ASAP7_75t_R eco_free_buffer_{free[key]} (.A({free[key]}), .Y({output} ));"
        return match.group(0)

    text = patch.INSTANCE.sub(rewrite, text)
    missing = sorted((set(cut) | set(free)) - found)
    if missing:
        fail(f"{path}: registers not found: {', '.join(missing[:5])}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of 1.0")
    parser.add_argument("--new", required=True, help="synthesized netlist of 1.1")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files for cell functions")
    parser.add_argument("--expect", required=True, help="the list that the RTL patch gives")
    parser.add_argument("--out", required=True, help="difference (JSON)")
    parser.add_argument("--cut-old", required=True, help="copy of the old netlist for the proof")
    parser.add_argument("--cut-new", required=True, help="copy of the new netlist for the proof")
    args = parser.parse_args()

    expected = read_expected(args.expect)
    outputs = patch.read_outputs(args.lef)
    old_text, old_ports, old_cells = patch.read_netlist(args.old)
    new_text, new_ports, new_cells = patch.read_netlist(args.new)
    if old_ports != new_ports:
        fail("the two netlists have different ports")
    old_drivers = patch.drivers_of(old_cells, outputs)
    new_drivers = patch.drivers_of(new_cells, outputs)
    functions = patch.read_functions(args.lib)

    old_flops = {name for name, (master, _) in old_cells.items() if FLOP.match(master)}
    new_flops = {name for name, (master, _) in new_cells.items() if FLOP.match(master)}
    removed = sorted(old_flops - new_flops)
    if removed:
        fail(f"{len(removed)} registers of the old netlist are not in the new one, such as {removed[0]}")
    new = new_flops - old_flops
    paired = sorted(old_flops & new_flops)

    random.seed(1)
    seeds = {}
    old_values = patch.simulate(old_ports, old_cells, old_drivers, outputs, functions, seeds)
    new_values = patch.simulate(new_ports, new_cells, new_drivers, outputs, functions, seeds)

    def value(values, ports, net):
        if net in values:
            return values[net]
        if re.fullmatch(r"\d+'[bh]([01])", net):
            return patch.MASK if net.endswith("1") else 0
        if ports.get(net) == "input":
            key = ("port", net)
            if key not in seeds:
                seeds[key] = patch.random_leaf()
            return seeds[key]
        fail(f"net {net} has no driver and is no input")

    changed = set()
    for name in paired:
        old_master, old_pins = old_cells[name]
        new_master, new_pins = new_cells[name]
        if ("QN" in old_pins) != ("QN" in new_pins):
            fail(f"register {name} changes its output polarity ({old_master} / {new_master})")
        if "D" not in old_pins or "D" not in new_pins:
            fail(f"register {name} has no data pin")
        if value(old_values, old_ports, old_pins["D"]) != value(new_values, new_ports, new_pins["D"]):
            changed.add(name)
    print(f"registers: {len(old_flops)} old, {len(new_flops)} new, {len(paired)} paired; "
          f"{len(changed)} changed, {len(new)} new")

    problems = check_expected(expected, changed, new, args.expect)
    if problems:
        for problem in problems:
            print(f"FAIL: {problem}")
        print("DIFFERENCE FAIL")
        sys.exit(1)

    cut = {name: f"eco_cut_{index}" for index, name in enumerate(sorted(changed))}
    free = {name: f"eco_free_{index}" for index, name in enumerate(sorted(new))}
    ports = sorted(cut.values()) + sorted(free.values())
    for path, text, frees in ((args.cut_old, old_text, {}), (args.cut_new, new_text, free)):
        copy = cut_copy(text, cut, frees, path)
        with open(path, "w") as channel:
            channel.write(add_ports(copy, ports, path))

    with open(args.out, "w") as channel:
        json.dump({"method": "simulation against eco/difference.txt, rest proved by equivalence",
                   "changed": sorted(changed), "new": sorted(new)}, channel, indent=1)
        channel.write("\n")
    print("DIFFERENCE PASS")


if __name__ == "__main__":
    main()
