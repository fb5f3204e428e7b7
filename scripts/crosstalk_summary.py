#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SIDES = {"setup": "max", "hold": "min"}
WORST = re.compile(r"^worst slack plain (-?\d+\.\d+) ns bound (-?\d+\.\d+) ns$")
FULL_CREDIT = re.compile(r"^worst slack bound full credit (-?\d+\.\d+) ns no crpr (-?\d+\.\d+) ns$")
CANDIDATES = re.compile(r"^candidates \d+ below -?\d+\.\d+ ns without crpr, \d+ launch pairs, \d+ failing on the floor$")
FAILING = re.compile(r"^failing endpoints (\d+) listed (\d+)$")
COLUMNS = {
    "setup": ["endpoint", "plain", "credit", "no_crpr", "bound", "net", "coupling_pf", "total_pf", "share"],
    "hold": ["endpoint", "plain", "bound", "net", "coupling_pf", "total_pf", "share"],
}
TEXT_COLUMNS = ("endpoint", "net")
CRPR = "setup plain credit only, hold full credit"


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
    """{check: (plain, bound, full credit bound, failing count, [rows])} of one session's report."""
    lines = read_text(path).splitlines()
    # The report ends on a line of its own, so a cut copy is told from a whole one.
    if not lines or lines[-1] != "end":
        fail(f"{path} has no end line, so it is cut short")
    header = dict(line.split(" ", 1) for line in lines if line.startswith(("revision ", "mode ", "corner ", "crpr ")))
    for key, wanted in (("revision", revision), ("mode", mode), ("corner", corner), ("crpr", CRPR)):
        if header.get(key) != wanted:
            fail(f"{path} gives {key} {header.get(key)!r}, not {wanted}")

    sections = {}
    check = None
    for index, line in enumerate(lines, 1):
        if line.startswith("check "):
            check = line.split(" ", 1)[1]
            if check in sections:
                fail(f"{path}:{index}: second {check} section")
            if check not in COLUMNS:
                fail(f"{path}:{index}: unknown check {check!r}")
            sections[check] = {"start": index, "worst": None, "full": None, "failing": None, "rows": []}
        elif check is None or not line or line == "end":
            continue
        elif WORST.match(line):
            plain, bound = WORST.match(line).groups()
            sections[check]["worst"] = (number(plain, path, index), number(bound, path, index))
        elif FULL_CREDIT.match(line) and check == "setup":
            full, _ = FULL_CREDIT.match(line).groups()
            sections[check]["full"] = number(full, path, index)
        elif CANDIDATES.match(line) and check == "setup":
            continue
        elif FAILING.match(line):
            sections[check]["failing"] = tuple(int(value) for value in FAILING.match(line).groups())
        elif line.split("\t") == COLUMNS[check]:
            continue
        else:
            fields = line.split("\t")
            if len(fields) != len(COLUMNS[check]):
                fail(f"{path}:{index}: unparsed line {line[:60]!r}")
            row = dict(zip(COLUMNS[check], fields))
            for column in COLUMNS[check]:
                if column not in TEXT_COLUMNS:
                    row[column] = number(row[column], path, index)
            sections[check]["rows"].append(row)

    if set(sections) != set(checks):
        fail(f"{path} has checks {sorted(sections)}, not {sorted(checks)}")
    results = {}
    for check, section in sections.items():
        where = f"{path}:{section['start']}"
        if section["worst"] is None:
            fail(f"{where}: {check} section has no worst slack")
        if check == "setup" and section["full"] is None:
            fail(f"{where}: setup section has no bound with the full CRPR credit")
        if section["failing"] is None:
            fail(f"{where}: {check} section has no count of failing endpoints")
        count, listed = section["failing"]
        rows = section["rows"]
        if len(rows) != listed or listed > count or (count and not listed):
            fail(f"{where}: {check} section lists {len(rows)} endpoints for {listed} of {count}")
        if any(row["bound"] >= 0 for row in rows):
            fail(f"{where}: {check} section lists an endpoint that meets the bound")
        results[check] = (*section["worst"], section["full"], count, rows)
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
    parser.add_argument("--tolerance", type=float, default=0.05,
                        help="largest difference in ns between plain and sign-off's worst slack")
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
                plain, bound, full, count, rows = report[check]
                signoff = signoff_worst(args.signoff / mode / corner / "sta.tsv", check)
                table.append((mode, corner, check, signoff, plain, bound, full, count))
                failing += [(mode, corner, check, row) for row in rows]

    # PLAIN AGAINST SIGN-OFF
    # A session whose plain timing differs from sign-off is not timing the
    # same layout or constraints, so its bound says nothing about sign-off.
    # The 1e-6 ns keeps float rounding from failing a difference of exactly
    # the tolerance.
    apart = [entry for entry in table if abs(entry[4] - entry[3]) > args.tolerance + 1e-6]
    for mode, corner, check, signoff, plain, *_ in apart:
        print(f"crosstalk summary: {mode} {corner} {check} plain worst slack {plain:.3f} ns is "
              f"{abs(plain - signoff):.3f} ns from sign-off's {signoff:.3f} ns, over {args.tolerance:.3f} ns")
    if apart:
        sys.exit(1)

    # TABLE
    print(f"crosstalk bound of revision {args.revision}, coupling x2 on late and x0 on early paths")
    print("setup: crosstalk on the common clock path gets no CRPR credit, only the plain timing's credit")
    print("hold: full CRPR credit, since launch and capture share a clock edge")
    print(f"plain is within {args.tolerance:.3f} ns of sign-off's worst slack in every check")
    print()
    print(f"{'mode':<6} {'corner':<16} {'check':<5} {'sign-off':>8} {'plain':>7} {'bound':>7} {'change':>7} "
          f"{'failing':>7} {'full CRPR':>9}")
    for mode, corner, check, signoff, plain, bound, full, count in table:
        full_text = "-" if full is None else f"{full:.3f}"
        print(f"{mode:<6} {corner:<16} {check:<5} {signoff:8.3f} {plain:7.3f} {bound:7.3f} {bound - plain:+7.3f} "
              f"{count:7d} {full_text:>9}")

    # FAILING ENDPOINTS
    total = sum(entry[7] for entry in table)
    failing.sort(key=lambda entry: entry[3]["bound"])
    shown = failing[:args.count]
    print()
    print(f"failing endpoints {total}, counted by mode, corner and check; the {len(shown)} worst:")
    if shown:
        width = max(len(row["endpoint"]) for *_, row in shown)
        net_width = max(len(row["net"]) for *_, row in shown)
        print(f"{'mode':<6} {'corner':<16} {'check':<5} {'endpoint':<{width}} {'plain':>7} {'credit':>7} "
              f"{'no CRPR':>7} {'bound':>7} {'worst net':<{net_width}} {'coupling pF':>11} {'share':>5}")
        for mode, corner, check, row in shown:
            credit = f"{row['credit']:.3f}" if "credit" in row else "-"
            no_crpr = f"{row['no_crpr']:.3f}" if "no_crpr" in row else "-"
            print(f"{mode:<6} {corner:<16} {check:<5} {row['endpoint']:<{width}} {row['plain']:7.3f} {credit:>7} "
                  f"{no_crpr:>7} {row['bound']:7.3f} {row['net']:<{net_width}} {row['coupling_pf']:11.4f} "
                  f"{row['share']:5.2f}")
    print()
    print(f"crosstalk summary: {len(table)} checks, worst bound slack {min(entry[5] for entry in table):.3f} ns, "
          f"{total} failing endpoints")


if __name__ == "__main__":
    main()
