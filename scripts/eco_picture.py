import argparse
import fnmatch
import sys

from check_floorplan import read_def, read_lef

NOT_DRAWN = ("sg13g2_fill_", "sg13g2_decap_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="name patterns of the change's cells")
    parser.add_argument("--margin", type=float, default=40.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lef = read_lef(args.lef)
    design = read_def(args.def_file)
    components = design["components"]

    def box(name):
        entry = components[name]
        width, height = lef[entry["master"]]["size"]
        if entry["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return entry["x"], entry["y"], entry["x"] + width, entry["y"] + height

    changed = [name for name in components
               if components[name]["placed"] and any(fnmatch.fnmatchcase(name.replace("\\", ""), pattern) for pattern in args.cells)]
    if not changed:
        print("eco picture: no placed cell matches %s" % " ".join(args.cells))
        return 1
    boxes = [box(name) for name in changed]
    x0 = min(b[0] for b in boxes) - args.margin
    y0 = min(b[1] for b in boxes) - args.margin
    x1 = max(b[2] for b in boxes) + args.margin
    y1 = max(b[3] for b in boxes) + args.margin

    # Clock buffers that drive a new register's clock pin
    changed_set = set(changed)
    leaf_drivers = set()
    for net, pins in design["nets"].items():
        if any(inst in changed_set and pin == "CLK" for inst, pin in pins):
            for inst, pin in pins:
                if inst not in changed_set and inst in components and "clkbuf" in inst:
                    leaf_drivers.add(inst)

    scale = 1600.0 / (x1 - x0)
    width = 1600
    height = int((y1 - y0) * scale) + 1

    def rect(b, colour):
        x = (b[0] - x0) * scale
        y = (y1 - b[3]) * scale
        return '<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" fill="%s" stroke="black" stroke-width="0.3"/>' % (
            x, y, (b[2] - b[0]) * scale, (b[3] - b[1]) * scale, colour)

    shapes = []
    for name, entry in components.items():
        if not entry["placed"] or entry["master"].startswith(NOT_DRAWN):
            continue
        b = box(name)
        if b[2] < x0 or b[0] > x1 or b[3] < y0 or b[1] > y1:
            continue
        if name in changed_set:
            continue
        if lef[entry["master"]]["class"].startswith("BLOCK"):
            colour = "#606060"
        elif name in leaf_drivers:
            colour = "#3050ff"
        else:
            colour = "#d8d8d8"
        shapes.append(rect(b, colour))
    shapes += [rect(b, "#e02020") for b in boxes]

    with open(args.out, "w") as out:
        out.write('<svg xmlns="http://www.w3.org/2000/svg" width="%d" height="%d">\n' % (width, height))
        out.write('<rect width="100%" height="100%" fill="white"/>\n')
        out.write("\n".join(shapes))
        out.write("\n</svg>\n")
    print("eco picture: %d cells of the change, %d clock buffers with new sinks, window %.1f %.1f to %.1f %.1f um"
          % (len(changed), len(leaf_drivers), x0, y0, x1, y1))
    return 0


if __name__ == "__main__":
    sys.exit(main())
