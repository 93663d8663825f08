#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from netlist import Design, NetlistError, cell_directions, read_modules

BUFFER = re.compile(r"(BUF|HB)\w*_ASAP7_75t_[RL]$")
INVERTER = re.compile(r"(INV|CKINV)\w*_ASAP7_75t_[RL]$")
SCAN_FLOP = re.compile(r"SDF\w*_ASAP7_75t_[RL]$")
ANY_FLOP = re.compile(r"(DFF|SDF|DHL|DLL)\w*_ASAP7_75t_[RL]$")


class Chain:
    def __init__(self):
        self.flops = []
        self.inversions = 0
        self.start = None
        self.broken = None


def directions_for(cell_files, partition):
    directions = cell_directions(cell_files)
    for name in list(directions):
        if name.endswith("_ASAP7_75t_R"):
            directions[name[:-1] + "L"] = directions[name]
    if partition is not None:
        directions[partition.name] = partition.directions
    return directions


def trace(design, net, prefix, inner):
    """Walk back from a scan output to the scan input that feeds it."""
    chain = Chain()
    visited = set()
    while True:
        if net is None or net.startswith("1'b"):
            chain.broken = f"reaches {net or 'an open pin'} after {len(chain.flops)} flops"
            break
        driver = design.driver.get(net)
        if driver is None:
            match = re.fullmatch(r"scan_in\[(\d+)\]", net)
            if match and design.module.directions.get("scan_in") == "input":
                chain.start = int(match.group(1))
            else:
                chain.broken = f"net {net} has no driver"
            break
        if driver[0] == "assign":
            net = driver[1]
            continue
        name, pin = driver
        instance = design.instance(name)
        cell = instance.cell
        if SCAN_FLOP.match(cell):
            if pin != "QN" or name in visited:
                chain.broken = f"loops or leaves {name} by pin {pin}"
                break
            visited.add(name)
            chain.flops.append(prefix + name)
            chain.inversions += 1
            net = design.pin_net(instance, "SI")
        elif BUFFER.match(cell):
            net = design.pin_net(instance, "A")
        elif INVERTER.match(cell):
            chain.inversions += 1
            net = design.pin_net(instance, "A")
        elif inner is not None and cell == inner.module.name:
            if not (isinstance(pin, tuple) and pin[0] == "scan_out"):
                chain.broken = f"leaves {name} by pin {pin}"
                break
            part = inner_chain(inner, pin[1])
            chain.flops.extend(prefix + name + "." + flop for flop in part.flops)
            chain.inversions += part.inversions
            if part.broken:
                chain.broken = f"inside {name}: {part.broken}"
                break
            net = design.pin_net(instance, "scan_in", part.start)
        else:
            chain.broken = f"passes through {cell} {name}"
            break
    chain.flops.reverse()
    return chain


inner_chains = {}


def inner_chain(inner, index):
    if index not in inner_chains:
        inner_chains[index] = trace(inner, f"scan_out[{index}]", "", None)
    return inner_chains[index]


def count_flops(design, inner):
    scan = other = 0
    for instance in design.module.instances.values():
        if inner is not None and instance.cell == inner.module.name:
            inner_scan, inner_other = count_flops(inner, None)
            scan += inner_scan
            other += inner_other
        elif SCAN_FLOP.match(instance.cell):
            scan += 1
        elif ANY_FLOP.match(instance.cell):
            other += 1
    return scan, other


def gates_off_scan_enable(design, inner):
    """Clock gates whose test enable is not the scan_en port."""
    count = 0
    for instance in design.module.instances.values():
        if inner is not None and instance.cell == inner.module.name:
            count += gates_off_scan_enable(inner, None)
            continue
        if not instance.cell.startswith("ICG"):
            continue
        net = design.pin_net(instance, "SE")
        while net is not None and net in design.driver:
            driver = design.driver[net]
            if driver[0] == "assign":
                net = driver[1]
                continue
            source = design.instance(driver[0])
            if not BUFFER.match(source.cell):
                net = None
                break
            net = design.pin_net(source, "A")
        if net != "scan_en":
            count += 1
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition", help="netlist of the partition that the netlist instantiates")
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--package", required=True, help="table of chains for the testbench")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        inner = None
        inner_module = None
        if args.partition:
            inner_module = next(iter(read_modules(args.partition).values()))
        modules = read_modules(args.netlist)
        top = [module for name, module in modules.items() if inner_module is None or name != inner_module.name]
        if len(top) != 1:
            raise NetlistError(f"{args.netlist} holds {len(top)} modules besides the partition")
        directions = directions_for(args.cells, inner_module)
        if inner_module is not None:
            inner = Design(inner_module, directions)
        design = Design(top[0], directions)
    except (NetlistError, OSError) as error:
        print(f"scan_chains: {error}", file=sys.stderr)
        return 1

    msb, lsb = design.module.ranges.get("scan_out", (None, None))
    if msb is None or design.module.ranges.get("scan_in") != (msb, lsb):
        print("scan_chains: scan_in and scan_out are missing or differ in width", file=sys.stderr)
        return 1
    width = max(msb, lsb) + 1
    chains = [trace(design, f"scan_out[{i}]", "", inner) for i in range(width)]
    scan_flops, other_flops = count_flops(design, inner)
    gates_off = gates_off_scan_enable(design, inner)

    seen = {}
    lines = [f"netlist {args.netlist}"]
    if args.partition:
        lines.append(f"partition {args.partition}")
    lines.append(f"scan flops {scan_flops}, other flops {other_flops}")
    lines.append(f"clock gates whose test enable is not scan_en: {gates_off}")
    for index, chain in enumerate(chains):
        for flop in chain.flops:
            seen[flop] = seen.get(flop, 0) + 1
        state = f"broken, {chain.broken}" if chain.broken else f"from scan_in[{chain.start}]"
        polarity = "inverts" if chain.inversions % 2 else "keeps polarity"
        lines.append(f"chain {index}: {len(chain.flops)} flops, {polarity}, {state}")
    twice = sum(1 for count in seen.values() if count > 1)
    lines.append(f"flops on chains {len(seen)}, on two chains {twice}")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    # a broken chain gets length 0, which the testbench reports as a failure
    lengths = [0 if chain.broken else len(chain.flops) for chain in chains]
    inverts = [chain.inversions % 2 for chain in chains]
    starts = [-1 if chain.broken else chain.start for chain in chains]
    package = [
        "package scan_chains_pkg;",
        f"  localparam int CHAINS = {width};",
        f"  localparam int SCAN_FLOPS = {scan_flops};",
        f"  localparam int NON_SCAN_FLOPS = {other_flops};",
        f"  localparam int FLOPS_ON_TWO_CHAINS = {twice};",
        f"  localparam int GATES_OFF_SCAN_ENABLE = {gates_off};",
        f"  localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};",
        f"  localparam int CHAIN_START [CHAINS] = '{{{', '.join(map(str, starts))}}};",
        f"  localparam bit CHAIN_INVERTS [CHAINS] = '{{{', '.join(map(str, inverts))}}};",
        f"  localparam int LONGEST_CHAIN = {max(lengths)};",
        "endpackage",
    ]
    Path(args.package).write_text("\n".join(package) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
