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

# Spare groups: cells of each group, the second set of two-input gates of a
# group at the result unit's output stage, and the registers they serve
SPARE_MIX = {"inv": 2, "buf": 1, "nand2": 1, "nor2": 1, "and2": 1, "or2": 1, "aoi21": 1,
             "oai21": 1, "mux2": 1, "xor2": 1, "flop": 2}
SPARE_STAGE_EXTRA = {"nand2": 3, "nor2": 5, "and2": 1, "or2": 1, "aoi21": 1, "oai21": 1, "mux2": 1}
SPARE_MASTERS = {"inv": "sg13g2_inv_1", "buf": "sg13g2_buf_2", "nand2": "sg13g2_nand2_1",
                 "nor2": "sg13g2_nor2_1", "and2": "sg13g2_and2_1", "or2": "sg13g2_or2_1",
                 "aoi21": "sg13g2_a21oi_1", "oai21": "sg13g2_o21ai_1", "mux2": "sg13g2_mux2_1",
                 "xor2": "sg13g2_xor2_1", "flop": "sg13g2_sdfrbpq_1", "drv": "sg13g2_buf_8"}
SPARE_REGIONS = {"assoc": r"u_assoc\.", "result": r"u_result\.", "trailer": r"u_state\.token"}
SPARE_REACH_UM = 60.0         # every served register within this of a group's centre
SPARE_NAME = re.compile(r"^spare_(assoc|result|trailer|channel)_(\d+)_(\w+?)_(\d+)$")
SPARE_CHANNEL_MIX = {"inv": 2, "nand2": 2, "nor2": 4, "drv": 1}   # groups inside the sort channel, for the entry flags
SPARE_CHANNEL_GROUPS = 4
TIE_FANOUT = 8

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


def check_spares(design, lef):
    components = design["components"]
    groups = {}
    for name, component in components.items():
        match = SPARE_NAME.match(name)
        if not match:
            continue
        region, number, kind, _ = match.groups()
        groups.setdefault((region, number), []).append((kind, name))
    if not groups:
        fail("no spare cells")
        return
    boxes = {plan: plan_box(design, lef, plan) for plan in ("ST1", "ST3", "ST4")}
    if None in boxes.values():
        fail("spare keep-outs need ST1, ST3 and ST4")
        return
    inner_west, inner_top = boxes["ST3"][0], boxes["ST3"][3]
    inner_east, north_bottom = boxes["ST4"][2], boxes["ST1"][1]
    keep_outs = {"the sort channel": (inner_west, inner_top, inner_east, north_bottom),
                 "the hot spot at the channel's east opening": (inner_east - 150, inner_top - 20, inner_east + 100, north_bottom)}

    # Mix of each group
    centres = []
    by_region = {}
    by_type = {}
    in_use = 0
    stage_groups = 0
    for (region, number), cells in sorted(groups.items()):
        label = "spare_%s_%s" % (region, number)
        kinds = {}
        for kind, name in cells:
            if kind in ("sg13g2_tielo", "sg13g2_tiehi"):
                continue
            kinds[kind] = kinds.get(kind, 0) + 1
            by_type[kind] = by_type.get(kind, 0) + 1
            if components[name]["master"] != SPARE_MASTERS.get(kind):
                fail("%s is %s, not %s" % (name, components[name]["master"], SPARE_MASTERS.get(kind)))
        stage = {kind: SPARE_MIX.get(kind, 0) + SPARE_STAGE_EXTRA.get(kind, 0) for kind in set(SPARE_MIX) | set(SPARE_STAGE_EXTRA)}
        if region == "channel":
            if kinds != SPARE_CHANNEL_MIX:
                fail("%s holds %s, not the plan's channel mix" % (label, ", ".join("%d %s" % (n, k) for k, n in sorted(kinds.items()))))
        elif kinds == stage:
            stage_groups += 1
        elif kinds != SPARE_MIX:
            fail("%s holds %s, not the plan's mix" % (label, ", ".join("%d %s" % (n, k) for k, n in sorted(kinds.items()))))
        by_region[region] = by_region.get(region, 0) + 1
        places = [(components[name]["x"], components[name]["y"]) for _, name in cells if components[name]["placed"]]
        if not places:
            fail("%s is not placed" % label)
            continue
        if region != "channel":
            centres.append((label, sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places)))
        for _, name in cells:
            component = components[name]
            for where, box in keep_outs.items():
                if region == "channel" and where == "the sort channel":
                    if not (box[0] <= component["x"] <= box[2] and box[1] <= component["y"] <= box[3]):
                        fail("channel spare %s lies outside the sort channel" % name)
                    continue
                if component["placed"] and box[0] <= component["x"] <= box[2] and box[1] <= component["y"] <= box[3]:
                    fail("%s lies in %s" % (name, where))

        # Tie cells, and whether the group is still unused
        for kind, name in cells:
            if kind not in ("sg13g2_tielo", "sg13g2_tiehi"):
                continue
            output = pin_net(design, name, "L_LO") or pin_net(design, name, "L_HI")
            loads = [member for member in design["nets"].get(output, []) if member[0] != name] if output else []
            if len(loads) > TIE_FANOUT:
                fail("%s drives %d loads, over %d" % (name, len(loads), TIE_FANOUT))
        for kind, name in cells:
            if kind == "flop":
                root = clock_root(pin_net(design, name, "CLK"), design, lef, components)
                if root != "core_clk" or gated_clock(pin_net(design, name, "CLK"), design, lef, components):
                    fail("spare flop %s is not on an ungated core_clk leaf" % name)
            if kind in ("sg13g2_tielo", "sg13g2_tiehi"):
                continue
            inputs = [pin for pin, direction in lef[components[name]["master"]]["pins"].items()
                      if direction == "INPUT" and pin not in ("CLK", "SCD", "SCE")]
            if not all(tie_driven(pin_net(design, name, pin), design, components) for pin in inputs):
                in_use += 1
    for region in SPARE_REGIONS:
        if not by_region.get(region):
            fail("no spare group serves the %s registers" % region)
    if not stage_groups:
        fail("no spare group holds the larger mix")
    if by_region.get("channel", 0) != SPARE_CHANNEL_GROUPS:
        fail("%d spare groups in the sort channel, not %d" % (by_region.get("channel", 0), SPARE_CHANNEL_GROUPS))
    notes.append("spare groups %d (%s), %d with the larger mix; cells by type: %s; %d in use" % (
        len(groups), ", ".join("%s %d" % item for item in sorted(by_region.items())), stage_groups,
        ", ".join("%s %d" % item for item in sorted(by_type.items())), in_use))

    # Reach of the served registers
    worst = (0.0, None)
    for name, component in components.items():
        if not component["placed"] or "CLK" not in lef.get(component["master"], {}).get("pins", {}):
            continue
        plain = name.replace("\\", "")
        if not any(re.match(pattern, plain) for pattern in SPARE_REGIONS.values()):
            continue
        gap = min(((component["x"] - x) ** 2 + (component["y"] - y) ** 2) ** 0.5 for _, x, y in centres)
        worst = max(worst, (gap, name))
    notes.append("served registers lie at most %.1f um from a spare group (%s)" % worst)
    if worst[0] > SPARE_REACH_UM:
        fail("register %s lies %.1f um from the nearest spare group, over %.0f um" % (worst[1], worst[0], SPARE_REACH_UM))


def tie_driven(net, design, components):
    if net is None:
        return False
    return any(component != "PIN" and components[component]["master"] in ("sg13g2_tielo", "sg13g2_tiehi")
               for component, _ in design["nets"].get(net, []))


def gated_clock(net, design, lef, components):
    """True where a clock gate lies between the net and its port."""
    for _ in range(64):
        driver = driver_of(net, design, lef, components)
        if driver is None:
            return False
        pins = lef[components[driver]["master"]]["pins"]
        if "GCLK" in pins or "CLK" in pins:
            return True
        net = pin_net(design, driver, "A")
        if net is None:
            return False
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--utilization", type=float, nargs=2, metavar=("PERCENT", "TOLERANCE"))
    parser.add_argument("--chains", type=int, help="trace this many scan chains")
    parser.add_argument("--outline", required=True, help="the flow's outline settings, with CORE_AREA")
    parser.add_argument("--skip-pins", action="store_true", help="pins are placed in a later stage")
    parser.add_argument("--spares", action="store_true", help="check the spare groups")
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
        if args.spares:
            check_spares(design, lef)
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
