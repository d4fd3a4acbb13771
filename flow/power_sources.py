#!/usr/bin/env python3
"""Partition supply feed points"""

import re
import sys

# The top joins the partition's TopMetal1 straps only at their north ends, so each strap's end is a source
INSET_UM = 2.5


def main():
    def_path = sys.argv[1]
    straps = {}
    net = None
    die_height = None
    in_special = False
    with open(def_path) as layout:
        for line in layout:
            die = re.match(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if die:
                die_height = int(die.group(4)) / 1000.0
            if line.startswith("SPECIALNETS"):
                in_special = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not in_special:
                continue
            named = re.match(r"\s*-\s+(\S+)", line)
            if named:
                net = named.group(1)
            stripe = re.search(r"TopMetal1 \d+ \+ SHAPE STRIPE \( (\d+) 0 \) \( \d+ \d+ \)", line)
            if stripe:
                straps.setdefault(net, []).append(int(stripe.group(1)) / 1000.0)

    # Fail on a layout that has no straps to feed
    if die_height is None or not straps.get("VDD") or not straps.get("VSS"):
        sys.exit(f"power sources: no die area or no TopMetal1 straps of VDD and VSS in {def_path}")

    y = die_height - INSET_UM
    print("# Written by flow/power_sources.py from the routed partition")
    print("[power]")
    for name in ("VDD", "VSS"):
        points = ", ".join(f'["TopMetal1", {x:.2f}, {y:.2f}]' for x in sorted(straps[name]))
        print(f"sources.{name} = [{points}]")
    print(f"power sources: {len(straps['VDD'])} VDD and {len(straps['VSS'])} VSS straps", file=sys.stderr)


if __name__ == "__main__":
    main()
