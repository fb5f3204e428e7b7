#!/usr/bin/env python3
import argparse
import re
import sys

from crosstalk_nets import read_spef

NET = re.compile(r"^net (\S+) (\S+) (\S+) (\d+) ([0-9.]+) (\S+)$")


def fail(message):
    print(f"sizing margins: {message}")
    sys.exit(1)


def clock_slews(path):
    slews = {}
    with open(path) as report:
        for line in report:
            match = NET.match(line.strip())
            if match:
                slews[match.group(3)] = float(match.group(5))
            elif not line.startswith("worst "):
                fail(f"unread line in {path}: {line.strip()}")
    if not slews:
        fail(f"no clock net in {path}")
    return slews


def net_loads(path):
    names, nets = read_spef(path)
    return {re.sub(r"\\(.)", r"\1", names.get(key, key)): values[0] for key, values in nets.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow-slew", required=True, help="clock-pin slew list on the flow's typical extraction")
    parser.add_argument("--signoff-slew", required=True, help="the same list on sign-off's typical SPEF")
    parser.add_argument("--flow-spef", required=True, help="the flow's slow extraction")
    parser.add_argument("--signoff-spef", required=True, help="sign-off's slow SPEF")
    parser.add_argument("--slew-from", type=float, default=100.0, help="clock nets at or over this many ps")
    parser.add_argument("--load-from", type=float, default=150.0, help="nets at or over this many fF of wire")
    args = parser.parse_args()

    flow, signoff = clock_slews(args.flow_slew), clock_slews(args.signoff_slew)
    common = [net for net in flow if net in signoff and max(flow[net], signoff[net]) >= args.slew_from]
    if not common:
        fail("no clock net in both lists over the slew floor")
    over = max(common, key=lambda net: signoff[net] - flow[net])
    print(f"sizing margins: {len(common)} clock nets at or over {args.slew_from:.0f} ps, sign-off's SPEF minus the flow "
          f"from {min(signoff[n] - flow[n] for n in common):+.1f} to {signoff[over] - flow[over]:+.1f} ps ({over})")

    flow_loads, signoff_loads = net_loads(args.flow_spef), net_loads(args.signoff_spef)
    heavy = [net for net in flow_loads if net in signoff_loads and flow_loads[net] * 1e3 >= args.load_from]
    if not heavy:
        fail("no net in both SPEFs over the load floor")
    worst = max(heavy, key=lambda net: signoff_loads[net] / flow_loads[net])
    ratios = sorted(signoff_loads[net] / flow_loads[net] for net in heavy)
    print(f"sizing margins: {len(heavy)} nets at or over {args.load_from:.0f} fF of wire, sign-off over the flow "
          f"from {ratios[0]:.3f} to {ratios[-1]:.3f} (median {ratios[len(ratios) // 2]:.3f}, {worst} "
          f"{flow_loads[worst] * 1e3:.1f} to {signoff_loads[worst] * 1e3:.1f} fF)")


if __name__ == "__main__":
    main()
