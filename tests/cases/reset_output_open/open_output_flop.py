#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "tb" / "gate"))

from netlist import Design, NetlistError, open_pin, read_modules  # noqa: E402
from scan_chains import BUFFER, INVERTER, SCAN_FLOP, directions_for  # noqa: E402


# The data input of the register behind one control output is left open, so
# that output stays unknown however long the reset is held.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--port", default="stg_push")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        text = Path(args.netlist).read_text()
        module = next(iter(read_modules(args.netlist).values()))
        design = Design(module, directions_for(args.cells, None))
        net = args.port
        while True:
            driver = design.driver.get(net)
            if driver is None or driver[0] == "assign":
                raise NetlistError(f"no register found behind {args.port}")
            instance = design.instance(driver[0])
            if SCAN_FLOP.match(instance.cell):
                break
            if not (BUFFER.match(instance.cell) or INVERTER.match(instance.cell)):
                raise NetlistError(f"{args.port} is driven through {instance.cell} {instance.name}")
            net = design.pin_net(instance, "A")
        Path(args.output).write_text(open_pin(text, instance.name, "D"))
    except (NetlistError, OSError) as error:
        print(f"open_output_flop: {error}", file=sys.stderr)
        return 1
    print(f"{args.port}: data input of {instance.name} left open")
    return 0


if __name__ == "__main__":
    sys.exit(main())
