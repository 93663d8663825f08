#!/usr/bin/env python3
"""Write a netlist that holds one instance of a Liberty view, with every pin of the view on a port of the same name."""

import argparse
import re
import sys

from target_common import CannotRun, read_text


def groups(text, keyword):
    """Name and body of every top-level group KEYWORD("name") { ... } in text."""
    found = []
    for match in re.finditer(rf'\b{keyword}\s*\(\s*"?([^")]+)"?\s*\)\s*\{{', text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            character = text[position]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            position += 1
        if depth:
            raise CannotRun(f"group {keyword}({match.group(1)}) is not closed")
        found.append((match.group(1), text[match.end():position - 1], match.start(), position))
    return found


def attribute(body, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^;\"]+)\"?\s*;", body)
    return match.group(1).strip() if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        text = read_text(arguments.liberty)
        types = {}
        for name, body, _, _ in groups(text, "type"):
            high, low = attribute(body, "bit_from"), attribute(body, "bit_to")
            if high is None or low is None:
                raise CannotRun(f"type {name} has no bit range")
            types[name] = (int(high), int(low))
        cells = [body for name, body, _, _ in groups(text, "cell") if name == arguments.cell]
        if len(cells) != 1:
            raise CannotRun(f"{arguments.liberty} holds {len(cells)} cells named {arguments.cell}")
        cell = cells[0]

        # buses first, so that their member pins are not taken for scalar pins
        ports = []
        covered = []
        for name, body, start, end in groups(cell, "bus"):
            bus_type = attribute(body, "bus_type")
            direction = attribute(body, "direction")
            if bus_type not in types or direction not in ("input", "output"):
                raise CannotRun(f"bus {name} has type {bus_type} and direction {direction}")
            ports.append((name, direction, types[bus_type]))
            covered.append((start, end))
        for name, body, start, _ in groups(cell, "pin"):
            if any(low <= start < high for low, high in covered):
                continue
            direction = attribute(body, "direction")
            if direction not in ("input", "output"):
                raise CannotRun(f"pin {name} has direction {direction}")
            ports.append((name, direction, None))
        if not ports:
            raise CannotRun(f"cell {arguments.cell} has no pins")
    except CannotRun as error:
        print(f"view_wrapper: cannot run: {error}")
        return 2

    lines = [f"module {arguments.module} ("]
    lines.append(",\n".join(f"  {name}" for name, _, _ in ports))
    lines.append(");")
    for name, direction, bits in ports:
        width = f" [{bits[0]}:{bits[1]}]" if bits else ""
        lines.append(f"  {direction}{width} {name};")
    lines.append(f"  {arguments.cell} u_view (")
    lines.append(",\n".join(f"    .{name}({name})" for name, _, _ in ports))
    lines.append("  );")
    lines.append("endmodule")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"view_wrapper: {len(ports)} ports of {arguments.cell} in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
