import argparse
import sys

import klayout.db as db


def has_layout(layout, cell):
    for layer in layout.layer_indexes():
        if not cell.begin_shapes_rec(layer).at_end():
            return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--abstract", nargs="*", default=[], help="memories that have no layout in the kit")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"gds cells: {args.gds} cannot be read ({error})")
        return 2
    top = layout.cell(args.top)
    if top is None:
        print(f"gds cells: {args.gds} has no cell {args.top}")
        return 2

    placed = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        placed[name] = placed.get(name, 0) + instance.size()

    lines = [f"gds {args.gds}", f"top {args.top}, {len(placed)} masters placed"]
    faults = []
    partition = layout.cell(args.partition)
    if args.partition not in placed:
        faults.append(f"partition {args.partition} is not placed in {args.top}")
    elif not has_layout(layout, partition):
        faults.append(f"partition {args.partition} is placed but has no layout")
    else:
        inner = sum(instance.size() for instance in partition.each_inst())
        lines.append(f"partition {args.partition}: {placed[args.partition]} placed, {inner} instances inside, merged")

    for name in sorted(placed):
        if name == args.partition:
            continue
        if name in args.abstract:
            state = "has layout" if has_layout(layout, layout.cell(name)) else "no layout (abstract memory of the kit)"
            lines.append(f"memory {name}: {placed[name]} placed, {state}")
        elif not has_layout(layout, layout.cell(name)):
            faults.append(f"cell {name} is placed but has no layout")

    lines += [f"fault {fault}" for fault in faults]
    with open(args.out, "w") as report:
        report.write("\n".join(lines) + "\n")
    for line in lines[2:]:
        print(f"gds cells: {line}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
