#!/usr/bin/env python3
"""Growth of the top's own cells from the synthesized netlist to the routed layout."""

import argparse
import re
import sys
from collections import defaultdict

SPARE = re.compile(r"sg13g2_(fill|decap)_")
SCAN_FLOP = re.compile(r"sg13g2_sdf")
KINDS = [
    ("test and reset trees", re.compile(r"^(scan_en_tree|scan_mode_tree|reset_tree|scan_)")),
    ("clock tree", re.compile(r"(^clkbuf|^clkload|^clk_|_clock_\d|^axi_clk_delay|^clk_delay)")),
    ("hold buffers", re.compile(r"^hold")),
    ("diodes", re.compile(r"(antenna|ANTENNA)")),
]


def read_list(path):
    cells = {}
    boxes = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if fields and fields[0] == "cell" and len(fields) == 6:
                name, master, area, x, y = fields[1:]
                cells[name] = (master, float(area), float(x), float(y))
            elif fields and fields[0] in ("region", "band") and len(fields) == 6:
                boxes.append((fields[0], fields[1], *map(float, fields[2:])))
            else:
                sys.exit(f"top growth: cannot read line {number} of {path}: {line.strip()}")
    if not cells:
        sys.exit(f"top growth: {path} lists no cells")
    return cells, boxes


def own(cells):
    return {name: cell for name, cell in cells.items() if not SPARE.match(cell[0])}


def kind_of(name):
    for kind, pattern in KINDS:
        if pattern.search(name):
            return kind
    return None


def place_of(x, y, boxes):
    for kind, name, x0, y0, x1, y1 in boxes:
        if x0 <= x < x1 and y0 <= y < y1:
            if kind == "band":
                return "routing band"
            return "pin strip" if name == "ports" else name
    return "free logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--regions", required=True, help="cell list of the stage that holds the regions")
    parser.add_argument("stages", nargs="+", help="STAGE=LIST in flow order, the synthesized netlist first")
    args = parser.parse_args()

    stages = []
    for item in args.stages:
        stage, _, path = item.partition("=")
        if not path:
            sys.exit(f"top growth: expected STAGE=LIST, got {item}")
        stages.append((stage, own(read_list(path)[0])))
    _, boxes = read_list(args.regions)
    if not any(kind == "band" for kind, *_ in boxes):
        sys.exit(f"top growth: {args.regions} holds no routing band")

    synth_name, synth = stages[0]
    final_name, final = stages[-1]
    synth_area = sum(cell[1] for cell in synth.values())

    # Area by stage
    print(f"{'stage':14s} {'cells':>7s} {'area um2':>10s} {'added':>9s} {'x synth':>8s}")
    previous = None
    for stage, cells in stages:
        area = sum(cell[1] for cell in cells.values())
        added = "" if previous is None else f"{area - previous:9.0f}"
        print(f"{stage:14s} {len(cells):7d} {area:10.0f} {added:>9s} {area / synth_area:8.3f}")
        previous = area

    # Area by kind and the stage that added it
    first_seen = {}
    for stage, cells in stages[1:]:
        for name in cells:
            first_seen.setdefault(name, stage)
    table = defaultdict(float)
    counts = defaultdict(int)
    for name, (master, area, _, _) in final.items():
        if name in synth:
            old_master, old_area = synth[name][:2]
            if old_master == master:
                continue
            kind = "scan flops" if SCAN_FLOP.match(master) and not SCAN_FLOP.match(old_master) else "resizing"
            table[(kind, "all")] += area - old_area
            counts[(kind, "all")] += 1
            continue
        stage = first_seen.get(name, final_name)
        kind = kind_of(name)
        if kind is None:
            kind = "port buffers" if stage == "pins" else "repair buffers and gates"
        table[(kind, stage)] += area
        counts[(kind, stage)] += 1
    removed = [cell for name, cell in synth.items() if name not in final]
    table[("removed by repair", "all")] -= sum(cell[1] for cell in removed)
    counts[("removed by repair", "all")] += len(removed)
    print()
    print(f"{'kind':26s} {'stage':14s} {'cells':>7s} {'area um2':>10s} {'of synth':>9s}")
    for (kind, stage), area in sorted(table.items(), key=lambda item: -abs(item[1])):
        print(f"{kind:26s} {stage:14s} {counts[(kind, stage)]:7d} {area:10.0f} {100 * area / synth_area:8.1f}%")
    total = sum(cell[1] for cell in final.values())
    print(f"{'total':26s} {'':14s} {len(final):7d} {total - synth_area:10.0f} {100 * (total - synth_area) / synth_area:8.1f}%")

    # Area by place, against the synthesized cells that ended there
    placed = defaultdict(float)
    grown = defaultdict(float)
    for name, (master, area, x, y) in final.items():
        place = place_of(x, y, boxes)
        placed[place] += area
        if name in synth:
            grown[place] += synth[name][1]
    print()
    print(f"{'place':14s} {'final um2':>10s} {'from synth':>11s} {'growth':>7s}")
    for place in sorted(placed, key=lambda key: -placed[key]):
        ratio = f"{placed[place] / grown[place]:7.2f}" if grown[place] else "    new"
        print(f"{place:14s} {placed[place]:10.0f} {grown[place]:11.0f} {ratio}")


if __name__ == "__main__":
    main()
