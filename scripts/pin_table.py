import argparse
import re
import sys


def read_pins(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not section:
        raise ValueError("%s has no UNITS or PINS section" % path)
    dbu = int(units.group(1))
    pins = []
    entries = [entry for entry in re.split(r"^\s*- ", section.group(2), flags=re.M) if entry.strip()]
    if len(entries) != int(section.group(1)):
        raise ValueError("%s declares %s pins and lists %d" % (path, section.group(1), len(entries)))
    for entry in entries:
        name = entry.split()[0]
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        shape = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.findall(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if len(shape) != 1 or len(place) != 1:
            raise ValueError("%s: pin %s has %d shapes and %d places, not one each" %
                             (path, name, len(shape), len(place)))
        layer, x0, y0, x1, y1 = shape[0]
        x, y, orient = place[0]
        if orient != "N":
            raise ValueError("%s: pin %s has orientation %s, not N" % (path, name, orient))
        x0, y0, x1, y1, x, y = (int(value) for value in (x0, y0, x1, y1, x, y))
        pins.append((name.replace("\\", ""), layer, (x + (x0 + x1) / 2) / dbu, (y + (y0 + y1) / 2) / dbu,
                     (x1 - x0) / dbu, (y1 - y0) / dbu))
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--source", default="", help="what the DEF is, for the table's header")
    args = parser.parse_args()
    try:
        pins = read_pins(args.def_file)
    except ValueError as error:
        print("pin table: %s" % error)
        return 1
    if not pins:
        print("pin table: no signal pins in %s" % args.def_file)
        return 1
    with open(args.out, "w") as handle:
        handle.write("# Generated file: signal pins of %s%s, written by scripts/pin_table.py\n"
                     % (args.def_file.split("/")[-1], " (%s)" % args.source if args.source else ""))
        handle.write("name\tlayer\tx_um\ty_um\twidth_um\theight_um\n")
        for pin in pins:
            handle.write("%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\n" % pin)
    print("pin table: %d signal pins to %s" % (len(pins), args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
