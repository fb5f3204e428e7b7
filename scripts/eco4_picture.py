import argparse
import sys

from check_floorplan import read_def, read_lef

NOT_COUNTED = ("sg13g2_fill_", "sg13g2_decap_")
COLOURS = {"resized": "#e02020", "added": "#2040ff", "shifted": "#ff9900"}  # no text: the converter has no font
CHANNEL_MACROS = ("u_state.u_state_ram1.u_ram", "u_state.u_state_ram3.u_ram", "u_state.u_state_ram4.u_ram")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    lef = read_lef(args.lef)
    start = read_def(args.start_def)["components"]
    design = read_def(args.def_file)
    components = design["components"]

    def box(entry):
        width, height = lef[entry["master"]]["size"]
        return entry["x"], entry["y"], entry["x"] + width, entry["y"] + height

    # The sort channel lies between the state SRAMs, as in the third
    # change's script
    plain = {name.replace("\\", ""): entry for name, entry in components.items()}
    missing = [name for name in CHANNEL_MACROS if name not in plain]
    if missing:
        print(f"eco 4 picture: no macro {', '.join(missing)}")
        return 1
    north = box(plain[CHANNEL_MACROS[0]])
    inner_west = box(plain[CHANNEL_MACROS[1]])
    inner_east = box(plain[CHANNEL_MACROS[2]])
    channel = (inner_west[0], inner_west[3], inner_east[2], north[1])

    def region(entry):
        x, y = entry["x"], entry["y"]
        inside = channel[0] <= x <= channel[2] and channel[1] <= y <= channel[3]
        return "sort channel" if inside else "band"

    changes = []
    for name, entry in components.items():
        if entry["master"].startswith(NOT_COUNTED) or not entry["placed"]:
            continue
        if name not in start:
            changes.append((name, "added", "-", entry["master"], 0.0, entry))
            continue
        before = start[name]
        moved = abs(entry["x"] - before["x"]) + abs(entry["y"] - before["y"])
        if before["master"] != entry["master"]:
            changes.append((name, "resized", before["master"], entry["master"], moved, entry))
        elif moved > 0:
            changes.append((name, "shifted", before["master"], entry["master"], moved, entry))
    if not changes:
        print("eco 4 picture: the layout equals its start")
        return 1

    with open(args.table, "w") as table:
        table.write("cell\tchange\tfrom\tto\tdisplacement_um\tregion\n")
        for name, change, before, after, moved, entry in sorted(changes, key=lambda row: (row[1], row[0])):
            table.write(f"{name}\t{change}\t{before}\t{after}\t{moved:.2f}\t{region(entry)}\n")

    # Whole die, with the nets that the changed drivers drive as lines
    # from the driver to each load
    die = design["die"]
    x0, y0, x1, y1 = die
    scale = 2400.0 / (x1 - x0)
    height = int((y1 - y0) * scale) + 1

    def point(x, y):
        return (x - x0) * scale, (y1 - y) * scale

    shapes = []
    for name, entry in components.items():
        if entry["placed"] and lef[entry["master"]]["class"].startswith("BLOCK"):
            b = box(entry)
            left, top = point(b[0], b[3])
            shapes.append(f'<rect x="{left:.1f}" y="{top:.1f}" width="{(b[2] - b[0]) * scale:.1f}" '
                          f'height="{(b[3] - b[1]) * scale:.1f}" fill="#909090"/>')
    drivers = {name for name, change, *_ in changes if change in ("resized", "added")}
    for net, pins in design["nets"].items():
        cells = [inst for inst, pin in pins if inst in components]
        if not cells or not any(inst in drivers for inst in cells):
            continue
        source = next(inst for inst in cells if inst in drivers)
        sx, sy = point(components[source]["x"], components[source]["y"])
        for inst in cells:
            if inst != source:
                lx, ly = point(components[inst]["x"], components[inst]["y"])
                shapes.append(f'<line x1="{sx:.1f}" y1="{sy:.1f}" x2="{lx:.1f}" y2="{ly:.1f}" '
                              f'stroke="#40a040" stroke-width="0.6"/>')
    for name, change, before, after, moved, entry in changes:
        x, y = point(entry["x"], entry["y"])
        size = 5 if change != "shifted" else 3
        shapes.append(f'<rect x="{x - size / 2:.1f}" y="{y - size / 2:.1f}" width="{size}" height="{size}" '
                      f'fill="{COLOURS[change]}"/>')
    left, top = point(channel[0], channel[3])
    shapes.append(f'<rect x="{left:.1f}" y="{top:.1f}" width="{(channel[2] - channel[0]) * scale:.1f}" '
                  f'height="{(channel[3] - channel[1]) * scale:.1f}" fill="none" stroke="black" stroke-dasharray="6,4"/>')
    with open(args.out, "w") as out:
        out.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="2400" height="{height}">\n')
        out.write('<rect width="100%" height="100%" fill="white"/>\n')
        out.write("\n".join(shapes))
        out.write("\n</svg>\n")
    counts = {change: sum(1 for row in changes if row[1] == change) for change in COLOURS}
    print(f"eco 4 picture: {counts['resized']} resized, {counts['added']} added, {counts['shifted']} shifted")
    return 0


if __name__ == "__main__":
    sys.exit(main())
