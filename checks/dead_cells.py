#!/usr/bin/env python3
# Dead cells in a placed or routed layout

import argparse
import re
import sys
from collections import Counter

# Cells without an output, or whose outputs are meant to reach nothing
SKIPPED = re.compile(r"fill|decap|antenna")


class InputError(Exception):
    pass


def output_pins(lef_paths):
    """Output pins of every macro in the LEFs."""
    outputs = {}
    for path in lef_paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro is not None:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                    pin = None
    if not outputs:
        raise InputError("no macro in the LEF files")
    return outputs


def read_def(path):
    """Components and each net's connections, from the start of a net's statement to its first option."""
    components = {}
    nets = []
    section = None
    statement = ""
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    fields = statement.split()
                    if len(fields) < 3 or fields[0] != "-":
                        raise InputError(f"unparsed component: {statement.strip()}")
                    components[fields[1]] = fields[2]
                    statement = ""
            elif section == "NETS":
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    head = statement.split(" + ")[0]
                    nets.append(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
                    statement = ""
    if not components or not nets:
        raise InputError(f"{path} has no COMPONENTS or no NETS section")
    return components, nets


def main():
    parser = argparse.ArgumentParser(description="List cells whose outputs reach no pin or port")
    parser.add_argument("--name", required=True)
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    try:
        outputs = output_pins(args.lef)
        components, nets = read_def(args.design)
    except (OSError, InputError) as error:
        print(f"dead cells {args.name}: ERROR {error}")
        return 1

    # Count the other connections of each output pin's net
    print(f"dead cells {args.name}: {len(components)} components, {len(nets)} nets in {args.design}")
    unknown = sorted({master for master in components.values() if master not in outputs})
    if unknown:
        print(f"dead cells {args.name}: ERROR masters missing from the LEFs: {' '.join(unknown[:5])}")
        return 1
    loads = Counter()
    for connections in nets:
        for instance, pin in connections:
            if instance in components and pin in outputs[components[instance]]:
                loads[instance] += len(connections) - 1

    # A cell with outputs whose nets hold nothing else is dead
    dead = sorted(name for name, master in components.items()
                  if outputs[master] and not SKIPPED.search(master) and loads[name] == 0)
    by_master = Counter(components[name] for name in dead)
    for name in dead[:20]:
        print(f"dead cells {args.name}: {name} ({components[name]}) drives nothing")
    if dead:
        summary = ", ".join(f"{count} {master}" for master, count in by_master.most_common())
        print(f"dead cells {args.name}: FAIL, {len(dead)} cells drive nothing ({summary})")
        return 1
    print(f"dead cells {args.name}: PASS, every cell with an output drives a pin or a port")
    return 0


if __name__ == "__main__":
    sys.exit(main())
