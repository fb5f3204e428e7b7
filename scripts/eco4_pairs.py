#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

ESCAPE = re.compile(r"\\(.)")


def fail(message):
    print(f"eco 4 pairs: {message}")
    sys.exit(1)


def read_coupling(path):
    names = {}
    pin_net = {}
    coupling = defaultdict(float)
    unit = None
    section = None
    net = None
    with open(path, errors="replace") as spef:
        for number, line in enumerate(spef, 1):
            fields = line.split()
            if not fields:
                continue
            keyword = fields[0]
            if keyword == "*NAME_MAP":
                section = "names"
                continue
            if keyword == "*C_UNIT":
                scales = {"PF": 1e3, "FF": 1.0}
                if len(fields) != 3 or fields[2].upper() not in scales:
                    fail(f"{path}:{number}: unparsed *C_UNIT line")
                unit = float(fields[1]) * scales[fields[2].upper()]
                continue
            if keyword == "*D_NET":
                net = fields[1]
                section = None
                continue
            if keyword in ("*CONN", "*CAP"):
                section = keyword
                continue
            if keyword in ("*RES", "*END", "*PORTS", "*INDUC"):
                section = None
                continue
            if section == "names" and len(fields) == 2 and keyword.startswith("*"):
                names[keyword] = fields[1]
            elif section == "*CONN" and keyword in ("*I", "*P") and len(fields) >= 3:
                pin_net[fields[1]] = net
            elif section == "*CAP" and len(fields) == 4:
                if unit is None:
                    fail(f"{path}:{number}: capacitance ahead of *C_UNIT")
                coupling[(net, fields[2])] += float(fields[3]) * unit
    if unit is None:
        fail(f"{path}: no *C_UNIT")

    def net_name(key):
        return ESCAPE.sub(r"\1", names.get(key, key))

    # A node is an instance or port pin, listed under its net's *CONN, or
    # an internal node NET:INDEX
    pairs = defaultdict(float)
    for (net, node), value in coupling.items():
        other = pin_net.get(node, node.rsplit(":", 1)[0])
        if other != net:
            pairs[(net_name(net), net_name(other))] += value
    return pairs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--changed", required=True, help="nets whose driver the ECO made stronger, one per line")
    parser.add_argument("--min-ff", type=float, default=20.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.changed) as file:
        changed = {line.strip().replace("\\", "") for line in file if line.strip()}
    if not changed:
        fail(f"{args.changed} names no net")
    pairs = read_coupling(args.spef)
    if not pairs:
        fail(f"{args.spef} holds no coupling capacitance")

    # A coupling capacitor appears under both of its nets, so each pair is
    # read from the victim's side
    rows = []
    for (victim, aggressor), value in pairs.items():
        if aggressor in changed and victim != aggressor and value >= args.min_ff:
            rows.append((victim, aggressor, value))
    with open(args.out, "w") as out:
        out.write("victim\taggressor\tcoupling_ff\n")
        for victim, aggressor, value in sorted(rows, key=lambda row: -row[2]):
            out.write(f"{victim}\t{aggressor}\t{value:.1f}\n")
    print(f"eco 4 pairs: {len(rows)} victims with at least {args.min_ff:.0f} fF of coupling to "
          f"{len(changed)} strengthened nets")


if __name__ == "__main__":
    main()
