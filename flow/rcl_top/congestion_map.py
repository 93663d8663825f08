#!/usr/bin/env python3

import argparse
import re
import struct
import zlib

import numpy as np

SCALE = 2.0


def block_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def placed_blocks(def_file, sizes):
    units = 1000.0
    die = None
    blocks = []
    text = open(def_file).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = float(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    die = [float(v) / units for v in match.groups()]
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", section):
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = float(x) / units, float(y) / units
        blocks.append((x0, y0, x0 + width, y0 + height))
    return die, blocks


def overflow_edges(report):
    pattern = re.compile(
        r"violation type: (\w+) congestion.*?capacity:(\d+) usage:(\d+).*?"
        r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
    for match in pattern.finditer(open(report).read()):
        direction, capacity, usage = match.group(1), int(match.group(2)), int(match.group(3))
        box = [float(v) for v in match.groups()[3:]]
        yield direction, usage / max(capacity, 1), box


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, blocks = placed_blocks(args.def_file, block_sizes(args.lef))
    width = int((die[2] - die[0]) * SCALE) + 1
    height = int((die[3] - die[1]) * SCALE) + 1
    image = np.zeros((height, width, 3), dtype=np.uint8)

    def pixels(box):
        x0 = int((box[0] - die[0]) * SCALE)
        x1 = max(x0 + 1, int((box[2] - die[0]) * SCALE))
        y0 = height - max(1, int((box[3] - die[1]) * SCALE))
        y1 = max(y0 + 1, height - int((box[1] - die[1]) * SCALE))
        return slice(max(y0, 0), min(y1, height)), slice(max(x0, 0), min(x1, width))

    # blocks filled dark grey with a light outline
    for box in blocks:
        rows, cols = pixels(box)
        image[rows, cols] = (48, 48, 48)
        image[rows.start, cols] = image[rows.stop - 1, cols] = (160, 160, 160)
        image[rows, cols.start] = image[rows, cols.stop - 1] = (160, 160, 160)

    # overflow: horizontal edges in red, vertical in blue, brighter with the ratio
    worst = np.zeros((height, width, 2), dtype=np.float32)
    # each edge is drawn at least 3 pixels wide, so that single ones show
    for direction, ratio, box in overflow_edges(args.report):
        rows, cols = pixels(box)
        rows = slice(max(rows.start - 1, 0), min(rows.stop + 1, height))
        cols = slice(max(cols.start - 1, 0), min(cols.stop + 1, width))
        channel = 0 if direction == "Horizontal" else 1
        worst[rows, cols, channel] = np.maximum(worst[rows, cols, channel], ratio)
    for channel, colour in ((0, (255, 64, 32)), (1, (64, 160, 255))):
        level = np.clip((worst[:, :, channel] - 1.0) / 0.5, 0.0, 1.0)
        hit = worst[:, :, channel] > 1.0
        for k in range(3):
            shade = (0.35 + 0.65 * level) * colour[k]
            image[:, :, k] = np.where(hit, np.maximum(image[:, :, k], shade).astype(np.uint8), image[:, :, k])

    write_png(args.out, image)


if __name__ == "__main__":
    main()
