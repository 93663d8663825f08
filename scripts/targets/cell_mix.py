#!/usr/bin/env python3
"""Hold-buffer and SLVT shares, outline and utilization of one level, from its DEF."""

import argparse
import re
import sys

from target_common import CannotRun, read_text

HOLD_LIMIT = 10.0
SLVT_LIMIT = 32.0

# The hold repair names each buffer it inserts hold<N>, and later steps keep
# the name when they resize it, so the name marks a hold buffer whatever its
# master.
HOLD_NAME = re.compile(r"hold\d+")
SLVT_MASTER = re.compile(r".*_SL")

# A hold buffer pads a scan link when the buffers behind it end only at scan
# inputs of registers or at scan outputs of the level.
SCAN_INPUT_PIN = "SI"
SCAN_OUTPUT_PORT = re.compile(r"scan_out(\[\d+\])?")

# kinds of placed cell besides hold buffers: the clock tree by its builders'
# names, the scan enable tree as the buffers reached from scan_en, and every
# other buffer or inverter as a repeater
CLOCK_NAME = re.compile(r"(clkbuf_|clock_|clkload).*")
BUFFER_MASTER = re.compile(r"(BUF|INV|HB)\w*")
SCAN_ENABLE_PORT = "scan_en"


def read_lef(paths):
    """{macro: (class, width, height)}, {site: height} in um, and {macro: output pins}."""
    macros = {}
    sites = {}
    outputs = {}
    for path in paths:
        text = read_text(path)
        for kind, name, body in re.findall(r"^\s*(MACRO|SITE)\s+(\S+)\s*\n(.*?)^\s*END\s+\2\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not size:
                raise CannotRun(f"{path}: {kind.lower()} {name} has no SIZE")
            width, height = float(size.group(1)), float(size.group(2))
            if kind == "SITE":
                sites[name] = height
                continue
            found = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            if not found:
                raise CannotRun(f"{path}: macro {name} has no CLASS")
            macros[name] = (" ".join(found.group(1).split()), width, height)
            outputs[name] = set(re.findall(r"^\s*PIN\s+(\S+)\s*\n(?:(?!^\s*END\s).)*?DIRECTION\s+OUTPUT\b",
                                           body, re.M | re.S))
    if not macros:
        raise CannotRun("the LEF files hold no macros")
    return macros, sites, outputs


def read_def(path):
    text = read_text(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise CannotRun(f"{path}: no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not die:
        raise CannotRun(f"{path}: no rectangular DIEAREA")
    die = [float(value) / scale for value in die.groups()]
    rows = []
    for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, across, up, step_x, step_y = match.groups()
        rows.append((site, float(x) / scale, float(y) / scale, int(across), int(up), float(step_x) / scale, float(step_y) / scale))
    if not rows:
        raise CannotRun(f"{path}: no ROW")
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CannotRun(f"{path}: no COMPONENTS section")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        raise CannotRun(f"{path}: COMPONENTS announces {section.group(1)}, {len(components)} read")

    # connections of each net, ahead of its routing
    nets = {}
    section = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for entry in re.split(r"\n\s*-\s+", "\n" + section.group(2))[1:]:
            name = entry.split(None, 1)[0]
            head = entry.split(";", 1)[0].split("+", 1)[0]
            nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        if len(nets) != int(section.group(1)):
            raise CannotRun(f"{path}: NETS announces {section.group(1)}, {len(nets)} read")
    return die, rows, components, nets


def hold_paths(components, nets, outputs):
    """{hold buffer: set of 'scan', 'functional'} by what its buffers end at."""
    masters = {name.replace("\\", ""): master for name, master in components}
    holds = {name for name in masters if HOLD_NAME.fullmatch(name)}
    output_net = {}
    loads = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst != "PIN" and pin in outputs.get(masters.get(inst), ()):
                output_net[inst] = net
        loads[net] = [(inst, pin) for inst, pin in pins if inst == "PIN" or pin not in outputs.get(masters.get(inst), ())]
    ends = {}

    def follow(name):
        if name in ends:
            return ends[name]
        ends[name] = set()
        kinds = set()
        for inst, pin in loads.get(output_net.get(name), []):
            if inst == "PIN":
                kinds.add("scan" if SCAN_OUTPUT_PORT.fullmatch(pin) else "functional")
            elif inst in holds:
                kinds |= follow(inst)
            elif pin == SCAN_INPUT_PIN:
                kinds.add("scan")
            else:
                kinds.add("functional")
        ends[name] = kinds
        return kinds

    return {name: follow(name) for name in holds}


def scan_enable_tree(components, nets, outputs):
    """Buffers and inverters driven from the scan enable port, directly or through others."""
    masters = {name.replace("\\", ""): master for name, master in components}
    driven = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst != "PIN" and pin in outputs.get(masters.get(inst), ()):
                driven[inst] = net
    loads = {net: [inst for inst, pin in pins if inst != "PIN" and pin not in outputs.get(masters.get(inst), ())]
             for net, pins in nets.items()}
    start = [net for net, pins in nets.items() if ("PIN", SCAN_ENABLE_PORT) in pins]
    tree = set()
    while start:
        net = start.pop()
        for inst in loads.get(net, []):
            if inst not in tree and BUFFER_MASTER.fullmatch(masters.get(inst, "")) and inst in driven:
                tree.add(inst)
                start.append(driven[inst])
    return tree


def measure(def_path, lef_paths):
    macros, sites, outputs = read_lef(lef_paths)
    die, rows, components, nets = read_def(def_path)
    paths = hold_paths(components, nets, outputs) if nets else {}
    enable_tree = scan_enable_tree(components, nets, outputs) if nets else set()

    # core outline from the rows
    left = bottom = float("inf")
    right = top = float("-inf")
    for site, x, y, across, up, step_x, step_y in rows:
        if site not in sites:
            raise CannotRun(f"{def_path}: row site {site} is in no LEF")
        width = across * step_x if across > 1 else step_x
        height = (up - 1) * step_y + sites[site] if up > 1 else sites[site]
        left, bottom = min(left, x), min(bottom, y)
        right, top = max(right, x + width), max(top, y + height)

    # cells by kind
    figures = {"logic": 0.0, "logic_count": 0, "taps": 0.0, "fill": 0.0, "blocks": 0.0, "block_count": 0,
               "hold": 0.0, "hold_count": 0, "slvt_count": 0, "nets": bool(nets)}
    for kind in ("scan", "functional", "both", "open"):
        figures[f"hold_{kind}"] = 0.0
        figures[f"hold_{kind}_count"] = 0
    for kind in ("clock", "enable", "repeater"):
        figures[f"{kind}_count"] = 0
    for name, master in components:
        if master not in macros:
            raise CannotRun(f"{def_path}: master {master} of {name} is in no LEF")
        kind, width, height = macros[master]
        area = width * height
        if kind in ("CORE", "CORE TIEHIGH", "CORE TIELOW"):
            figures["logic"] += area
            figures["logic_count"] += 1
            if HOLD_NAME.fullmatch(name):
                figures["hold"] += area
                figures["hold_count"] += 1
                ends = paths.get(name.replace("\\", ""), set())
                kind = "both" if len(ends) > 1 else next(iter(ends), "open")
                figures[f"hold_{kind}"] += area
                figures[f"hold_{kind}_count"] += 1
            if SLVT_MASTER.fullmatch(master):
                figures["slvt_count"] += 1
            plain = name.replace("\\", "")
            if HOLD_NAME.fullmatch(name):
                pass
            elif CLOCK_NAME.fullmatch(plain):
                figures["clock_count"] += 1
            elif plain in enable_tree:
                figures["enable_count"] += 1
            elif BUFFER_MASTER.fullmatch(master):
                figures["repeater_count"] += 1
        elif kind == "CORE WELLTAP":
            figures["taps"] += area
        elif kind == "CORE SPACER":
            figures["fill"] += area
        elif kind.startswith("BLOCK"):
            figures["blocks"] += area
            figures["block_count"] += 1
        else:
            raise CannotRun(f"{def_path}: {name} is of class {kind}, which is not counted")
    if not figures["logic_count"]:
        raise CannotRun(f"{def_path}: no standard cells")
    figures["die"] = (die[2] - die[0], die[3] - die[1])
    figures["core"] = (right - left, top - bottom)
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--figure", required=True, choices=("hold_buffers", "slvt", "outline"))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--partition", nargs=2, metavar=("DEF", "COUNT"),
                        help="a hardened partition placed COUNT times; the shares are then judged over the block")
    arguments = parser.parse_args()
    level = arguments.level
    try:
        figures = measure(arguments.def_path, arguments.lef)
        partition = measure(arguments.partition[0], arguments.lef) if arguments.partition else None
        copies = int(arguments.partition[1]) if arguments.partition else 0
    except (CannotRun, ValueError) as error:
        label = {"hold_buffers": "hold_buffer_share", "slvt": "slvt_share", "outline": "outline"}[arguments.figure]
        print(f"{label} {level}: cannot run: {error}")
        return 2

    # A level with partitions is judged over the whole block, its own cells
    # and every copy of the partition together, and each part is reported.
    parts = [(level, figures, 1)]
    if partition:
        parts.append((f"{level} partitions", partition, copies))
        summed = ["hold", "hold_count", "logic", "logic_count", "slvt_count"]
        for kind in ("scan", "functional", "both", "open"):
            summed += [f"hold_{kind}", f"hold_{kind}_count"]
        block = {key: figures[key] + copies * partition[key] for key in summed}
        block["nets"] = figures["nets"] and partition["nets"]
        parts.append((f"{level} block", block, 1))

    if arguments.figure == "hold_buffers":
        for index, (label, part, count) in enumerate(parts):
            share = 100.0 * part["hold"] / part["logic"]
            judged = index == len(parts) - 1
            missed = share > HOLD_LIMIT
            verdict = ("FAIL" if missed else "pass") if judged else "reported"
            print(f"hold_buffer_share {label}: {count * part['hold_count']} cells named holdN, "
                  f"{count * part['hold']:.1f} of {count * part['logic']:.1f} um2 of standard cells, {share:.2f}% "
                  f"(limit {HOLD_LIMIT:.0f}%): {verdict}")
            if not part["nets"]:
                print(f"hold_buffer_split {label}: no NETS section, so scan and functional padding are not told apart")
                continue
            split = []
            for kind, words in (("scan", "on scan links"), ("functional", "on functional paths"),
                                ("both", "on both"), ("open", "driving nothing")):
                split.append(f"{count * part[f'hold_{kind}_count']} {words} "
                             f"({count * part[f'hold_{kind}']:.1f} um2, {100.0 * part[f'hold_{kind}'] / part['logic']:.2f}%)")
            print(f"hold_buffer_split {label}: " + ", ".join(split))
        return 1 if missed else 0

    if arguments.figure == "slvt":
        for index, (label, part, count) in enumerate(parts):
            share = 100.0 * part["slvt_count"] / part["logic_count"]
            judged = index == len(parts) - 1
            missed = share > SLVT_LIMIT
            verdict = ("FAIL" if missed else "pass") if judged else "reported"
            print(f"slvt_share {label}: {count * part['slvt_count']} of {count * part['logic_count']} standard "
                  f"cells end in _SL, {share:.2f}% (limit {SLVT_LIMIT:.0f}%): {verdict}")
        return 1 if missed else 0

    die_width, die_height = figures["die"]
    core_width, core_height = figures["core"]
    core_area = core_width * core_height
    used = figures["logic"] + figures["taps"] + figures["blocks"]
    print(f"outline {level} die: {die_width:.3f} by {die_height:.3f} um, {die_width * die_height:.1f} um2")
    print(f"outline {level} core: {core_width:.3f} by {core_height:.3f} um, {core_area:.1f} um2")
    print(f"outline {level} cells: {figures['logic_count']} standard cells in {figures['logic']:.1f} um2, "
          f"taps {figures['taps']:.1f} um2, {figures['block_count']} macros and partitions in "
          f"{figures['blocks']:.1f} um2, fill {figures['fill']:.1f} um2")
    if figures["nets"]:
        print(f"outline {level} cell kinds: {figures['hold_count']} hold buffers, {figures['repeater_count']} repeaters, "
              f"{figures['clock_count']} clock tree cells, {figures['enable_count']} scan enable tree cells, "
              f"{figures['logic_count'] - figures['hold_count'] - figures['repeater_count'] - figures['clock_count'] - figures['enable_count']} other")
    else:
        print(f"outline {level} cell kinds: no NETS section, so the kinds are not told apart")
    print(f"outline {level} utilization: {100.0 * used / core_area:.1f}% of the core "
          f"(standard cells, taps, macros and partitions; fill left out)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
