#!/usr/bin/env python3

import argparse
import os
import re
import sys

TOLERANCE_UM2 = 0.0005        # the abstract prints six decimals, the kit's LEF four
SUPPLY_USES = ("POWER", "GROUND")

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


# CELL LEF
def read_cells(paths):
    cells = {}
    layers = set()
    for path in paths:
        macro = None
        pin = None
        layer = None
        with open(path) as handle:
            for raw in handle:
                words = raw.split()
                if not words:
                    continue
                if words[0] == "LAYER" and macro is None and len(words) == 2:
                    layer = words[1]
                elif layer and words[:2] == ["TYPE", "ROUTING"]:
                    layers.add(layer)
                elif words[0] == "MACRO":
                    macro = words[1]
                    layer = None
                    cells[macro] = {}
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    cells[macro][pin] = {"direction": "", "gate": 0.0, "diffusion": 0.0}
                elif pin and words[0] == "DIRECTION":
                    cells[macro][pin]["direction"] = words[1]
                elif pin and words[0] == "ANTENNAGATEAREA":
                    cells[macro][pin]["gate"] = max(cells[macro][pin]["gate"], float(words[1]))
                elif pin and words[0] == "ANTENNADIFFAREA":
                    cells[macro][pin]["diffusion"] = max(cells[macro][pin]["diffusion"], float(words[1]))
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return cells, layers


# FINAL DEF
# Only the nets that hold a block pin are kept, with their cell pins.
def read_def(path):
    components = {}
    pins = {}
    nets = {}
    section = None
    statement = ""
    with open(path) as handle:
        for raw in handle:
            line = raw.strip()
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) == 3:
                section = words[0]
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                components[words[1]] = words[2]
            elif section == "PINS":
                statement = line if words[0] == "-" else statement + " " + line
                if statement.endswith(";"):
                    name = statement.split()[1]
                    fields = dict(re.findall(r"\+ (NET|DIRECTION|USE) (\S+)", statement))
                    pins[name] = fields
                    statement = ""
            elif section == "NETS":
                if words[0] == "-":
                    statement = line
                elif statement:
                    statement += " " + line
                if statement and ("+" in line or line.endswith(";")):
                    head = statement.split(" +")[0].rstrip(" ;")
                    if "( PIN " in head:
                        nets[head.split()[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                    statement = ""
    return components, pins, nets


# ABSTRACT
def read_abstract(path):
    pins = {}
    pin = None
    in_port = False
    with open(path) as handle:
        for raw in handle:
            words = raw.split()
            if not words:
                continue
            if words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                in_port = False
                pins[pin] = {"direction": "", "use": "", "model": False, "port_layers": set(),
                             "ANTENNAGATEAREA": [], "ANTENNADIFFAREA": [], "ANTENNAPARTIALMETALAREA": [],
                             "gate_before_model": False}
            elif pin is None:
                continue
            elif words[:2] == ["END", pin]:
                pin = None
            elif words[0] == "PORT":
                in_port = True
            elif in_port and words[0] == "LAYER":
                pins[pin]["port_layers"].add(words[1])
            elif words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif words[0] == "ANTENNAMODEL":
                pins[pin]["model"] = True
            elif words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA"):
                layer = words[3] if len(words) >= 4 and words[2] == "LAYER" else None
                pins[pin][words[0]].append((float(words[1]), layer))
                if words[0] == "ANTENNAGATEAREA" and not pins[pin]["model"]:
                    pins[pin]["gate_before_model"] = True
    return pins


def expected_areas(connections, components, cells):
    gate = 0.0
    diffusion = 0.0
    for instance, pin in connections:
        if instance == "PIN":
            continue
        cell = cells[components[instance]][pin]
        if cell["direction"] == "INPUT":
            gate += cell["gate"]
        diffusion += cell["diffusion"]
    return gate, diffusion


def check_entries(name, keyword, entries, expected, layers):
    if not entries:
        fail("pin %s has no %s" % (name, keyword))
        return
    for value, layer in entries:
        if layer is None:
            fail("pin %s gives %s without a layer" % (name, keyword))
        elif layer not in layers:
            fail("pin %s gives %s on %s, which is no routing layer" % (name, keyword, layer))
    value = max(value for value, layer in entries)
    if abs(value - expected) > TOLERANCE_UM2:
        fail("pin %s has %s %.4f, the cells on its net %.4f" % (name, keyword, value, expected))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--abstract", required=True, help="the block's LEF abstract")
    parser.add_argument("--def", dest="def_file", required=True, help="the final DEF it was written from")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF")
    args = parser.parse_args()

    cells, layers = read_cells(args.lef)
    components, def_pins, nets = read_def(args.def_file)
    abstract = read_abstract(args.abstract)
    lef_name = os.path.basename(args.abstract)
    if not layers:
        fail("no routing layers in the LEF given")
    signal_pins = sorted(name for name, fields in def_pins.items() if fields.get("USE") not in SUPPLY_USES)
    if not signal_pins:
        fail("no signal pins in %s" % args.def_file)

    counts = {"INPUT": 0, "OUTPUT": 0, "diode": 0, "open": 0}
    for name in signal_pins:
        net = def_pins[name].get("NET")
        if name not in abstract:
            fail("%s has no pin %s" % (lef_name, name))
            continue
        pin = abstract[name]
        direction = def_pins[name].get("DIRECTION", "")
        if pin["direction"] != direction:
            fail("pin %s is %s in %s, %s in the DEF" % (name, pin["direction"], lef_name, direction))
        if pin["use"] in SUPPLY_USES:
            fail("pin %s is %s in %s, a signal in the DEF" % (name, pin["use"], lef_name))
        if net not in nets:
            fail("pin %s has no net in the DEF" % name)
            continue
        gate, diffusion = expected_areas(nets[net], components, cells)

        if direction == "INPUT" or gate > 0:
            check_entries(name, "ANTENNAGATEAREA", pin["ANTENNAGATEAREA"], gate, layers)
            if pin["gate_before_model"]:
                fail("pin %s gives ANTENNAGATEAREA ahead of ANTENNAMODEL" % name)
        if direction == "OUTPUT" or diffusion > 0:
            check_entries(name, "ANTENNADIFFAREA", pin["ANTENNADIFFAREA"], diffusion, layers)
        if direction not in ("INPUT", "OUTPUT"):
            fail("pin %s is %s, which this check does not cover" % (name, direction or "without direction"))
            continue
        counts[direction] += 1
        counts["diode"] += direction == "INPUT" and diffusion > 0
        counts["open"] += len(nets[net]) == 1

    print("%s antenna: %d inputs with gate area (%d of them with a diode, %d reaching no cell), %d outputs with diffusion area"
          % (lef_name, counts["INPUT"], counts["diode"], counts["open"], counts["OUTPUT"]))
    if failures:
        print("%d antenna checks failed" % len(failures))
        return 1
    print("%s antenna: every signal pin as the final DEF and the cells' LEF give it" % lef_name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
