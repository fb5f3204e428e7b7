#!/usr/bin/env python3

import argparse
import re
import sys

PLAN_NAMES = [
    (r"u_line_buffer", "LB"),
    (r"u_gain_table", "GAIN"),
    (r"u_drift_table", "DRIFT"),
    (r"u_row_buffer0", "CB0"),
    (r"u_row_buffer1", "CB1"),
    (r"u_state_ram0", "ST0"),
    (r"u_state_ram1", "ST1"),
    (r"u_state_ram2", "ST2"),
    (r"u_state_ram3", "ST3"),
    (r"u_state_ram4", "ST4"),
]

WEST_PORTS = r"^(smp_|link_clk|link_rst_n|scan_)"
EAST_PORTS = r"^res_"
NORTH_PORTS = r"^(seed_|core_rst_n)"
CLOCK_PORT = "core_clk"       # north edge, in the gap between ST1 and ST2
SEED_WINDOW_UM = 250.0
EDGE_SLACK_UM = 12.0          # a macro counts as flush within this distance of the core edge
CHANNEL_UM = (80.0, 120.0)    # sort channel between the north and inner state rows
ASPECT = (4.0, 5.0)
CHAIN_LIMIT = 550             # "about 500" flops a chain
NOT_FILLER = re.compile(r"sg13g2_(fill|decap|antenna)")

failures = []
notes = []


def fail(message):
    failures.append(message)


# LEF
def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for raw in handle:
                words = raw.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and not macros[name]["class"]:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"][pin] = ""
                elif name and pin and words[0] == "DIRECTION":
                    macros[name]["pins"][pin] = words[1]
                elif name and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return macros


# DEF
def def_statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return None
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        rows.append((x / units, y / units, (x + count_x * step_x) / units, (y + max(count_y, 1) * max(step_y, 1)) / units))
    components = {}
    for statement in def_statements(text, "COMPONENTS") or []:
        words = statement.split()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        entry = {"master": words[2], "placed": bool(place)}
        if place:
            entry.update(x=int(place.group(2)) / units, y=int(place.group(3)) / units, orient=place.group(4), status=place.group(1))
        components[words[1]] = entry
    pins = {}
    for statement in def_statements(text, "PINS") or []:
        words = statement.split()
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        net = re.search(r"\+\s+NET\s+(\S+)", statement)
        pins[words[1]] = {
            "net": net.group(1) if net else words[1],
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "layer": layer.group(1) if layer else None,
        }
    nets = {}
    for statement in def_statements(text, "NETS") or []:
        name = statement.split()[1]
        head = re.split(r"\+", statement, 1)[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    special_layers = set(re.findall(r"\+\s+(?:ROUTED|FIXED|SHIELD)\s+(\S+)", (re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M) or re.match("", "")).group(0)))
    special_layers |= set(re.findall(r"^\s*NEW\s+(\S+)", (re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M) or re.match("", "")).group(0), re.M))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets, "special_layers": special_layers}


def macro_box(component, lef):
    width, height = lef[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(a, b):
    return a[0] < b[2] - 1e-3 and b[0] < a[2] - 1e-3 and a[1] < b[3] - 1e-3 and b[1] < a[3] - 1e-3


# CHECKS
def check_outline(design, lef, utilization, core_area):
    die = design["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    aspect = width / height
    notes.append("die %.1f x %.1f um, aspect %.2f" % (width, height, aspect))
    if not ASPECT[0] <= aspect <= ASPECT[1]:
        fail("die aspect %.2f outside %.1f to %.1f" % (aspect, ASPECT[0], ASPECT[1]))
    if core_area is None:
        fail("core area unknown (no CORE_AREA in the outline settings)")
        return None
    core = tuple(core_area)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = 0.0
    cell_area = 0.0
    for component in design["components"].values():
        view = lef.get(component["master"])
        if view is None:
            fail("no LEF view for master %s" % component["master"])
            continue
        area = view["size"][0] * view["size"][1]
        if view["class"].startswith("BLOCK"):
            macro_area += area
        elif view["class"].startswith("CORE") and not view["class"].startswith("CORE WELLTAP") and not NOT_FILLER.match(component["master"]):
            cell_area += area
    percent = 100.0 * cell_area / (core_area - macro_area)
    notes.append("core %.1f x %.1f um, macros %.0f um2, cells %.0f um2, utilization %.1f%%" % (core[2] - core[0], core[3] - core[1], macro_area, cell_area, percent))
    if utilization is not None and abs(percent - utilization[0]) > utilization[1]:
        fail("utilization %.1f%% not within %.1f of %.1f%%" % (percent, utilization[1], utilization[0]))
    return core


def check_macros(design, lef, core, die):
    placed = {}
    for name, component in design["components"].items():
        view = lef.get(component["master"])
        if view is None or not view["class"].startswith("BLOCK"):
            continue
        plan = None
        for pattern, label in PLAN_NAMES:
            if re.search(pattern, name.replace("\\", "")):
                plan = label
        if plan is None:
            fail("macro %s is not one of the planned memories" % name)
            continue
        if not component["placed"]:
            fail("macro %s (%s) is not placed" % (name, plan))
            continue
        placed[plan] = (component, macro_box(component, lef))
    for label in [p[1] for p in PLAN_NAMES]:
        if label not in placed:
            fail("memory %s missing from the layout" % label)
    if len(placed) != len(PLAN_NAMES):
        return
    boxes = {label: box for label, (component, box) in placed.items()}
    for label, box in boxes.items():
        if box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3 or box[2] > core[2] + 1e-3 or box[3] > core[3] + 1e-3:
            fail("%s lies outside the core" % label)
        for other, other_box in boxes.items():
            if label < other and overlap(box, other_box):
                fail("%s overlaps %s" % (label, other))
    orient = {label: component["orient"] for label, (component, box) in placed.items()}
    north_drift = boxes["DRIFT"][3] > core[3] - EDGE_SLACK_UM
    south = ["LB", "GAIN"] + ([] if north_drift else ["DRIFT"]) + ["CB0", "CB1"]
    north = (["DRIFT"] if north_drift else []) + ["ST0", "ST1", "ST2"]
    for label in south:
        if boxes[label][1] - core[1] > EDGE_SLACK_UM:
            fail("%s is not on the south edge" % label)
        if orient[label] != "FS":
            fail("%s is %s, the south row is flipped (MX, DEF FS) with pins facing north" % (label, orient[label]))
    for label in north:
        if core[3] - boxes[label][3] > EDGE_SLACK_UM:
            fail("%s is not on the north edge" % label)
        if orient[label] != "N":
            fail("%s is %s, the north row is unflipped (R0, DEF N) with pins facing south" % (label, orient[label]))
    for row in (south, north):
        for west, east in zip(row, row[1:]):
            if boxes[west][0] >= boxes[east][0]:
                fail("%s is not west of %s" % (west, east))
    for upper, lower in (("ST0", "ST3"), ("ST1", "ST4")):
        if orient[lower] != "FS":
            fail("%s is %s, the inner state row is flipped (DEF FS)" % (lower, orient[lower]))
        if boxes[lower][2] <= boxes[upper][0] or boxes[lower][0] >= boxes[upper][2]:
            fail("%s is not under %s" % (lower, upper))
        gap = boxes[upper][1] - boxes[lower][3]
        if not CHANNEL_UM[0] <= gap <= CHANNEL_UM[1]:
            fail("sort channel between %s and %s is %.1f um, outside %.0f to %.0f" % (upper, lower, gap, CHANNEL_UM[0], CHANNEL_UM[1]))
    window = (die[0], (core[1] + core[3]) / 2.0, die[0] + SEED_WINDOW_UM, core[3])
    for label, box in boxes.items():
        if overlap(box, window):
            fail("%s lies in the seed window keep-out (west %.0f um of the north edge)" % (label, SEED_WINDOW_UM))


def plan_box(design, lef, wanted):
    for name, component in design["components"].items():
        for pattern, label in PLAN_NAMES:
            if label == wanted and re.search(pattern, name.replace("\\", "")) and component["placed"]:
                return macro_box(component, lef)
    return None


def check_pins(design, lef):
    die = design["die"]
    if not design["pins"]:
        fail("the DEF has no pins")
    for name, pin in design["pins"].items():
        if pin["x"] is None:
            fail("pin %s is not placed" % name)
            continue
        distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"], "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
        side = min(distances, key=distances.get)
        port = name.replace("\\", "")
        if re.match(WEST_PORTS, port):
            wanted = "west"
        elif re.match(EAST_PORTS, port):
            wanted = "east"
        elif re.match(NORTH_PORTS, port):
            wanted = "north"
        elif port == CLOCK_PORT:
            wanted = "north"
            west, east = plan_box(design, lef, "ST1"), plan_box(design, lef, "ST2")
            if west is None or east is None:
                fail("pin %s: ST1 or ST2 not placed, so its gap is unknown" % port)
            elif not west[2] <= pin["x"] <= east[0]:
                fail("pin %s is at x %.1f um, outside the ST1/ST2 gap %.1f to %.1f" % (port, pin["x"], west[2], east[0]))
        else:
            wanted = None
            if not port.startswith(("VDD", "VSS")):
                fail("pin %s has no planned side" % port)
        if wanted and side != wanted:
            fail("pin %s is on the %s edge, planned %s" % (port, side, wanted))
        if wanted == "north" and port != CLOCK_PORT and pin["x"] - die[0] > SEED_WINDOW_UM:
            fail("pin %s is %.1f um from the west end, outside the %.0f um seed window" % (port, pin["x"] - die[0], SEED_WINDOW_UM))
        if pin["layer"] and pin["layer"] not in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"):
            fail("pin %s is on %s" % (port, pin["layer"]))


def read_make_variables(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line) or re.match(r"\s*(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def check_layers(design, config):
    if config.get("MAX_ROUTING_LAYER") != "Metal5":
        fail("MAX_ROUTING_LAYER is %s, signals end at Metal5" % config.get("MAX_ROUTING_LAYER"))
    if config.get("MIN_ROUTING_LAYER") not in ("Metal1", "Metal2"):
        fail("MIN_ROUTING_LAYER is %s" % config.get("MIN_ROUTING_LAYER"))
    if "TopMetal2" in design["special_layers"]:
        fail("the power grid uses TopMetal2, which belongs to the chip")
    if "TopMetal1" not in design["special_layers"]:
        fail("the power grid has no TopMetal1 straps (special layers: %s)" % sorted(design["special_layers"]))
    if "Metal5" not in design["special_layers"]:
        fail("the power grid has no Metal5 stripes over the memories")


def driver_of(net, design, lef, components):
    for component, pin in design["nets"].get(net, []):
        if component == "PIN":
            continue
        master = components[component]["master"]
        if lef.get(master, {}).get("pins", {}).get(pin) == "OUTPUT":
            return component
    return None


def clock_root(net, design, lef, components):
    for _ in range(64):
        port = [pin for component, pin in design["nets"].get(net, []) if component == "PIN"]
        if port:
            return port[0]
        driver = driver_of(net, design, lef, components)
        if driver is None:
            return None
        pins = lef[components[driver]["master"]]["pins"]
        source = "CLK" if "CLK" in pins else "A"
        net = pin_net(design, driver, source)
        if net is None:
            return None
    return None


def pin_net(design, component, pin):
    index = design.setdefault("_index", {})
    if not index:
        for net, members in design["nets"].items():
            for member in members:
                index[member] = net
    return index.get((component, pin))


BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate)")


def scan_sinks(net, design, components):
    """SCD pins and ports that a net reaches directly or through buffers and inverters."""
    sinks, ports, nets, seen = [], [], [net], set()
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for component, pin in design["nets"].get(net, []):
            if component == "PIN":
                ports.append(pin)
            elif pin == "SCD":
                sinks.append(component)
            elif BUFFER.match(components[component]["master"]) and pin == "A":
                output = pin_net(design, component, "X") or pin_net(design, component, "Y")
                if output:
                    nets.append(output)
    return sinks, ports


def check_scan(design, lef, chains):
    components = design["components"]
    flops = {name for name, c in components.items() if re.match(r"sg13g2_s?df", c["master"])}
    plain = sorted(name for name in flops if not components[name]["master"].startswith("sg13g2_sdf"))
    notes.append("%d flops, %d without scan" % (len(flops), len(plain)))
    if plain:
        fail("%d flops are not scan flops (first: %s)" % (len(plain), plain[0]))
    if chains is None:
        return
    seen = set()
    lengths = []
    for chain in range(chains):
        port = "scan_in[%d]" % chain
        net = design["pins"].get(port, design["pins"].get("scan_in\\[%d\\]" % chain, {})).get("net")
        if net is None:
            fail("no port %s" % port)
            continue
        members = []
        roots = set()
        last = None
        for _ in range(len(flops) + 1):
            sinks, ports = scan_sinks(net, design, components)
            if len(sinks) != 1:
                ends = [pin for pin in ports if "scan_out" in pin]
                if not ends:
                    fail("chain %d breaks after %d flops" % (chain, len(members)))
                elif ends[0].replace("\\", "") != "scan_out[%d]" % chain:
                    fail("chain %d ends at %s" % (chain, ends[0]))
                break
            flop = sinks[0]
            if flop in seen:
                fail("flop %s is on two chains or loops" % flop)
                break
            seen.add(flop)
            members.append(flop)
            last = flop
            roots.add(clock_root(pin_net(design, flop, "CLK"), design, lef, components))
            net = pin_net(design, flop, "Q")
        lengths.append(len(members))
        if len(roots) != 1 or None in roots:
            fail("chain %d has clock roots %s" % (chain, sorted(str(r) for r in roots)))
        if len(members) > CHAIN_LIMIT:
            fail("chain %d holds %d flops, over %d" % (chain, len(members), CHAIN_LIMIT))
        if last and "first_stage" in last:
            fail("chain %d ends on a synchronizer's first stage (%s)" % (chain, last))
    missing = flops - seen
    if missing:
        fail("%d scan flops are on no chain (first: %s)" % (len(missing), sorted(missing)[0]))
    if lengths:
        notes.append("chains %d, lengths %d to %d" % (len(lengths), min(lengths), max(lengths)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--utilization", type=float, nargs=2, metavar=("PERCENT", "TOLERANCE"))
    parser.add_argument("--chains", type=int, help="trace this many scan chains")
    parser.add_argument("--outline", required=True, help="the flow's outline settings, with CORE_AREA")
    parser.add_argument("--skip-pins", action="store_true", help="pins are placed in a later stage")
    args = parser.parse_args()
    try:
        lef = read_lef(args.lef)
        design = read_def(args.def_file)
        config = read_make_variables(args.config)
        outline = read_make_variables(args.outline)
        core_area = [float(v) for v in outline["CORE_AREA"].split()] if "CORE_AREA" in outline else None
        core = check_outline(design, lef, args.utilization, core_area)
        if core:
            check_macros(design, lef, core, design["die"])
        if args.skip_pins:
            notes.append("pins not checked, they are placed in a later stage")
        else:
            check_pins(design, lef)
        check_layers(design, config)
        check_scan(design, lef, args.chains)
    except Exception as error:
        fail("check could not run: %r" % error)
    for note in notes:
        print("note: " + note)
    for failure in failures:
        print("FAIL: " + failure)
    print("floorplan check: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
