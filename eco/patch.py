#!/usr/bin/env python3
# ============================================================================
# patch.py: logic difference to a netlist patch and layout edits
# ============================================================================
"""Turn the logic difference between two syntheses into a patch.

The difference is read from the file that eco/difference.py writes and an
equivalence proof confirms: registers whose next state differs between
the old synthesized netlist and the resynthesized one, and registers of the
new netlist without a partner. For each of them the data cone is copied from the new
netlist, up to registers, macros, clock gates and ports. Gate and net
names of two syntheses do not match, so cone leaves are named by the cell
pin or port that drives them. A new register is clocked from the net that
clocks its sibling bits in the old netlist.

Outputs: the old netlist with the patch applied, for the proof that the
patch is complete, and a Tcl edit list for the routed database.
"""

import argparse
import json
import random
import re
import sys


def fail(message):
    print(f"FAIL: {message}")
    print("PATCH FAIL")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_outputs(lefs):
    outputs = {}
    for path in lefs:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    if not outputs:
        fail("no macro in the LEF files")
    return outputs


def bare(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


INSTANCE = re.compile(r"^(\s*)(\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read_netlist(path):
    text = open(path).read()
    ports = {}
    for direction, width, names in re.findall(
            r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    cells = {}
    for _, master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: bare(net) for pin, net in PIN.findall(body)}
        cells[bare(name)] = (master, pins)
    if not cells:
        fail(f"{path} holds no cells")
    return text, ports, cells


def drivers_of(cells, outputs):
    drivers = {}
    for name, (master, pins) in cells.items():
        if master not in outputs:
            fail(f"{name}: {master} has no LEF view")
        for pin, net in pins.items():
            if pin in outputs[master] and net:
                drivers[net] = (name, pin)
    return drivers


# ----------------------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------------------
# Both netlists are simulated with the same random values on registers of
# the same name, on macro outputs and on ports. A net of the new netlist
# whose values equal those of a net of the old one is taken from the old
# netlist, so the copied cone stops there. The proof of the patched netlist
# against the RTL catches a false match.
# Rare conditions, such as one register address among 256, need leaves
# that are mostly 0 or mostly 1, so the patterns come in batches of
# different bias: 1/2, 1/4, 3/4, 1/16, 15/16, 1/256 and 255/256.
BATCH = 8192
BIASES = [(1, "and"), (1, "and"), (2, "and"), (2, "or"), (4, "and"), (4, "or"), (8, "and"), (8, "or")]
WIDTH = BATCH * len(BIASES)
MASK = (1 << WIDTH) - 1


def random_leaf():
    value = 0
    for index, (draws, join) in enumerate(BIASES):
        bits = random.getrandbits(BATCH)
        for _ in range(draws - 1):
            other = random.getrandbits(BATCH)
            bits = bits & other if join == "and" else bits | other
        value |= bits << (index * BATCH)
    return value


def read_functions(libraries):
    import gzip
    functions = {}
    for path in libraries:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as channel:
            for line in channel:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if found and cell and pin:
                    expression = found.group(1).replace("!", " ~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = compile(expression.strip(), f"{cell}/{pin}", "eval")
    if not functions:
        fail("no cell function in the Liberty files")
    return functions


def simulate(ports, cells, drivers, outputs, functions, seed_values):
    values = {}

    def leaf(key):
        if key not in seed_values:
            seed_values[key] = random_leaf()
        return seed_values[key]

    def value(net):
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if re.fullmatch(r"\d+'[bh]([01])", current):
                values[current] = MASK if current.endswith("1") else 0
                stack.pop()
                continue
            if current not in drivers:
                values[current] = leaf(("port", current)) if ports.get(current) == "input" else 0
                stack.pop()
                continue
            name, pin = drivers[current]
            master, pins = cells[name]
            if SEQUENTIAL.match(master):
                state = leaf(("cell", name, "Q" if pin in ("QN", "Q") else pin))
                values[current] = (~state & MASK) if pin == "QN" else state
                stack.pop()
                continue
            inputs = [net for input_pin, net in pins.items() if input_pin not in outputs[master] and net]
            missing = [net for net in inputs if net not in values]
            if missing:
                stack.extend(missing)
                continue
            if master not in functions or pin not in functions[master]:
                fail(f"{master}/{pin} has no function in the Liberty files")
            scope = {input_pin: values[net] for input_pin, net in pins.items()
                     if input_pin not in outputs[master] and net}
            values[current] = eval(functions[master][pin], {}, scope) & MASK
            stack.pop()
        return values[net]

    for net in drivers:
        value(net)
    return values


# ----------------------------------------------------------------------------
# Difference
# ----------------------------------------------------------------------------
def read_difference(path):
    difference = json.load(open(path))
    for key in ("changed", "new"):
        if not isinstance(difference.get(key), list):
            fail(f"{path}: no list of {key} registers")
    return set(difference["changed"]), set(difference["new"])


SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")


def cone(targets, ports, cells, drivers, outputs, known):
    """Cells of every target's data cone, in order, and the leaves they read."""
    cells_in_cone = []
    seen = set()
    leaves = {}
    stack = [cells[target][1]["D"] for target in targets]
    while stack:
        net = stack.pop()
        if net in leaves or net in seen:
            continue
        if net in known:
            leaves[net] = ("old",) + known[net]
            continue
        if net in drivers:
            name, pin = drivers[net]
            master = cells[name][0]
            if SEQUENTIAL.match(master):
                leaves[net] = ("pin", name, pin)
                continue
            seen.add(net)
            cells_in_cone.append(name)
            for input_pin, input_net in cells[name][1].items():
                if input_pin not in outputs[master] and input_net:
                    stack.append(input_net)
            continue
        if ports.get(net) == "input":
            leaves[net] = ("port", net, "")
            continue
        fail(f"net {net} of the new netlist has no driver")
    return cells_in_cone, leaves


CLOCK_BUFFER = re.compile(r"^(BUF|INV|CKINV|CKBUF|HB)")


def gate_of(net, cells, drivers):
    """The clock gate above a clock pin's net, through the tree's buffers."""
    for _ in range(64):
        if net not in drivers:
            return None
        name, _ = drivers[net]
        master, pins = cells[name]
        if master.startswith("ICG"):
            return name
        if not CLOCK_BUFFER.match(master):
            return None
        net = pins.get("A", "")
    return None


def clock_gate(name, old_cells, old_drivers, new_cells, new_drivers, old_values):
    """The gate of the old netlist that clocks the sibling bits of a new register.

    Synthesis splits a wide register among gates of one enable by fanout, so
    every sibling gate must share one enable. The gate whose registers
    are those of the new netlist's gate is taken where there is one, else
    the least loaded. Returns the gate and the clock net of a sibling on it.
    """
    match = re.fullmatch(r"(.*)\[(\d+)\](\$\w+)", name)
    if not match:
        fail(f"new register {name} has no bit index")
    stem, _, tag = match.groups()
    loads = {}
    for other, (master, pins) in sorted(old_cells.items()):
        if re.fullmatch(re.escape(stem) + r"\[\d+\]" + re.escape(tag), other):
            gate = gate_of(pins.get("CLK", ""), old_cells, old_drivers)
            if gate is None:
                fail(f"sibling {other} of {name} is not clocked by a clock gate")
            loads.setdefault(gate, []).append(other)
    if not loads:
        fail(f"new register {name} has no sibling bit in the old netlist")
    # Repair may buffer an enable, so enables are compared by their values.
    enables = {old_values.get(old_cells[gate][1].get("ENA"), old_cells[gate][1].get("ENA")) for gate in loads}
    if len(enables) != 1:
        fail(f"sibling bits of {name} hang on gates of {len(enables)} enables")

    # Gate names of two syntheses need not match, so the new netlist's gate
    # is found in the old one by the registers that it clocks.
    new_gate = gate_of(new_cells[name][1].get("CLK", ""), new_cells, new_drivers)
    clocked = {cell for cell, (master, pins) in new_cells.items()
               if re.match(r"^(DFF|SDF)", master) and cell in old_cells
               and gate_of(pins.get("CLK", ""), new_cells, new_drivers) == new_gate}
    chosen = None
    for gate in loads:
        under = {cell for cell, (master, pins) in old_cells.items()
                 if re.match(r"^(DFF|SDF)", master)
                 and gate_of(pins.get("CLK", ""), old_cells, old_drivers) == gate}
        if under == clocked:
            chosen = gate
    if chosen is None:
        chosen = min(loads, key=lambda gate: (len(loads[gate]), gate))
    sibling = loads[chosen][0]
    return chosen, old_cells[sibling][1]["CLK"]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def escape(name):
    if re.fullmatch(r"[A-Za-z_]\w*\[\d+\]", name):
        return name
    return "\\" + name + " " if re.search(r"[^\w]", name) else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--difference", required=True, help="changed and new registers (JSON)")
    parser.add_argument("--old", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="resynthesized netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files for cell functions")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--netlist-out", required=True, help="old netlist with the patch")
    parser.add_argument("--edits-out", required=True, help="Tcl edit list")
    args = parser.parse_args()

    outputs = read_outputs(args.lef)
    old_text, old_ports, old_cells = read_netlist(args.old)
    _, new_ports, new_cells = read_netlist(args.new)
    new_drivers = drivers_of(new_cells, outputs)

    changed, new = read_difference(args.difference)
    for name in sorted(changed | new):
        if name not in new_cells:
            fail(f"register {name} is not in {args.new}")
        if not re.match(r"^DFF", new_cells[name][0]):
            fail(f"register {name} is a {new_cells[name][0]}")
    for name in sorted(changed):
        if name not in old_cells:
            fail(f"changed register {name} is not in {args.old}")
    for name in sorted(new):
        if name in old_cells:
            fail(f"new register {name} is already in {args.old}")
    targets = sorted(changed) + sorted(new)
    if not targets:
        fail("the difference is empty")

    old_drivers = drivers_of(old_cells, outputs)
    functions = read_functions(args.lib)
    random.seed(1)
    seeds = {}
    old_values = simulate(old_ports, old_cells, old_drivers, outputs, functions, seeds)
    new_values = simulate(new_ports, new_cells, new_drivers, outputs, functions, seeds)
    by_value = {}
    for net, value in old_values.items():
        if value in (0, MASK) or net not in old_drivers:
            continue
        name, pin = old_drivers[net]
        if not SEQUENTIAL.match(old_cells[name][0]):
            by_value.setdefault(value, (name, pin, net))
    known = {}
    for net, value in new_values.items():
        if net in new_drivers and not SEQUENTIAL.match(new_cells[new_drivers[net][0]][0]) and value in by_value:
            known[net] = by_value[value]
    cone_cells, leaves = cone(targets, new_ports, new_cells, new_drivers, outputs, known)

    # Nets of the patch: a cone net gets a new name, a leaf keeps the net
    # that its driver has in the old netlist.
    net_names = {}
    count = 0

    def new_net(net):
        nonlocal count
        if net not in net_names:
            net_names[net] = f"{args.prefix}net_{count}"
            count += 1
        return net_names[net]

    leaf_refs = {}
    extra_outputs = {}
    reused = 0
    for net, leaf in leaves.items():
        kind, name, pin = leaf[:3]
        if kind == "old":
            leaf_refs[net] = ("pin", name, pin, leaf[3])
            reused += 1
            continue
        if kind == "port":
            if old_ports.get(name) != "input":
                fail(f"port {name} is not an input of the old netlist")
            leaf_refs[net] = ("port", name, "")
        elif name in new:
            leaf_refs[net] = ("new", new_net(net), "")
        else:
            if name not in old_cells:
                fail(f"cone leaf {name} is not in the old netlist")
            if old_cells[name][0] != new_cells[name][0] and SEQUENTIAL.match(old_cells[name][0]) is None:
                fail(f"cone leaf {name} is a {old_cells[name][0]} in the old netlist")
            old_net = old_cells[name][1].get(pin, "")
            if not old_net:
                old_net = new_net(net)
                extra_outputs[(name, pin)] = old_net
            leaf_refs[net] = ("pin", name, pin, old_net)

    def net_of(net):
        if net in leaf_refs:
            ref = leaf_refs[net]
            return ref[3] if ref[0] == "pin" else ref[1]
        return new_net(net)

    cell_names = {name: f"{args.prefix}cell_{index}" for index, name in enumerate(cone_cells)}

    # ------------------------------------------------------------------
    # Patched netlist
    # ------------------------------------------------------------------
    added = []
    for name in cone_cells:
        master, pins = new_cells[name]
        connections = ", ".join(f".{pin}({escape(net_of(net))})" for pin, net in pins.items() if net)
        added.append(f"  {master} {cell_names[name]} ({connections});")
    clocks = {}
    for name in sorted(new):
        master, pins = new_cells[name]
        clocks[name], clock_net = clock_gate(name, old_cells, old_drivers, new_cells, new_drivers, old_values)
        q_net = net_of(pins["QN"]) if pins.get("QN") else ""
        added.append(f"  {master} {escape(name)} (.CLK({escape(clock_net)}), "
                     f".D({escape(net_of(pins['D']))}), .QN({escape(q_net) if q_net else ''}));")
    rewired = dict((name, net_of(new_cells[name][1]["D"])) for name in sorted(changed))

    def rewrite(match):
        indent, master, name, body = match.groups()
        key = bare(name)
        if key not in rewired and not any(leaf == key for leaf, _ in extra_outputs):
            return match.group(0)
        if key in rewired:
            body = re.sub(r"\.D\s*\(\s*[^()]*?\s*\)", f".D({escape(rewired[key])})", body)
        for (leaf, pin), net in extra_outputs.items():
            if leaf == key:
                body, found = re.subn(rf"\.{pin}\s*\(\s*\)", f".{pin}({escape(net)})", body)
                if not found:
                    body = body.rstrip() + f",\n    .{pin}({escape(net)})\n  "
        return f"{indent}{master} {name} ({body});"

    text = INSTANCE.sub(rewrite, old_text)
    wires = sorted(set(net_names.values()))
    declaration = "".join(f"  wire {escape(net)};\n" for net in wires)
    # Nets are declared ahead of their first use, next to the ports.
    first_wire = re.search(r"^\s*wire\b", text, re.M)
    position = text.rfind("endmodule")
    if first_wire is None or position < 0:
        fail(f"{args.old} has no wire declaration or no endmodule")
    text = text[:position] + "\n".join(added) + "\n" + text[position:]
    text = text[:first_wire.start()] + "\n" + declaration.rstrip("\n") + text[first_wire.start():]
    with open(args.netlist_out, "w") as channel:
        channel.write(text)

    # ------------------------------------------------------------------
    # Edit list
    # ------------------------------------------------------------------
    def tcl_ref(net):
        if net in leaf_refs:
            ref = leaf_refs[net]
            if ref[0] == "pin":
                return f"{{pin {{{ref[1]}}} {ref[2]}}}"
            return f"{{{ref[0]} {{{ref[1]}}}}}"
        return f"{{new {net_of(net)}}}"

    lines = [
        "# Generated by eco/patch.py from the difference in",
        "# " + args.difference,
        f"# {len(changed)} changed registers, {len(new)} new registers, {len(cone_cells)} cone cells",
    ]
    for name in sorted(changed):
        lines.append(f"eco_changed {{{name}}} {tcl_ref(new_cells[name][1]['D'])}")
    for name in sorted(new):
        master, pins = new_cells[name]
        lines.append(f"eco_register {{{name}}} {master} {{{clocks[name]}}} "
                     f"{tcl_ref(pins['D'])} {tcl_ref(pins['QN']) if pins.get('QN') else '{}'}")
    for name in cone_cells:
        master, pins = new_cells[name]
        connections = " ".join(f"{pin} {tcl_ref(net)}" for pin, net in pins.items() if net)
        lines.append(f"eco_cell {cell_names[name]} {master} {{{connections}}}")
    with open(args.edits_out, "w") as channel:
        channel.write("\n".join(lines) + "\n")

    print(f"patch: {len(changed)} changed registers, {len(new)} new registers, "
          f"{len(cone_cells)} cone cells, {len(leaves)} leaves ({reused} nets of the old netlist reused), "
          f"{len(wires)} new nets")
    print("PATCH PASS")


if __name__ == "__main__":
    main()
