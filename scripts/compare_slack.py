#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Sign-off's endpoint table (sta.tsv): slack, side, role, port flag, slack in ns, endpoint, startpoint
ROLES = {"setup": ("max", {"setup", "output setup"}), "hold": ("min", {"hold", "output hold"})}
WORST = re.compile(r"^worst slack (?:(max|min) )?(-?\d+\.\d+) ns$", re.M)
CHECK = re.compile(r"^check (setup|hold)$", re.M)
HEADER = re.compile(r"^(max_delay/setup|min_delay/hold) group (.+)$")
ROW = re.compile(r"^(\S+) \(\S+\)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")


def fail(message):
    print(f"compare slack: {message}")
    sys.exit(1)


def read_text(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"no report {path}")
    return path.read_text(errors="replace")


def signoff_endpoints(path, check, count):
    side, roles = ROLES[check]
    endpoints = {}
    worst = None
    ended = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "end":
            ended = True
        if fields[0] == "worst" and len(fields) > 2 and fields[1] == side:
            worst = float(fields[2])
        if fields[0] != "slack" or fields[1] != side or fields[2] not in roles:
            continue
        if len(fields) < 6:
            fail(f"{path}:{number}: unparsed slack line")
        try:
            slack = float(fields[4])
        except ValueError:
            fail(f"{path}:{number}: unparsed slack {fields[4]!r}")
        endpoints[fields[5]] = min(slack, endpoints.get(fields[5], slack))
    # The table ends on a line of its own, so a cut copy is told from a whole one.
    if not ended:
        fail(f"{path} has no end line, so it is cut short")
    if len(endpoints) < count or worst is None:
        fail(f"{path} has {len(endpoints)} {check} endpoints and no worst slack")
    return worst, sorted(endpoints.items(), key=lambda item: item[1])[:count]


def flow_endpoints(path, check):
    """The report's worst slack and {endpoint: slack}. The worst slack is the header's
    'worst slack max|min X ns', or 'worst slack X ns' under 'check setup|hold'."""
    wanted = "max_delay/setup" if check == "setup" else "min_delay/hold"
    text = read_text(path)
    checked = CHECK.search(text)
    worst = [float(value) for side, value in WORST.findall(text)
             if side == ROLES[check][0] or (not side and checked and checked.group(1) == check)]
    if len(worst) != 1:
        fail(f"{path} gives no single worst {check} slack")
    endpoints = {}
    groups = 0
    side = None
    for number, line in enumerate(text.splitlines(), 1):
        header = HEADER.match(line)
        if line.startswith("Startpoint"):
            side = None
        elif header:
            side = header.group(1)
            groups += side == wanted
            continue
        row = ROW.match(line.strip())
        if row and side == wanted:
            slack = float(row.group(4))
            endpoints[row.group(1)] = min(slack, endpoints.get(row.group(1), slack))
        elif side == wanted and line.strip() and not line.startswith(("-", " ", "Endpoint")) and not row:
            # Anything else inside a group is a format that is not understood.
            fail(f"{path}:{number}: unparsed line {line.strip()[:60]!r}")
    if not groups:
        fail(f"{path} has no {wanted} group")
    return worst[0], endpoints


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off's sta.tsv of the mode and corner")
    parser.add_argument("--flow", required=True, action="append", metavar="LABEL=REPORT",
                        help="the flow's report_checks -format end report; may repeat")
    parser.add_argument("--check", required=True, choices=ROLES)
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--tolerance", type=float, help="fails where an endpoint differs by more, in ns")
    parser.add_argument("--worst-tolerance", type=float, help="fails where the worst slack differs by more, in ns")
    args = parser.parse_args()

    reports = []
    worst_of = {}
    for entry in args.flow:
        label, _, path = entry.rpartition("=")
        worst_of[label or "flow"], found = flow_endpoints(path, args.check)
        reports.append((label or "flow", found))
    signoff_worst, worst = signoff_endpoints(args.signoff, args.check, args.count)

    unmatched = [(label, name) for label, found in reports for name, _ in worst if name not in found]
    for label, name in unmatched:
        print(f"compare slack: {label} has no {args.check} path to {name}")
    if unmatched:
        sys.exit(1)

    # TABLE
    width = max(len(name) for name, _ in worst)
    labels = [label for label, _ in reports]
    print(f"{'endpoint':<{width}}  {'sign-off':>8}" + "".join(f"  {label:>8}  {'diff':>7}" for label in labels))
    differences = {label: [] for label in labels}
    for name, slack in worst:
        line = f"{name:<{width}}  {slack:8.3f}"
        for label, found in reports:
            difference = found[name] - slack
            differences[label].append(difference)
            line += f"  {found[name]:8.3f}  {difference:+7.3f}"
        print(line)

    status = 0
    for label in labels:
        values = differences[label]
        largest = max(values, key=abs)
        print(f"compare slack: {label} {args.check} on {len(values)} endpoints, difference (flow - sign-off) "
              f"mean {sum(values) / len(values):+.3f} ns, from {min(values):+.3f} to {max(values):+.3f} ns")
        if args.tolerance is not None and abs(largest) > args.tolerance:
            print(f"compare slack: FAIL {label} differs by {largest:+.3f} ns, more than {args.tolerance} ns")
            status = 1
        gap = worst_of[label] - signoff_worst
        print(f"compare slack: {label} worst {args.check} slack {worst_of[label]:.3f} ns, sign-off {signoff_worst:.3f} ns, "
              f"difference {gap:+.3f} ns")
        if args.worst_tolerance is not None and abs(gap) > args.worst_tolerance:
            print(f"compare slack: FAIL {label} worst slack differs by {gap:+.3f} ns, more than {args.worst_tolerance} ns")
            status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
