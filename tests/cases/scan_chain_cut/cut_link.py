#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "tb" / "gate"))

from netlist import Design, NetlistError, open_pin, read_modules  # noqa: E402
from scan_chains import directions_for, trace  # noqa: E402


# The scan input of one flop in the middle of a chain is left open, so the
# chain is cut there and its output can never carry the shifted pattern.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        text = Path(args.netlist).read_text()
        module = next(iter(read_modules(args.netlist).values()))
        design = Design(module, directions_for(args.cells, None))
        chain = trace(design, f"scan_out[{args.chain}]", "", None)
        if chain.broken:
            raise NetlistError(f"chain {args.chain} is already broken: {chain.broken}")
        flop = chain.flops[len(chain.flops) // 3]
        Path(args.output).write_text(open_pin(text, flop, "SI"))
    except (NetlistError, OSError) as error:
        print(f"cut_link: {error}", file=sys.stderr)
        return 1
    print(f"chain {args.chain}: scan input of {flop} left open, {len(chain.flops) // 3} flops from scan_in")
    return 0


if __name__ == "__main__":
    sys.exit(main())
