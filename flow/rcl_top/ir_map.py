#!/usr/bin/env python3

import argparse
import csv

import numpy as np

from congestion_map import block_sizes, placed_blocks, write_png

SCALE = 2.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltages", required=True)
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--limit", type=float, required=True, help="drop limit in percent")
    parser.add_argument("--ground", action="store_true", help="the net is a ground, so the drop is the voltage itself")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, blocks = placed_blocks(args.def_file, block_sizes(args.lef))
    width = int((die[2] - die[0]) * SCALE) + 1
    height = int((die[3] - die[1]) * SCALE) + 1
    drop = np.full((height, width), -1.0, dtype=np.float32)

    # worst drop of the cells in each pixel
    rows = 0
    with open(args.voltages, newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise SystemExit(f"{args.voltages}: unexpected header")
        for row in reader:
            x, y, volts = float(row[3]), float(row[4]), float(row[5])
            value = volts if args.ground else args.supply - volts
            column = min(width - 1, max(0, int((x - die[0]) * SCALE)))
            line = min(height - 1, max(0, height - 1 - int((y - die[1]) * SCALE)))
            drop[line, column] = max(drop[line, column], value)
            rows += 1
    if rows == 0:
        raise SystemExit(f"{args.voltages}: no cell voltages")

    # black where no cell is, then blue through green to red at the limit;
    # pixels over the limit are white
    image = np.zeros((height, width, 3), dtype=np.uint8)
    share = np.clip(drop / (args.supply * args.limit / 100.0), 0.0, 1.0)
    hit = drop >= 0
    image[:, :, 0] = np.where(hit, 255 * np.clip(2 * share - 1, 0, 1), 0)
    image[:, :, 1] = np.where(hit, 255 * (1 - np.abs(2 * share - 1)), 0)
    image[:, :, 2] = np.where(hit, 255 * np.clip(1 - 2 * share, 0, 1), 0)
    over = drop > args.supply * args.limit / 100.0
    image[over] = (255, 255, 255)

    # macro and partition outlines
    for box in blocks:
        x0 = int((box[0] - die[0]) * SCALE)
        x1 = min(width - 1, int((box[2] - die[0]) * SCALE))
        y0 = max(0, height - 1 - int((box[3] - die[1]) * SCALE))
        y1 = min(height - 1, height - 1 - int((box[1] - die[1]) * SCALE))
        image[y0, x0:x1 + 1] = image[y1, x0:x1 + 1] = (160, 160, 160)
        image[y0:y1 + 1, x0] = image[y0:y1 + 1, x1] = (160, 160, 160)

    write_png(args.out, image)
    print(f"{rows} cell pins, worst drop {drop.max() * 1000:.1f} mV ({drop.max() / args.supply * 100:.2f}%)")


if __name__ == "__main__":
    main()
