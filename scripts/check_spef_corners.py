#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Sign-off's capacitance scale of each RC corner
SCALE = {"slow": 1.12, "typical": 1.0, "fast": 0.88}
NET = re.compile(r"^\*D_NET (\S+) ([0-9.eE+-]+)", re.M)
UNIT = re.compile(r"^\*C_UNIT ([0-9.eE+-]+) (PF|FF)\s*$", re.M)


def total_capacitance(path):
    """Sum of the nets' total capacitance, in pF."""
    if not path.is_file() or path.stat().st_size == 0:
        raise ValueError(f"no SPEF {path}")
    text = path.read_text(errors="replace")
    unit = UNIT.search(text)
    if not unit:
        raise ValueError(f"{path} has no *C_UNIT line")
    if not text.rstrip().endswith("*END"):
        raise ValueError(f"{path} does not end on *END, so it is cut short")
    nets = NET.findall(text)
    if not nets:
        raise ValueError(f"{path} has no *D_NET")
    factor = float(unit.group(1)) * (1e-3 if unit.group(2) == "FF" else 1)
    return len(nets), factor * sum(float(capacitance) for _, capacitance in nets)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--typical", required=True, type=Path)
    parser.add_argument("--slow", type=Path)
    parser.add_argument("--fast", type=Path)
    parser.add_argument("--tolerance", type=float, default=0.005, help="largest error of the ratio")
    args = parser.parse_args()

    status = 0
    try:
        nets, typical = total_capacitance(args.typical)
        print(f"spef corners: typical {typical:.3f} pF on {nets} nets")
        for corner in ("slow", "fast"):
            path = getattr(args, corner)
            if path is None:
                continue
            count, total = total_capacitance(path)
            ratio = total / typical
            verdict = "ok"
            if count != nets or abs(ratio - SCALE[corner]) > args.tolerance:
                verdict = "FAIL"
                status = 1
            print(f"spef corners: {verdict} {corner} {total:.3f} pF on {count} nets, "
                  f"{ratio:.4f} of typical (sign-off {SCALE[corner]})")
    except ValueError as error:
        print(f"spef corners: FAIL {error}")
        return 1
    return status


if __name__ == "__main__":
    sys.exit(main())
