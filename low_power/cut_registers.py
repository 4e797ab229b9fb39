#!/usr/bin/env python3
# ============================================================================
# cut_registers.py: netlist copies for the proof of 3.1 against 3.0
# ============================================================================
"""Write copies of the synthesized netlists of 3.0 and 3.1 for a proof with
registers paired.

Release 3.1 loads the crossbar's read-data registers only in the cycle after
their bank was read or the halves swap, so their next state differs from
3.0's where the macro output is free, and two registers that drive that
enable (read_q, half_q) are new. Every register matched by a --cut pattern
is replaced in both copies by an input port of its own that drives its
output net, so the rest of both netlists reads the same free values; every
register matched by a --new-registers pattern must exist in 3.1 alone and is
removed from its copy the same way (both copies get every port). The run fails unless each pattern matches the
count given with it, in each netlist where it must, and unless each cut
register has the same output pin (Q or QN) in both.
"""

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
import patch  # noqa: E402  (netlist reader of the 1.1 patch generator)

SUFFIX = re.compile(r"\$_\w+_$")
FLOP = re.compile(r"^(DFF|SDF)")


def fail(message):
    print(f"FAIL: {message}")
    print("CUT FAIL")
    sys.exit(1)


def pattern_counts(values):
    counts = []
    for value in values:
        pattern, _, number = value.rpartition("=")
        if not pattern or not number.isdigit():
            fail(f"pattern {value!r} is not PATTERN=COUNT")
        counts.append((pattern, int(number)))
    return counts


def registers(text, path):
    found = {}
    for _, master, name, body in patch.INSTANCE.findall(text):
        if FLOP.match(master):
            pins = dict(patch.PIN.findall(body))
            output = "QN" if "QN" in pins else "Q" if "Q" in pins else None
            if output is None:
                fail(f"{path}: register {name} has no output pin")
            found[SUFFIX.sub("", patch.bare(name))] = output
    if not found:
        fail(f"{path}: no register found")
    return found


def select(names, counts, path):
    chosen = set()
    for pattern, number in counts:
        matched = {name for name in names if fnmatch.fnmatchcase(name, pattern)}
        if len(matched) != number:
            fail(f"{path}: {pattern} matches {len(matched)} registers, not {number}")
        chosen |= matched
    return chosen


def port_name(name):
    return "cut_" + re.sub(r"\W", "_", name)


def cut_copy(text, chosen, ports, path):
    done = set()

    def rewrite(match):
        indent, master, name, body = match.groups()
        key = SUFFIX.sub("", patch.bare(name))
        if key not in chosen or not FLOP.match(master):
            return match.group(0)
        done.add(key)
        pins = dict(patch.PIN.findall(body))
        output = pins.get("QN", pins.get("Q", "")).strip()
        if not output:
            return f"{indent}// {key}: cut, its output is unread"
        return f"{indent}BUFx2_ASAP7_75t_R {port_name(key)}_buffer (.A({port_name(key)}), .Y({output} ));"

    text = patch.INSTANCE.sub(rewrite, text)
    if done != chosen:
        fail(f"{path}: {len(chosen - done)} registers were not cut")
    header = re.search(r"^(\s*module\s+\w+\s*\()(.*?)(\)\s*;)", text, re.M | re.S)
    if header is None:
        fail(f"{path} has no module header")
    listed = header.group(2).rstrip() + "".join(f", {port}" for port in ports)
    declarations = "".join(f"\n  input {port};" for port in ports)
    return text[:header.start()] + header.group(1) + listed + header.group(3) + declarations + text[header.end():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of 3.0")
    parser.add_argument("--new", required=True, help="synthesized netlist of 3.1")
    parser.add_argument("--cut", nargs="+", required=True, help="PATTERN=COUNT, cut in both")
    parser.add_argument("--new-registers", nargs="*", default=[], help="PATTERN=COUNT, in 3.1 alone")
    parser.add_argument("--cut-old", required=True, help="copy of the 3.0 netlist for the proof")
    parser.add_argument("--cut-new", required=True, help="copy of the 3.1 netlist for the proof")
    args = parser.parse_args()

    cut = pattern_counts(args.cut)
    new_counts = pattern_counts(args.new_registers)
    old_text = open(args.old).read()
    new_text = open(args.new).read()
    old_registers = registers(old_text, args.old)
    new_registers = registers(new_text, args.new)

    old_cut = select(old_registers, cut, args.old)
    new_cut = select(new_registers, cut, args.new)
    if old_cut != new_cut:
        fail(f"the cut registers differ: {sorted(old_cut ^ new_cut)[:5]}")
    for name in old_cut:
        if old_registers[name] != new_registers[name]:
            fail(f"register {name} has output {old_registers[name]} in 3.0 and {new_registers[name]} in 3.1")
    added = select(new_registers, new_counts, args.new)
    if added & set(old_registers):
        fail(f"registers given as new are in 3.0: {sorted(added & set(old_registers))[:5]}")
    unmatched = sorted(set(new_registers) - set(old_registers) - added)
    if unmatched:
        fail(f"{len(unmatched)} registers of 3.1 are not in 3.0 and not listed, such as {unmatched[0]}")
    removed = sorted(set(old_registers) - set(new_registers))
    if removed:
        fail(f"{len(removed)} registers of 3.0 are not in 3.1, such as {removed[0]}")

    # Both copies get every port, so that their port lists agree.
    ports = sorted(port_name(name) for name in new_cut | added)
    with open(args.cut_old, "w") as channel:
        channel.write(cut_copy(old_text, old_cut, ports, args.old))
    with open(args.cut_new, "w") as channel:
        channel.write(cut_copy(new_text, new_cut | added, ports, args.new))
    print(f"registers: {len(old_registers)} in 3.0, {len(new_registers)} in 3.1; "
          f"{len(old_cut)} cut in both, {len(added)} new in 3.1 cut from it")
    print("CUT PASS")


if __name__ == "__main__":
    main()
