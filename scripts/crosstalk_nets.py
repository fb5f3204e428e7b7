#!/usr/bin/env python3
import argparse
import re
import sys

ESCAPE = re.compile(r"\\(.)")


def fail(message):
    print(f"crosstalk nets: {message}")
    sys.exit(1)


def capacitance(text, path, number):
    # A value may be given as min:typ:max, of which the typical is taken.
    parts = text.split(":")
    try:
        return float(parts[1] if len(parts) == 3 else parts[0])
    except ValueError:
        fail(f"{path}:{number}: unparsed capacitance {text!r}")


def read_spef(path):
    """The name map and, by net, [total, ground, coupling, coupling capacitors]."""
    names = {}
    nets = {}
    section = None
    net = None
    unit = None
    with open(path, errors="replace") as spef:
        for number, line in enumerate(spef, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0].startswith("*"):
                keyword = fields[0]
                if keyword == "*NAME_MAP":
                    section = "names"
                elif keyword == "*C_UNIT":
                    scales = {"PF": 1.0, "FF": 1e-3}
                    if len(fields) != 3 or fields[2].upper() not in scales:
                        fail(f"{path}:{number}: unparsed *C_UNIT line")
                    unit = float(fields[1]) * scales[fields[2].upper()]
                elif keyword == "*D_NET":
                    if unit is None:
                        fail(f"{path}:{number}: *D_NET ahead of *C_UNIT")
                    if len(fields) != 3:
                        fail(f"{path}:{number}: unparsed *D_NET line")
                    net = [unit * capacitance(fields[2], path, number), 0.0, 0.0, 0]
                    nets[fields[1]] = net
                    section = None
                elif keyword == "*CAP":
                    section = "cap"
                elif keyword in ("*RES", "*INDUC", "*CONN", "*END", "*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                    section = None
                elif section == "names" and len(fields) == 2:
                    names[keyword] = fields[1]
                continue
            if section != "cap":
                continue
            if len(fields) == 3:
                net[1] += unit * capacitance(fields[2], path, number)
            elif len(fields) == 4:
                value = unit * capacitance(fields[3], path, number)
                net[2] += value
                net[3] += value > 0
            else:
                fail(f"{path}:{number}: unparsed capacitor line")
    if not nets:
        fail(f"{path} holds no *D_NET")
    return names, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", required=True, help="table of net, total and coupling capacitance in pF")
    args = parser.parse_args()

    names, nets = read_spef(args.spef)
    with open(args.out, "w") as table:
        for key, (total, ground, coupling, _) in nets.items():
            name = ESCAPE.sub(r"\1", names.get(key, key))
            table.write(f"{name}\t{total:.6g}\t{coupling:.6g}\n")

    capacitors = sum(net[3] for net in nets.values())
    coupling = sum(net[2] for net in nets.values())
    ground = sum(net[1] for net in nets.values())
    # The Tcl side reads this line.
    print(f"spef nets {len(nets)} coupling capacitors {capacitors} coupling {coupling:.4f} pF ground {ground:.4f} pF")


if __name__ == "__main__":
    main()
