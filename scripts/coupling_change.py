import argparse
import sys


def fail(message):
    print(f"coupling change: {message}")
    sys.exit(1)


def read_coupling(path):
    table = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                fail(f"{path}:{number}: unparsed line")
            try:
                table[fields[0]] = float(fields[2]) * 1e3
            except ValueError:
                fail(f"{path}:{number}: unparsed line")
    if not table:
        fail(f"{path} holds no net")
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="coupling by net of the layout before the round")
    parser.add_argument("--after", required=True, help="coupling by net of the round's layout")
    parser.add_argument("--touched", required=True, help="nets that the round rerouted, one a line")
    parser.add_argument("--min-ff", type=float, default=20.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    before = read_coupling(args.before)
    after = read_coupling(args.after)
    with open(args.touched) as file:
        touched = {line.strip() for line in file if line.strip()}
    if not touched:
        fail(f"{args.touched} names no net")

    # Nets that the round did not reroute, whose coupling still moved
    changed = []
    for net, value in after.items():
        if net in touched or net not in before:
            continue
        delta = value - before[net]
        if abs(delta) >= args.min_ff:
            changed.append((net, before[net], value, delta))
    changed.sort(key=lambda row: -abs(row[3]))
    with open(args.out, "w") as out:
        out.write("net\tbefore_ff\tafter_ff\tchange_ff\n")
        for row in changed:
            out.write("%s\t%.1f\t%.1f\t%+.1f\n" % row)
    if changed:
        net, first, last, _ = changed[0]
        print(f"coupling change: {len(changed)} nets that the round did not reroute moved by {args.min_ff:g} fF "
              f"or more, largest {net} from {first:.1f} to {last:.1f} fF")
    else:
        print(f"coupling change: no net that the round did not reroute moved by {args.min_ff:g} fF or more "
              f"({len(touched)} nets rerouted)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
