import argparse
import math
import re
import sys
from xml.sax.saxutils import escape

from check_floorplan import read_def, read_lef, macro_box

MACROS = {
    "u_finder.u_line_buffer.u_ram": "LB",
    "u_gain.u_gain_table.u_ram": "GAIN",
    "u_gain.u_drift_table.u_ram": "DRIFT",
    "u_cbuf.u_row_buffer0.u_ram": "CB0",
    "u_cbuf.u_row_buffer1.u_ram": "CB1",
    "u_state.u_state_ram0.u_ram": "ST0",
    "u_state.u_state_ram1.u_ram": "ST1",
    "u_state.u_state_ram2.u_ram": "ST2",
    "u_state.u_state_ram3.u_ram": "ST3",
    "u_state.u_state_ram4.u_ram": "ST4",
}

UNITS = {
    "u_fifo": "#1f77b4",
    "u_parser": "#17becf",
    "u_config": "#8c564b",
    "u_finder": "#2ca02c",
    "u_gain": "#bcbd22",
    "u_cbuf": "#ff7f0e",
    "u_slots": "#9467bd",
    "u_assoc": "#d62728",
    "u_state": "#e377c2",
    "u_result": "#7f3fbf",
    "u_unmatched_count": "#005f5f",
}
OTHER_CELLS = "#d0d0d0"
NOT_DRAWN = ("sg13g2_fill_", "sg13g2_decap_")

PIN_GROUPS = [
    ("core_clk", r"^core_clk$", "#000000"),
    ("resets", r"_rst_n$", "#e6007e"),
    ("smp_, link_", r"^(smp_|link_)", "#0050d0"),
    ("seed_", r"^seed_", "#7a2fd0"),
    ("res_", r"^res_", "#d02020"),
    ("scan_", r"^scan_", "#20a040"),
    ("others", r"", "#808080"),
]

FLOW = [("smp_", "u_fifo"), ("u_fifo", "u_parser"), ("u_parser", "u_finder"), ("u_finder", "u_gain"),
        ("u_gain", "u_cbuf"), ("u_cbuf", "u_assoc"), ("u_assoc", "u_state"), ("u_state", "u_result"),
        ("u_result", "res_"), ("seed_", "u_slots"), ("u_slots", "u_assoc")]


def stop(message):
    sys.exit("floorplan picture: " + message)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--width", type=int, default=3000, help="picture width in pixels")
    args = parser.parse_args()

    lef = read_lef(args.lef)
    design = read_def(args.def_file)
    components = design["components"]
    die = design["die"]
    rows = design["rows"] or [die]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))

    # SORT MACROS AND CELLS
    macros = {}
    cells = []
    for name, entry in components.items():
        plain = name.replace("\\", "")
        view = lef.get(entry["master"])
        if view is None:
            stop("no LEF view for %s (%s)" % (entry["master"], plain))
        if not entry["placed"]:
            continue
        if view["class"].startswith("BLOCK"):
            macros[MACROS.get(plain, plain)] = (macro_box(entry, lef), entry["orient"])
        elif not entry["master"].startswith(NOT_DRAWN):
            cells.append((plain.split(".")[0], macro_box(entry, lef)))
    for instance, label in MACROS.items():
        if label not in macros:
            stop("memory %s (%s) missing or not placed" % (label, instance))

    centres = {}
    counts = {}
    for unit, box in cells:
        if unit in UNITS:
            total = centres.setdefault(unit, [0.0, 0.0])
            total[0] += (box[0] + box[2]) / 2.0
            total[1] += (box[1] + box[3]) / 2.0
            counts[unit] = counts.get(unit, 0) + 1
    for unit in counts:
        centres[unit] = (centres[unit][0] / counts[unit], centres[unit][1] / counts[unit])

    pins = []
    for name, pin in design["pins"].items():
        port = name.replace("\\", "")
        if pin["x"] is None:
            continue
        group = next(g for g in PIN_GROUPS if re.search(g[1], port))
        pins.append((port, pin["x"], pin["y"], group))
    for prefix in ("smp_", "seed_", "res_"):
        placed = [(x, y) for port, x, y, group in pins if port.startswith(prefix)]
        if placed:
            centres[prefix] = (sum(p[0] for p in placed) / len(placed), sum(p[1] for p in placed) / len(placed))
    for pair in FLOW:
        for end in pair:
            if end not in centres:
                stop("%s has no placed %s" % (end, "pins" if end.endswith("_") else "cells"))

    # PICTURE FRAME
    margin = 60.0
    scale = (args.width - 2 * margin) / (die[2] - die[0])
    top = 110.0
    die_bottom = top + (die[3] - die[1]) * scale

    def px(x):
        return margin + (x - die[0]) * scale

    def py(y):
        return top + (die[3] - y) * scale

    def corners(box):
        return px(box[0]), py(box[3]), px(box[2]), py(box[1])

    def rect(box, colour):
        return '<rect x="%.1f" y="%.1f" width="%.2f" height="%.2f" fill="%s"/>' % (
            px(box[0]), py(box[3]), (box[2] - box[0]) * scale, (box[3] - box[1]) * scale, colour)

    # ImageMagick's own SVG renderer ignores stroke colour and width, so
    # every line and outline is drawn as a filled polygon.
    def bar(x0, y0, x1, y1, width, colour):
        length = math.hypot(x1 - x0, y1 - y0) or 1.0
        nx, ny = -(y1 - y0) / length * width / 2, (x1 - x0) / length * width / 2
        return '<polygon points="%.1f,%.1f %.1f,%.1f %.1f,%.1f %.1f,%.1f" fill="%s"/>' % (
            x0 + nx, y0 + ny, x1 + nx, y1 + ny, x1 - nx, y1 - ny, x0 - nx, y0 - ny, colour)

    def frame(box, width, colour, dash=0.0):
        x0, y0, x1, y1 = box
        shapes = []
        for a, b in (((x0, y0), (x1, y0)), ((x1, y0), (x1, y1)), ((x1, y1), (x0, y1)), ((x0, y1), (x0, y0))):
            length = math.hypot(b[0] - a[0], b[1] - a[1])
            step = dash or length
            for position in range(int(math.ceil(length / step))):
                t0 = position * step / length
                t1 = min(length, position * step + (dash * 0.6 or length)) / length
                shapes.append(bar(a[0] + (b[0] - a[0]) * t0, a[1] + (b[1] - a[1]) * t0,
                                  a[0] + (b[0] - a[0]) * t1, a[1] + (b[1] - a[1]) * t1, width, colour))
        return shapes

    def text(x, y, words, size, anchor="middle", backing=False):
        shapes = []
        if backing:
            width = 0.62 * size * len(words) + 10
            left = {"start": x - 5, "middle": x - width / 2, "end": x - width + 5}[anchor]
            shapes.append('<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" fill="white" fill-opacity="0.8"/>'
                          % (left, y - size * 0.95, width, size * 1.25))
        shapes.append('<text x="%.1f" y="%.1f" font-family="DejaVu Sans" font-weight="bold" font-size="%d" '
                      'text-anchor="%s" fill="black">%s</text>' % (x, y, size, anchor, escape(words)))
        return shapes

    shapes = ['<rect width="100%" height="100%" fill="white"/>']
    shapes += text(margin, 55, "%s   die %.1f x %.1f um" % (args.title, die[2] - die[0], die[3] - die[1]), 40, anchor="start")

    # CELLS
    for unit, box in sorted(cells, key=lambda c: c[0] in UNITS):
        shapes.append(rect(box, UNITS.get(unit, OTHER_CELLS)))
    shapes += frame(corners(die), 3, "black")
    shapes += frame(corners(core), 2, "#606060", dash=18)

    # MACROS
    labels = []
    for label, (box, orient) in macros.items():
        shapes.append(rect(box, "#b8c4d0"))
        shapes += frame(corners(box), 2, "black")
        pin_y = box[1] if orient in ("N", "FN") else box[3]
        shapes.append(bar(px(box[0]) + 2, py(pin_y), px(box[2]) - 2, py(pin_y), 12, "#ff8c00"))
        labels += text(px((box[0] + box[2]) / 2), py((box[1] + box[3]) / 2) + 14, label, 40)

    # SORT CHANNEL
    lower = [macros["ST3"][0], macros["ST4"][0]]
    upper = [macros["ST0"][0], macros["ST1"][0]]
    channel = (min(b[0] for b in lower), max(b[3] for b in lower), max(b[2] for b in lower), min(b[1] for b in upper))
    shapes += frame(corners(channel), 5, "black", dash=30)
    labels += text(px(channel[0]) + 16, py(channel[3]) + 40, "sort channel %.0f um" % (channel[3] - channel[1]),
                   30, anchor="start", backing=True)

    # PINS
    for port, x, y, group in pins:
        clock = group[0] == "core_clk"
        length = 48 if clock else 24
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        dx, dy = {"west": (-1, 0), "east": (1, 0), "south": (0, 1), "north": (0, -1)}[side]
        x0, y0 = px(x), py(y)
        shapes.append(bar(x0 - dx * 8, y0 - dy * 8, x0 + dx * length, y0 + dy * length, 10 if clock else 3, group[2]))
        if clock:
            shapes.append('<circle cx="%.1f" cy="%.1f" r="16" fill="black"/>' % (x0, y0))
            shapes += text(x0 + 24, top - 20, "core_clk", 32, anchor="start")

    # DATA FLOW
    # Arrows bow to the right of their direction, so a return path stays clear
    # of the forward one. Close neighbours get a loop on the side away from
    # the other units, or the arrow would vanish under the dots.
    spots = {name: (px(x), py(y)) for name, (x, y) in centres.items()}
    route = []

    def control(start, end, bow):
        length = math.hypot(end[0] - start[0], end[1] - start[1])
        return ((start[0] + end[0]) / 2 - (end[1] - start[1]) / length * bow * 2,
                (start[1] + end[1]) / 2 + (end[0] - start[0]) / length * bow * 2)

    def arrow(source, sink):
        start, end = spots[source], spots[sink]
        length = math.hypot(end[0] - start[0], end[1] - start[1])
        bow = 0.06 * length
        if length < 250:
            others = [spot for name, spot in spots.items() if name not in (source, sink)]
            bow = max((bow + 140, -bow - 140), key=lambda b: min(
                math.hypot(control(start, end, b)[0] - x, control(start, end, b)[1] - y) for x, y in others))
        middle = control(start, end, bow)
        steps = int(length / 4 + abs(bow)) + 8
        points = [tuple((1 - t) ** 2 * start[i] + 2 * (1 - t) * t * middle[i] + t ** 2 * end[i] for i in (0, 1))
                  for t in (k / steps for k in range(steps + 1))]
        points = [p for p in points if math.hypot(p[0] - start[0], p[1] - start[1]) >= 26
                  and math.hypot(p[0] - end[0], p[1] - end[1]) >= 26]
        route.extend(points)
        tip = points[-1]
        head = 40.0
        back = max(k for k, p in enumerate(points) if k == 0 or math.hypot(tip[0] - p[0], tip[1] - p[1]) >= head)
        ux, uy = tip[0] - points[back][0], tip[1] - points[back][1]
        norm = math.hypot(ux, uy)
        ux, uy = ux / norm, uy / norm
        base = (tip[0] - ux * head, tip[1] - uy * head)
        shaft = points[:back + 1:4] + [base]
        pairs = list(zip(shaft, shaft[1:]))
        return ([bar(a[0], a[1], b[0], b[1], 16, "white") for a, b in pairs]
                + [bar(a[0], a[1], b[0], b[1], 9, "#202020") for a, b in pairs]
                + ['<polygon points="%.1f,%.1f %.1f,%.1f %.1f,%.1f" fill="#202020"/>'
                   % (tip[0], tip[1], base[0] - uy * 24, base[1] + ux * 24, base[0] + uy * 24, base[1] - ux * 24)])

    for source, sink in FLOW:
        shapes += arrow(source, sink)

    # Each label takes the side of its dot that covers the fewest arrows
    # and no other dot or label.
    flow_units = sorted({end for pair in FLOW for end in pair if end.startswith("u_")}, key=lambda u: -counts[u])
    dots = []
    taken = []
    for unit in flow_units:
        x, y = spots[unit]
        dots.append('<circle cx="%.1f" cy="%.1f" r="13" fill="black"/>' % (x, y))
        dots.append('<circle cx="%.1f" cy="%.1f" r="8" fill="%s"/>' % (x, y, UNITS[unit]))
        taken.append((x - 30, y - 30, x + 30, y + 30))

    def cost(box):
        crowded = sum(box[0] < b[2] and b[0] < box[2] and box[1] < b[3] and b[1] < box[3] for b in taken)
        return 1000 * crowded + sum(box[0] <= x <= box[2] and box[1] <= y <= box[3] for x, y in route)

    for unit in flow_units:
        x, y = spots[unit]
        half = 0.31 * 34 * len(unit) + 5
        places = [(x + dx * (half + 20), y + dy) for dy in (-22, 50, 12) for dx in (0, 1, -1) if (dx, dy) != (0, 12)]
        lx, ly = min(places, key=lambda p: cost((p[0] - half, p[1] - 33, p[0] + half, p[1] + 10)))
        taken.append((lx - half, ly - 33, lx + half, ly + 10))
        labels += text(lx, ly, unit, 34, backing=True)
    shapes += labels + dots

    # LEGEND
    cursor = [margin, die_bottom + 70]

    def entry(mark, words):
        if cursor[0] + 40 + 16 * len(words) > args.width - margin:
            cursor[0], cursor[1] = margin, cursor[1] + 44
        x, y = cursor
        shapes.extend(mark(x, y - 22))
        shapes.extend(text(x + 44, y, words, 26, anchor="start"))
        cursor[0] += 70 + 16 * len(words)

    def swatch(colour, height=24):
        return lambda x, y: ['<rect x="%.1f" y="%.1f" width="34" height="%d" fill="%s"/>' % (x, y + 12 - height / 2, height, colour)]

    for unit, colour in UNITS.items():
        if unit in counts:
            entry(swatch(colour), "%s %d" % (unit, counts[unit]))
    entry(swatch(OTHER_CELLS), "other cells")
    cursor[0], cursor[1] = margin, cursor[1] + 50
    for group, pattern, colour in PIN_GROUPS:
        entry(swatch(colour, 8), group + " pins")
    entry(swatch("#ff8c00", 12), "memory pin side")
    entry(lambda x, y: frame((x, y, x + 34, y + 24), 4, "black", dash=12), "sort channel")
    entry(swatch("#202020", 9), "data flow between cell centroids")
    height = cursor[1] + 30

    with open(args.out, "w") as out:
        out.write('<svg xmlns="http://www.w3.org/2000/svg" width="%d" height="%d">\n' % (args.width, height))
        out.write("\n".join(shapes))
        out.write("\n</svg>\n")
    print("floorplan picture: die %.1f x %.1f um, %d macros, %d cells, %d pins, wrote %s"
          % (die[2] - die[0], die[3] - die[1], len(macros), len(cells), len(pins), args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
