#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings of one level to its floorplan and scan targets."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

# targets of each level
# outline shapes are width:height, with a relative tolerance; the top's
# about 3:1 is taken as 2.70:1 to 3.30:1
PORT_TARGETS = {
    "aspect": (1, 2),
    "aspect_tolerance": 0.02,
    "start_utilization": 0.58,
    "utilization_range": (0.55, 0.72),
    "routing_layers": ("M2", "M5"),
    "supply_pin_layer": "M5",
    "scan_chains": 8,
    "pin_sides": [
        (r"mac_|rx_clk$|rx_rst_n$|scan_", "south", None),
        (r"bc_|out_|grant$|win_free$|stg_push$|rx_drop$|rx_in_reset$|core_clk$|core_rst_n$", "north", ("M3", "M5")),
    ],
}

TOP_TARGETS = {
    "aspect": (3, 1),
    "aspect_tolerance": 0.10,
    "utilization_range": (0.0, 0.70),
    "routing_layers": ("M2", "M7"),
    "supply_pin_layer": "M7",
    "scan_chains": 4,
    "partitions": ["u_port%d" % p for p in range(8)],
    "partition_channel_max": 12.0,
    "origin_grid_x": 0.144,
    "origin_grid_y": 4.32,
    "bank_channel": (16.0, 20.0),
    "pin_sides": [
        (r"scan_(in|out)\[6[4-7]\]$|scan_en$|apb_|tm_in_", "west", None),
        (r"mac\d_|rx_clk_\d$|rx_rst_n_\d$|scan_(in|out)\[", "south", None),
        (r"ret_", "north-west", None),
        (r"prs_", "north-east", ("M5", "M7")),
        (r"core_clk$|core_rst_n$", "north", None),
        (r"tm_out_", "east", None),
    ],
}

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
RAM_MASTERS = ("fakeram*", "fakeregfile*")
SITE_HEIGHTS = {}
ALLOWED_MACRO_ORIENT = {"N": "R0", "FN": "MY"}


class CannotRun(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CannotRun("cannot read %s: %s" % (path, error))


def read_config(path):
    settings = {}
    for line in read_text(path).splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        site = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and name is None and len(words) == 2:
                site = words[1]
                continue
            if words[0] == "SIZE" and name is None and site is not None:
                SITE_HEIGHTS[site] = float(words[3])
                site = None
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macros[name]["class"] = words[1]
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = "INOUT"
            elif words[0] == "DIRECTION" and pin is not None:
                macros[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return macros


def def_sections(text):
    sections = {}
    current = None
    lines = []
    for line in text.splitlines():
        words = line.split(None, 2)
        if not words:
            continue
        if current is None and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            current = words[0]
            lines = []
        elif current is not None and words[0] == "END" and len(words) > 1 and words[1] == current:
            sections[current] = "\n".join(lines)
            current = None
        elif current is not None:
            lines.append(line)
    return sections


def read_def(path):
    text = read_text(path)
    design = {"units": 1000, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {}, "routed_layers": set()}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units:
        design["units"] = int(units.group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        raise CannotRun("%s has no DIEAREA" % path)
    scale = float(design["units"])
    design["die"] = tuple(int(value) / scale for value in die.groups())
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        design["rows"].append(tuple([row.group(1)] + [int(value) / scale for value in row.groups()[1:3]] + [int(row.group(4)), int(row.group(5)), int(row.group(6)) / scale, int(row.group(7)) / scale]))
    sections = def_sections(text)
    if "COMPONENTS" not in sections or "NETS" not in sections:
        raise CannotRun("%s lacks COMPONENTS or NETS" % path)

    for statement in sections["COMPONENTS"].split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        component = {"master": words[2], "status": None, "location": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                component["status"] = word
                component["location"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
                component["orient"] = words[index + 5]
        design["components"][words[1]] = component

    for statement in sections.get("PINS", "").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        pin = {"net": None, "direction": None, "use": "SIGNAL", "layers": [], "location": None}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                pin["layers"].append(words[index + 1])
            elif word in ("PLACED", "FIXED") and words[index + 1] == "(":
                pin["location"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
        design["pins"][words[1]] = pin

    for statement in sections["NETS"].split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        terminals = []
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            terminals.append((words[index + 1], words[index + 2]))
            index += 4
        design["nets"][name] = terminals
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and position + 1 < len(words):
                design["routed_layers"].add(words[position + 1])
    return design


class Check:
    def __init__(self):
        self.failures = []
        self.notes = []
        self.listed = []

    def fail(self, message):
        self.failures.append(message)

    def note(self, message):
        self.notes.append(message)


def layer_index(layer):
    return LAYER_ORDER.index(layer) if layer in LAYER_ORDER else -1


def component_box(design, macros, name):
    component = design["components"][name]
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


def shape(ratio, wide):
    return "%.2f:1" % ratio if wide else "1:%.2f" % (1 / ratio)


def read_listed_aspect(path):
    if path is None:
        return None
    for line in read_text(path).splitlines():
        words = line.split(None, 1)
        if len(words) == 2 and words[0] == "aspect_ratio":
            figure = re.search(r"(\d+\.\d+:1|1:\d+\.\d+)", words[1])
            return figure.group(1) if figure else "no figure"
    return None


def check_outline(check, design, macros, targets, listed_aspect):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    target_width, target_height = targets["aspect"]
    wide = target_width >= target_height
    ratio = width / height
    target = target_width / target_height
    low = target * (1 - targets["aspect_tolerance"])
    high = target * (1 + targets["aspect_tolerance"])
    measured = shape(ratio, wide)
    check.note("outline %.3f x %.3f um, %s" % (width, height, measured))
    if not low <= ratio <= high:
        bounds = (shape(low, wide), shape(high, wide)) if wide else (shape(high, wide), shape(low, wide))
        miss = "outline %s is outside %s to %s" % ((measured,) + bounds)
        if listed_aspect == measured:
            check.listed.append("%s, which the aspect_ratio row of the pending list gives" % miss)
        elif listed_aspect is None:
            check.fail("%s, and the pending list has no aspect_ratio row" % miss)
        else:
            check.fail("%s, and the aspect_ratio row of the pending list gives %s" % (miss, listed_aspect))

    if not design["rows"]:
        check.fail("the DEF has no rows")
        return
    row_area = 0.0
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        height = SITE_HEIGHTS.get(site)
        if height is None:
            raise CannotRun("site %s has no size in the LEFs" % site)
        row_area += count_x * count_y * (step_x or 0.054) * height
    cell_area = 0.0
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master is None:
            check.fail("component %s has master %s, which no LEF gives" % (name, component["master"]))
            continue
        if master["class"].startswith("CORE") and "WELLTAP" not in master["class"] and not component["master"].startswith(("TAPCELL", "FILLER", "DECAP")):
            cell_area += master["size"][0] * master["size"][1]
    utilization = cell_area / row_area if row_area else 0.0
    low, high = targets["utilization_range"]
    check.note("standard-cell area %.1f um2 on %.1f um2 of rows, utilization %.3f" % (cell_area, row_area, utilization))
    if not low <= utilization <= high:
        check.fail("utilization %.3f is outside %.2f to %.2f" % (utilization, low, high))

    unplaced = [name for name, component in design["components"].items() if component["location"] is None]
    if unplaced:
        check.fail("%d components are unplaced, such as %s" % (len(unplaced), unplaced[0]))


def check_layers(check, design, settings, targets):
    low, high = targets["routing_layers"]
    if settings.get("MIN_ROUTING_LAYER") != low or settings.get("MAX_ROUTING_LAYER") != high:
        check.fail("routing layers are %s to %s in the settings, %s to %s wanted" % (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"), low, high))
    for layer in design["routed_layers"]:
        if layer_index(layer) > layer_index(high):
            check.fail("signal wiring on %s, above %s" % (layer, high))
    supply_layer = targets["supply_pin_layer"]
    supply_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    if not supply_pins:
        check.fail("the block has no supply pins")
    for name, pin in supply_pins.items():
        if pin["layers"] and set(pin["layers"]) != {supply_layer}:
            check.fail("supply pin %s is on %s, not %s" % (name, ",".join(sorted(set(pin["layers"]))), supply_layer))
    for name, pin in design["pins"].items():
        for layer in pin["layers"]:
            if layer_index(layer) > layer_index(high):
                check.fail("pin %s is on %s, above %s" % (name, layer, high))


def pin_side(design, location):
    x0, y0, x1, y1 = design["die"]
    x, y = location
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


def check_pins(check, design, macros, targets, partition_spans):
    x0, y0, x1, y1 = design["die"]
    middle = (x0 + x1) / 2
    memories = [(name, component_box(design, macros, name)) for name, component in sorted(design["components"].items())
                if component["location"] is not None
                and any(fnmatch.fnmatchcase(component["master"], pattern) for pattern in RAM_MASTERS)]
    counts = defaultdict(int)
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["location"] is None:
            check.fail("pin %s is unplaced" % name)
            continue
        rule = next((rule for rule in targets["pin_sides"] if re.match(rule[0], name)), None)
        if rule is None:
            check.fail("pin %s has no side in the floorplan targets" % name)
            continue
        pattern, wanted, layers = rule
        side = pin_side(design, pin["location"])
        edge = wanted.split("-")[0]
        if side != edge:
            check.fail("pin %s is on the %s edge, %s wanted" % (name, side, edge))
        elif wanted == "north-west" and pin["location"][0] > middle:
            check.fail("pin %s is in the east half of the north edge" % name)
        elif wanted == "north-east" and pin["location"][0] < middle:
            check.fail("pin %s is in the west half of the north edge" % name)
        if layers and not set(pin["layers"]) <= set(layers):
            check.fail("pin %s is on %s, %s wanted" % (name, ",".join(pin["layers"]), "/".join(layers)))
        # a north pin over a memory could be reached only from above the memory's own layers
        if side == "north":
            for memory, box in memories:
                if box[0] <= pin["location"][0] <= box[2]:
                    check.fail("pin %s lies over memory %s" % (name, memory))
        counts[wanted] += 1
        port = partition_port(name)
        if port is not None and partition_spans and edge == "south":
            span = partition_spans.get(port)
            if span and not span[0] <= pin["location"][0] <= span[1]:
                check.fail("pin %s is not under its partition u_port%d" % (name, port))
    for side in sorted(counts):
        check.note("%d pins on %s" % (counts[side], side))


def partition_port(name):
    match = re.match(r"mac(\d)_|rx_clk_(\d)$|rx_rst_n_(\d)$", name)
    if match:
        return int(next(group for group in match.groups() if group is not None))
    match = re.match(r"scan_(?:in|out)\[(\d+)\]$", name)
    if match and int(match.group(1)) < 64:
        return int(match.group(1)) // 8
    return None


def check_macros(check, design, macros, targets):
    blocks = {name: component for name, component in design["components"].items()
              if macros.get(component["master"], {}).get("class", "").startswith("BLOCK")}
    for name, component in sorted(blocks.items()):
        if component["orient"] not in ALLOWED_MACRO_ORIENT:
            check.fail("macro %s (%s) is in orientation %s; only R0 and MY are allowed" % (name, component["master"], component["orient"]))
        if component["status"] != "FIXED":
            check.fail("macro %s is %s, not FIXED" % (name, component["status"]))

    # keep-out: no standard cell overlaps a macro grown by 1 um
    boxes = [component_box(design, macros, name) for name in blocks]
    for name, component in design["components"].items():
        if name in blocks or component["location"] is None or component["master"] not in macros:
            continue
        box = component_box(design, macros, name)
        for bx0, by0, bx1, by1 in boxes:
            if box[0] < bx1 + 1.0 - 1e-6 and box[2] > bx0 - 1.0 + 1e-6 and box[1] < by1 + 1.0 - 1e-6 and box[3] > by0 - 1.0 + 1e-6:
                check.fail("cell %s lies within the 1 um keep-out of a macro" % name)
                break
    check.note("%d macros" % len(blocks))
    return blocks


def check_partitions(check, design, macros, targets, blocks):
    spans = {}
    names = targets.get("partitions", [])
    boxes = []
    for port, name in enumerate(names):
        if name not in blocks:
            check.fail("partition %s is missing" % name)
            continue
        box = component_box(design, macros, name)
        boxes.append((port, name, box))
        spans[port] = (box[0], box[2])
        x, y = design["components"][name]["location"]
        for value, grid, axis in ((x - design["die"][0], targets["origin_grid_x"], "x"), (y - design["die"][1], targets["origin_grid_y"], "y")):
            steps = value / grid
            if abs(steps - round(steps)) > 1e-4:
                check.fail("origin of %s is off the %.3f um grid in %s (%.4f um)" % (name, grid, axis, value))
    for (port_a, name_a, box_a), (port_b, name_b, box_b) in zip(boxes, boxes[1:]):
        channel = box_b[0] - box_a[2]
        if channel < 0:
            check.fail("%s is not east of %s" % (name_b, name_a))
        elif channel > targets["partition_channel_max"] + 1e-6:
            check.fail("channel between %s and %s is %.3f um, over %.1f" % (name_a, name_b, channel, targets["partition_channel_max"]))
        if abs(box_b[1] - box_a[1]) > 1e-6:
            check.fail("%s and %s are not in one row" % (name_a, name_b))
    if boxes and min(box[1] for _, _, box in boxes) - design["die"][1] > 20.0:
        check.fail("the partition row is not along the south edge")

    # banks: MY and R0 pairs facing one logic channel
    rams = sorted((component["location"][0], name) for name, component in blocks.items()
                  if fnmatch.fnmatchcase(design["components"][name]["master"], "fakeram7_256x256"))
    low, high = targets["bank_channel"]
    for index in range(0, len(rams) - 1, 2):
        west, east = rams[index][1], rams[index + 1][1]
        if design["components"][west]["orient"] != "FN" or design["components"][east]["orient"] != "N":
            check.fail("bank %s and %s is not an MY macro west of an R0 macro" % (west, east))
        channel = component_box(design, macros, east)[0] - component_box(design, macros, west)[2]
        if not low <= channel <= high:
            check.fail("logic channel of bank %s and %s is %.3f um, %.0f to %.0f wanted" % (west, east, channel, low, high))
    if len(rams) % 2:
        check.fail("%d SRAM macros do not pair into banks" % len(rams))
    return spans


def check_scan(check, design, macros, targets):
    components = design["components"]
    terminal_net = {}
    for net, terminals in design["nets"].items():
        for terminal in terminals:
            terminal_net[terminal] = net

    def direction(component, pin):
        return macros.get(components[component]["master"], {}).get("pins", {}).get(pin, "INOUT")

    drivers = {}
    for net, terminals in design["nets"].items():
        for component, pin in terminals:
            if component == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = ("PIN", pin)
            elif component in components and direction(component, pin) == "OUTPUT":
                drivers[net] = (component, pin)

    def is_flop(component):
        return re.match(r"(SDF|DFF)", components[component]["master"]) is not None

    def inputs(component):
        master = macros.get(components[component]["master"], {})
        return [pin for pin, kind in master.get("pins", {}).items() if kind == "INPUT"]

    memo = {}

    def clock_root(net):
        trail = []
        while True:
            if net is None:
                root = "none"
                break
            if net in memo:
                root = memo[net]
                break
            trail.append(net)
            driver = drivers.get(net)
            if driver is None:
                root = "none"
                break
            component, pin = driver
            if component == "PIN":
                root = pin
                break
            master = components[component]["master"]
            if master.startswith("ICG"):
                net = terminal_net.get((component, "CLK"))
                continue
            if is_flop(component):
                root = "register " + component
                break
            pins = inputs(component)
            if len(pins) != 1:
                root = "logic " + component
                break
            net = terminal_net.get((component, pins[0]))
        for item in trail:
            memo[item] = root
        return root

    def data_source(net):
        while net is not None:
            driver = drivers.get(net)
            if driver is None:
                return ("none", None)
            component, pin = driver
            if component == "PIN":
                return ("port", pin)
            if is_flop(component):
                return ("register", component)
            pins = inputs(component)
            if len(pins) != 1:
                return ("logic", component)
            net = terminal_net.get((component, pins[0]))
        return ("none", None)

    scan_flops = [name for name, component in components.items() if re.match(r"SDF[HL]x\d", component["master"])]
    plain_flops = [name for name, component in components.items() if re.match(r"DFF", component["master"])]
    for name in plain_flops[:5]:
        check.fail("flop %s (%s) was not swapped for a scan flop" % (name, components[name]["master"]))
    if len(plain_flops) > 5:
        check.fail("%d more flops were not swapped" % (len(plain_flops) - 5))

    domain = {name: clock_root(terminal_net.get((name, "CLK"))) for name in scan_flops}
    first_stage = set()
    for name in scan_flops:
        kind, source = data_source(terminal_net.get((name, "D")))
        if kind == "register" and clock_root(terminal_net.get((source, "CLK"))) != domain[name]:
            first_stage.add(name)
        elif kind == "port" and "rst_n" in source:
            first_stage.add(name)

    # loads of a net on SI pins of scan flops, through buffers and inverters
    loads = defaultdict(list)
    for net, terminals in design["nets"].items():
        for component, pin in terminals:
            if component != "PIN" and component in components and direction(component, pin) == "INPUT":
                loads[net].append((component, pin))

    def next_on_chain(net, seen):
        frontier = [net]
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for component, pin in loads.get(current, []):
                if pin == "SI" and component in domain:
                    return ("flop", component)
                if len(inputs(component)) == 1 and not is_flop(component):
                    for output_pin, kind in macros[components[component]["master"]]["pins"].items():
                        if kind == "OUTPUT" and (component, output_pin) in terminal_net:
                            frontier.append(terminal_net[(component, output_pin)])
            for component, pin in design["nets"].get(current, []):
                if component == "PIN" and pin.startswith("scan_out"):
                    return ("port", pin)
        return (None, None)

    chained = set()
    chains = 0
    for name, pin in sorted(design["pins"].items()):
        match = re.match(r"scan_in\[(\d+)\]$", name)
        if not match:
            continue
        index = int(match.group(1))
        if targets.get("partitions") and index < 64:
            continue
        net = pin["net"]
        members = []
        seen = set()
        end = None
        while True:
            kind, item = next_on_chain(net, seen)
            if kind == "flop":
                if item in chained:
                    check.fail("flop %s is on two chains" % item)
                    break
                members.append(item)
                chained.add(item)
                net = terminal_net.get((item, "QN"))
            else:
                end = item
                break
        if not members:
            check.fail("scan_in[%d] reaches no scan flop" % index)
            continue
        if end != "scan_out[%d]" % index:
            check.fail("chain from scan_in[%d] ends at %s, not scan_out[%d]" % (index, end, index))
        roots = sorted(set(domain[member] for member in members))
        if len(roots) > 1:
            check.fail("chain %d mixes clocks: %s" % (index, ", ".join(roots)))
        if members[-1] in first_stage:
            check.fail("chain %d ends on the synchronizer first stage %s" % (index, members[-1]))
        chains += 1
        check.note("chain %d: %d flops on %s" % (index, len(members), roots[0]))
    if chains != targets["scan_chains"]:
        check.fail("%d scan chains, %d wanted" % (chains, targets["scan_chains"]))
    left = [name for name in scan_flops if name not in chained]
    if left:
        check.fail("%d scan flops are on no chain, such as %s" % (len(left), left[0]))
    for name, component in components.items():
        if any(fnmatch.fnmatchcase(component["master"], pattern) for pattern in RAM_MASTERS) and name in chained:
            check.fail("SRAM %s is on a chain" % name)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, choices=["rcl_port", "rcl_top"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pending", help="pending list whose aspect_ratio row may name the outline's miss")
    args = parser.parse_args()
    targets = PORT_TARGETS if args.level == "rcl_port" else TOP_TARGETS

    try:
        settings = read_config(args.config)
        macros = read_lefs(args.lef)
        design = read_def(args.def_file)
        listed_aspect = read_listed_aspect(args.pending)
    # a check that cannot run exits with 2, apart from the 1 of a failed target
    except CannotRun as error:
        print("FLOORPLAN CHECK CANNOT RUN: %s" % error)
        return 2

    check = Check()
    check_outline(check, design, macros, targets, listed_aspect)
    check_layers(check, design, settings, targets)
    blocks = check_macros(check, design, macros, targets)
    spans = check_partitions(check, design, macros, targets, blocks) if "partitions" in targets else {}
    check_pins(check, design, macros, targets, spans)
    check_scan(check, design, macros, targets)

    for message in check.notes:
        print("note: %s" % message)
    for message in check.listed:
        print("MISS: %s" % message)
    for message in check.failures:
        print("FAIL: %s" % message)
    print("%s: %d failed, %d listed misses" % (args.level, len(check.failures), len(check.listed)))
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
