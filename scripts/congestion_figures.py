import argparse
import re
import sys


def fail(message):
    print(f"congestion: {message}")
    sys.exit(1)


def macro_boxes(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail(f"{path} has no UNITS")
    dbu = float(units.group(1))
    boxes = {}
    for name, x, y in re.findall(r"^\s*- (u_state\.u_state_ram\d\.u_ram) \S+ \+ (?:FIXED|PLACED) \( (\d+) (\d+) \)",
                                 text, re.M):
        boxes[name] = (int(x) / dbu, int(y) / dbu)
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--label", required=True)
    parser.add_argument("--log", required=True, help="global route log")
    parser.add_argument("--report", required=True, help="global route congestion report")
    parser.add_argument("--def", dest="def_file", required=True, help="a DEF with the state macros")
    parser.add_argument("--macro-size", nargs=2, type=float, default=[784.48, 64.36])
    args = parser.parse_args()

    # OVERFLOW
    log = open(args.log).read()
    totals = re.findall(r"^Total\s+(\d+)\s+(\d+)\s+([0-9.]+)%\s+(\d+) / (\d+) / (\d+)", log, re.M)
    if not totals:
        fail(f"{args.log} has no congestion table")
    first_usage, first_overflow = totals[0][2], int(totals[0][5])
    final = re.findall(r"GRT-9014\] (\d+) gcell edges have more wires than free tracks", log)
    left = int(final[-1]) if final else 0

    # CHANNEL OPENING UNDER ST2
    # From the inner row's east end, less 100 um for the channel's mouth, to
    # ST2's east edge, and from the inner row's bottom to ST2's bottom
    boxes = macro_boxes(args.def_file)
    for name in ("u_state.u_state_ram2.u_ram", "u_state.u_state_ram4.u_ram"):
        if name not in boxes:
            fail(f"{args.def_file} has no {name}")
    width, height = args.macro_size
    st2_x, st2_y = boxes["u_state.u_state_ram2.u_ram"]
    st4_x, st4_y = boxes["u_state.u_state_ram4.u_ram"]
    window = (st4_x + width - 100.0, st4_y, st2_x + width, st2_y)
    worst_all = worst_opening = None
    entries = 0
    comment = None
    for line in open(args.report):
        match = re.search(r"capacity:(\d+) usage:(\d+)", line)
        if match:
            comment = (int(match.group(1)), int(match.group(2)))
            continue
        match = re.search(r"bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)", line)
        if match and comment:
            capacity, usage = comment
            comment = None
            if capacity == 0:
                continue
            entries += 1
            ratio = usage / capacity
            x0, y0, x1, y1 = (float(value) for value in match.groups())
            place = (ratio, x0, y0, usage, capacity)
            if worst_all is None or ratio > worst_all[0]:
                worst_all = place
            inside = x1 > window[0] and x0 < window[2] and y1 > window[1] and y0 < window[3]
            if inside and (worst_opening is None or ratio > worst_opening[0]):
                worst_opening = place
    if not entries:
        fail(f"{args.report} lists no congested gcell edge")
    print(f"congestion: {args.label} first global route {first_usage}% used, overflow {first_overflow}; "
          f"{left} gcell edges over after repair")
    print(f"congestion: {args.label} tightest edge {100 * worst_all[0]:.0f}% ({worst_all[3]} of {worst_all[4]} tracks) "
          f"at {worst_all[1]:.0f} {worst_all[2]:.0f} um")
    if worst_opening:
        print(f"congestion: {args.label} tightest edge at the channel opening under ST2 {100 * worst_opening[0]:.0f}% "
              f"({worst_opening[3]} of {worst_opening[4]} tracks) at {worst_opening[1]:.0f} {worst_opening[2]:.0f} um")
    else:
        print(f"congestion: {args.label} no congested edge at the channel opening under ST2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
