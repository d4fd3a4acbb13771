#!/usr/bin/env python3
"""Congestion map of a global route, drawn over the die and its blocks as a PNG."""

import argparse
import re
import struct
import sys
import zlib

BOX = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
USE = re.compile(r"capacity:(\d+) usage:(\d+) congestion:(\d+)")


def read_def(path):
    die = None
    units = 1000.0
    blocks = []
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = float(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not match:
        sys.exit(f"congestion map: no DIEAREA in {path}")
    die = [int(value) / units for value in match.groups()]
    return die, units, text


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True, help="the global router's congestion report")
    parser.add_argument("--block", action="append", default=[], help="NAME:WIDTH:HEIGHT of a block master in um")
    parser.add_argument("--scale", type=float, default=4.0, help="um per pixel")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    die, units, text = read_def(args.def_file)
    width = int((die[2] - die[0]) / args.scale) + 1
    height = int((die[3] - die[1]) / args.scale) + 1
    pixels = [[20, 20, 20] * width for _ in range(height)]

    def fill(x0, y0, x1, y1, colour, blend=False):
        for y in range(max(0, int(y0 / args.scale)), min(height, int(y1 / args.scale) + 1)):
            row = pixels[height - 1 - y]
            for x in range(max(0, int(x0 / args.scale)), min(width, int(x1 / args.scale) + 1)):
                for k in range(3):
                    row[3 * x + k] = max(row[3 * x + k], colour[k]) if blend else colour[k]

    # Draw the blocks, then each overflowing gcell edge by how far it is over
    sizes = {}
    for item in args.block:
        name, block_width, block_height = item.split(":")
        sizes[name] = (float(block_width), float(block_height))
    placed = 0
    for match in re.finditer(r"- (\S+) (\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text):
        master = match.group(2)
        if master in sizes:
            x = int(match.group(3)) / units
            y = int(match.group(4)) / units
            fill(x, y, x + sizes[master][0], y + sizes[master][1], (60, 90, 120))
            placed += 1
    edges = 0
    with open(args.report) as handle:
        lines = handle.read().split("\n")
    for index, line in enumerate(lines):
        box = BOX.search(line)
        if not box:
            continue
        use = None
        for back in range(index - 1, max(-1, index - 4), -1):
            use = USE.search(lines[back])
            if use:
                break
        if not use:
            sys.exit(f"congestion map: no capacity line before line {index + 1} of {args.report}")
        capacity, usage, over = (int(value) for value in use.groups())
        level = min(1.0, over / max(capacity, 1))
        colour = (int(120 + 135 * level), int(200 * (1 - level)), 0)
        fill(*(float(value) for value in box.groups()), colour, blend=True)
        edges += 1
    write_png(args.output, width, height, pixels)
    print(f"congestion map: {edges} overflowing gcell edges and {placed} blocks drawn in {args.output}")


if __name__ == "__main__":
    main()
