#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

UPPER_LAYERS = {"Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"}
BRANCH_LAYERS = {"Metal1", "Via1", "Metal2", "Via2", "Metal3"}
FILL_MASTERS = re.compile(r"^sg13g2_(fill|decap)_")


# LEF
class Library:
    def __init__(self):
        self.layers = {}         # name -> (type, default width in dbu)
        self.order = []          # routing and cut layers, bottom up
        self.vias = {}           # name -> [(layer, rect)]
        self.macros = {}         # name -> (width, height, {pin: [(layer, rect)]})

    def read(self, path, dbu=1000):
        tokens = []
        with open(path) as lef:
            for line in lef:
                line = line.split("#", 1)[0]
                tokens.extend(line.replace(";", " ; ").split())
        position = 0

        def to_dbu(value):
            return int(round(float(value) * dbu))

        def rect_at(index):
            return tuple(to_dbu(value) for value in tokens[index:index + 4])

        while position < len(tokens):
            word = tokens[position].upper()
            if word in ("PROPERTYDEFINITIONS", "UNITS"):
                while not (tokens[position].upper() == "END" and tokens[position + 1].upper() == word):
                    position += 1
                position += 2
            elif word == "LAYER" and tokens[position + 2].upper() != ";":
                name = tokens[position + 1]
                layer_type, width = None, 0
                position += 2
                while not (tokens[position].upper() == "END" and tokens[position + 1] == name):
                    if tokens[position].upper() == "TYPE":
                        layer_type = tokens[position + 1].upper()
                    elif tokens[position].upper() == "WIDTH" and tokens[position + 2] == ";" and not width:
                        width = to_dbu(tokens[position + 1])
                    position += 1
                if layer_type in ("ROUTING", "CUT"):
                    self.layers[name] = (layer_type, width)
                    self.order.append(name)
                position += 2
            elif word == "VIA" and position + 1 < len(tokens):
                name = tokens[position + 1]
                shapes, layer = [], None
                position += 2
                while not (tokens[position].upper() == "END" and tokens[position + 1] == name):
                    if tokens[position].upper() == "LAYER":
                        layer = tokens[position + 1]
                        position += 2
                        continue
                    if tokens[position].upper() == "RECT":
                        box = rect_at(position + 1)
                        shapes.append((layer, (min(box[0], box[2]), min(box[1], box[3]),
                                               max(box[0], box[2]), max(box[1], box[3]))))
                        position += 5
                        continue
                    position += 1
                self.vias[name] = shapes
                position += 2
            elif word == "MACRO":
                name = tokens[position + 1]
                width = height = 0
                pins = {}
                position += 2
                while not (tokens[position].upper() == "END" and tokens[position + 1] == name):
                    if tokens[position].upper() == "SIZE":
                        width, height = to_dbu(tokens[position + 1]), to_dbu(tokens[position + 3])
                        position += 4
                        continue
                    if tokens[position].upper() == "PIN":
                        pin = tokens[position + 1]
                        shapes, layer = [], None
                        position += 2
                        while not (tokens[position].upper() == "END" and tokens[position + 1] == pin):
                            if tokens[position].upper() == "LAYER":
                                layer = tokens[position + 1]
                                position += 2
                                continue
                            if tokens[position].upper() == "RECT":
                                shapes.append((layer, rect_at(position + 1)))
                                position += 5
                                continue
                            if tokens[position].upper() == "POLYGON":
                                position += 1
                                points = []
                                while tokens[position] != ";":
                                    points.append(to_dbu(tokens[position]))
                                    position += 1
                                xs, ys = points[0::2], points[1::2]
                                shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
                                continue
                            position += 1
                        pins[pin] = shapes
                        position += 2
                        continue
                    if tokens[position].upper() == "OBS":
                        while tokens[position].upper() != "END":
                            position += 1
                        position += 1
                        continue
                    position += 1
                self.macros[name] = (width, height, pins)
                position += 2
            else:
                position += 1

    def is_metal(self, layer):
        return self.layers.get(layer, ("",))[0] == "ROUTING"

    def via_layers(self, via):
        names = {layer for layer, _ in self.vias[via]}
        metals = sorted((name for name in names if self.is_metal(name)), key=self.order.index)
        return metals[0], metals[-1]


def place_rect(rect, x, y, orient, width, height):
    x1, y1, x2, y2 = rect
    corners = []
    for px, py in ((x1, y1), (x2, y2)):
        if orient == "N":
            qx, qy = px, py
        elif orient == "S":
            qx, qy = width - px, height - py
        elif orient == "FN":
            qx, qy = width - px, py
        elif orient == "FS":
            qx, qy = px, height - py
        elif orient == "W":
            qx, qy = height - py, px
        elif orient == "E":
            qx, qy = py, width - px
        elif orient == "FW":
            qx, qy = height - py, width - px
        else:
            qx, qy = py, px
        corners.append((x + qx, y + qy))
    (ax, ay), (bx, by) = corners
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


def turn_rect(rect, x, y, orient):
    x1, y1, x2, y2 = rect
    turn = {"N": lambda a, b: (a, b), "S": lambda a, b: (-a, -b), "E": lambda a, b: (b, -a),
            "W": lambda a, b: (-b, a), "FN": lambda a, b: (-a, b), "FS": lambda a, b: (a, -b),
            "FE": lambda a, b: (b, a), "FW": lambda a, b: (-b, -a)}[orient]
    ax, ay = turn(x1, y1)
    bx, by = turn(x2, y2)
    return (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def grow(rect, margin):
    return (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)


def union(rects):
    rects = list(rects)
    return (min(r[0] for r in rects), min(r[1] for r in rects),
            max(r[2] for r in rects), max(r[3] for r in rects))


# DEF
class Net:
    """One statement of the NETS section, kept as its own lines."""

    def __init__(self, lines):
        self.lines = lines
        text = " ".join(lines)
        head = text.split("+", 1)[0].split()
        self.name = head[1]
        self.pins = []
        words = head[2:]
        for index in range(0, len(words), 4):
            self.pins.append((words[index + 1], words[index + 2]))
        self.header_tail = []   # "+ USE SIGNAL" and the like, in order
        self.elements = []      # routing elements as raw text, without NEW or + ROUTED
        self.routing_word = "ROUTED"
        self.ndr = None
        self.parse_rest(lines)

    def parse_rest(self, lines):
        in_routing = False
        for line in lines:
            body = line.strip()
            if body.endswith(";"):
                body = body[:-1].rstrip()
            match = re.match(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) (.*)$", body)
            if match:
                in_routing = True
                self.routing_word = match.group(1)
                self.elements.append(line_body(line))
                continue
            if in_routing and body.startswith("NEW "):
                self.elements.append(line_body(line))
                continue
            if body.startswith("- "):
                rest = body.split("+", 1)
                if len(rest) == 2:
                    self.header_tail.append("+" + rest[1])
                continue
            if body.startswith("("):
                rest = body.split("+", 1)
                if len(rest) == 2:
                    self.header_tail.append("+" + rest[1])
                continue
            if body:
                self.header_tail.append(body)
        match = re.search(r"\+ NONDEFAULTRULE (\S+)", " ".join(self.header_tail))
        if match:
            self.ndr = match.group(1)

    def render(self):
        """Lines in the router's own layout: seven pins a line, one element a line."""
        out = []
        groups = [self.pins[index:index + 7] for index in range(0, len(self.pins), 7)] or [[]]
        for number, group in enumerate(groups):
            text = " ".join(f"( {inst} {pin} )" for inst, pin in group)
            line = (f"    - {self.name} " if number == 0 else "      ") + text
            if number == len(groups) - 1 and self.header_tail:
                line = (line + " " if group else line) + " ".join(self.header_tail)
            out.append(line.rstrip(" ") if not group and number == 0 else line)
        for number, element in enumerate(self.elements):
            prefix = f"      + {self.routing_word} " if number == 0 else "      NEW "
            out.append(prefix + element)
        out[-1] = out[-1] + " ;"
        return out


def line_body(line):
    body = line.rstrip("\n")
    if body.endswith(" ;"):
        body = body[:-2]
    body = body.lstrip()
    for prefix in ("+ ROUTED ", "+ FIXED ", "+ COVER ", "+ NOSHIELD ", "NEW "):
        if body.startswith(prefix):
            return body[len(prefix):]
    return body


class Design:
    def __init__(self, path):
        with open(path) as handle:
            self.lines = handle.read().split("\n")
        self.sections = {}
        stack = None
        for number, line in enumerate(self.lines):
            match = re.match(r"^(COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS|VIAS|NONDEFAULTRULES) ", line)
            if match:
                stack = (match.group(1), number)
            elif stack and line == "END " + stack[0]:
                self.sections[stack[0]] = (stack[1], number)
                stack = None
        self.nets = []
        start, end = self.sections["NETS"]
        statement = []
        for line in self.lines[start + 1:end]:
            statement.append(line)
            if line.rstrip().endswith(";"):
                self.nets.append(Net(statement))
                statement = []
        self.net_by_name = {net.name: net for net in self.nets}
        self.components = {}
        start, end = self.sections.get("COMPONENTS", (0, 0))
        for line in self.lines[start + 1:end]:
            match = re.match(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                name, master, x, y, orient = match.groups()
                self.components[name] = (master, int(x), int(y), orient, line)
        match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", "\n".join(self.lines[:50]))
        self.die = tuple(int(value) for value in match.groups())
        self.io_pins = self.read_io_pins()

    def read_io_pins(self):
        pins = {}
        if "PINS" not in self.sections:
            return pins
        start, end = self.sections["PINS"]
        statement = []
        for line in self.lines[start + 1:end]:
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            name = text.split()[1]
            net = re.search(r"\+ NET (\S+)", text)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if "+ SPECIAL" in text or not net or not place:
                continue
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            shapes = [(layer, turn_rect(tuple(int(value) for value in box), x, y, orient))
                      for layer, *box in re.findall(
                          r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]
            pins[name] = (net.group(1), shapes, text)
        return pins

    def section_lines(self, name):
        start, end = self.sections[name]
        return self.lines[start:end + 1]


# SHAPES
def element_shapes(element, library, net_ndr_widths, vias=None):
    """Rectangles (layer, box) of one routing element, in dbu. Vias also go to
    the list vias as (layer, point, name), and their rectangles are left out of
    the result when that list is given."""
    tokens = element.split()
    layer = tokens[0]
    position = 1
    taper = False
    while position < len(tokens) and tokens[position] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
        if tokens[position] == "TAPER":
            taper = True
            position += 1
        else:
            position += 2
    shapes = []
    point = None
    previous = None
    while position < len(tokens):
        word = tokens[position]
        if word == "(":
            close = tokens.index(")", position)
            values = tokens[position + 1:close]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else None
            new_point = (x, y, extension)
            if previous is not None:
                width = library.layers[layer][1]
                if net_ndr_widths and not taper and layer in net_ndr_widths:
                    width = net_ndr_widths[layer]
                half = width // 2
                ext_a = half if previous[2] is None else previous[2]
                ext_b = half if extension is None else extension
                (ax, ay, _), (bx, by) = previous, (x, y)
                if ay == by:
                    low, high = (ax, ext_a), (bx, ext_b)
                    if ax > bx:
                        low, high = high, low
                    shapes.append((layer, (low[0] - low[1], ay - half, high[0] + high[1], ay + half)))
                else:
                    low, high = (ay, ext_a), (by, ext_b)
                    if ay > by:
                        low, high = high, low
                    shapes.append((layer, (ax - half, low[0] - low[1], ax + half, high[0] + high[1])))
            point = (x, y)
            previous = new_point
            position = close + 1
        elif word == "RECT":
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[position + 2:position + 6])
            shapes.append((layer, (point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2)))
            position += 7
        elif word == "VIRTUAL":
            previous = None
            position += 1
        elif word == "MASK":
            position += 2
        elif word in library.vias:
            if vias is not None:
                vias.append((layer, point, word))
            else:
                for via_layer, box in library.vias[word]:
                    shapes.append((via_layer, (point[0] + box[0], point[1] + box[1],
                                               point[0] + box[2], point[1] + box[3])))
            bottom, top = library.via_layers(word)
            layer = top if layer == bottom else bottom
            previous = (point[0], point[1], None)
            position += 1
        else:
            raise ValueError(f"unknown word {word!r} in routing element: {element}")
    return shapes


class NetGeometry:
    """Elements and pins of one net as nodes of a touch graph."""

    def __init__(self, design, net, library, ndr_widths, pins=None):
        self.library = library
        widths = ndr_widths.get(net.ndr, {}) if net.ndr else {}
        self.element_shapes = [element_shapes(element, library, widths) for element in net.elements]
        self.pins = list(net.pins if pins is None else pins)
        self.pin_shapes = [term_shapes(design, library, inst, pin) for inst, pin in self.pins]

    def metal(self, shapes):
        return [(layer, box) for layer, box in shapes if self.library.is_metal(layer)]

    def adjacency(self):
        nodes = [self.metal(shapes) for shapes in self.element_shapes]
        nodes += [self.metal(shapes) for shapes in self.pin_shapes]
        by_layer = defaultdict(list)
        for index, shapes in enumerate(nodes):
            for layer, box in shapes:
                by_layer[layer].append((box, index))
        neighbours = defaultdict(set)
        for layer, items in by_layer.items():
            items.sort()
            for first in range(len(items)):
                box_a, node_a = items[first]
                for second in range(first + 1, len(items)):
                    box_b, node_b = items[second]
                    if box_b[0] > box_a[2]:
                        break
                    if node_a != node_b and touch(box_a, box_b):
                        neighbours[node_a].add(node_b)
                        neighbours[node_b].add(node_a)
        return neighbours


def components(nodes, neighbours):
    seen, groups = set(), []
    for start in nodes:
        if start in seen:
            continue
        group, stack = set(), [start]
        seen.add(start)
        while stack:
            node = stack.pop()
            group.add(node)
            for other in neighbours[node]:
                if other in nodes and other not in seen:
                    seen.add(other)
                    stack.append(other)
        groups.append(group)
    return groups


def term_shapes(design, library, inst, pin):
    if inst == "PIN":
        return design.io_pins[pin][1] if pin in design.io_pins else []
    master, x, y, orient, _ = design.components[inst]
    width, height, pins = library.macros[master]
    return [(layer, place_rect(box, x, y, orient, width, height)) for layer, box in pins.get(pin, [])]


def read_ndr_widths(design):
    widths = {}
    if "NONDEFAULTRULES" not in design.sections:
        return widths
    rule = None
    for line in design.section_lines("NONDEFAULTRULES"):
        match = re.match(r"^\s*- (\S+)", line)
        if match:
            rule = match.group(1)
            widths[rule] = {}
        match = re.search(r"\+ LAYER (\S+) WIDTH (\d+)", line)
        if match and rule:
            widths[rule][match.group(1)] = int(match.group(2))
    return widths


def read_library(lefs):
    library = Library()
    for path in lefs:
        library.read(path)
    return library


# EDITS
def read_edits(path):
    edits = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "disconnect" and len(words) == 3:
                edits.append(("disconnect", words[1], words[2], None))
            elif words[0] == "connect" and len(words) == 4:
                edits.append(("connect", words[1], words[2], words[3]))
            else:
                sys.exit(f"{path}:{number}: cannot read edit: {line.strip()}")
    return edits


def apply_edits(design, edits):
    """Connectivity edits on the Net objects; returns the lost and gained pins by net."""
    owner = {}
    for net in design.nets:
        for term in net.pins:
            owner[term] = net.name
    lost = defaultdict(list)
    gained = defaultdict(list)
    created = []
    for action, inst, pin, target in edits:
        term = (inst, pin)
        if inst not in design.components:
            sys.exit(f"edit names no placed cell: {inst}")
        master = design.components[inst][0]
        if pin not in design.library.macros[master][2]:
            sys.exit(f"edit names no pin {pin} of {inst} ({master})")
        old = owner.get(term)
        if old is not None and (action == "disconnect" or old != target):
            design.net_by_name[old].pins.remove(term)
            if term in gained[old]:
                gained[old].remove(term)
            else:
                lost[old].append(term)
            del owner[term]
        elif action == "disconnect":
            print(f"eco wires: {inst} {pin} was not connected")
        if action == "connect" and owner.get(term) != target:
            if target not in design.net_by_name:
                net = Net([f"    - {target} + USE SIGNAL ;"])
                design.nets.append(net)
                design.net_by_name[target] = net
                created.append(target)
            design.net_by_name[target].pins.append(term)
            if term in lost[target]:
                lost[target].remove(term)
            else:
                gained[target].append(term)
            owner[term] = target
    return ({name: terms for name, terms in lost.items() if terms},
            {name: terms for name, terms in gained.items() if terms}, created)


# STUB REMOVAL
def remove_stub(design, library, ndr_widths, net, lost_terms, gained_terms):
    """Drops the elements that served only the lost pins. Returns the dropped ones."""
    if not net.elements:
        return []
    remaining = [term for term in net.pins if term not in gained_terms]
    everyone = remaining + list(lost_terms)
    geometry = NetGeometry(design, net, library, ndr_widths, everyone)
    count = len(net.elements)
    kept_pins = {count + index for index in range(len(remaining))}
    lost_pins = {count + len(remaining) + index for index in range(len(lost_terms))}
    neighbours = geometry.adjacency()

    if len(remaining) < 2:
        dropped = set(range(count))
    else:
        alive = set(range(count)) | kept_pins

        def pin_groups(nodes):
            return sum(1 for group in components(nodes, neighbours) if group & kept_pins)

        groups = pin_groups(alive)
        frontier = [node for pin in lost_pins for node in neighbours[pin] if node < count]
        dropped = set()
        while frontier:
            node = frontier.pop()
            if node in dropped or neighbours[node] & kept_pins:
                continue
            trial = alive - dropped - {node}
            if pin_groups(trial) != groups:
                continue
            dropped.add(node)
            for group in components(trial, neighbours):
                if not group & kept_pins:
                    dropped |= group
            frontier.extend(other for other in neighbours[node] if other < count and other not in dropped)

    # A via that stays keeps one wire of each of its metal layers, where the
    # stub took every other and the wire meets no lost pin, so its landing
    # keeps the minimum area.
    def metals(index):
        return {layer for layer, _ in geometry.element_shapes[index] if layer.startswith("Metal")}

    def is_via(index):
        return any(layer.startswith("Via") for layer, _ in geometry.element_shapes[index])

    for node in range(count):
        if node in dropped or not is_via(node):
            continue
        covered = set()
        for other in neighbours[node]:
            if other < count and other not in dropped and not is_via(other):
                covered |= metals(other)
        for other in sorted(neighbours[node]):
            if (other < count and other in dropped and not is_via(other) and not neighbours[other] & lost_pins
                    and metals(other) & metals(node) - covered):
                dropped.discard(other)
                covered |= metals(other)

    upper = [net.elements[index] for index in sorted(dropped)
             if any(layer in UPPER_LAYERS for layer, _ in geometry.element_shapes[index])]
    if upper:
        # The cells whose pins reach the kept pins only over the upper layers
        upper_nodes = {index for index in range(count)
                       if any(layer in UPPER_LAYERS for layer, _ in geometry.element_shapes[index])}
        lower = (set(range(count)) - upper_nodes) | kept_pins
        held = set()
        for offset, (inst, _) in enumerate(lost_terms):
            pin = count + len(remaining) + offset
            if not any(group & kept_pins for group in components(lower | {pin}, neighbours) if pin in group):
                held.add(inst)
        cells = " ".join(sorted(held or {inst for inst, _ in lost_terms}))
        sys.exit(f"eco wires: net {net.name}: the stub to remove uses Metal4 or above "
                 f"({len(upper)} elements, first: {upper[0]}), so these cells must keep it: {cells}")
    removed = [net.elements[index] for index in sorted(dropped)]
    net.elements = [element for index, element in enumerate(net.elements) if index not in dropped]
    return removed


# SCRATCH DEF
def element_box(shapes):
    return union(box for _, box in shapes) if shapes else None


def special_statement(name, pins, elements, library, widths, window):
    """A held net as special wiring: every wire and patch a RECT, every via at
    its point. Boxes are cut at the window and vias across its edge left out,
    so nothing held meets the blockages around it."""
    text = "".join(f"( {inst} {pin} ) " for inst, pin in pins)
    lines = [f"    - {name} {text}+ USE SIGNAL"]
    found = []
    for element in elements:
        for layer, box in element_shapes(element, library, widths, found):
            cut = (max(box[0], window[0]), max(box[1], window[1]), min(box[2], window[2]), min(box[3], window[3]))
            if cut != box:
                width = library.layers[layer][1]
                small = min(cut[2] - cut[0], cut[3] - cut[1]) < width or \
                    (cut[2] - cut[0]) * (cut[3] - cut[1]) < 4 * width * width
                if cut[0] >= cut[2] or cut[1] >= cut[3] or small:
                    continue
                box = cut
            # The DEF reader refuses a special RECT whose sides are both odd,
            # so such a box goes in as two overlapping boxes of even width.
            x0, y0, x1, y1 = box
            if (x1 - x0) % 2 and (y1 - y0) % 2:
                boxes = [(x0, y0, x1 - 1, y1), (x0 + 1, y0, x1, y1)]
            else:
                boxes = [box]
            for piece in boxes:
                lines.append(f"      + RECT {layer} ( {piece[0]} {piece[1]} ) ( {piece[2]} {piece[3]} )")
    for layer, point, via in found:
        x0, y0, x1, y1 = union(box for _, box in library.vias[via])
        if window[0] <= point[0] + x0 and point[0] + x1 <= window[2] and \
                window[1] <= point[1] + y0 and point[1] + y1 <= window[3]:
            lines.append(f"      + ROUTED {layer} 0 ( {point[0]} {point[1]} ) {via}")
    lines[-1] += " ;"
    return lines


def special_in_window(lines, window):
    """Power net statements cut to the window. Each routing line whose box meets it
    is kept, as a routing statement of its own."""
    out = []
    for line in lines:
        body = line.strip()
        numbers = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", body)
        if body.startswith(("+ ROUTED", "NEW", "+ FIXED", "+ COVER")) and numbers:
            width = int(body.split()[3 if body.startswith("+") else 2])
            xs, ys, last = [], [], (0, 0)
            for x, y in numbers:
                last = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                xs.append(last[0])
                ys.append(last[1])
            box = grow((min(xs), min(ys), max(xs), max(ys)), max(width, 5000))
            if touch(box, window):
                out.append(re.sub(r"^(\s*)NEW ", r"\1+ ROUTED ", line))
            continue
        out.append(line)
    return out


def write_scratch(design, library, ndr_widths, route_nets, window, path):
    """Everything in the window, with every net but the routed ones held as special wiring."""
    out = []
    for line in design.lines[:design.sections["VIAS"][0]]:
        if line.startswith(("TRACKS", "GCELLGRID")):
            continue
        out.append(line)
    out += design.section_lines("VIAS")
    if "NONDEFAULTRULES" in design.sections:
        out += design.section_lines("NONDEFAULTRULES")

    kept = []
    placed = set()
    for name, (master, x, y, orient, line) in design.components.items():
        if FILL_MASTERS.match(master):
            continue
        width, height, _ = library.macros[master]
        box = place_rect((0, 0, width, height), x, y, orient, width, height)
        if touch(box, window):
            kept.append(line)
            placed.add(name)
    out.append(f"COMPONENTS {len(kept)} ;")
    out += kept
    out.append("END COMPONENTS")

    pins = [text for name, (net, shapes, text) in design.io_pins.items()
            if any(touch(box, window) for _, box in shapes)]
    out.append(f"PINS {len(pins)} ;")
    out += ["    " + text.strip() for text in pins]
    out.append("END PINS")

    # Routing is kept inside the window by blockages on the three branch
    # layers, 1 um off its edge so that they meet none of the held wiring.
    x0, y0, x1, y1 = design.die
    wx0, wy0, wx1, wy1 = grow(window, 1000)
    strips = [(x0, y0, wx0, y1), (wx1, y0, x1, y1), (wx0, y0, wx1, wy0), (wx0, wy1, wx1, y1)]
    strips = [strip for strip in strips if strip[0] < strip[2] and strip[1] < strip[3]]
    blockages = design.section_lines("BLOCKAGES")[1:-1]
    for layer in ("Metal1", "Metal2", "Metal3"):
        for strip in strips:
            blockages.append(f"    - LAYER {layer} RECT ( {strip[0]} {strip[1]} ) ( {strip[2]} {strip[3]} ) ;")
    out.append(f"BLOCKAGES {len(blockages)} ;")
    out += blockages
    out.append("END BLOCKAGES")

    specials = []
    statement = []
    for line in design.section_lines("SPECIALNETS")[1:-1]:
        statement.append(line)
        if line.rstrip().endswith(";"):
            statement[0] = re.sub(r" \( PIN \S+ \)", "", statement[0])
            cut = special_in_window(statement, window)
            if not cut[-1].rstrip().endswith(";"):
                cut[-1] += " ;"
            specials.append(cut)
            statement = []
    held = 0
    for net in design.nets:
        if net.name in route_nets:
            continue
        if not net.elements:
            continue
        widths = ndr_widths.get(net.ndr, {}) if net.ndr else {}
        pieces = []
        for element in net.elements:
            shapes = element_shapes(element, library, widths)
            if shapes and touch(element_box(shapes), window):
                pieces.append(element)
        if pieces:
            pins = [(inst, pin) for inst, pin in net.pins if inst in placed]
            specials.append(special_statement(net.name, pins, pieces, library, widths, window))
            held += 1
    out.append(f"SPECIALNETS {len(specials)} ;")
    for statement in specials:
        out += statement
    out.append("END SPECIALNETS")

    extra_pins = []
    specials_extra = []
    nets_at = len(out)
    out.append(f"NETS {len(route_nets)} ;")
    for name, (terms, kind) in route_nets.items():
        net = design.net_by_name[name]
        if kind != "local":
            out += net.lines
            continue
        # A net that only gains a branch is seen in the window alone: its
        # pins and the routing elements that reach into the window.
        # A net that gains a branch is seen as its new pins, the old pin
        # nearest to each, and the wiring on Metal1 to Metal3 that joins
        # those old pins, so the router can neither move nor add anything
        # above Metal3 on it.
        widths = ndr_widths.get(net.ndr, {}) if net.ndr else {}
        part = Net(net.lines)
        part.pins = list(terms)
        lower = []
        for element in net.elements:
            shapes = element_shapes(element, library, widths)
            box = element_box(shapes) if shapes else None
            if shapes and all(layer in BRANCH_LAYERS for layer, _ in shapes) and box[0] >= window[0] \
                    and box[1] >= window[1] and box[2] <= window[2] and box[3] <= window[3]:
                lower.append(element)
        part.elements = lower
        # Every old pin that this wiring reaches is kept too, or the router
        # would take the wiring to it for a loose end.
        candidates = [term for term in net.pins if term not in terms and term[0] in placed]
        geometry = NetGeometry(design, part, library, ndr_widths, list(terms) + candidates)
        neighbours = geometry.adjacency()
        count = len(lower)
        pin_nodes = {count + index: term for index, term in enumerate(list(terms) + candidates)}
        anchors = {node for node, term in pin_nodes.items() if term in net.old_anchors}
        keep = set()
        for group in components(set(range(count)) | set(pin_nodes), neighbours):
            if group & anchors:
                keep |= group
        part.elements = [element for index, element in enumerate(lower) if index in keep]
        part.pins = list(terms) + [term for node, term in pin_nodes.items() if node in keep and term not in terms]

        # Where the kept wiring goes on upward (a Via3) or out of the
        # window, the router sees a loose end and would cut it back. A pin
        # of the scratch design on Metal3 or Metal2 marks each such place.
        kept_shapes = [box_layer for index in keep if index < count for box_layer in geometry.metal(geometry.element_shapes[index])]
        kept_elements = {lower[index] for index in keep if index < count}
        ends = []
        rest = []
        for element in net.elements:
            if element in kept_elements:
                continue
            end = None
            for layer, box in element_shapes(element, library, widths):
                if layer in ("Metal3", "Metal2") and any(other == layer and touch(box, shape) for other, shape in kept_shapes):
                    cut = (max(box[0], window[0]), max(box[1], window[1]), min(box[2], window[2]), min(box[3], window[3]))
                    if cut[0] < cut[2] and cut[1] < cut[3]:
                        end = (layer, cut)
                        break
            if end:
                ends.append(end)
            else:
                rest.append(element)
        # The net's other wiring in the window is held, under a name of its
        # own, so the router sees it as it sees every other net.
        if rest:
            specials_extra.append(special_statement(f"{name}__held", [], rest, library, widths, window))
        for index, (layer, box) in enumerate(ends):
            pin = f"{name}_end_{index}".replace("\\", "").replace("[", "_").replace("]", "_")
            extra_pins.append(f"    - {pin} + NET {name} + DIRECTION INOUT + USE SIGNAL "
                              f"+ LAYER {layer} ( 0 0 ) ( {box[2] - box[0]} {box[3] - box[1]} ) "
                              f"+ FIXED ( {box[0]} {box[1]} ) N ;")
            part.pins.append(("PIN", pin))
        out += part.render()
    out.append("END NETS")
    out.append("END DESIGN")
    if specials_extra:
        at = out.index("END SPECIALNETS")
        head = next(index for index in range(at, -1, -1) if out[index].startswith("SPECIALNETS "))
        count = int(out[head].split()[1])
        out[head] = f"SPECIALNETS {count + len(specials_extra)} ;"
        out[at:at] = [line for statement in specials_extra for line in statement]
    if extra_pins:
        at = out.index("END PINS")
        head = next(index for index in range(at, -1, -1) if out[index].startswith("PINS "))
        count = int(out[head].split()[1])
        out[head] = f"PINS {count + len(extra_pins)} ;"
        out[at:at] = extra_pins
    with open(path, "w") as handle:
        handle.write("\n".join(out) + "\n")
    return held


# OUTPUT DEF
def write_design(design, path):
    start, end = design.sections["NETS"]
    out = design.lines[:start]
    out.append(re.sub(r"NETS \d+", f"NETS {len(design.nets)}", design.lines[start]))
    for net in design.nets:
        out += net.lines
    out += design.lines[end:]
    with open(path, "w") as handle:
        handle.write("\n".join(out))


def prepare(args):
    library = read_library(args.lef)
    design = Design(args.start_def)
    design.library = library
    ndr_widths = read_ndr_widths(design)
    edits = read_edits(args.edits)
    lost, gained, created = apply_edits(design, edits)
    for name in created:
        print(f"eco wires: new net {name} with {len(design.net_by_name[name].pins)} pins")

    # STUBS OF THE NETS THAT LOST PINS
    for name, terms in lost.items():
        net = design.net_by_name[name]
        removed = remove_stub(design, library, ndr_widths, net, terms, gained.get(name, []))
        print(f"eco wires: {name} lost {len(terms)} pin(s), {len(removed)} of "
              f"{len(removed) + len(net.elements)} routing elements removed")

    for net in design.nets:
        if net.name in lost or net.name in gained:
            net.lines = net.render()

    # NETS TO ROUTE
    # A new net, or one left without wiring, is routed whole. Every other net
    # whose pins changed keeps its wiring as regular wiring, which the router
    # completes and may push aside on Metal1 to Metal3.
    # A net that keeps wiring and pins of its own and gains pins is routed
    # locally: the window takes its new pins and the old pin nearest to
    # each, so a long net (a state word bit along the sort channel) adds
    # no more than its branch.
    # A net that only lost pins keeps what the stub cut left. The router
    # completes it where all its wiring lies on Metal1 to Metal3 (a tie
    # net), so that a short piece left by the cut gets its minimum area, and
    # holds it otherwise.
    route_nets = {}
    for name in lost:
        net = design.net_by_name[name]
        if name in gained or not net.elements:
            continue
        widths = ndr_widths.get(net.ndr, {}) if net.ndr else {}
        if all(layer in BRANCH_LAYERS for element in net.elements
               for layer, _ in element_shapes(element, library, widths)):
            route_nets[name] = (list(net.pins), "open")
    for name in list(gained):
        net = design.net_by_name[name]
        if not net.elements:
            route_nets[name] = (list(net.pins), "whole")
            continue
        new_terms = gained.get(name, [])
        old_terms = [term for term in net.pins if term not in new_terms]
        if not old_terms:
            route_nets[name] = (list(net.pins), "whole")
            net.elements = []
            continue
        anchors = list(new_terms)
        for term in new_terms:
            here = union(box for _, box in term_shapes(design, library, *term))
            centre = ((here[0] + here[2]) / 2, (here[1] + here[3]) / 2)

            def gap(other):
                box = union(shape for _, shape in term_shapes(design, library, *other))
                return abs((box[0] + box[2]) / 2 - centre[0]) + abs((box[1] + box[3]) / 2 - centre[1])
            nearest = min(old_terms, key=gap)
            if nearest not in anchors:
                anchors.append(nearest)
        net.old_anchors = [term for term in anchors if term not in new_terms]
        route_nets[name] = (anchors, "local")

    terms = [term for entry in route_nets.values() for term in entry[0]]
    margin = int(args.margin * 1000)
    window = grow(union(box for term in terms for _, box in term_shapes(design, library, *term)), margin)
    window = (max(window[0], design.die[0]), max(window[1], design.die[1]),
              min(window[2], design.die[2]), min(window[3], design.die[3]))
    held = write_scratch(design, library, ndr_widths, route_nets, window, args.scratch_def)
    write_design(design, args.patched_def)
    with open(args.route_list, "w") as handle:
        for name, (terms, kind) in route_nets.items():
            handle.write(f"{name} {kind}\n")
    # The router's count is taken away from the window's edge, where the cut
    # held wiring leaves small pieces.
    area = grow(window, -margin // 2)
    with open(args.route_area, "w") as handle:
        handle.write(" ".join(str(value) for value in area) + "\n")
    print(f"eco wires: window ({window[0] / 1000:.2f} {window[1] / 1000:.2f}) "
          f"({window[2] / 1000:.2f} {window[3] / 1000:.2f}) um, {held} nets held, "
          f"{len(route_nets)} nets to route")


# SPLICE
def splice(args):
    library = read_library(args.lef)
    design = Design(args.patched_def)
    routed = Design(args.routed_def)
    names = {}
    with open(args.route_list) as handle:
        for line in handle:
            name, kind = line.split()
            names[name] = kind
    scratch = Design(args.scratch_def) if args.scratch_def else None
    for name, kind in names.items():
        new = routed.net_by_name[name]
        if not new.elements:
            sys.exit(f"eco wires: {name} has no routing in {args.routed_def}")
        before = Counter(design.net_by_name[name].elements)
        outside = Counter()
        if kind == "local":
            if scratch is None:
                sys.exit(f"eco wires: {name} was routed locally, and splice needs --scratch-def")
            seen = Counter(scratch.net_by_name[name].elements)
            outside = before - seen
            before = seen
        for element in (Counter(new.elements) - before).elements():
            layers = {layer for layer, _ in element_shapes(element, library, {})}
            if not layers <= BRANCH_LAYERS:
                sys.exit(f"eco wires: {name}: new wiring outside Metal1 to Metal3: {element}")
        for element in (before - Counter(new.elements)).elements():
            layers = {layer for layer, _ in element_shapes(element, library, {})}
            if not layers <= BRANCH_LAYERS:
                sys.exit(f"eco wires: {name}: the router removed wiring above Metal3: {element}")
        net = design.net_by_name[name]
        net.elements = list(outside.elements()) + list(new.elements)
        net.routing_word = "ROUTED"
        net.lines = net.render()
        print(f"eco wires: {name} gets {len(new.elements)} routing elements ({kind})")
    write_design(design, args.out_def)


# CHECK
def check(args):
    library = read_library(args.lef)
    start = Design(args.start_def)
    out = Design(args.out_def)
    start.library = out.library = library
    ndr_widths = read_ndr_widths(out)
    failures = []

    for section in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS"):
        if section in start.sections and start.section_lines(section) != out.section_lines(section):
            failures.append(f"section {section} differs")
    if start.lines[:start.sections["VIAS"][0]] != out.lines[:out.sections["VIAS"][0]]:
        failures.append("header, rows or tracks differ")

    # NETS THAT CHANGED
    changed = []
    for net in out.nets:
        old = start.net_by_name.get(net.name)
        if old is None or old.lines != net.lines:
            changed.append(net.name)
    gone = [net.name for net in start.nets if net.name not in out.net_by_name]
    if gone:
        failures.append(f"nets removed: {' '.join(gone)}")
    print(f"check: {len(changed)} nets changed of {len(out.nets)}")

    # EDITS MADE
    owner = {term: net.name for net in out.nets for term in net.pins}
    if args.edits:
        final = {}
        for action, inst, pin, target in read_edits(args.edits):
            final[(inst, pin)] = target
        for term, target in final.items():
            if owner.get(term) != target:
                failures.append(f"{term[0]} {term[1]} is on {owner.get(term)}, edit asks {target}")

    changed_boxes = []
    for name in changed:
        net = out.net_by_name[name]
        old = start.net_by_name.get(name)
        new_elements = list(net.elements)
        old_elements = list(old.elements) if old else []
        removed = list((Counter(old_elements) - Counter(new_elements)).elements())
        added = list((Counter(new_elements) - Counter(old_elements)).elements())
        widths = ndr_widths.get(net.ndr, {}) if net.ndr else {}

        def layers_of(elements):
            return {layer for element in elements for layer, _ in element_shapes(element, library, widths)}

        pins_old = set(old.pins) if old else set()
        pins_new = set(net.pins)
        print(f"check: {name}: pins -{len(pins_old - pins_new)} +{len(pins_new - pins_old)}, "
              f"elements -{len(removed)} +{len(added)}, layers touched "
              f"{' '.join(sorted(layers_of(removed + added), key=library.order.index)) or 'none'}")
        for element in removed + added:
            changed_boxes.extend(box for _, box in element_shapes(element, library, widths))
        upper = layers_of(removed + added) & UPPER_LAYERS
        if upper:
            failures.append(f"{name}: wiring changed on {' '.join(sorted(upper))}")

        # CONNECTIVITY
        geometry = NetGeometry(out, net, library, ndr_widths)
        nodes = set(range(len(net.elements) + len(net.pins)))
        groups = components(nodes, geometry.adjacency())
        if len(net.pins) >= 2 and len(groups) != 1:
            pieces = sorted(len(group) for group in groups)
            failures.append(f"{name}: not connected, {len(groups)} pieces (nodes per piece {pieces})")
        if len(net.pins) < 2 and net.elements:
            failures.append(f"{name}: {len(net.elements)} routing elements on a net of {len(net.pins)} pin")
        unreached = [net.pins[index - len(net.elements)] for group in groups for index in group
                     if index >= len(net.elements) and len(group) == 1 and len(net.pins) >= 2]
        for inst, pin in unreached:
            failures.append(f"{name}: pin {inst} {pin} has no wiring")

        # SHORTS TO PINS OF OTHER NETS
        shapes = [(layer, box) for element in geometry.element_shapes for layer, box in element
                  if library.is_metal(layer)]
        if shapes:
            area = union(box for _, box in shapes)
            for inst, (master, x, y, orient, _) in out.components.items():
                width, height, pins = library.macros[master]
                if not touch(place_rect((0, 0, width, height), x, y, orient, width, height), area):
                    continue
                for pin, pin_shapes in pins.items():
                    other = owner.get((inst, pin))
                    if other == name or pin in ("VDD", "VSS", "VDD!", "VSS!", "VDDARRAY!"):
                        continue
                    for pin_layer, pin_box in pin_shapes:
                        placed = place_rect(pin_box, x, y, orient, width, height)
                        if any(layer == pin_layer and touch(box, placed) for layer, box in shapes):
                            failures.append(f"{name}: wiring touches {inst} {pin} of net {other}")
                            break

    with open(args.report, "w") as handle:
        for name in changed:
            handle.write(name + "\n")
    if args.area and changed_boxes:
        area = grow(union(changed_boxes), 5000)
        with open(args.area, "w") as handle:
            handle.write(" ".join(str(value) for value in area) + "\n")
        print(f"check: wiring changed within ({area[0] / 1000:.2f} {area[1] / 1000:.2f}) "
              f"({area[2] / 1000:.2f} {area[3] / 1000:.2f}) um, 5 um margin included")
    for failure in failures:
        print(f"check FAIL: {failure}")
    print(f"check: {'PASS' if not failures else 'FAIL'} ({len(failures)} faults)")
    return 0 if not failures else 1


def main():
    parser = argparse.ArgumentParser(description="DEF edits, splice and checks for a metal-only ECO")
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare", help="edit connectivity, remove stubs, write the scratch design")
    step.add_argument("--start-def", required=True)
    step.add_argument("--lef", nargs="+", required=True)
    step.add_argument("--edits", required=True)
    step.add_argument("--patched-def", required=True)
    step.add_argument("--scratch-def", required=True)
    step.add_argument("--route-list", required=True)
    step.add_argument("--route-area", required=True, help="file that gets the box of the router's count")
    step.add_argument("--margin", type=float, default=20.0, help="window margin around the pins, um")
    step = commands.add_parser("splice", help="add the routed wiring to the patched design")
    step.add_argument("--patched-def", required=True)
    step.add_argument("--routed-def", required=True)
    step.add_argument("--scratch-def", help="the router's input, for nets routed locally")
    step.add_argument("--route-list", required=True)
    step.add_argument("--lef", nargs="+", required=True)
    step.add_argument("--out-def", required=True)
    step = commands.add_parser("check", help="compare the output with the start design")
    step.add_argument("--start-def", required=True)
    step.add_argument("--out-def", required=True)
    step.add_argument("--lef", nargs="+", required=True)
    step.add_argument("--edits")
    step.add_argument("--report", required=True, help="file that gets the names of the changed nets")
    step.add_argument("--area", help="file that gets the box around the changed wiring, for the DRC check")
    args = parser.parse_args()
    if args.command == "prepare":
        prepare(args)
    elif args.command == "splice":
        splice(args)
    else:
        sys.exit(check(args))


if __name__ == "__main__":
    main()
