#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from netlist import cell_directions


# The kit's simulation models cover RVT alone. Each LVT cell that a netlist
# uses becomes a wrapper around its RVT twin, which has the same function.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    directions = cell_directions(args.cells)
    used = set()
    for path in args.netlists:
        used.update(re.findall(r"^\s*(\w+_ASAP7_75t_L)\s", Path(path).read_text(), re.M))

    lines = []
    for cell in sorted(used):
        twin = cell[:-1] + "R"
        if twin not in directions:
            print(f"lvt_cells: no model for {twin}", file=sys.stderr)
            return 1
        pins = directions[twin]
        lines.append(f"module {cell} ({', '.join(pins)});")
        for pin, kind in pins.items():
            lines.append(f"  {kind} {pin};")
        connections = ", ".join(f".{pin}({pin})" for pin in pins)
        lines.append(f"  {twin} lvt_twin ({connections});")
        lines.append("endmodule")
        lines.append("")
    Path(args.output).write_text("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
