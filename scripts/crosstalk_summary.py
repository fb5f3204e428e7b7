#!/usr/bin/env python3
"""Gathers the crosstalk bound reports of one revision beside sign-off's worst slack."""

import argparse
import re
import sys
from pathlib import Path

SIDES = {"setup": "max", "hold": "min"}
WORST = re.compile(r"^worst slack plain (-?\d+\.\d+) ns bound (-?\d+\.\d+) ns$")
FAILING = re.compile(r"^failing endpoints (\d+) listed (\d+)$")
COLUMNS = ["endpoint", "plain", "bound", "net", "coupling_pf", "total_pf", "share"]


def fail(message):
    print(f"crosstalk summary: {message}")
    sys.exit(1)


def read_text(path):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"no report {path}")
    return path.read_text(errors="replace")


def number(text, path, line):
    try:
        return float(text)
    except ValueError:
        fail(f"{path}:{line}: unparsed number {text!r}")


def read_report(path, revision, mode, corner, checks):
    """{check: (plain, bound, failing count, [rows])} of one session's report."""
    lines = read_text(path).splitlines()
    # The report ends on a line of its own, so a cut copy is told from a whole one.
    if not lines or lines[-1] != "end":
        fail(f"{path} has no end line, so it is cut short")
    header = dict(line.split(" ", 1) for line in lines if line.startswith(("revision ", "mode ", "corner ")))
    for key, wanted in (("revision", revision), ("mode", mode), ("corner", corner)):
        if header.get(key) != wanted:
            fail(f"{path} gives {key} {header.get(key)!r}, not {wanted}")

    sections = {}
    check = None
    for index, line in enumerate(lines, 1):
        if line.startswith("check "):
            check = line.split(" ", 1)[1]
            if check in sections:
                fail(f"{path}:{index}: second {check} section")
            sections[check] = {"start": index, "worst": None, "failing": None, "rows": []}
        elif check is None or not line or line == "end":
            continue
        elif WORST.match(line):
            plain, bound = WORST.match(line).groups()
            sections[check]["worst"] = (number(plain, path, index), number(bound, path, index))
        elif FAILING.match(line):
            sections[check]["failing"] = tuple(int(value) for value in FAILING.match(line).groups())
        elif line.split("\t") == COLUMNS:
            continue
        else:
            fields = line.split("\t")
            if len(fields) != len(COLUMNS):
                fail(f"{path}:{index}: unparsed line {line[:60]!r}")
            row = dict(zip(COLUMNS, fields))
            for column in COLUMNS[1:]:
                if column != "net":
                    row[column] = number(row[column], path, index)
            sections[check]["rows"].append(row)

    if set(sections) != set(checks):
        fail(f"{path} has checks {sorted(sections)}, not {sorted(checks)}")
    results = {}
    for check, section in sections.items():
        where = f"{path}:{section['start']}"
        if section["worst"] is None:
            fail(f"{where}: {check} section has no worst slack")
        if section["failing"] is None:
            fail(f"{where}: {check} section has no count of failing endpoints")
        count, listed = section["failing"]
        rows = section["rows"]
        if len(rows) != listed or listed > count or (count and not listed):
            fail(f"{where}: {check} section lists {len(rows)} endpoints for {listed} of {count}")
        if any(row["bound"] >= 0 for row in rows):
            fail(f"{where}: {check} section lists an endpoint that meets the bound")
        results[check] = (*section["worst"], count, rows)
    return results


def signoff_worst(path, check):
    """Sign-off's worst slack of the side from its endpoint table (sta.tsv)."""
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"no sign-off table {path}")
    worst = None
    ended = False
    with open(path, errors="replace") as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end":
                ended = True
            elif fields[0] == "worst" and len(fields) > 2 and fields[1] == SIDES[check]:
                worst = number(fields[2], path, "worst")
    if not ended:
        fail(f"sign-off table {path} has no end line, so it is cut short")
    if worst is None:
        fail(f"sign-off table {path} gives no worst {SIDES[check]} slack")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--reports", required=True, type=Path, help="folder of MODE_CORNER.rpt")
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off's timing folder, MODE/CORNER/sta.tsv")
    parser.add_argument("--modes", required=True, nargs="+")
    parser.add_argument("--corner", required=True, action="append", metavar="CORNER=CHECK,...",
                        help="a corner and its checks; may repeat")
    parser.add_argument("--count", type=int, default=20, help="failing endpoints listed")
    args = parser.parse_args()

    corners = []
    for entry in args.corner:
        corner, _, checks = entry.partition("=")
        checks = checks.split(",")
        if not corner or any(check not in SIDES for check in checks):
            fail(f"unparsed --corner {entry!r}")
        corners.append((corner, checks))

    table = []
    failing = []
    for mode in args.modes:
        for corner, checks in corners:
            report = read_report(args.reports / f"{mode}_{corner}.rpt", args.revision, mode, corner, checks)
            for check in checks:
                plain, bound, count, rows = report[check]
                signoff = signoff_worst(args.signoff / mode / corner / "sta.tsv", check)
                table.append((mode, corner, check, signoff, plain, bound, count))
                failing += [(mode, corner, check, row) for row in rows]

    # TABLE
    print(f"crosstalk bound of revision {args.revision}, coupling x2 on late and x0 on early paths")
    print()
    print(f"{'mode':<6} {'corner':<16} {'check':<5} {'sign-off':>8} {'plain':>7} {'bound':>7} {'change':>7} {'failing':>7}")
    for mode, corner, check, signoff, plain, bound, count in table:
        print(f"{mode:<6} {corner:<16} {check:<5} {signoff:8.3f} {plain:7.3f} {bound:7.3f} {bound - plain:+7.3f} {count:7d}")

    # FAILING ENDPOINTS
    total = sum(entry[-1] for entry in table)
    failing.sort(key=lambda entry: entry[3]["bound"])
    shown = failing[:args.count]
    print()
    print(f"failing endpoints {total}, counted by mode, corner and check; the {len(shown)} worst:")
    if shown:
        width = max(len(row["endpoint"]) for *_, row in shown)
        net_width = max(len(row["net"]) for *_, row in shown)
        print(f"{'mode':<6} {'corner':<16} {'check':<5} {'endpoint':<{width}} {'plain':>7} {'bound':>7} "
              f"{'worst net':<{net_width}} {'coupling pF':>11} {'share':>5}")
        for mode, corner, check, row in shown:
            print(f"{mode:<6} {corner:<16} {check:<5} {row['endpoint']:<{width}} {row['plain']:7.3f} "
                  f"{row['bound']:7.3f} {row['net']:<{net_width}} {row['coupling_pf']:11.4f} {row['share']:5.2f}")
    print()
    print(f"crosstalk summary: {len(table)} checks, worst bound slack {min(entry[5] for entry in table):.3f} ns, "
          f"{total} failing endpoints")


if __name__ == "__main__":
    main()
