#!/usr/bin/env python3
# Link pin order from a final DEF

import argparse
import csv
import re
import sys

LINK_PIN = re.compile(r"^(rx|tx)(\d+)_")


def read_order(path, pairs):
    """The partition's south-edge order, or the top's when the partitions are laid side by side"""
    names = []
    with open(path) as source:
        for line in source:
            line = line.strip()
            if line and not line.startswith("#"):
                names.append(line)
    if pairs == 0:
        return names
    order = []
    for pair in range(pairs):
        for name in names:
            order.append(LINK_PIN.sub(lambda match: f"{match[1]}{2 * pair + int(match[2])}_", name))
    return order


def transform(orient, x, y):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


def read_pins(path):
    """Die box and, for every signal pin, its direction, layer and box, in um"""
    scale = None
    die = None
    pins = {}
    with open(path) as source:
        lines = iter(source)
        for line in lines:
            words = line.split()
            if words[:1] == ["UNITS"]:
                scale = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [float(word) / scale for word in words if word.lstrip("-").isdigit()]
                die = tuple(numbers[:4])
            elif words[:1] == ["PINS"]:
                text = []
                for line in lines:
                    if line.startswith("END PINS"):
                        break
                    text.append(line)
                for statement in " ".join(text).split(";"):
                    pin = read_pin(statement.split(), scale)
                    if pin:
                        pins[pin["name"]] = pin
                break
    if scale is None or die is None or not pins:
        raise ValueError(f"{path} has no UNITS, DIEAREA or PINS")
    return die, pins


def read_pin(words, scale):
    if len(words) < 2 or words[0] != "-" or "SPECIAL" in words:
        return None
    name = words[1]
    direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else ""
    if "LAYER" not in words:
        raise ValueError(f"pin {name} has no shape")
    at = words.index("LAYER")
    layer = words[at + 1]
    first = words.index("(", at)
    second = words.index("(", first + 1)
    x0, y0, x1, y1 = (float(words[index]) / scale for index in (first + 1, first + 2, second + 1, second + 2))
    placed = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")]
    if len(placed) != 1 or words.count("LAYER") != 1:
        raise ValueError(f"pin {name} has more than one shape or placement")
    index = placed[0]
    x, y = float(words[index + 2]) / scale, float(words[index + 3]) / scale
    ax, ay = transform(words[index + 5], x0, y0)
    bx, by = transform(words[index + 5], x1, y1)
    box = (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))
    return {"name": name, "direction": direction, "layer": layer, "box": box}


def side_of(box, die):
    """Edge of the die that the pin touches, and its centre along that edge from the south-west corner"""
    if box[1] <= die[1]:
        return "south", (box[0] + box[2]) / 2 - die[0]
    if box[3] >= die[3]:
        return "north", (box[0] + box[2]) / 2 - die[0]
    if box[0] <= die[0]:
        return "west", (box[1] + box[3]) / 2 - die[1]
    if box[2] >= die[2]:
        return "east", (box[1] + box[3]) / 2 - die[1]
    return "inside", None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--order", required=True, help="the flow's link pin order of the partition's south edge")
    parser.add_argument("--pairs", type=int, default=0, help="partitions side by side at the top, west to east")
    parser.add_argument("--name", required=True)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()
    name = arguments.name

    try:
        order = read_order(arguments.order, arguments.pairs)
        die, pins = read_pins(arguments.layout)
    except (OSError, ValueError) as error:
        print(f"pin order {name}: FAIL, {error}")
        sys.exit(1)

    # Take every link pin of the DEF along its edge, west to east
    links = [pin for pin in pins.values() if LINK_PIN.match(pin["name"])]
    rows = []
    for pin in links:
        side, position = side_of(pin["box"], die)
        rows.append((side, position if position is not None else 0.0, pin))
    rows.sort(key=lambda row: (row[0], row[1]))

    # Hold the layout to the flow's order
    failures = []
    found = [row[2]["name"] for row in rows]
    missing = [pin for pin in order if pin not in pins]
    if missing:
        failures.append(f"{len(missing)} pins of the order are not in the DEF, first {missing[:3]}")
    sides = sorted({row[0] for row in rows})
    if sides != ["south"]:
        failures.append(f"link pins lie on the {', '.join(sides)} edges, not on the south edge alone")
    if not missing and found != order:
        first = next((index for index, pair in enumerate(zip(found, order)) if pair[0] != pair[1]), len(order))
        failures.append(f"the DEF's order departs from the flow's at position {first + 1}: "
                        f"{found[first] if first < len(found) else 'nothing'} where the flow has "
                        f"{order[first] if first < len(order) else 'nothing'}")
    if failures:
        for failure in failures:
            print(f"pin order {name}: {failure}")
        print(f"pin order {name}: FAIL")
        sys.exit(1)

    with open(arguments.output, "w", newline="") as target:
        writer = csv.writer(target)
        writer.writerow(["order", "pin", "direction", "side", "layer", "position_um"])
        for index, (side, position, pin) in enumerate(rows, 1):
            writer.writerow([index, pin["name"], pin["direction"].lower(), side, pin["layer"], f"{position:.3f}"])
    steps = [second[1] - first[1] for first, second in zip(rows, rows[1:])]
    print(f"pin order {name}: {len(rows)} link pins on the south edge from {rows[0][1]:.2f} to {rows[-1][1]:.2f} um, "
          f"steps {min(steps):.2f} to {max(steps):.2f} um, in the flow's order, written to {arguments.output}")


if __name__ == "__main__":
    main()
