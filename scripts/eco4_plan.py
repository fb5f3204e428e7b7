#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import defaultdict

BUFFER_SIZES = [1, 2, 4, 8, 16]


def fail(message):
    print(f"eco 4 plan: {message}")
    sys.exit(1)


def read_table(path, columns):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[: len(columns)] != columns:
            fail(f"{path}: header {header}, expected {columns}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < len(columns):
                fail(f"{path}:{number}: unparsed line")
            rows.append(dict(zip(columns, fields)))
    return rows


def masters(lef_paths):
    names = set()
    for path in lef_paths:
        with open(path) as lef:
            for line in lef:
                match = re.match(r"MACRO\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    if not names:
        fail("no cells in the LEF files")
    return names


def family(cell):
    match = re.fullmatch(r"(sg13g2_\w+?)_(\d+)", cell)
    return (match.group(1), int(match.group(2))) if match else (None, None)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--charges", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--min-ff", type=float, default=20.0)
    parser.add_argument("--slow-growth", type=float, default=0.1,
                        help="a net that grows this much qualifies with less coupling")
    parser.add_argument("--slow-min-ff", type=float, default=5.0)
    parser.add_argument("--ff-per-size", type=float, default=50.0)
    parser.add_argument("--growth-min", type=float, default=0.02)
    parser.add_argument("--cure", type=float, default=0.7)
    parser.add_argument("--margin", type=float, default=0.05)
    parser.add_argument("--target", type=float, default=0.0, help="slack that an endpoint must reach, ns")
    parser.add_argument("--skip", help="drivers an earlier round found no place for, one per line")
    parser.add_argument("--transitions", help="victims of strengthened nets with both transitions")
    parser.add_argument("--ratio", type=float, default=2.0)
    parser.add_argument("--loads", help="drivers over their load limit")
    parser.add_argument("--growth-size", type=float,
                        help="a net that adds this much to a failing pair takes at least the next drive strength")
    parser.add_argument("--pair-charges", nargs="+",
                        help="charges by launch pair, one file a mode; each pair is then cured from its own nets")
    parser.add_argument("--out", required=True)
    parser.add_argument("--listed", required=True)
    args = parser.parse_args()

    cells = masters(args.lef)
    sizes = defaultdict(list)
    for cell in cells:
        name, drive = family(cell)
        if name:
            sizes[name].append(drive)

    nets = {row["net"]: row for row in read_table(
        args.nets, ["net", "endpoints", "growth_max", "growth_sum", "sides", "total_ff", "coupling_ff", "driver", "cell"])}
    remaining = {}
    growth = defaultdict(dict)
    if args.pair_charges:
        # A net's growth counts against the launch pair that it lies on.
        # Curing a net on one pair of an endpoint does nothing for another.
        for mode, path in enumerate(args.pair_charges):
            for row in read_table(path, ["endpoint", "start", "slack", "side", "net", "growth"]):
                key = (mode, row["endpoint"], row["start"])
                remaining[key] = args.target - float(row["slack"]) + args.margin
                value = float(row["growth"])
                # The table rounds to 0.1 ps, and the net table holds only
                # nets at or over the bound before rounding.
                if value > args.growth_min:
                    growth[row["net"]][key] = growth[row["net"]].get(key, 0.0) + value
    else:
        for row in read_table(args.charges, ["endpoint", "slack", "side", "net", "growth"]):
            remaining[row["endpoint"]] = args.target - float(row["slack"]) + args.margin
            value = float(row["growth"])
            # As above: a growth just under the bound can round up to it
            if value > args.growth_min:
                growth[row["net"]][row["endpoint"]] = growth[row["net"]].get(row["endpoint"], 0.0) + value
    if not remaining and not args.transitions and not args.loads:
        fail(f"{args.charges} lists no failing endpoint")

    # Drivers that an earlier round could not size, or not buffer, in place
    skipped = defaultdict(set)
    if args.skip:
        with open(args.skip) as file:
            for line in file:
                if line.strip():
                    driver, action = line.split("\t")[:2]
                    skipped[driver].add(action)

    # Nets in the order of the endpoints that they cover, then of their
    # whole growth. A second pass takes the nets of each endpoint that the
    # first left uncovered, largest growth first, with any coupling.
    order = sorted(growth, key=lambda net: (-len(growth[net]), -sum(growth[net].values())))
    plan = []
    listed = []
    taken = set()

    def cure(net, any_coupling):
        info = nets.get(net)
        if info is None:
            fail(f"net {net} is charged but not in {args.nets}")
        total = float(info["total_ff"])
        coupling = float(info["coupling_ff"])
        driver = info["driver"]
        cell = info["cell"]
        open_endpoints = [endpoint for endpoint in growth[net] if remaining[endpoint] > 0]
        worst = max(growth[net].values())
        note = f"{len(open_endpoints)} {'launch pairs' if args.pair_charges else 'endpoints'}, growth up to {worst:.3f} ns, {coupling:.1f} fF coupling of {total:.1f} fF"
        if driver in taken:
            return
        if "data" not in info["sides"].split(","):
            listed.append((net, "clock", driver, cell, note))
            return
        if not any_coupling and coupling < args.min_ff and (worst < args.slow_growth or coupling < args.slow_min_ff):
            listed.append((net, "little coupling", driver, cell, note))
            return
        name, drive = family(cell)
        if driver == "-" or name is None:
            listed.append((net, "no sizable driver", driver, cell, note))
            return
        need = math.ceil((total + coupling) / args.ff_per_size)
        # A weak gate on a short coupled net can pass the load rule and
        # still lose much under the bound, from its slow edge.
        # The second pass takes a pair that is still open from its nets of
        # any growth, since its loss is spread over many small ones.
        if args.growth_size is not None and worst >= (args.growth_min if any_coupling else args.growth_size):
            need = max(need, drive + 1)
        if drive >= need:
            listed.append((net, f"strong driver (needs {need})", driver, cell, note))
            return
        larger = sorted(size for size in sizes[name] if size > drive)
        if larger and "size" not in skipped[driver]:
            size = next((size for size in larger if size >= need), larger[-1])
            plan.append(("size", driver, cell, f"{name}_{size}", net, f"{note}, needs {need}"))
        elif "buffer" not in skipped[driver]:
            size = next((size for size in BUFFER_SIZES if size >= need), BUFFER_SIZES[-1])
            plan.append(("buffer", driver, cell, f"sg13g2_buf_{size}", net, f"{note}, needs {need}"))
        else:
            listed.append((net, "no room to size or buffer", driver, cell, note))
            return
        taken.add(driver)
        for endpoint in growth[net]:
            remaining[endpoint] -= args.cure * growth[net][endpoint]

    for net in order:
        if any(remaining[endpoint] > 0 for endpoint in growth[net]):
            cure(net, False)
    for endpoint in sorted(remaining, key=lambda endpoint: -remaining[endpoint]):
        for net in sorted((net for net in growth if endpoint in growth[net]), key=lambda net: -growth[net][endpoint]):
            if remaining[endpoint] <= 0:
                break
            cure(net, True)

    # A driver that a sized load put over its load limit takes the next
    # size of its cell, or a buffer where it has none
    if args.loads:
        for row in read_table(args.loads, ["driver", "cell", "load_ff", "limit_ff"]):
            driver, cell = row["driver"], row["cell"]
            name, drive = family(cell)
            note = f"load {row['load_ff']} fF over {row['limit_ff']} fF"
            if driver in taken or name is None:
                listed.append(("-", "load, driver not sizable", driver, cell, note))
                continue
            larger = sorted(size for size in sizes[name] if size > drive)
            if larger and "size" not in skipped[driver]:
                plan.append(("size", driver, cell, f"{name}_{larger[0]}", "-", note))
                taken.add(driver)
            else:
                listed.append(("-", "load, no larger size", driver, cell, note))

    # A victim whose transition is over twice its strengthened neighbour's
    # gets a stronger driver too
    if args.transitions:
        for row in read_table(args.transitions, ["victim", "aggressor", "coupling_ff", "victim_ns", "aggressor_ns",
                                                 "victim_driver", "victim_cell", "ratio"]):
            if float(row["ratio"]) <= args.ratio:
                continue
            driver = row["victim_driver"]
            cell = row["victim_cell"]
            name, drive = family(cell)
            note = (f"victim of {row['aggressor']} ({row['coupling_ff']} fF), transition {row['victim_ns']} ns "
                    f"against {row['aggressor_ns']} ns")
            if driver in taken or driver == "-" or name is None:
                listed.append((row["victim"], "fast aggressor, driver not sizable", driver, cell, note))
                continue
            larger = sorted(size for size in sizes[name] if size > drive)
            if larger and "size" not in skipped[driver]:
                plan.append(("size", driver, cell, f"{name}_{larger[0]}", row["victim"], note))
            else:
                plan.append(("buffer", driver, cell, f"sg13g2_buf_{max(2, drive)}", row["victim"], note))
            taken.add(driver)

    with open(args.out, "w") as out:
        out.write("# action\tdriver\tcell\tnew cell\tnet\treason\n")
        for row in plan:
            out.write("\t".join(row) + "\n")
    with open(args.listed, "w") as out:
        out.write("net\treason\tdriver\tcell\tnote\n")
        for row in listed:
            out.write("\t".join(row) + "\n")
    uncovered = sum(1 for value in remaining.values() if value > 0)
    unit = "launch pairs" if args.pair_charges else "endpoints"
    print(f"eco 4 plan: {len(remaining)} failing {unit}, {sum(1 for row in plan if row[0] == 'size')} sizes, "
          f"{sum(1 for row in plan if row[0] == 'buffer')} buffers, {len(listed)} nets listed, "
          f"{uncovered} {unit} not covered by the plan")


if __name__ == "__main__":
    main()
