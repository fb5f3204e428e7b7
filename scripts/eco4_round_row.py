#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    print(f"eco 4 rounds: {message}")
    sys.exit(1)


def find(path, pattern):
    with open(path) as log:
        for line in log:
            match = re.search(pattern, line)
            if match:
                return match
    fail(f"{path} has no line matching {pattern!r}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="the layout timed: start or the round that made it")
    parser.add_argument("--charge-log", required=True)
    parser.add_argument("--hold-log", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--mode", default="func", help="mode of the hold log")
    args = parser.parse_args()

    setup = find(args.charge_log, r"^crosstalk charge: setup under the bound at \S+, worst endpoint (\S+),")
    failing = find(args.charge_log, r"^crosstalk charge: (\d+) endpoints fail below ([-0-9.]+) ns")
    hold_slow = find(args.charge_log, r"^crosstalk charge: hold under the bound at \S+ ([-0-9.]+) ns, (\d+) endpoints failing")
    hold_fast = find(args.hold_log, rf"^crosstalk bound {args.mode} \S+ hold: worst slack plain [-0-9.]+ ns bound ([-0-9.]+) ns, (\d+) failing")
    worst = setup.group(1)
    if worst == "none":
        worst = f">{failing.group(2)}"
    row = [args.layout, worst, failing.group(1), hold_slow.group(1), hold_slow.group(2), hold_fast.group(1),
           hold_fast.group(2)]
    with open(args.table, "a") as table:
        table.write("\t".join(row) + "\n")
    print(f"eco 4 rounds: layout {args.layout}: setup under the bound {worst} ns ({failing.group(1)} endpoints below "
          f"{failing.group(2)} ns), hold {hold_slow.group(1)} ns slow, {hold_fast.group(1)} ns fast")
    if int(hold_slow.group(2)) or int(hold_fast.group(2)):
        fail(f"layout {args.layout} fails hold under the bound on {hold_slow.group(2)} endpoints at the slow corner "
             f"and {hold_fast.group(2)} at the fast corner; the rounds stop here")


if __name__ == "__main__":
    main()
