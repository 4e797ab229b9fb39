#!/usr/bin/env python3
# ============================================================================
# check_lef_pins.py: the PIN sections of two LEF abstracts are equal
# ============================================================================
"""Compare the PIN sections of a release's LEF abstract with those of the
release whose views it replaces: the same pins in the same order, each with
the same direction, use and shapes (layer and rectangle), signal and supply
pins alike, and the same macro size. Exit 0 only if all agree.

Usage: check_lef_pins.py REFERENCE.lef NEW.lef MACRO
"""

import re
import sys


def fail(message):
    print(f"FAIL: {message}")
    print("LEF PINS FAIL")
    sys.exit(1)


def read_macro(path, macro):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    found = re.search(rf"^\s*MACRO\s+{re.escape(macro)}\s*$(.*?)^\s*END\s+{re.escape(macro)}\s*$",
                      text, re.M | re.S)
    if found is None:
        fail(f"{path} has no MACRO {macro}")
    body = found.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if size is None:
        fail(f"{path}: MACRO {macro} has no SIZE")
    pins = []
    for name, block in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        statements = []
        for statement in block.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] not in ("DIRECTION", "USE", "SHAPE", "PORT", "LAYER", "RECT", "END",
                                "CLASS", "ANTENNADIFFAREA", "ANTENNAGATEAREA", "ANTENNAPARTIALMETALAREA",
                                "ANTENNAMODEL"):
                fail(f"{path}: pin {name}: statement not read: {' '.join(words)[:60]}")
            if words[0] == "RECT":
                try:
                    words = ["RECT"] + [f"{float(value):.4f}" for value in words[1:]]
                except ValueError:
                    fail(f"{path}: pin {name}: bad rectangle {' '.join(words)}")
            statements.append(" ".join(words))
        if not any(statement.startswith("RECT") for statement in statements):
            fail(f"{path}: pin {name} has no shape")
        pins.append((name, statements))
    if not pins:
        fail(f"{path}: MACRO {macro} has no PIN section")
    return (float(size.group(1)), float(size.group(2))), pins


def main():
    if len(sys.argv) != 4:
        fail("usage: check_lef_pins.py REFERENCE.lef NEW.lef MACRO")
    reference_path, new_path, macro = sys.argv[1:]
    reference_size, reference = read_macro(reference_path, macro)
    new_size, new = read_macro(new_path, macro)
    problems = []
    if reference_size != new_size:
        problems.append(f"size {new_size[0]} x {new_size[1]}, reference {reference_size[0]} x {reference_size[1]}")
    reference_names = [name for name, _ in reference]
    new_names = [name for name, _ in new]
    if set(reference_names) != set(new_names):
        missing = sorted(set(reference_names) - set(new_names))
        extra = sorted(set(new_names) - set(reference_names))
        problems.append(f"pins missing {missing[:5]}, pins added {extra[:5]}")
    elif reference_names != new_names:
        first = next(index for index, (a, b) in enumerate(zip(reference_names, new_names)) if a != b)
        problems.append(f"pin order differs from pin {first}: {new_names[first]}, reference {reference_names[first]}")
    shapes = dict(reference)
    for name, statements in new:
        if name in shapes and statements != shapes[name]:
            changed = [statement for statement in statements if statement not in shapes[name]]
            problems.append(f"pin {name} differs: {'; '.join(changed[:3]) or 'statements removed'}")
    supplies = sum(1 for _, statements in new if any(s in ("USE POWER", "USE GROUND") for s in statements))
    for problem in problems[:20]:
        print(f"FAIL: {problem}")
    if problems:
        print(f"LEF PINS FAIL ({len(problems)} differences)")
        sys.exit(1)
    print(f"ok: {len(new)} pins ({supplies} supply) equal to {reference_path} in order, direction, use and shapes; "
          f"size {new_size[0]} x {new_size[1]}")
    print("LEF PINS PASS")


if __name__ == "__main__":
    main()
