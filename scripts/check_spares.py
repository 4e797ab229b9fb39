#!/usr/bin/env python3
# ============================================================================
# check_spares.py: spare cells of the final layout and netlist
# ============================================================================

import argparse
import collections
import csv
import re
import sys

import numpy as np

SPARE = re.compile(r"^spare_([A-Za-z0-9]+)_([a-z0-9]+)_(\d+)$")
TIE = re.compile(r"^spare_([A-Za-z0-9]+)_(tielo|tiehi)$")
TIE_NET = re.compile(r"^spare_([A-Za-z0-9]+)_(tie0|tie1)$")
FLAVOUR = re.compile(r"^(\w+?)_ASAP7_75t_(L|SL|R)$")
TIE_CELLS = {"tielo": ("TIELOx1", "L", "tie0"), "tiehi": ("TIEHIx1", "H", "tie1")}
GATE_CELL = "ICGx1"
PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV|HB\d)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class Fatal(Exception):
    pass


class Report:
    def __init__(self):
        self.lines = []
        self.reasons = collections.OrderedDict()

    def say(self, text=""):
        self.lines.append(text)
        print(text, flush=True)

    def header(self, title):
        self.say()
        self.say("-" * 78)
        self.say(title)
        self.say("-" * 78)

    def fail(self, reason, detail=None):
        self.reasons[reason] = self.reasons.get(reason, 0) + 1
        if detail is not None and self.reasons[reason] <= 20:
            self.say(f"FAIL: {detail}")
        elif detail is not None and self.reasons[reason] == 21:
            self.say(f"FAIL: ... further cases of '{reason}' left out")

    def verdict(self):
        if self.reasons:
            parts = [reason if count == 1 else f"{reason} ({count})" for reason, count in self.reasons.items()]
            return "SPARES FAIL: " + ", ".join(parts)
        return "SPARES PASS"


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Fatal(f"cannot read {path}: {error.strerror}")


def read_table(path, columns, optional=()):
    text = read_text(path)
    rows = list(csv.DictReader(text.splitlines()))
    header = text.splitlines()[0].split(",") if text.strip() else []
    missing = [column for column in columns if column not in header]
    if missing:
        raise Fatal(f"{path}: columns {missing} missing")
    for number, row in enumerate(rows, 2):
        if None in row or any(row.get(column) is None for column in columns) or \
                any(row[column] == "" for column in columns if column not in optional):
            raise Fatal(f"{path}: line {number} not read: {row}")
    return rows


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Kit LEF: sizes, classes and pin directions
# ----------------------------------------------------------------------------
def read_lefs(paths):
    masters = {}
    for path in paths:
        text = read_text(path)
        found = 0
        for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            name, body = match.groups()
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
            if kind is None or size is None:
                raise Fatal(f"{path}: MACRO {name} has no CLASS or SIZE")
            pins = {}
            for pin, block in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"^\s*DIRECTION\s+(\w+)", block, re.M)
                use = re.search(r"^\s*USE\s+(\w+)", block, re.M)
                use = use.group(1) if use else "SIGNAL"
                if direction is None and use not in ("POWER", "GROUND"):
                    raise Fatal(f"{path}: MACRO {name} pin {pin} has no DIRECTION")
                if use in ("POWER", "GROUND"):
                    continue
                pins[pin] = direction.group(1)
            masters[name] = {"class": " ".join(kind.group(1).split()),
                             "size": (float(size.group(1)), float(size.group(2))), "pins": pins}
            found += 1
        if found == 0:
            raise Fatal(f"{path}: no MACRO read")
    return masters


def inputs_of(master):
    return sorted(pin for pin, direction in master["pins"].items() if direction == "INPUT")


def outputs_of(master):
    return sorted(pin for pin, direction in master["pins"].items() if direction == "OUTPUT")


# ----------------------------------------------------------------------------
# DEF: components and nets
# ----------------------------------------------------------------------------
def read_def(path):
    text = read_text(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if units is None:
        raise Fatal(f"{path}: no UNITS DISTANCE MICRONS")
    units = int(units.group(1))

    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section is None:
        raise Fatal(f"{path}: no COMPONENTS section")
    components = {}
    place = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    for statement in section.group(2).split(";")[:-1]:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise Fatal(f"{path}: component statement not read: {' '.join(words)[:100]}")
        location = place.search(statement)
        if location is None and "UNPLACED" not in words:
            raise Fatal(f"{path}: component {words[1]} has no location: {' '.join(words)[:100]}")
        components[plain(words[1])] = (words[2], None if location is None else
                                       (int(location.group(2)), int(location.group(3)), location.group(4)))
    if len(components) != int(section.group(1)):
        raise Fatal(f"{path}: {len(components)} components read, header says {section.group(1)}")

    section = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", text, re.M | re.S)
    if section is None:
        raise Fatal(f"{path}: no NETS section")
    nets = {}
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    for statement in section.group(2).split(";")[:-1]:
        head, _, rest = statement.partition("+")
        words = head.split(None, 2)
        if len(words) < 2 or words[0] != "-":
            raise Fatal(f"{path}: net statement not read: {statement.strip()[:100]}")
        name = plain(words[1])
        tail = words[2] if len(words) > 2 else ""
        pins = [(plain(instance), plain(pin)) for instance, pin in connection.findall(tail)]
        if connection.sub("", tail).strip():
            raise Fatal(f"{path}: net {name}: connection not read: {tail.strip()[:100]}")
        if any(instance == "*" for instance, _ in pins):
            raise Fatal(f"{path}: net {name}: wildcard connection not supported")
        use = re.search(r"\+\s*USE\s+(\w+)", rest)
        nets[name] = {"pins": pins, "use": use.group(1) if use else "SIGNAL", "routed": "ROUTED" in rest}
    if len(nets) != int(section.group(1)):
        raise Fatal(f"{path}: {len(nets)} nets read, header says {section.group(1)}")
    return units, components, nets


def centre(component, masters, units):
    master, location = component
    if location is None:
        return None
    width, height = masters[master]["size"]
    x, y, orientation = location
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / units + width / 2, y / units + height / 2)


# ----------------------------------------------------------------------------
# Netlist: one flat module of cell instances
# ----------------------------------------------------------------------------
class Tokens:
    def __init__(self, path, text):
        self.path = path
        self.items = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            near = " ".join(self.items[max(0, self.position - 6):self.position + 6])
            raise Fatal(f"{self.path}: statement not read near '{near}' ({expected or 'more'} expected)")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        if token.startswith("\\"):
            return token[1:]
        if not re.match(r"[A-Za-z_]", token):
            self.position -= 1
            self.take("a name")
        return token


def net_reference(tokens):
    if tokens.peek() == "{":
        tokens.take("{")
        nets = net_reference(tokens)
        while tokens.peek() == ",":
            tokens.take(",")
            nets += net_reference(tokens)
        tokens.take("}")
        return nets
    token = tokens.peek()
    if token is not None and re.match(r"\d+'", token):
        return [tokens.take()]
    name = tokens.name()
    if tokens.peek() == "[":
        tokens.take("[")
        index = tokens.take()
        if tokens.peek() == ":":
            raise Fatal(f"{tokens.path}: part select of {name} not supported")
        tokens.take("]")
        name = f"{name}[{index}]"
    return [name]


def read_netlist(path):
    tokens = Tokens(path, read_text(path))
    tokens.take("module")
    top = tokens.name()
    tokens.take("(")
    while tokens.peek() != ")":
        tokens.take()
    tokens.take(")")
    tokens.take(";")

    ports = {}
    instances = {}
    aliases = []
    while True:
        token = tokens.peek()
        if token == "endmodule":
            tokens.take()
            break
        if token in ("input", "output", "inout", "wire"):
            tokens.take()
            bits = None
            if tokens.peek() == "[":
                tokens.take("[")
                msb = int(tokens.take())
                tokens.take(":")
                lsb = int(tokens.take())
                tokens.take("]")
                bits = range(min(msb, lsb), max(msb, lsb) + 1)
            while True:
                name = tokens.name()
                if token != "wire":
                    for bit in ([name] if bits is None else [f"{name}[{bit}]" for bit in bits]):
                        ports[bit] = token
                if tokens.peek() != ",":
                    break
                tokens.take(",")
            tokens.take(";")
        elif token == "assign":
            tokens.take()
            left = net_reference(tokens)
            tokens.take("=")
            right = net_reference(tokens)
            tokens.take(";")
            if len(left) != len(right):
                raise Fatal(f"{path}: assign of unequal widths to {left[0]}")
            aliases += list(zip(left, right))
        elif token is None:
            raise Fatal(f"{path}: no endmodule")
        else:
            cell = tokens.name()
            if tokens.peek() == "#":
                raise Fatal(f"{path}: parameter on instance of {cell} not supported")
            name = tokens.name()
            tokens.take("(")
            pins = {}
            while tokens.peek() != ")":
                tokens.take(".")
                pin = tokens.name()
                tokens.take("(")
                pins[pin] = [] if tokens.peek() == ")" else net_reference(tokens)
                tokens.take(")")
                if tokens.peek() == ",":
                    tokens.take(",")
            tokens.take(")")
            tokens.take(";")
            instances[name] = (cell, pins)
    if tokens.peek() is not None:
        raise Fatal(f"{path}: text after endmodule of {top} (one flat module expected)")

    # assigns join nets
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        parent[find(left)] = find(right)
    nets = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, connected in pins.items():
            for index, net in enumerate(connected):
                net = find(net)
                connected[index] = net
                nets[net].append((name, pin))
    for port in ports:
        nets[find(port)].append(("PIN", port))
    return top, ports, instances, nets


# ----------------------------------------------------------------------------
# Spare list, clusters and mix
# ----------------------------------------------------------------------------
def read_plan(arguments):
    clusters = {}
    for row in read_table(arguments.clusters, ["cluster", "kind", "tight", "grid_x_um", "grid_y_um",
                                                  "unit", "icg"], optional=["unit"]):
        if row["cluster"] in clusters:
            raise Fatal(f"{arguments.clusters}: cluster {row['cluster']} listed twice")
        try:
            clusters[row["cluster"]] = {"kind": row["kind"], "tight": int(row["tight"]), "icg": int(row["icg"]),
                                        "grid": (float(row["grid_x_um"]), float(row["grid_y_um"])),
                                        "unit": row["unit"] or "-"}
        except ValueError:
            raise Fatal(f"{arguments.clusters}: cluster {row['cluster']} not read: {row}")

    mix = collections.defaultdict(dict)
    for row in read_table(arguments.mix, ["kind", "type", "cell", "count"]):
        try:
            mix[row["kind"]][row["type"]] = (row["cell"], int(row["count"]))
        except ValueError:
            raise Fatal(f"{arguments.mix}: line not read: {row}")
    for name, cluster in clusters.items():
        if cluster["kind"] not in mix:
            raise Fatal(f"{arguments.clusters}: cluster {name} of kind {cluster['kind']}, which the mix lacks")

    cells = {}
    for row in read_table(arguments.cells, ["instance", "cell", "type", "flavour", "cluster", "unit",
                                            "x_um", "y_um"], optional=["unit"]):
        if row["instance"] in cells:
            raise Fatal(f"{arguments.cells}: {row['instance']} listed twice")
        try:
            row["x_um"], row["y_um"] = float(row["x_um"]), float(row["y_um"])
        except ValueError:
            raise Fatal(f"{arguments.cells}: {row['instance']} has no location")
        cells[row["instance"]] = row
    return clusters, mix, cells


def expected_mix(cluster, mix):
    expected = {kind: entry for kind, entry in mix[cluster["kind"]].items()}
    if cluster["icg"]:
        expected["icg"] = (GATE_CELL, 1)
    for kind, (cell, _, _) in TIE_CELLS.items():
        expected[kind] = (cell, 1)
    return expected


def parse_spare(name):
    match = SPARE.match(name)
    if match:
        return match.group(1), match.group(2)
    match = TIE.match(name)
    if match:
        return match.group(1), match.group(2)
    return None, None


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check_counts(report, clusters, mix, cells, spares, masters, left_out):
    report.header("Spare counts by cluster")
    if left_out:
        report.say(f"{len(left_out)} cells of the plan left out by the insertion, by type: "
                   + ", ".join(f"{kind} {value}" for kind, value in
                               collections.Counter(parse_spare(n)[1] for n in left_out).most_common()))
    short = collections.defaultdict(collections.Counter)
    for name in left_out:
        cluster, kind = parse_spare(name)
        short[cluster][kind] += 1
        if name in spares:
            report.fail("left-out cell in the layout", f"{name} is listed as left out but stands in the DEF")
    types = []
    for kind in mix.values():
        types += [name for name in kind if name not in types]
    types += ["icg", "tielo", "tiehi"]
    by_cluster = collections.defaultdict(collections.Counter)
    for name, spare in spares.items():
        by_cluster[spare["cluster"]][spare["type"]] += 1

    columns = "".join(f"{name[:5]:>6}" for name in types)
    report.say(f"{'cluster':<8}{'kind':<9}{'tight':<6}{'unit':<22}{columns}{'total':>7}")
    for name, cluster in clusters.items():
        counted = by_cluster.get(name, collections.Counter())
        expected = expected_mix(cluster, mix)
        values = "".join(f"{counted.get(kind, 0):>6}" for kind in types)
        report.say(f"{name:<8}{cluster['kind']:<9}{cluster['tight']:<6}{cluster['unit']:<22}{values}"
                   f"{sum(counted.values()):>7}")
        if not counted:
            report.fail(f"missing cluster {name}", f"cluster {name} is in the cluster table but has no cell")
            continue
        for kind in sorted(set(expected) | set(counted)):
            want = expected.get(kind, (None, 0))[1] - short[name][kind]
            if counted.get(kind, 0) != want:
                report.fail("count against the mix",
                            f"cluster {name} holds {counted.get(kind, 0)} {kind}, the mix gives {want}")
    for name in sorted(set(by_cluster) - set(clusters)):
        report.fail("cluster not in the cluster table", f"cells of cluster {name}, which the cluster table lacks")

    # cell, flavour and unit of each spare
    for name, spare in sorted(spares.items()):
        cluster = clusters.get(spare["cluster"])
        if cluster is None:
            continue
        cell, flavour = spare["base"], spare["flavour"]
        want = expected_mix(cluster, mix).get(spare["type"], (None, 0))[0]
        if want is not None and cell != want:
            report.fail("wrong cell", f"{name} is {spare['master']}, the mix gives {want}")
        logic = spare["type"] not in ("icg", "tielo", "tiehi") and "SI" not in masters[spare["master"]]["pins"]
        if logic and flavour != ("SL" if cluster["tight"] else "L"):
            report.fail("wrong flavour", f"{name} is {flavour} in a cluster with tight={cluster['tight']}")
        elif not logic and not cluster["tight"] and flavour != "L":
            report.fail("wrong flavour", f"{name} is {flavour} outside a tight cluster")

    # against the spare list
    listed, placed = set(cells), set(spares)
    for name in sorted(listed - placed):
        report.fail("listed spare not in the DEF", f"{name} is in the spare list but not in the DEF")
    for name in sorted(placed - listed):
        report.fail("spare not in the spare list", f"{name} is in the DEF but not in the spare list")
    for name in sorted(listed & placed):
        row, spare = cells[name], spares[name]
        fields = {"cell": spare["master"], "flavour": spare["flavour"], "cluster": spare["cluster"],
                  "type": spare["type"], "unit": clusters.get(spare["cluster"], {}).get("unit", row["unit"])}
        for field, value in fields.items():
            if (row[field] or "-") != value:
                report.fail("spare list differs", f"{name}: spare list gives {field} {row[field]}, layout {value}")
        if abs(row["x_um"] - spare["x"]) > 0.01 or abs(row["y_um"] - spare["y"]) > 0.01:
            report.fail("spare list differs", f"{name}: spare list gives ({row['x_um']:.3f}, {row['y_um']:.3f}),"
                        f" DEF centre ({spare['x']:.3f}, {spare['y']:.3f})")

    report.header("Spare counts by unit, flavour and cell")
    units = sorted({cluster["unit"] for cluster in clusters.values()})
    by_unit = collections.defaultdict(collections.Counter)
    by_flavour = collections.defaultdict(collections.Counter)
    by_cell = collections.Counter()
    for spare in spares.values():
        by_unit[clusters.get(spare["cluster"], {}).get("unit", "?")][spare["type"]] += 1
        by_flavour[spare["type"]][spare["flavour"]] += 1
        by_cell[spare["master"]] += 1
    report.say(f"{'unit':<22}{'clusters':>9}{columns}{'total':>7}")
    for unit in units:
        count = sum(1 for cluster in clusters.values() if cluster["unit"] == unit)
        values = "".join(f"{by_unit[unit].get(kind, 0):>6}" for kind in types)
        report.say(f"{unit:<22}{count:>9}{values}{sum(by_unit[unit].values()):>7}")
    report.say()
    report.say(f"{'type':<8}{'L':>6}{'SL':>6}{'R':>6}")
    for kind in types:
        report.say(f"{kind:<8}" + "".join(f"{by_flavour[kind].get(flavour, 0):>6}" for flavour in ("L", "SL", "R")))
    report.say()
    for cell, count in sorted(by_cell.items()):
        report.say(f"{cell:<26}{count:>6}")
    ties = sum(1 for spare in spares.values() if spare["type"] in ("tielo", "tiehi"))
    slvt = sum(1 for spare in spares.values() if spare["flavour"] == "SL")
    report.say()
    report.say(f"spares {len(spares) - ties}, ties {ties}, clusters {len(clusters)}, SLVT {slvt}")
    if len(spares) - ties == 0:
        report.fail("no spare cells", "no spare cell in the DEF")


def check_connections(report, view, clusters, spares, masters, pin_nets, nets, clock_nets):
    checked = 0
    for name, spare in sorted(spares.items()):
        if name not in pin_nets:
            report.fail(f"spare missing from the {view}", f"{name} is not in the {view}")
            continue
        master = masters[spare["master"]]
        connected = pin_nets[name]
        for pin in connected:
            if pin not in master["pins"]:
                report.fail(f"unknown pin ({view})", f"{view}: {name} has pin {pin}, which {spare['master']} lacks")
        tie = f"spare_{spare['cluster']}_tie0"
        if spare["type"] in TIE_CELLS:
            _, pin, suffix = TIE_CELLS[spare["type"]]
            if connected.get(pin) != f"spare_{spare['cluster']}_{suffix}":
                report.fail(f"tie cell not on its net ({view})",
                            f"{view}: {name} {pin} is on {connected.get(pin)}, not spare_{spare['cluster']}_{suffix}")
            continue
        for pin in inputs_of(master):
            checked += 1
            if connected.get(pin) != tie:
                report.fail(f"input not tied ({view})", f"{view}: {name} {pin} is on {connected.get(pin)}, not {tie}")
        for pin in outputs_of(master):
            net = connected.get(pin)
            if net is None:
                continue
            others = [entry for entry in nets.get(net, []) if entry != (name, pin)]
            if others:
                shown = ", ".join(" ".join(entry) for entry in others[:3])
                report.fail(f"output not open ({view})", f"{view}: {name} {pin} is on net {net} with {shown}")
        for pin, net in connected.items():
            if net in clock_nets:
                report.fail(f"spare on a clock net ({view})", f"{view}: {name} {pin} is on clock net {net}")

    # tie nets
    members = collections.defaultdict(set)
    for name, spare in spares.items():
        if spare["type"] not in TIE_CELLS:
            members[spare["cluster"]] |= {(name, pin) for pin in inputs_of(masters[spare["master"]])}
    for cluster in sorted({spare["cluster"] for spare in spares.values()}):
        for suffix, driver, loads in (("tie0", (f"spare_{cluster}_tielo", "L"), members[cluster]),
                                      ("tie1", (f"spare_{cluster}_tiehi", "H"), set())):
            net = f"spare_{cluster}_{suffix}"
            if net not in nets:
                report.fail(f"tie net missing from the {view}", f"{view}: no net {net}")
                continue
            found = set(nets[net])
            expected = loads | {driver}
            ports = [pin for instance, pin in found if instance == "PIN"]
            if ports:
                report.fail(f"tie net on a port ({view})", f"{view}: {net} reaches port {ports[0]}")
            for entry in sorted(found - expected):
                report.fail(f"tie net has a foreign pin ({view})", f"{view}: {net} holds {' '.join(entry)}")
            if driver not in found:
                report.fail(f"tie net not driven by its tie cell ({view})", f"{view}: {net} lacks {' '.join(driver)}")
    for net in sorted(nets):
        match = TIE_NET.match(net)
        if match and match.group(1) not in clusters:
            report.fail(f"tie net of no cluster ({view})", f"{view}: net {net} belongs to no listed cluster")
    others = sorted(name for name in pin_nets if name.startswith("spare_") and name not in spares)
    for name in others:
        report.fail("spare not in the DEF", f"{view}: {name} is not a spare of the DEF")
    report.say(f"{view}: {len(spares)} spare and tie instances, {checked} spare inputs, "
               f"{2 * len(members)} tie nets checked")


def trace_clocks(instances, nets, masters, roots):
    clock_nets = {}
    sinks = collections.Counter()
    through = collections.Counter()
    for root in roots:
        if root not in nets:
            continue
        stack = [root]
        while stack:
            net = stack.pop()
            if net in clock_nets:
                continue
            clock_nets[net] = root
            for instance, pin in nets[net]:
                if instance == "PIN":
                    continue
                cell, pins = instances[instance]
                base = FLAVOUR.match(cell).group(1) if FLAVOUR.match(cell) else cell
                direction = masters.get(cell, {}).get("pins", {}).get(pin)
                if direction == "OUTPUT":
                    continue
                outputs = outputs_of(masters[cell]) if cell in masters else []
                if base.startswith("ICG") and pin == "CLK":
                    following = ["GCLK"]
                elif PASS_THROUGH.match(base) and direction == "INPUT":
                    following = outputs
                else:
                    sinks[(root, base)] += 1
                    continue
                through[(root, base)] += 1
                for output in following:
                    stack += pins.get(output, [])
    return clock_nets, sinks, through


def trace_chains(instances, nets, masters, ports):
    chains = {}
    for port in (port for port in ports if port.startswith("scan_in")):
        flops, seen, stack = set(), set(), [port]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in nets.get(net, []):
                if instance == "PIN":
                    continue
                cell, pins = instances[instance]
                master = masters.get(cell)
                if master is None:
                    continue
                base = FLAVOUR.match(cell).group(1) if FLAVOUR.match(cell) else cell
                if pin == "SI" and "SI" in master["pins"]:
                    flops.add(instance)
                elif not (PASS_THROUGH.match(base) and master["pins"].get(pin) == "INPUT"):
                    continue
                for output in outputs_of(master):
                    stack += pins.get(output, [])
        chains[port] = flops
    return chains


def check_reach(report, components, masters, units, spares, types, limits):
    report.header("Reach from logic cells to the nearest spare (Manhattan, um)")
    names, points = [], []
    macros = 0
    for name, component in components.items():
        master = masters.get(component[0])
        if master is None or master["class"].startswith(("BLOCK", "PAD", "RING", "COVER")):
            macros += 1
            continue
        if master["class"] != "CORE" or name.startswith("spare_"):
            continue
        point = centre(component, masters, units)
        if point is not None:
            names.append(name)
            points.append(point)
    if not points:
        report.fail("no logic cells", "no logic cell found in the DEF")
        return
    points = np.array(points)
    report.say(f"{len(points)} logic cells, {macros} macros left out")
    report.say(f"{'type':<8}{'spares':>7}{'limit':>7}{'max':>8}{'p99':>8}{'mean':>8}")
    worst_lines = []
    over = []
    for kind in types:
        chosen = [(spare["x"], spare["y"], name) for name, spare in spares.items() if spare["type"] == kind]
        limit = limits["icg"] if kind == "icg" else limits["logic"]
        if not chosen:
            report.say(f"{kind:<8}{0:>7}{limit:>7.0f}{'-':>8}{'-':>8}{'-':>8}")
            report.fail(f"no {kind} spare", f"no spare of type {kind} in the DEF")
            continue
        targets = np.array([(x, y) for x, y, _ in chosen])
        nearest = np.empty(len(points))
        which = np.empty(len(points), dtype=int)
        for start in range(0, len(points), 4096):
            block = points[start:start + 4096]
            distance = (np.abs(block[:, None, 0] - targets[None, :, 0]) +
                        np.abs(block[:, None, 1] - targets[None, :, 1]))
            which[start:start + 4096] = distance.argmin(axis=1)
            nearest[start:start + 4096] = distance.min(axis=1)
        worst = float(nearest.max())
        report.say(f"{kind:<8}{len(chosen):>7}{limit:>7.0f}{worst:>8.1f}{np.percentile(nearest, 99):>8.1f}"
                   f"{nearest.mean():>8.1f}")
        if worst > limit:
            over.append((kind, worst, limit))
        for index in np.argsort(nearest)[::-1][:5]:
            x, y = points[index]
            worst_lines.append(f"{kind:<8}{nearest[index]:>7.1f}  {plain(names[index])} ({x:.2f}, {y:.2f})"
                               f" nearest {chosen[which[index]][2]}")
    for kind, worst, limit in over:
        report.say(f"FAIL: a logic cell lies {worst:.1f} um from the nearest {kind}, limit {limit:g} um")
    if over:
        report.fail(f"reach over its limit ({', '.join(f'{kind} {worst:.1f}' for kind, worst, _ in over)} um)")
    report.say()
    report.say("worst five cells of each type")
    for line in worst_lines:
        report.say(line)


def check_grid(report, clusters, spares, limit):
    report.header("Cluster distance from its grid point (Manhattan, um)")
    by_cluster = collections.defaultdict(list)
    for name, spare in spares.items():
        by_cluster[spare["cluster"]].append((spare["x"], spare["y"]))
    report.say(f"{'cluster':<8}{'grid x':>9}{'grid y':>9}{'cells':>7}{'max':>8}")
    worst = 0.0
    for name, cluster in clusters.items():
        cells = by_cluster.get(name)
        if not cells:
            continue
        gx, gy = cluster["grid"]
        distance = max(abs(x - gx) + abs(y - gy) for x, y in cells)
        worst = max(worst, distance)
        report.say(f"{name:<8}{gx:>9.2f}{gy:>9.2f}{len(cells):>7}{distance:>8.2f}")
        if distance > limit:
            report.fail(f"cluster over {limit:g} um from its grid point",
                        f"cluster {name} has a cell {distance:.2f} um from its grid point")
    report.say(f"worst {worst:.2f} um, limit {limit:g} um")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def run(arguments, report):
    report.header("Inputs")
    masters = read_lefs(arguments.lef)
    clusters, mix, cells = read_plan(arguments)
    left_out = set()
    if arguments.left_out:
        for row in read_table(arguments.left_out, ["instance", "cell", "cluster"]):
            if parse_spare(row["instance"])[0] is None:
                raise Fatal(f"{arguments.left_out}: {row['instance']} is no spare name")
            left_out.add(row["instance"])
    if not clusters:
        raise Fatal(f"{arguments.clusters}: no cluster")
    units, components, def_nets = read_def(arguments.def_path)
    top, ports, instances, netlist_nets = read_netlist(arguments.netlist)
    for path in [arguments.def_path, arguments.netlist, arguments.cells, arguments.clusters, arguments.mix] + arguments.lef:
        report.say(f"read {path}")
    report.say(f"DEF: {len(components)} components, {len(def_nets)} nets; netlist {top}: "
               f"{len(instances)} instances, {len(netlist_nets)} nets, {len(ports)} port bits")
    report.say(f"{len(clusters)} clusters, {len(cells)} cells in the spare list, {len(masters)} kit masters")

    # spares of the DEF
    spares = {}
    for name, component in components.items():
        if not name.startswith("spare_"):
            continue
        cluster, kind = parse_spare(name)
        if cluster is None:
            report.fail("spare name not read", f"DEF component {name} does not follow the spare names")
            continue
        master = component[0]
        flavour = FLAVOUR.match(master)
        if master not in masters or flavour is None:
            report.fail("spare of an unknown cell", f"{name} is {master}, which the kit LEFs lack")
            continue
        point = centre(component, masters, units)
        if point is None:
            report.fail("spare not placed", f"{name} is not placed")
            continue
        spares[name] = {"cluster": cluster, "type": kind, "master": master, "base": flavour.group(1),
                        "flavour": flavour.group(2), "x": point[0], "y": point[1]}
    check_counts(report, clusters, mix, cells, spares, masters, left_out)

    # clocks from the netlist
    clock_nets, sinks, through = trace_clocks(instances, netlist_nets, masters, ["clk_core", "clk_cfg"])

    report.header("Tie nets and open outputs")
    def_pins = collections.defaultdict(dict)
    for net, entry in def_nets.items():
        for instance, pin in entry["pins"]:
            if instance.startswith("spare_"):
                def_pins[instance][pin] = net
    for name in spares:
        if name in components:
            def_pins.setdefault(name, {})
    def_clock = {net for net, entry in def_nets.items() if entry["use"] == "CLOCK"} | set(clock_nets)
    check_connections(report, "DEF", clusters, spares, masters, def_pins,
                      {net: entry["pins"] for net, entry in def_nets.items()}, def_clock)
    netlist_pins = {}
    for name, (cell, pins) in instances.items():
        if name.startswith("spare_"):
            if name in spares and cell != spares[name]["master"]:
                report.fail("netlist cell differs", f"netlist: {name} is {cell}, DEF {spares[name]['master']}")
            flat = {}
            for pin, connected in pins.items():
                if len(connected) > 1:
                    report.fail("bus on a spare pin", f"netlist: {name} {pin} has {len(connected)} nets")
                if connected:
                    flat[pin] = connected[0]
            netlist_pins[name] = flat
    check_connections(report, "netlist", clusters, spares, masters, netlist_pins, netlist_nets, clock_nets)
    low = [entry for net, entry in def_nets.items() if TIE_NET.match(net) and net.endswith("_tie0")]
    report.say(f"DEF: {sum(1 for entry in low if entry['routed'])} of {len(low)} tie0 nets carry wiring")

    report.header("Scan chains")
    text = read_text(arguments.chains)
    chain_line = re.compile(r"^chain\s+(\d+)\s+(\S+)\s+(\d+)\s+flops\s+first\s+(\S+)\s+last\s+(\S+)\s*$")
    reported = {}
    for line in text.splitlines():
        if not line.strip():
            continue
        match = chain_line.match(line)
        if match is None:
            raise Fatal(f"{arguments.chains}: line not read: {line[:100]}")
        reported[int(match.group(1))] = (match.group(2), int(match.group(3)), plain(match.group(4)),
                                         plain(match.group(5)))
    if not reported:
        report.fail("no scan chain", f"{arguments.chains} lists no chain")
    for number, (_, _, first, last) in reported.items():
        for name in (first, last):
            if name.startswith("spare_"):
                report.fail("spare in a scan chain", f"chain {number} report names {name}")
    chains = trace_chains(instances, netlist_nets, masters, ports)
    report.say(f"{'chain':<7}{'clock':<10}{'report':>8}{'traced':>8}")
    traced_total = 0
    for number, (clock, count, first, last) in sorted(reported.items()):
        flops = chains.get(f"scan_in[{number}]", set())
        traced_total += len(flops)
        report.say(f"{number:<7}{clock:<10}{count:>8}{len(flops):>8}")
        if len(flops) != count or (flops and not {first, last} <= flops):
            report.fail("scan chain differs from its report",
                        f"chain {number}: report {count} flops ({first} .. {last}), netlist trace {len(flops)}")
    for port, flops in chains.items():
        for name in sorted(flop for flop in flops if flop.startswith("spare_")):
            report.fail("spare in a scan chain", f"{name} is reached from {port}")
    spare_flops = [name for name, spare in spares.items() if "SI" in masters[spare["master"]]["pins"]]
    report.say(f"{len(reported)} chains, {sum(entry[1] for entry in reported.values())} flops reported, "
               f"{traced_total} traced from scan_in; {len(spare_flops)} spare flops, none may be reached")

    report.header("Clock nets")
    if not clock_nets:
        report.fail("no clock net", "no clock net traced from clk_core or clk_cfg")
    for root in ("clk_core", "clk_cfg"):
        count = sum(1 for net, source in clock_nets.items() if source == root)
        buffers = sum(value for (source, _), value in through.items() if source == root)
        loads = sum(value for (source, _), value in sinks.items() if source == root)
        report.say(f"{root:<10}{count:>7} nets{buffers:>7} buffers, inverters and gates{loads:>8} sinks")
        if count == 0:
            report.fail(f"no clock net from {root}", f"port {root} drives no traced clock net")
    kinds = collections.Counter()
    for (_, base), value in sinks.items():
        kinds[base] += value
    report.say("sinks by cell: " + ", ".join(f"{base} {value}" for base, value in kinds.most_common(8)))
    on_clock = [name for name, pins in netlist_pins.items() if any(net in clock_nets for net in pins.values())]
    report.say(f"spare instances on a clock net: {len(on_clock)}")

    types = []
    for kind in mix.values():
        types += [name for name in kind if name not in types]
    types.append("icg")
    if arguments.connections_only:
        report.header("Reach and grid distance")
        report.say("not judged: --connections-only (the gate of the equivalence proofs)")
        return
    check_reach(report, components, masters, units, spares, types,
                {"logic": arguments.reach_logic, "icg": arguments.reach_icg})
    check_grid(report, clusters, spares, arguments.grid_distance)


def main():
    parser = argparse.ArgumentParser(description="Check the spare cells of a final DEF and netlist.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--clusters", required=True)
    parser.add_argument("--mix", required=True)
    parser.add_argument("--lef", nargs="+", action="extend", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--reach-logic", type=float, default=20.0)
    parser.add_argument("--reach-icg", type=float, default=30.0)
    parser.add_argument("--grid-distance", type=float, default=10.0)
    parser.add_argument("--left-out", help="cells of the plan that the insertion left out (instance,cell,cluster)")
    parser.add_argument("--connections-only", action="store_true",
                        help="counts, ties, open outputs, chains and clocks only, without reach and grid distance")
    arguments = parser.parse_args()

    report = Report()
    try:
        run(arguments, report)
    except Fatal as error:
        report.say(f"FAIL: {error}")
        report.reasons[str(error)] = 1
    except Exception as error:
        report.say(f"FAIL: check stopped: {type(error).__name__}: {error}")
        report.reasons[f"check stopped ({type(error).__name__})"] = 1
    report.say()
    report.say(report.verdict())
    try:
        with open(arguments.out, "w") as handle:
            handle.write("\n".join(report.lines) + "\n")
    except OSError as error:
        print(f"SPARES FAIL: cannot write {arguments.out}: {error.strerror}")
        return 1
    return 0 if not report.reasons else 1


if __name__ == "__main__":
    sys.exit(main())
