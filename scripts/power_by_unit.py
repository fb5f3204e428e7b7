#!/usr/bin/env python3

import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict, namedtuple
from pathlib import Path

CLOCK = "clock network"
SPARES = "spares"
PHYSICAL = "tie, fill and antenna"
OTHER = "other"
FIXED_GROUPS = [CLOCK, SPARES, PHYSICAL, OTHER]

UNIT = re.compile(r"^(u_\w+)\.")
CLOCK_NAMES = re.compile(r"^(clkbuf_|clkload|clock_tap)")
TIE_MASTERS = re.compile(r"^sg13g2_tie")
# Fill, decap, antenna and tap cells carry no logic, so either file may leave them out.
FILL_MASTERS = re.compile(r"^sg13g2_(fill|decap|antenna|tap)")
FILL_CLASSES = {"SPACER", "ANTENNACELL", "WELLTAP", "ENDCAP"}
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK"}
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
WAYS = ["by name", "by cell type", "by clock loads", "forward", "backward", "other"]
KEYWORDS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "assign", "endmodule"}

Layout = namedtuple("Layout", "name netlist table")

TOKEN = re.compile(r"(\s+|//[^\n]*|/\*.*?\*/)|\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBoOdDhH][\w?]+|\d+)"
                   r"|([()\[\]{}.,;:=#])|(.)", re.S)


def fail(message):
    print(f"power by unit: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    try:
        return Path(path).read_text(errors="replace")
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")


# KIT PINS
def read_lefs(paths):
    pins = {}
    classes = {}
    for path in paths:
        macro = pin = None
        for line in read_text(path).splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO" and len(words) > 1:
                macro, pin = words[1], None
                pins[macro] = {}
                classes[macro] = set()
            elif macro is None:
                continue
            elif key == "CLASS" and pin is None:
                classes[macro] = set(words[1:])
            elif key == "PIN" and len(words) > 1:
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif key == "DIRECTION" and pin is not None and len(words) > 1:
                pins[macro][pin] = words[1].upper()
            elif key == "END" and len(words) > 1:
                if words[1] == macro:
                    macro = pin = None
                elif re.sub(r"\[\d+\]$", "", words[1]) == pin:
                    pin = None
    return pins, classes


def kit_lefs():
    root = os.environ.get("PDK_ROOT")
    if not root:
        fail("PDK_ROOT is not set, so the kit's LEF cannot be found")
    refs = Path(root) / "ihp-sg13g2" / "libs.ref"
    lefs = sorted((refs / "sg13g2_stdcell" / "lef").glob("sg13g2_stdcell.lef"))
    lefs += sorted((refs / "sg13g2_sram" / "lef").glob("*.lef"))
    if not lefs:
        fail(f"no LEF under {refs}")
    return lefs


# NETLIST
def tokenize(text, path):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastindex
        if kind == 1:
            continue
        if kind == 6:
            line = text.count("\n", 0, match.start()) + 1
            fail(f"{path}:{line}: unparsable character {match.group(6)!r}")
        value = match.group(kind)
        category = "name" if kind in (2, 3) else "number" if kind == 4 else value
        tokens.append((category, value, match.start(), kind == 2))
    tokens.append(("end", "", len(text), False))
    return tokens


def number_width(text):
    if "'" in text:
        size = text.split("'")[0]
        return int(size) if size else 32
    return 1


def read_netlist(path):
    text = read_text(path)
    tokens = tokenize(text, path)
    position = 0

    def where():
        offset = tokens[position][2]
        return f"{path}:{text.count(chr(10), 0, offset) + 1}"

    def take(*kinds):
        nonlocal position
        kind, value, _, _ = tokens[position]
        if kind not in kinds:
            fail(f"{where()}: unparsable netlist, {value or 'end of file'!r} where {' or '.join(kinds)} was expected")
        position += 1
        return value

    def peek(offset=0):
        return tokens[position + offset][0]

    def keyword():
        kind, value, _, escaped = tokens[position]
        return value if kind == "name" and not escaped and value in KEYWORDS else None

    vectors = {}

    def bit_range():
        take("[")
        high = int(take("number"))
        low = high
        if peek() == ":":
            take(":")
            low = int(take("number"))
        take("]")
        step = -1 if high >= low else 1
        return list(range(high, low + step, step))

    def expression():
        if peek() == "{":
            take("{")
            if peek() == "number" and peek(1) == "{":
                count = int(take("number"))
                bits = expression()
                take("}")
                return bits * count
            bits = expression()
            while peek() == ",":
                take(",")
                bits += expression()
            take("}")
            return bits
        if peek() == "number":
            return [None] * number_width(take("number"))
        name = take("name")
        if peek() == "[":
            return [f"{name}[{index}]" for index in bit_range()]
        if name in vectors:
            return [f"{name}[{index}]" for index in vectors[name]]
        return [name]

    if take("name") != "module":
        fail(f"{where()}: no module")
    top = take("name")
    if peek() == "(":
        take("(")
        while peek() != ")":
            take("name", ",")
        take(")")
    take(";")

    ports = {"input": [], "output": [], "inout": []}
    aliases = []
    instances = []
    while True:
        word = keyword()
        if word == "endmodule":
            take("name")
            break
        if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            take("name")
            indices = bit_range() if peek() == "[" else None
            while True:
                name = take("name")
                if indices is not None:
                    vectors[name] = indices
                if word in ports:
                    ports[word] += [f"{name}[{index}]" for index in indices] if indices is not None else [name]
                if peek() != ",":
                    break
                take(",")
            take(";")
        elif word == "assign":
            take("name")
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                fail(f"{where()}: assignment of {len(right)} bits to {len(left)}")
            aliases += zip(left, right)
        elif peek() == "name":
            master = take("name")
            if peek() == "#":
                take("#")
                take("(")
                depth = 1
                while depth:
                    if peek() == "end":
                        take(")")
                    symbol = take(peek())
                    depth += (symbol == "(") - (symbol == ")")
            # Sign-off's table drops the backslashes of escaped names.
            name = take("name").replace("\\", "")
            take("(")
            connections = []
            while peek() == ".":
                take(".")
                pin = take("name")
                take("(")
                bits = expression() if peek() != ")" else []
                take(")")
                connections.append((pin, bits))
                if peek() != ",":
                    break
                take(",")
            take(")")
            take(";")
            instances.append((name, master, connections))
        else:
            fail(f"{where()}: unparsable netlist statement at {tokens[position][1] or 'end of file'!r}")
    if peek() != "end":
        fail(f"{where()}: a second module, and the netlist must be flat")
    return top, ports, aliases, instances


# CONNECTIVITY
def build_graph(instances, ports, aliases, pins, path):
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            parent[net] = parent.get(parent[net], parent[net])
            net = parent[net]
        return net

    for left, right in aliases:
        if right is not None and root(left) != root(right):
            parent[root(left)] = root(right)

    drivers = defaultdict(list)
    loads = defaultdict(list)
    outputs = []
    inputs = []
    unknown_pins = Counter()
    for index, (name, master, connections) in enumerate(instances):
        if master not in pins:
            fail(f"{path}: cell {master} of {name} is in no LEF of the kit")
        directions = pins[master]
        driven = set()
        read = set()
        for pin, bits in connections:
            direction = directions.get(pin)
            if direction is None:
                unknown_pins[f"{master}/{pin}"] += 1
            for bit in bits:
                if bit is None:
                    continue
                net = root(bit) if parent else bit
                # Only output pins drive. Inout pins (the bus keeper's) and pins the LEF lacks are read as loads.
                if direction == "OUTPUT":
                    drivers[net].append(index)
                    driven.add(net)
                else:
                    loads[net].append((index, pin))
                    read.add(net)
        outputs.append(list(driven))
        inputs.append(list(read))

    port_loads = {root(bit) if parent else bit for bit in ports["output"] + ports["inout"]}
    return drivers, loads, outputs, inputs, port_loads, unknown_pins


# ATTRIBUTION
def majority(units):
    best = max(units.values())
    return min(unit for unit, count in units.items() if count == best)


def search(start, neighbours, unit_of, dead):
    if start in dead:
        return None
    seen = {start}
    frontier = [start]
    while frontier:
        found = Counter()
        reached = []
        for cell in frontier:
            for other in neighbours(cell):
                if other in seen:
                    continue
                seen.add(other)
                if unit_of[other]:
                    found[unit_of[other]] += 1
                elif other not in dead:
                    reached.append(other)
        if found:
            return majority(found)
        frontier = reached
    # Nothing named lies beyond the cells seen here, so later searches stop at them at once.
    dead.update(seen)
    return None


def attribute(instances, pins, classes, graph):
    drivers, loads, outputs, inputs, port_loads, _ = graph
    count = len(instances)
    group = [None] * count
    way = [None] * count
    unit_of = [None] * count

    # names and cell types
    for index, (name, master, _) in enumerate(instances):
        match = UNIT.match(name)
        unit_of[index] = match.group(1) if match else None
        if name.startswith("spare_"):
            group[index], way[index] = SPARES, "by name"
        elif CLOCK_NAMES.match(name):
            group[index], way[index] = CLOCK, "by name"
        elif "GCLK" in pins[master]:
            group[index], way[index] = CLOCK, "by cell type"
        elif is_physical(master, classes) or TIE_MASTERS.match(master):
            group[index], way[index] = PHYSICAL, "by cell type"
        elif unit_of[index]:
            group[index], way[index] = unit_of[index], "by name"

    # cells that drive clock pins and the tree alone
    def clock_load(cell, pin):
        if pin in CLOCK_PINS:
            return True
        return group[cell] == CLOCK and "GCLK" not in pins[instances[cell][1]]

    changed = True
    while changed:
        changed = False
        for index in range(count):
            if group[index] or not outputs[index]:
                continue
            sinks = [(cell, pin) for net in outputs[index] for cell, pin in loads[net] if group[cell] != PHYSICAL]
            if any(net in port_loads for net in outputs[index]) or not sinks:
                continue
            if all(clock_load(cell, pin) for cell, pin in sinks):
                group[index], way[index] = CLOCK, "by clock loads"
                changed = True

    # nearest named load, else nearest named driver
    def forward(cell):
        for net in outputs[cell]:
            for other, _ in loads[net]:
                yield other

    def backward(cell):
        for net in inputs[cell]:
            yield from drivers[net]

    dead_forward = set()
    dead_backward = set()
    for index in range(count):
        if group[index]:
            continue
        unit = search(index, forward, unit_of, dead_forward)
        if unit:
            group[index], way[index] = unit, "forward"
            continue
        unit = search(index, backward, unit_of, dead_backward)
        if unit:
            group[index], way[index] = unit, "backward"
        else:
            group[index], way[index] = OTHER, "other"
    return group, way


def is_physical(master, classes):
    return bool(FILL_MASTERS.match(master) or classes.get(master, set()) & FILL_CLASSES)


# POWER TABLE
def read_table(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        fail(f"{path}:1: header is not {' '.join(COLUMNS)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS) or not fields[0] or not fields[1]:
            fail(f"{path}:{number}: unparsable line {line[:80]!r}")
        try:
            watts = [float(field) for field in fields[2:]]
        except ValueError:
            fail(f"{path}:{number}: unparsable power in {line[:80]!r}")
        if not all(math.isfinite(value) for value in watts):
            fail(f"{path}:{number}: power is not a finite number in {line[:80]!r}")
        if fields[0] in rows:
            fail(f"{path}:{number}: instance {fields[0]} listed twice")
        rows[fields[0]] = (fields[1], watts[3])
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def measure(layout, pins, classes):
    top, ports, aliases, instances = read_netlist(layout.netlist)
    rows = read_table(layout.table)
    graph = build_graph(instances, ports, aliases, pins, layout.netlist)
    group, way = attribute(instances, pins, classes, graph)

    # match the two files
    names = {}
    for index, (name, master, _) in enumerate(instances):
        if name in names:
            fail(f"{layout.netlist}: instance {name} placed twice")
        names[name] = index
    cells = defaultdict(int)
    watts = defaultdict(list)
    ways = defaultdict(lambda: [0, []])
    srams = [0, []]
    missing = []
    for name, index in names.items():
        master = instances[index][1]
        if name in rows:
            if rows[name][0] != master:
                fail(f"instance {name} is {master} in {layout.netlist} and {rows[name][0]} in {layout.table}")
            power = rows[name][1]
        elif is_physical(master, classes):
            power = 0.0
            missing.append(("netlist only", master))
        else:
            fail(f"instance {name} ({master}) of {layout.netlist} is not in {layout.table}")
        cells[group[index]] += 1
        watts[group[index]].append(power)
        ways[way[index]][0] += 1
        ways[way[index]][1].append(power)
        if not pins[master].keys().isdisjoint({"A_DOUT", "B_DOUT"}):
            srams[0] += 1
            srams[1].append(power)
    for name, (master, power) in rows.items():
        if name in names:
            continue
        if not is_physical(master, classes):
            fail(f"instance {name} ({master}) of {layout.table} is not in {layout.netlist}")
        missing.append(("table only", master))
        cells[PHYSICAL] += 1
        watts[PHYSICAL].append(power)
        ways["by cell type"][0] += 1
        ways["by cell type"][1].append(power)

    table_total = math.fsum(power for _, power in rows.values())
    total = math.fsum(math.fsum(values) for values in watts.values())
    if abs(total - table_total) > 1e-6:
        fail(f"groups add up to {total * 1e3:.6f} mW and {layout.table} to {table_total * 1e3:.6f} mW")
    return {
        "top": top,
        "cells": cells,
        "watts": {key: math.fsum(values) for key, values in watts.items()},
        "ways": {key: (value[0], math.fsum(value[1])) for key, value in ways.items()},
        "srams": (srams[0], math.fsum(srams[1])),
        "total": table_total,
        "instances": (len(names), len(rows)),
        "missing": Counter(missing),
        "unknown_pins": graph[5],
    }


# REPORT
def report(layouts, results):
    width = max([len(group) for result in results for group in result["cells"]] + [24])
    lines = ["Workload power by unit", ""]
    compared = len(layouts) > 1
    head = f"{'':<{width}}" + "".join(f"{layout.name[:20]:>20}" for layout in layouts)
    lines += [head + f"{'difference':>12}" * compared,
              f"{'group':<{width}}" + f"{'cells':>9}{'mW':>11}" * len(layouts) + f"{'mW':>12}" * compared]

    first = results[0]
    units = {group for result in results for group in result["cells"]} - set(FIXED_GROUPS)
    order = sorted(units, key=lambda unit: (-first["watts"].get(unit, 0.0), unit))
    order += [group for group in FIXED_GROUPS if any(group in result["cells"] for result in results)]

    def row(label, pairs):
        text = f"{label:<{width}}" + "".join(f"{cells:9d}{watts * 1e3:11.3f}" for cells, watts in pairs)
        return text + f"{(pairs[-1][1] - pairs[0][1]) * 1e3:+12.3f}" * compared

    for group in order:
        lines.append(row(group, [(result["cells"].get(group, 0), result["watts"].get(group, 0.0)) for result in results]))
    lines.append(row("total", [(sum(result["cells"].values()), result["total"]) for result in results]))
    lines.append(row("of which SRAMs", [result["srams"] for result in results]))
    shares = [100.0 * result["watts"].get(CLOCK, 0.0) / result["total"] for result in results]
    lines.append(f"{'clock network share':<{width}}" + "".join(f"{'':9}{share:10.1f}%" for share in shares))

    lines += ["", "Attribution", "", f"{'way':<{width}}" + f"{'cells':>9}{'mW':>11}" * len(layouts)]
    for name in WAYS:
        pairs = [result["ways"].get(name, (0, 0.0)) for result in results]
        lines.append(f"{name:<{width}}" + "".join(f"{cells:9d}{watts * 1e3:11.3f}" for cells, watts in pairs))

    lines += ["", "Files", ""]
    for layout, result in zip(layouts, results):
        in_netlist, in_table = result["instances"]
        lines.append(f"{layout.name}: {result['top']}, {in_netlist} instances in {layout.netlist}, "
                     f"{in_table} in {layout.table}")
        for (side, master), count in sorted(result["missing"].items()):
            lines.append(f"  {side}: {count} {master}")
        if result["unknown_pins"]:
            listed = ", ".join(f"{pin} ({count})" for pin, count in sorted(result["unknown_pins"].items()))
            lines.append(f"  pins not in the LEF, read as loads: {listed}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Workload power of two or more layouts by unit.")
    parser.add_argument("--layout", action="append", required=True, metavar="NAME=NETLIST.v,INSTANCES.tsv",
                        help="a layout's final netlist and sign-off power table; may repeat")
    parser.add_argument("--lef", action="append", default=[], help="LEF read after the kit's own; may repeat")
    parser.add_argument("--out", help="table file, printed as well")
    args = parser.parse_args()

    layouts = []
    for entry in args.layout:
        name, _, files = entry.partition("=")
        paths = files.split(",")
        if not name or len(paths) != 2 or not all(paths):
            fail(f"unparsed --layout {entry!r}")
        if name in [layout.name for layout in layouts]:
            fail(f"layout {name} given twice")
        for path in paths:
            if not Path(path).is_file():
                fail(f"no file {path}")
        layouts.append(Layout(name, *paths))

    pins, classes = read_lefs(kit_lefs() + args.lef)
    results = [measure(layout, pins, classes) for layout in layouts]
    text = report(layouts, results)
    print(text, end="")
    if args.out:
        try:
            Path(args.out).write_text(text)
        except OSError as error:
            fail(f"cannot write {args.out} ({error.strerror})")


if __name__ == "__main__":
    main()
