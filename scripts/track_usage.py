#!/usr/bin/env python3
"""Track usage of a routed DEF"""

import argparse
import collections
import re
import sys

POINT = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")
SEGMENT = re.compile(r"(?:ROUTED|NEW) (\S+)")


def main():
    parser = argparse.ArgumentParser(description="Print the share of horizontal tracks that routed wires use, per bin")
    parser.add_argument("def_file")
    parser.add_argument("--layers", default="Metal3,Metal5", help="horizontal layers, comma separated")
    parser.add_argument("--pitch", type=float, default=0.42, help="track pitch of those layers in um")
    parser.add_argument("--bin", type=float, default=50.0, help="bin size in um")
    parser.add_argument("--ymin", type=float, default=0.0)
    parser.add_argument("--ymax", type=float, default=1e9)
    args = parser.parse_args()
    layers = args.layers.split(",")

    # Sum the horizontal wire length in each bin
    usage = collections.defaultdict(float)
    units = None
    in_nets = False
    x_bins = 0
    with open(args.def_file) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = float(match.group(1))
                continue
            match = re.match(r"DIEAREA \( \S+ \S+ \) \( (\S+) \S+ \)", line)
            if match:
                x_bins = int(float(match.group(1)) / units // args.bin) + 1
            if line.startswith("NETS"):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            match = SEGMENT.search(line)
            if not match or match.group(1) not in layers:
                continue
            previous = None
            for x, y in POINT.findall(line[match.end():]):
                if previous is None:
                    previous = (float(x) / units, float(y) / units)
                    continue
                nx = previous[0] if x == "*" else float(x) / units
                ny = previous[1] if y == "*" else float(y) / units
                if ny == previous[1] and args.ymin <= ny < args.ymax:
                    low, high = sorted((nx, previous[0]))
                    column = int(low // args.bin)
                    while column * args.bin < high:
                        start = max(low, column * args.bin)
                        end = min(high, (column + 1) * args.bin)
                        usage[(column, int((ny - args.ymin) // args.bin))] += end - start
                        column += 1
                previous = (nx, ny)
    if units is None or not in_nets:
        sys.exit(f"track usage: {args.def_file} has no units or no NETS section")

    # Print percent of the tracks' length, top row first
    capacity = args.bin / args.pitch * args.bin * len(layers)
    rows = max((row for _, row in usage), default=-1) + 1
    print(f"track usage: {args.layers} in % of tracks, bins of {args.bin:g} um, rows from y = {args.ymin:g} um")
    for row in range(rows - 1, -1, -1):
        cells = "".join("%4d" % round(100 * usage[(column, row)] / capacity) for column in range(x_bins))
        print("%7.0f %s" % (args.ymin + row * args.bin, cells))


if __name__ == "__main__":
    main()
