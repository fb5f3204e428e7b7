#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict

CHAINS = 16
CHAIN_LIMIT = 550             # "about 500" flops a chain
SCAN_FLOP = re.compile(r"sg13g2_sdf")
PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate|inv|slgcp|lgcp)")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}

failures = []


def fail(message):
    failures.append(message)


# NETLIST
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    cells = {}
    alias = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("module", "input", "output", "wire", "endmodule"):
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=")
            alias[net_name(left)] = net_name(right)
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            continue
        master, name, body = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[^()]*?)\s*\)", body):
            if net and not net.startswith("{"):
                pins[pin] = net_name(net)
        cells[name.lstrip("\\")] = (master, pins)

    def root(net):
        while net in alias:
            net = alias[net]
        return net

    for master, pins in cells.values():
        for pin in pins:
            pins[pin] = root(pins[pin])
    ports = {net: root(net) for net in alias}
    return cells, ports


def net_name(text):
    return text.strip().lstrip("\\").strip()


# CONNECTIVITY
def connectivity(cells):
    drivers = {}
    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return drivers, loads


def pass_output(master, pins):
    for pin in ("X", "Y", "GCLK"):
        if pin in pins:
            return pins[pin], pin == "Y"
    return None, False


def scan_loads(cells, loads, net, inverted=False):
    """Scan inputs (flop, inverted) that net reaches through buffers and inverters."""
    found = []
    for name, pin in loads.get(net, []):
        master, pins = cells[name]
        if SCAN_FLOP.match(master) and pin == "SCD":
            found.append((name, inverted))
        elif PASS_THROUGH.match(master) and pin == "A":
            out, inverts = pass_output(master, pins)
            found += scan_loads(cells, loads, out, inverted ^ inverts)
    return found


def reaches(cells, loads, net, target):
    if net == target:
        return True
    for name, pin in loads.get(net, []):
        master, pins = cells[name]
        if PASS_THROUGH.match(master) and pin == "A":
            if reaches(cells, loads, pass_output(master, pins)[0], target):
                return True
    return False


def clock_root(cells, drivers, net):
    while net in drivers:
        name, pin = drivers[net]
        master, pins = cells[name]
        if not PASS_THROUGH.match(master):
            return "%s/%s" % (name, pin)
        net = pins.get("CLK", pins.get("A"))
    return net


# CHAINS
def trace(cells, loads, port_nets, index):
    scan_in = port_nets.get("scan_in[%d]" % index, "scan_in[%d]" % index)
    scan_out = port_nets.get("scan_out[%d]" % index, "scan_out[%d]" % index)
    chain = []
    seen = set()
    net, inverted = scan_in, False
    while True:
        following = scan_loads(cells, loads, net, inverted)
        if reaches(cells, loads, net, scan_out):
            if following:
                fail("chain %d: scan_out[%d] taps the chain after %d flops" % (index, index, len(chain)))
            return chain, inverted
        if len(following) != 1:
            where = chain[-1] if chain else "scan_in[%d]" % index
            fail("chain %d: %s reaches %d scan inputs and not scan_out[%d]"
                 % (index, where, len(following), index))
            return chain, inverted
        flop, inverted = following[0]
        if flop in seen:
            fail("chain %d: loops back to %s" % (index, flop))
            return chain, inverted
        seen.add(flop)
        chain.append(flop)
        master, pins = cells[flop]
        if "Q" in pins and (scan_loads(cells, loads, pins["Q"]) or reaches(cells, loads, pins["Q"], scan_out)):
            net = pins["Q"]
        else:
            net = pins.get("Q_N")
            inverted = not inverted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--header", help="chain lengths for the shift testbench")
    args = parser.parse_args()

    cells, port_nets = read_netlist(args.netlist)
    drivers, loads = connectivity(cells)
    flops = {name for name, (master, pins) in cells.items() if SCAN_FLOP.match(master)}
    plain = [name for name, (master, pins) in cells.items() if re.match(r"sg13g2_dfrbp", master)]
    if plain:
        fail("%d flops are not scan flops, e.g. %s" % (len(plain), plain[0]))

    lengths = []
    inversions = []
    owner = {}
    print("chain  flops  clock")
    for index in range(CHAINS):
        chain, inverted = trace(cells, loads, port_nets, index)
        clocks = sorted({clock_root(cells, drivers, cells[flop][1].get("CLK")) for flop in chain})
        print("%5d  %5d  %s%s" % (index, len(chain), " ".join(clocks), "  (inverted)" if inverted else ""))
        if len(clocks) > 1:
            fail("chain %d mixes clocks %s" % (index, ", ".join(clocks)))
        if len(chain) > CHAIN_LIMIT:
            fail("chain %d holds %d flops, above %d" % (index, len(chain), CHAIN_LIMIT))
        for flop in chain:
            if flop in owner:
                fail("%s is on chains %d and %d" % (flop, owner[flop], index))
            owner[flop] = index
        lengths.append(len(chain))
        inversions.append(int(inverted))

    missing = sorted(flops - set(owner))
    print("scan flops %d, on chains %d, off chains %d" % (len(flops), len(owner), len(missing)))
    if missing:
        fail("%d scan flops are on no chain, e.g. %s" % (len(missing), missing[0]))

    if args.header:
        with open(args.header, "w") as header:
            header.write("localparam int CHAIN_LENGTH [%d] = '{%s};\n" % (CHAINS, ", ".join(map(str, lengths))))
            header.write("localparam bit CHAIN_INVERTED [%d] = '{%s};\n" % (CHAINS, ", ".join(map(str, inversions))))

    for message in failures:
        print("FAIL " + message)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
